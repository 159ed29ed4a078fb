Runs
====

Each row is a run that decided something. The figures come from the build
that the commit gives, with ``make`` targets named in each record. Timing is
at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps setup
uncertainty, with ideal clocks before the clock tree. Hold is at the fast
corner with 50 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, flow (ns)
     - WNS, sign-off (ns)
     - TNS (ns)
     - Hold, flow / sign-off (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - r01
     - 5643a12
     - synthesis at 8, 16 and 32 bins
     - -0.50 (estimate, 32 bins)
     - not run
     - -7.01
     - not run
     - not run
     - not run
     - 19,392 / 22,772 / 29,359
     - not placed
     - `r01_first_synthesis.rst <r01_first_synthesis.rst>`_
   * - r02
     - 45f0ea7
     - detailed placement
     - 0.00 (worst +0.24)
     - not run
     - 0.00
     - not run
     - not run
     - not run
     - 38,594 placed instances
     - 51.5%
     - `r02_trial_placement.rst <r02_trial_placement.rst>`_
   * - r03
     - 52e054d
     - GDS and a whole sign-off run
     - +0.73
     - +0.763
     - 0.00
     - +0.10 / +0.084
     - 2 tracks against the reduced capacity, 0 against the real tracks
     - 0 router violations, 0 DRC markers at sign-off
     - 190,270 instances with fill
     - 51.9%
     - `r03_first_full_pass.rst <r03_first_full_pass.rst>`_
   * - r04
     - 1865fcb
     - GDS, a whole sign-off run, views, RTL freeze
     - +0.76 (nominal RC)
     - +0.477
     - 0.00
     - +0.09 / +0.081
     - 1 track against the reduced capacity, 0 edges short of tracks
     - 0 router violations, 0 DRC markers at sign-off
     - 191,277 instances with fill
     - 52.0%
     - `r04_bank_gates.rst <r04_bank_gates.rst>`_
   * - r05
     - see the README
     - GDS, a whole sign-off run, views, outline at 54%
     - +0.58 (sign-off's RC)
     - +0.671
     - 0.00
     - +0.09 / +0.088
     - 14 tracks against the reduced capacity, 0 edges short of tracks
     - 0 router violations, 0 DRC markers at sign-off
     - 179,595 instances with fill
     - 53.96%
     - `r05_outline.rst <r05_outline.rst>`_
   * - r06
     - see the README
     - the late change as an ECO, GDS, a whole sign-off run, views
     - +0.58 (sign-off's RC)
     - +0.671
     - 0.00
     - +0.09 / +0.087
     - incremental, no overflow reported
     - 0 router violations, 0 DRC markers at sign-off
     - 76 cells added, 12 removed, 0 moved
     - 53.99%
     - `r06_late_change.rst <r06_late_change.rst>`_
   * - r07
     - 9988930
     - the mutant check at patience 100 and property checks of its survivors
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 23 and 22 of 30 mutants caught; 9 survivors proved
     - not placed
     - `r07_mutant_proofs.rst <r07_mutant_proofs.rst>`_
   * - r08
     - 44e4822
     - release runs of both revisions, clean-checkout ``make signoff``
     - +0.58 (sign-off's RC)
     - +0.671
     - 0.00
     - +0.09 / +0.088 and +0.087
     - as r05 and r06
     - 0 DRC markers at sign-off
     - as r05 and r06, byte for byte
     - 53.96% and 53.99%
     - `r08_release_1_0.rst <r08_release_1_0.rst>`_
   * - r09
     - 8bfc488
     - the third revision as an ECO on r06's layout, GDS, views, a whole sign-off run and a release run
     - +0.58 (sign-off's RC)
     - +0.671
     - 0.00
     - +0.09 / +0.087
     - incremental, no overflow reported
     - 0 router violations, 0 DRC markers at sign-off
     - 2 cells added, 0 removed, 0 moved
     - 53.99%
     - `r09_third_revision.rst <r09_third_revision.rst>`_
   * - r10
     - 48db585
     - clean-checkout ``make signoff`` of all three revisions, comparison limits, antennas by layer
     - +0.58 (sign-off's RC)
     - +0.671
     - 0.00
     - +0.09 / +0.088, +0.087, +0.087
     - as r05, r06 and r09
     - 0 DRC markers at sign-off, 0 antenna markers by layer
     - as r05, r06 and r09, byte for byte
     - 53.96%, 53.99%, 53.99%
     - `r10_release_1_1.rst <r10_release_1_1.rst>`_
   * - r11
     - 8c2a77c
     - the 130 MHz grade: trial at placement, fixes by class, routed to GDS, views
     - -0.883 at the trial's placement (ideal clocks); +0.20 routed (sign-off's RC)
     - +0.264
     - 0.00
     - +0.09 / +0.074
     - 1 track at the tree's global route; the RTL attempt 1,644 tracks, stopped
     - 0 router violations
     - 30,083 synthesized cells
     - 53.86%
     - `r11_grade_130.rst <r11_grade_130.rst>`_
   * - r12
     - 223a58d
     - the grade's release run on r11's layout, and every part of ``make signoff`` of all four designs on a clean checkout of 0f8f93c
     - +0.20 (sign-off's RC)
     - +0.264
     - 0.00
     - +0.09 / +0.074
     - as r11
     - 0 DRC markers at sign-off, LVS clean
     - 30,075 synthesized cells
     - 53.86%
     - `r12_release_1_2.rst <r12_release_1_2.rst>`_
   * - r13
     - 1da8b1a
     - the grade's bench, coverage, mutants and gate simulations at 7.692 ns, and the third revision's at 8.333 ns, with the MODE transfer window from the core period
     - as r11
     - as r12
     - as r12
     - as r12
     - as r11
     - as r12
     - as r11
     - as r11
     - `r13_bench_window.rst <r13_bench_window.rst>`_
   * - r14
     - 2725b1a
     - standby RTL: the third revision's idle breakdown, the patch, its lockstep, wake and mutant checks
     - not run (RTL)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10,919 registers, 148 always-on
     - not placed
     - `r14_standby_trial.rst <r14_standby_trial.rst>`_
   * - r15
     - 7f4fce9
     - standby layout to GDS, own checks, views, sign-off slack
     - +0.48
     - +0.822
     - 0.00
     - +0.09 / +0.032
     - 1 track after the last repair, 0 after detailed routing
     - 0 at the router
     - 30,196 synthesized cells
     - 54.23%
     - `r15_standby_layout.rst <r15_standby_layout.rst>`_
   * - r16
     - f7e77d8
     - the standby's sign-off runs, the clock slew fix, and make test side by side in a clean clone
     - +0.48
     - +0.780
     - 0.00
     - +0.09 / +0.022
     - as r15
     - 0 DRC markers at sign-off, LVS clean
     - 30,188 synthesized cells
     - 54.11%
     - `r16_standby_signoff.rst <r16_standby_signoff.rst>`_
   * - r17
     - f4201ec
     - release 1.3: make signoff of the five designs from a clean checkout, the release runs of the grade and the standby
     - as r11 and r16
     - +0.780 (standby), +0.264 (grade)
     - 0.00
     - as r11 and r16 / +0.022 (standby), +0.074 (grade)
     - as r11 and r16
     - 0 DRC markers at sign-off (590 rules in the release runs, 862 in the DRC runs without the release bars), LVS clean
     - as r11 and r16
     - as r11 and r16
     - `r17_release_1_3.rst <r17_release_1_3.rst>`_
   * - r18
     - 1c6b068
     - the ordered base as an ECO on r05's layout, GDS, views, whole sign-off runs; the drain bound against the credit return time
     - +0.58 (sign-off's RC)
     - +0.671
     - 0.00
     - +0.09 / +0.088
     - incremental, no overflow reported
     - 0 router violations, 0 DRC markers at sign-off
     - 6 cells added (2 flops, 4 buffers from repair), 0 removed, 0 moved
     - 53.97%
     - `r18_ordered_base.rst <r18_ordered_base.rst>`_

``signoff.csv`` holds the main figures that the sign-off run compares within
2%. It is written by the sign-off command itself, with ``--record``, and was
last written from the final layout of r05 by
``signoff run signoff/hdma.toml --only size,placement,routing,slack,power,bench,exceptions,constrained --record``,
and its rows of the second revision (``hdma_eco``) from the layout of r06 by
the same command on ``signoff/hdma_eco.toml``, with ``frozen`` added, and those
of the third revision (``hdma_eco2``) from the layout of r09 by the same
command on ``signoff/hdma_eco2.toml``, those of the 130 MHz grade
(``hdma_130``) from the layout of r11 by the same command on
``signoff/hdma_130.toml``, and those of the standby revision
(``hdma_standby``) from the final layout of r16 by the same command on
``signoff/hdma_standby.toml``. The ordered base's rows (``hdma_ordered``) come
from its first whole run of r18, with ``--record``.
