r14: standby revision, idle breakdown and RTL
============================================

The standby revision stops ``clk`` at the root while the block rests. Before
its structure was fixed, the idle power of the third revision's final layout
(run r09) was broken down by group, so that the gain of a root gate and the
cost of the always-on branch could be judged on measured figures.

Breakdown of the third revision
-------------------------------

``make power-breakdown DESIGN_DEF=build/eco2/flow/layout/eco.def
DESIGN_NETLIST=build/eco2/flow/layout/eco.v``, typical corner, extracted
parasitics, the power check's windows (load 5,688 to 92,495 ns, idle 111,046
to 127,714 ns of the bench's ``workload`` run), every pin annotated. The
script walks the ``clk`` and ``pclk`` trees from the ports through buffers,
delay cells and clock gates, so each group is found by the tree's topology
and cell kinds. The groups add up to the report's standard-cell power in both
windows.

.. code-block:: text

   Group                                        Cells    Idle mW  Idle %    Load mW  Load %
   clk root buffer, trunk and taps                  9      0.285    16.6      0.285     2.3
   clk balancing above the taps                     7      0.060     3.5      0.060     0.5
   clk taps to leaves                              20      0.186    10.9      0.186     1.5
   clk leaves to the gates and flops               41      0.632    36.9      0.632     5.0
   clk below unit and register-level gates        665      0.000     0.0      2.037    16.1
   SRAM branches below the bank gates              51      0.000     0.0      0.255     2.0
   pclk tree                                       27      0.126     7.4      0.126     1.0
   bank gates                                       8      0.015     0.9      0.023     0.2
   SRAM port gates                                 16      0.000     0.0      0.033     0.3
   unit gates                                      34      0.040     2.4      0.067     0.5
   register-level gates                          2204      0.046     2.7      0.930     7.4
   flops and latches on clk                     10855      0.168     9.8      6.074    48.1
   flops and latches on pclk                       65      0.142     8.3      0.138     1.1
   other logic and fill cells                  165582      0.000     0.0      1.769    14.0
   leakage of every cell                       179584      0.012     0.7      0.012     0.1
   sum of the groups                                       1.710             12.625
   standard cells in the power report                      1.710             12.625

The tree above the gates takes 1.163 mW at rest (the plan's estimate from run
r04 was 1.07 mW), the gates' own clock pins 0.101 mW, and the ``clk`` flops
0.168 mW. A gate at the root stops all of these but the always-on part's
share, and leaves the ``pclk`` tree and flops (0.268 mW) and leakage, so the
plan's 0.7 to 0.8 mW with the always-on branch stands.

The gate rows hold the whole internal power of each gate, since the report
does not split a cell by pin. At rest every gate is closed, so there it is
their clock pins' power. The flop rows hold data-side internal power too.

Always-on registers and registers that change at rest
-----------------------------------------------------

The always-on part is 148 bits: the event port registers (44), the frame-sync
and credit port registers (1 each), the core reset synchronizer (2) and the
whole of ``u_core_regs`` (100, 85 of them the snapshot). Behind the gate are
10,707 bits, and 64 are on ``pclk`` (counts from elaborating the RTL).

In the third revision, 157 ``clk`` flops had no gate: the 148 above,
``u_frame_ctrl.handle_sync`` and the eight banks' ``read_pending``. Every
other flop sits under a unit, bank or register-level gate. Every counter and
pointer (``fill_addr``, the FIFO and prefetch pointers, the credit counts,
``packet_count``, the frame, drain and overrun counts) is held under those
gates' enables, and nothing runs freely, so no register behind the gate
changes at rest. The lockstep test below holds this in every cycle.

RTL and its checks
------------------

