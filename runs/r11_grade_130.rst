r11: the 130 MHz grade, from trial to a routed layout
=====================================================

The grade lays out the third revision's sources afresh at a core period of
7.692 ns, on the base's die and pins (``make grade-gds``, build in
``build/grade``). The grade's functional constraints set ``clk_period`` and
read the block's own, and its settings file (``flow/grade_130.tcl``) takes
the die and every signal pin from ``views/base/hdma.lef``. This record covers
the trial and each fix up to the routed layout that the release signs off.
The flow runs at 4 threads and repeats exactly.

Trial
-----

The trial (commit 290f2f6) ran the sources unchanged through detailed
placement. Synthesis gave 30,083 cells and 10,919 registers. The endpoint
report (``scripts/endpoint_classes.tcl``) lists every endpoint within 5% of
the period at the slow corner, with scan flops, clock gates, the 5% derates
and 250 ps of uncertainty in, and ideal clocks:

.. list-table:: Trial at detailed placement, 7.692 ns
   :header-rows: 1

   * - Class
     - Failing
     - Within 0.38 ns
     - Worst slack (ns)
   * - SRAM read into ``read_word``
     - 0
     - 256
     - +0.200
   * - Coder ``run_count`` to ``group_data``
     - 4
     - 9
     - -0.883
   * - Packer pointer, credit and grant, same-word forward
     - 0
     - 0
     - none within 0.38
   * - Port paths
     - 0
     - 0
     - none within 0.38
   * - Others
     - 0
     - 1
     - +0.274

.. code-block:: text

   coder run_count to group_data:  -0.883  u_lane1.u_compressor.u_coder.run_count[2]$_DFF_PP0_/Q -> u_lane1.u_compressor.u_coder.group_data[28]$_DFFE_PP0P_/D
    0.10    1.87    1.57    6.60 v _33211_/Y (sg13g2_nand4_1)

All four failing endpoints are lane 1's. Its block slots (1,554 flops) lay at
x 113 to 1,065 um, in the logic strip under its SRAMs, while the other lanes'
lay east of x 1,044 um beside their coders, so lane 1's group multiplexer ran
over wires of several hundred microns (a ``nand4_1`` with 1.87 ns of slew).
The SRAM read at ideal clocks is 7.692 - 0.25 - 6.90 (access with derate)
- 0.33 (the scan read register's setup) = +0.21 ns, before any lead.

The trial's clock tree, with the base's lead of 0.3 ns, stopped the flow:
registers arrived at 2.031 to 2.421 ns and the SRAM pins 0.27 to 0.42 ns ahead
of the mean, a skew of 0.635 ns over all ``clk`` sinks against 0.6.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Result
     - Kept
   * - SRAM branches aim at the lead, moved later until the latest register is within a margin of the skew limit; each branch's last buffer sized among ``buf_2``, ``buf_4``, ``buf_8`` to the target
     - branches within 0.05 ns of the target at the tree; margin 0.04 ns: skew 0.649 ns after repair; margin 0.1 ns: 0.591 ns at the tree, 0.644 ns on extracted wires
     - yes, margin 0.18 ns
   * - Each lane's compressor held in its band east of the SRAMs (a placement region a lane)
     - placement -4.08 ns, TNS -133.29 ns, 334 failing endpoints
     - no
   * - Setup repair at placement
     - placement +0.15 ns, but -0.92 ns after the tree on global routes (lane 1's coder)
     - yes
   * - The coder fetches the next group for both outcomes of the step (an RTL patch)
     - 36,306 cells (+6,223), 54.9% of the core placed, -0.00 ns after the tree, but 1,644 tracks of overflow at global routing; stopped before detailed routing
     - no
   * - The logic strip's western 950 um held to 25% density
     - coder clear at placement, but 124 SRAM reads failing (-0.375 ns): the read registers left the DOUT pins
     - no
   * - The same cap below a 40 um row along the SRAM pins
     - placement 0 failing (SRAM read +0.201 ns), tree +0.20 / +0.09 ns, 1 track of overflow, routed +0.27 / +0.08 ns
     - yes

The RTL patch was not landed, so the grade's RTL stays the third revision's,
file for file. A reading apart from its writing found no case in
which it changes ``group_data`` or an output, and a property check of the
patched coder beside the released one (``abc pdr``) proved them equal at 8, 16
and 32 bins a block, with a control mutant caught. The review also found that
``run_count`` still reaches the duplicated multiplexer's select through the
cursor's advance (20 gate levels by a generic estimate, as before), that the
multiplexer doubles, and that the new function read two module signals that
it should take as arguments. The patch bought its slack by area, and the
overflow ended it.

Final layout
------------

.. code-block:: text

   Clock: SRAM target 1.890 ns moved to 1.996 ns, 0.180 ns inside the skew limit of the latest register at 2.416 ns
   Clock: clk 10855 registers, arrival 2.127 to 2.511 ns, mean 2.334, insertion 2.511, skew 0.565 over all sinks
   PASS clock: skew 0.470 ns over 10871 clk sinks (limit 0.6), insertion delay 2.282 ns (limit 2.7), slow corner without derates
   PASS utilization: 53.86% of the core used by cells and macros (target 54% within 1.0 points)
   PASS power: idle standard-cell power 1.771 mW is 14.0% of the workload's 12.617 mW (at most 15%), typical corner, parasitics extracted
   PASS gating: 10833 of 10919 flops behind clock gates, 99.2% (at least 90%)
   PASS loops: packer pointer +2.196 ns, credit and grant +3.042 ns, same-word forward +1.735 ns
   PASS scan: 8 chains of 1364 to 1365 flops, each pattern arrives after exactly its chain's length

The SRAM clock pins lead the register mean by 0.23 to 0.25 ns on the west
banks, whose branches run about 1,050 um, and 0.34 to 0.39 ns on the east
banks. The worst setup paths at the flow's extraction are lane 2's coder
(+0.20 ns) and lane 0's west SRAM read (+0.25 ns). Hold at the SRAM inputs is
+0.09 ns at the fast corner, and setup into them +0.92 ns (write data). The
router left no violation.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Trial (placement)
     - Routed grade
   * - Setup, flow
     - -0.883 ns (ideal clocks)
     - +0.20 ns
   * - Setup, hold at sign-off (``--only slack,electrical,clocks,corners,parasitics``)
     - not run
     - +0.264 ns, +0.074 ns (shift, fast); functional fast hold +0.082 ns
   * - Failing endpoints
     - 4
     - 0
   * - Skew, insertion (own check)
     - not built
     - 0.470 ns, 2.282 ns
   * - Utilization
     - 53.5%
     - 53.86%

The base's final DEF and synthesis netlist came out byte for byte as before
after every change above, since each new setting applies only where the
grade's settings name it.

Not checked here: the whole sign-off run and the release run (run r12), and
the grade's bench run ``test=mode`` at 7.692 ns, which fails on the bench's
own timing window (``signoff/pending``).
