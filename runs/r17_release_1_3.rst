r17: release 1.3, the standby revision and the grade's release runs
===================================================================

Release 1.3 is commit f4201ec. It adds the standby revision (runs r14 to
r16) and the grade's bench window (run r13) to the four designs of release
1.2. Its design files, constraints and flow scripts equal those of f7e77d8,
from whose layouts the figures of r16 come. This record holds ``make signoff``
of all five designs from a clean checkout with no build folder, in which the
sign-off runs of the standby revision and the grade held the release bars.

Continuous integration
----------------------

The landing of b966e39 was refused: ``.ci/run`` failed after 155 s, with most
steps failing in under a second and the three flows after about two and a
half minutes. Its logs were not kept, so the cause was not read from them. When
work next started on the machine, its disk was full (a shell could create
files but not write them), with about 40 GB of older clean clones and their
build folders in the cache. They were deleted, which left 81 GB free,
and ``.ci/run`` on a clean clone of b966e39 with an empty ``HOME`` then
passed:

.. code-block:: text

   Checks took 1739 s
   29 passed, 0 failed
   real	29m5.693s

The checks write about 7 GB. ``.ci/run`` now prints the space left in
``build/`` and stops at once with a plain message under 12 GB (7526065); the
same test with a bar of 1,000 GB stopped as it should. A clean clone of
28f1f36, the record of this run, passed 29 of 29 in 1,710 s (28 min 36 s for
the whole of ``.ci/run``).

Clean checkout
--------------

``make signoff`` ran on a clean clone of 7526065, whose build folder did not
exist:

.. code-block:: text

   make signoff RELEASE="hdma_130 hdma_standby" SIGNOFF_CORES=10