``standby/clock_stop.patch`` adds ``u_standby_gate`` at the top, moves every
``clk`` register but the always-on part to its output, and gives each unit an
``active`` output for the enable (specification, Standby revision).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Locked bench, 12 runs at 8.333 ns (``make standby-function``)
     - 16 of 16 items, coverage 3 of 3
   * - Mutant check of the standby RTL (same)
     - 23 of 30 caught (below)
   * - Locked crossing testbench on the standby's core registers, late
       synchronizer model, the third revision's bounds
     - 16 of 16 seeds, 384 scenarios each
   * - Lockstep against the third revision over the bench's 12 runs
       (``make standby-lockstep``)
     - 439,595 ``clk`` cycles, 10,855 register bits, 2,736 SRAM pin bits, the
       SRAM clock edges and 77 outputs compared in each, none apart; the gate
       closed 51,620 cycles in 796 closures
   * - Lockstep bad cases (``make standby-lockstep-cases``)
     - a FIFO without its credit wake: caught in all 12 runs; the enable
       without ``cfg_due``: caught in 3 (credits, mode, reset_apb)
   * - Wake and reset tests (``make standby-wake-tests``), in the lockstep
       wrapper
     - 14 of 14, 0 mismatches, 15 s
   * - Wake bad cases (``make standby-wake-cases``)
     - every case caught

No equality proof from reset was attempted at full size. The lockstep test is
the check of equality, over the stimulus of the bench's 12 runs and of the
wake tests, at one ``pclk`` phase each and 8.333 ns. It does not cover scan
shift, which the own scan check of the layout covers.

The mutant check drew 30 mutants of the standby RTL and caught 23. Five
survivors are the base's kinds in units that the patch leaves as they are
(3, the transport valid bit without its reset; 20 and 21, the coder's cursor
width and block counter without their reset; 28, the FIFO's ``push_first``
stuck at 1) or in the register crossings (15, the acknowledge synchronizer
without its reset). ``make mutant-proofs`` holds the standby's copies of the
intake, accumulator, clock gate, coder and FIFO equal to the third
revision's, whose property checks cover 3, 20, 21 and 28, and proves 15
again on the standby's register crossings (``m15_cfg_ack_sync_standby``, PDR,
65 s). The other two hold an enable term at 1, so the gate never closes and
no port differs. The wake tests catch both, since the gate must close at
rest (``tests/cases/wake_mutant_lane3_fifo_term.sed`` and
``wake_mutant_start_delay_term.sed``), as they catch the control draw's
survivor 96 (``wake_mutant_accumulator_term.sed``). The locked bench cannot
see a gate that stays open, so sign-off's score stays at 23 of 30.

Enable terms
------------

Each of the 27 terms of the enable was removed alone from a copy of the RTL
and the lockstep test and the wake tests run on it:

.. list-table::
   :header-rows: 1

   * - Terms
     - Outcome
   * - ``cfg_due``, ``frame_active``, ``scheduler_active``, ``lane_active``,
       ``a3_valid``, ``port_sync``, ``handle_sync``, ``~status_ready``,
       ``port_valid``, ``transport_valid``, the intake and accumulator
       groups, ``credit_port``
     - caught by the lockstep test over the bench's runs, and by the wake
       tests
   * - ``a1_valid``, ``a2_valid``
     - caught by the wake test ``event_pipeline`` (a lone event keeps the gate
       open five cycles), written for them
   * - ``~reset_n``
     - proved implied: a held reset keeps ``status_ready`` low
   * - a bank read pending
     - proved implied under the lane's assertion that no drain starts on a
       busy compressor, which is itself unproved
   * - ``start_delay``, ``drain_start``, ``status_busy``, the coder busy, a
       FIFO not empty, ``xfer_valid``, a prefetch head valid,
       ``xfer_credit``, ``link_valid``, ``set_done``
     - open: no test catches the removal of one alone, and the property
       check over the drain (``drain_terms``) gave no answer in 45 minutes
       on the whole model and 21 on a cut-down one

The ten open terms cover each other through a drain, so removing one alone
changes no cycle in any run. Deciding them needs invariants that count words
across the FIFOs, prefetch buffers and scheduler. The proofs run with
``scan_en`` and ``test_mode`` low, at 32 bins a block.
