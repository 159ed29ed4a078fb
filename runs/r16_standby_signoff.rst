r16: the standby revision's sign-off runs, and continuous integration side by side
==================================================================================

First sign-off run
------------------

``make standby-run`` on the layout of run r15 (commit 7f4fce9, views
committed), ``signoff run signoff/hdma_standby.toml -j 8``, 52 minutes with a
rehearsal of ``make test`` beside it:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 168.01 ps (at most 150), u_scheduler.u_prefetch2.storage[2][8]$_DFFE_PP0P_/CLK; 5 of 10934 pins over
           fail slew/shift/typ_1p20V_25C: 168.01 ps (at most 150), u_scheduler.u_prefetch2.storage[2][8]$_DFFE_PP0P_/CLK; 5 of 10934 pins over
   OPEN  mutants      1 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for hdma_standby: run once with --record, and commit it
   figures: ... synth_cells=30188 ... power_mw=16.799 period_ns=8.333 setup_slack_ns=0.82171 hold_slack_ns=0.032197 ...
   SIGNOFF FAIL hdma_standby (not signed off): 28 passed; failed: clocks, record; open: mutants; not applicable: frozen, levels, faults

The own IR share check on this report: VDD 0.071%, VSS 0.056% (the block's
share is 1%).

The clock slew misses came from one register-level gate.
``clockgate$_117``, an ``sg13g2_slgcp_1`` (the kit's only gate cell), stood
at 2,331, 801 um and drove five flops of ``u_scheduler.u_prefetch2.storage[2]``
directly, the farthest about 200 um away, since the tree builder puts no
buffer below a gate of five sinks. The slow corner's limit held there. The
record item needed the standby's rows in ``runs/signoff.csv``.

Clock slew fix
--------------

Where the settings give a span (``gate_buffer_span``, 100 um in the standby
revision), the tree stage now drives the flops of a small gate whose
farthest flop lies further away through a buffer placed among them. Gates
that drive gates or SRAM pins keep their own branches: a first attempt that
buffered them too, the bank and SRAM port gates among them, stopped the tree
stage on its own skew and insertion check (FLW-0055). Three gates took a buffer (their farthest flops 198, 111 and
126 um away). The base laid out again with the changed script gives the same
final DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (7f4fce9)
     - After (f7e77d8)
   * - Clock slew at the typical corner
     - 168 ps on 5 pins (limit 150)
     - within the limit (clocks 16 of 16)
   * - Setup, hold at sign-off
     - +0.822, +0.032 ns
     - +0.780, +0.022 ns
   * - Skew, insertion, own check
     - 0.461, 2.428 ns
     - 0.418, 2.444 ns
   * - Idle, load power
     - 0.810, 12.862 mW
     - 0.810, 12.941 mW
   * - Loops: packer, credit and grant, forward
     - +2.77, +3.42, +2.04 ns
     - +2.85, +3.37, +2.23 ns
   * - Enable path, tree stage
     - +1.46, +1.53 ns
     - +1.22, +1.52 ns
   * - Utilization
     - 54.23%
     - 54.11%

The whole run on the layout of f7e77d8 (``make standby-run``, ``-j 10``),
after its record rows were written again by the ``--record`` run:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  record       22 of 22 items passed
   figures: ... synth_cells=30188 ... power_mw=16.853 period_ns=8.333 setup_slack_ns=0.78003 hold_slack_ns=0.021802 ...
   SIGNOFF OPEN hdma_standby (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

It took 40 minutes. Every own check on the same layout passes:
scan, four-state, clock, utilization 54.11%, power 6.3% (0.810 of
12.941 mW), gating 99.3%, loops, TopMetal2, IR share (VDD 0.071%, VSS
0.060%), the breakdown and both standby power targets. The standby revision
thus stands at the mutant row alone, as the other designs do.

Continuous integration
----------------------

``make test`` now runs its 29 steps side by side within the 15 cores, each
at a pinned thread count, as soon as its prerequisites have passed. A clean
clone of 7f4fce9 with an empty ``HOME`` (``bash .ci/run``) took 1,966 s
(33 minutes), with the sign-off run above beside it for the whole time, so
about 23 threads asked for 15 cores. Against the 58 minutes of 19 steps one
after another in run r12, it runs the standby revision's ten steps as well.
It failed three steps, which the next commits fixed:

.. list-table::
   :header-rows: 1

   * - Step
     - Cause
     - Fix
   * - ``standby-lockstep``, ``standby-lockstep-cases``
     - an empty ``LOCKSTEP_CPUS`` left ``--cpus`` without its argument
     - pass ``--cpus`` only where CPUs are named (daed2b1)
   * - ``standby-function``
     - the standby's mutant row was not yet in ``signoff/pending``, so the
       open mutant score failed
     - the row (07b59d9)

A second clean clone, of 07b59d9 with both fixes, passed all 29 steps in
1,814 s (30 minutes), with the record run beside it for its first nine
minutes:

.. code-block:: text

   Checks took 1814 s
   29 passed, 0 failed

A third clean clone, of fed48e3, with nothing else running, passed all 29
steps in 1,664 s (28 minutes; 27 min 51 s for the whole of ``.ci/run``).

The longest steps were the five designs' mutant checks (12 to 16 minutes
each at 4 threads) and the property checks of the survivors (17 minutes).