``RELEASE`` adds ``--release`` to the sign-off runs of the levels that it
names, and the sign-off runs now go newest design first (both 7526065). The
five layouts and their views took 10 minutes side by side, and every final DEF
equals the working build's byte for byte. The sign-off runs then went one at a
time, with each design's own checks beside the next run, 209 minutes in
all (17 of 20 steps passed):

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - ``standby-gds``, ``grade-gds``, ``gds``, then ``eco-gds``, ``eco2-gds``
     - 3.5, 3.7, 4.0, 1.8, 1.5
     - passed
   * - views, read-back and comparison of the five
     - 1.7 to 1.8 each
     - passed (9 of 9 view cases, 5 of 5 compare cases, the abstract equal
       to the base's for the grade and the standby)
   * - ``standby-run`` (``--release``)
     - 23
     - SIGNOFF FAIL, mutants alone
   * - ``standby-checks``
     - 7
     - passed (9 own checks, breakdown, both standby power targets, 1 case)
   * - ``grade-run`` (``--release``)
     - 24
     - SIGNOFF FAIL, mutants alone
   * - ``grade-own``
     - 2.6
     - passed (9 own checks)
   * - ``base-run``
     - 52
     - SIGNOFF OPEN, mutants alone
   * - ``base-own``
     - 6.3
     - failed: 1 of 13 own cases not caught
   * - ``eco-run``
     - 53
     - SIGNOFF OPEN, mutants alone
   * - ``eco-own``
     - 2.6
     - passed (9 own checks, 1 ECO case)
   * - ``eco2-run``
     - 47
     - SIGNOFF OPEN, mutants alone
   * - ``eco2-own``
     - 2.3
     - passed (9 own checks)

The verdict lines:

.. code-block:: text

   SIGNOFF FAIL hdma_standby (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults
   SIGNOFF FAIL hdma_130 (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults
   SIGNOFF OPEN hdma (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, faults
   SIGNOFF OPEN hdma_eco (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults
   SIGNOFF OPEN hdma_eco2 (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults

The base's own case ``own_clock_late_port.tcl`` swaps the last buffer of the
standby's always-on port group for a delay cell. The base has no such
buffer, so the case stopped on a Tcl error instead of the check's message,
and the standby's own checks, which ran no case, had never run it. Commit
cbfcab6 renames it ``own_clock_standby_late_port.tcl``, which the other
layouts leave out, and has the standby's own checks run all 13 cases. On the
standby's final layout all 13 failed as they should, the late port with:

.. code-block:: text

   FAIL clock: ... port register u_frame_ctrl.port_sync$_DFF_PP0_/CLK arrives +0.031 ns from the register mean, outside 0.3 ns on its early side

The same checkout was then brought to f4201ec (cbfcab6 and a views README
line, no design, constraint or flow file changed, so nothing was rebuilt), and
both steps were run again there:

.. code-block:: text

   make base-own
   Own checks: all 9 passed on 12_final
   Own cases: all 12 fail as they should
   make standby-checks
   Own checks: all 9 passed on 12_final
   Own cases: all 13 fail as they should
   Standby power cases: all 1 as expected

The clean checkout's build folder came to 17 GB.

Release runs
------------

Both release runs read the final layouts above. A release allows no open
item, so each fails on its mutant row alone, which a whole run reports as
open. The release bars leave out the kit's extra DRC rules on a design of
over 10,000 cells, so those were run on their own below. From the
standby's run (the grade's passes the same checks):

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed (590 rules)
   PASS  lvs          10 of 10 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  record       22 of 22 items passed
   figures: ... synth_cells=30188 ... power_mw=16.853 period_ns=8.333 setup_slack_ns=0.78003 hold_slack_ns=0.021802 ...
   SIGNOFF FAIL hdma_standby (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults

From the grade's run:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   figures: ... synth_cells=30075 ... power_mw=17.949 period_ns=7.692 setup_slack_ns=0.26391 hold_slack_ns=0.074067 ...
   SIGNOFF FAIL hdma_130 (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults

The lock check has nothing to compare in a clone with no locked files beside
it; in the working checkout ``signoff lock`` passes. The standby's figures
are those of r16, since its layout is the same. The grade's are those of r11
and r13: setup +0.264 ns, hold +0.074 ns, and its bench, coverage and gate
simulations now pass in a release run at 7.692 ns, where the release run of
r12 failed them on the bench window.

Extra DRC rules and the whole runs
----------------------------------

``signoff run --only drc`` without the release bars, on the GDS of the grade
and of the standby in the same checkout, ran the main and the extra rules
(862 in all, against 590 in the release runs), each in 46 minutes, side by
side and beside the base's and the second revision's sign-off runs: 0 markers
on both.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2756 s      (hdma_130)
   PASS  drc          3 of 3 items passed, 2760 s      (hdma_standby)

Neither design had a whole run without the release bars on this commit.
The grade's was to follow ``make signoff``, but the step that waited for it
matched its own command line and never started it, and this was found too
late for a 50-minute run. Its release run ran every check that a whole run
runs, with the extra DRC rules above as the one difference, but it gives the
verdict under the release bars only. For the standby, the whole run of r16
(SIGNOFF OPEN hdma_standby, 30 passed, open: mutants, with the lock check
passing) read the same final DEF and the same sign-off configuration, and
this checkout's DRC with every rule passes above.

Not run, and noticed
--------------------

- The antenna check with diodes counted layer by layer is not part of
  ``make signoff``. It ran on the standby's GDS in the same checkout for the
  first time (``make own-antenna`` with the standby's GDS, 17 minutes):
  31 rules, 0 markers. It was not run again on the other four, which
  passed it in r10 and r12 on layouts that laid out byte for byte the same
  in r15 and r16.
- The grade has no whole run without the release bars on release 1.3 (see
  above); its last one was before the bench window was fixed.
- The lock check is not applicable in a clone. In the working checkout,
  ``signoff lock`` passes.
- Each release run fails on its mutant score alone, as the whole runs leave
  it open. Every survivor has a proof or a wake test (``signoff/pending``),
  and none was added in this run.
