r15: standby layout
===================

The standby revision (run r14) is laid out afresh at 8.333 ns on the base's
die and pins by the block's flow with ``FLOW_REVISION=standby``, whose
settings file (``flow/revision_standby.tcl``) adds the root gate, the
always-on branch and the spares (``make standby-gds``, build
``build/standby/flow``).

Trial
-----

A first pass on a stand-in of the RTL (a root gate with a few activity
terms) placed at -0.05 ns before the event port registers were held in a
strip under their pins, and at +0.70 ns after. Its first tree missed the
insertion limit:

.. code-block:: text

   Clock: clk ... insertion 2.818, skew 0.51 over all sinks

The gate cost 0.27 ns, and the tree builder's own root buffer ahead of it
0.06 ns more with a slow edge into the trunk. The gate now takes the port
directly, with the first trunk buffer beside it, which brought insertion to
2.59 ns. The port group first spread over 0.25 ns, since its leaves mixed
port registers with the frame-sync register far to the east; its leaves are
now split by sink kind.

On the real patch the first tree stopped at 2.775 ns: repair after the tree
slowed the clocks of one lane's coder registers, whose select wires ran
1.4 mm across the logic strip, as in the 130 MHz grade (run r11). The grade's
two fixes were taken for the same cause: setup repair once at placement, and
the strip's density cap west of the coder. A stronger tree buffer alone gave
0.73 ns of skew, and a 0.12 ns slew limit 2.91 ns of insertion; both were
dropped.

Idle power
----------

The first complete layout met every clock and timing figure but missed the
idle target by 17 uW. The breakdown (``make standby-checks``) showed the
always-on branch at 0.394 mW, most of it the run of eight ``sg13g2_buf_8``
to the core registers, which toggle with the wire they drive. The run and the
groups' roots were changed to ``sg13g2_buf_4`` at the same 250 um pitch:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of ``buf_8``
     - Run of ``buf_4``
   * - Always-on branch at rest
     - 0.394 mW, 51 cells
     - 0.332 mW, 50 cells
   * - Idle standard-cell power (at most 0.855 mW)
     - 0.872 mW
     - 0.811 mW
   * - Load power (at most 13.004 mW)
     - 12.954 mW
     - 12.860 mW
   * - Skew, insertion (own check)
     - 0.482, 2.405 ns
     - 0.459, 2.427 ns
   * - Setup, flow at the final stage
     - +0.57 ns
     - +0.48 ns

.. code-block:: text

   Group                                        Cells    Idle mW  Idle %    Load mW  Load %
   clk root gate                                    1      0.002     0.2      0.007     0.1
   clk always-on branch                            50      0.332    41.0      0.332     2.6
   clk root buffer, trunk and taps                  8      0.000     0.0      0.239     1.9
   pclk tree                                       48      0.176    21.7      0.176     1.4
   register-level gates                          2202      0.048     5.9      0.930     7.2
   flops and latches on clk                     10867      0.105    12.9      6.156    47.9
   flops and latches on pclk                       67      0.136    16.8      0.133     1.0
   ...
   PASS standby: idle standard-cell power 0.811 mW (at most 0.855 mW), typical corner, parasitics extracted
   PASS standby: load standard-cell power 12.860 mW (at most 13.004 mW, 3% above the third revision's 12.625 mW)

At rest the gated tree, the gates and the gated flops draw nothing. What is
left is the always-on branch, the ``pclk`` tree (0.176 mW in 48 cells, against
0.126 mW in 27 cells in r09; its delay chain follows the ``clk`` register
mean, and the difference was not traced further), the ``pclk`` flops, the always-on flops and their register-level
gates, and leakage.

The layout
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, registers
     - 30,196, 10,919
   * - Spares
     - 302 cells in eight groups, 14 of them scan flops
   * - Skew, insertion, own check (slow corner, no derate)
     - 0.461 ns over 10,883 sinks, 2.428 ns
   * - Port registers against the register mean
     - 0.070 to 0.182 ns early (limit 0.3 ns early)
   * - Root gate's clock
     - 0.034 ns after the pin
   * - Enable path of the root gate, flow at the tree stage
     - setup +1.46 ns, hold +1.53 ns
   * - Global route overflow
     - 1 track on 1 gcell edge after the last repair, cleared by the
       detailed router
   * - Router DRC
     - 0
   * - Scan
     - 8 chains of 1,366 to 1,367 flops, the spare flops included
   * - Idle, load power (typical, extracted)
     - 0.810 mW, 12.862 mW
   * - Utilization
     - 54.23%
   * - Gated flops
     - 99.3%
   * - Loops: packer, credit and grant, forward
     - +2.77, +3.42, +2.04 ns
   * - Abstract
     - same outline and 182 pins, shape for shape, as the base's

The base and the 130 MHz grade were laid out again with the changed scripts:
every DEF and database of the base from floorplan to the tree stage, its
placed netlist and its chains, and the grade's placement stages are byte
for byte as before.

Hold in scan shift
------------------

The first sign-off run of this layout (``signoff run
signoff/hdma_standby.toml``) failed one item:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 772 s
           fail hold/shift/fast_1p32V_m40C: -0.024579 ns (at least 0), u_core_regs.cfg_ack$_DFF_PP0_/Q to u_apb_regs.u_cfg_ack_sync.stage[0]$_DFF_PP0_/D; 1 of 24788 endpoints miss

In scan shift ``clk`` and ``pclk`` come from one source, and the flow delays
the ``pclk`` tree to the ``clk`` register mean so that the crossings between
them hold. In the standby layout the APB registers trade only with the core
registers, which stand on the always-on branch ahead of the gated mean: at
the fast corner ``cfg_ack`` was clocked at 0.798 ns and the acknowledge
synchronizer at 1.016 ns. The tree stage now aims ``pclk`` at the core
registers' mean where the settings name them (``pclk_partner_registers``):
12 delay buffers instead of 13. The run was stopped there, and
``signoff run signoff/hdma_standby.toml --only slack,electrical`` on the new
layout passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 160 s
   figures: period_ns=8.333 setup_slack_ns=0.82171 hold_slack_ns=0.032197

Views
-----

The views read back, and the models were compared with the flat layout in
each mode at each corner. The comparison first failed in the shift mode: the
slow model's setup of ``rst_n`` read 14 ps and of ``presetn`` 9 ps optimistic
against OpenROAD's flat timing. Both sides were then timed in the program that
writes the models, which matched the model to 0.1 ps at every endpoint.
OpenROAD gave the constant select of the reset bypass multiplexers a slew of
1.1 ns (an ``sg13g2_inv_1`` on ``test_mode`` drives 0.16 pF there) and carried
it into the multiplexers' output slew, which the constant disables. With one
timer the models of every design agree with flat timing within 5 ps, on the
pessimistic side (integration notes, Read-back and comparison). The inverter
on ``test_mode`` is a weak driver that no timed mode sees, since
``test_mode`` is constant in both.
