r16: the standby revision's sign-off run, and continuous integration side by side
=================================================================================

Sign-off run
------------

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

The clock slew misses come from one register-level gate. ``clockgate$_117``,
an ``sg13g2_slgcp_1`` (the kit's only gate cell), stands at 2,331, 801 um and
drives five flops of ``u_scheduler.u_prefetch2.storage[2]`` directly, the
farthest about 170 um away, since the tree builder put no buffer below a gate
of five sinks. The slow corner's limit holds there. The fix, a buffer below
such a gate placed among its flops, is to be a scripted stage on the routed
database, and the two items stand in ``signoff/pending`` until then. The
record item needed the standby's rows in ``runs/signoff.csv``, written by
``signoff run signoff/hdma_standby.toml --only
size,placement,routing,slack,power,bench,exceptions,constrained --record``
on the same layout (9 minutes), and are committed.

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

The longest steps were the five designs' mutant checks (12 to 16 minutes
each at 4 threads) and the property checks of the survivors (17 minutes).
