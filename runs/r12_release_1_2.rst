r12: release 1.2, the 130 MHz grade signed off as far as it goes
================================================================

Release 1.2 is commit 0f8f93c. It adds the 130 MHz grade (run r11) to the
three revisions of release 1.1. This record holds the grade's release run and
``make signoff`` of all four designs from a clean checkout. The release run
read the layout of r11, built from commit 223a58d (the same design files as
0f8f93c), with its views committed in ``views/hdma_130``:
``signoff run signoff/hdma_130.toml --release -j 10``, 21 minutes beside a
continuous-integration rehearsal.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   FAIL  bench        15 of 16 items passed
           fail run/test=mode: BENCH FAIL: test mode cycle 34135 time 262562.574 ns: the bench placed the new copy 43.691 ns after the end of the write cycle
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   figures: ... bench_drain_cycles=2123 synth_cells=30075 die_area_um2=4.1871e+06 ...
   SIGNOFF FAIL hdma_130 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults

Every failed item is the bench's run ``test=mode``, on the RTL, on both
netlists, and in the coverage and mutant checks that need it. That run checks
the MODE transfer timing against a window typed in ns for the 8.333 ns clock:
the core's new copy must land 45.0 to 53.35 ns after the write cycle, which is
the 20 ns APB cycle plus three to four core periods of 8.333 ns. At 7.692 ns
the same RTL lands it three to four core periods after that cycle, 43.08 to
50.77 ns, as the interface document gives in cycles, and the bench stops at
the first landing under 45 ns. The bench is locked, so the items stand in
``signoff/pending`` with this reason. The grade's RTL equals the third
revision's file for file (``make mutant-sources``), whose bench, coverage and
mutant checks pass at 8.333 ns, so the grade has no mutant score of its own.

.. list-table:: The grade at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner (functional)
     - +0.264 ns
   * - Hold, fast corner, functional and shift
     - +0.082 ns, +0.074 ns
   * - Static IR drop, VDD and VSS (own check ``ir-share`` on this report)
     - 0.059%, 0.060%
   * - Power at the typical corner, sign-off's workload
     - 17.95 mW
   * - Synthesized cells, die area
     - 30,075, 4,187,058 um2
   * - Drain of a RAW frame set, events per cycle
     - 2,123 cycles, 4.0

The project's antenna check with a net's diode counted only on the layers
that reach it (``make own-antenna`` on the grade's GDS, 16 minutes) found
0 markers in 31 rules.

``runs/signoff.csv`` holds the grade's rows, written by
``signoff run signoff/hdma_130.toml --only size,placement,routing,slack,power,bench,exceptions,constrained --record``
on the same layout; the record check passed (22 of 22).

Clean checkout
--------------

``make signoff`` was started on a clean checkout of commit 0f8f93c with an
empty build folder (``SIGNOFF_CORES=14``). It signed off the base in 69
minutes and was then stopped in the second revision's views, since the four
designs in its order would not have ended within the session. The grade's
part of ``make signoff`` (``make grade-signoff``) and then the second and
third revisions' parts (``make eco-signoff``, ``make eco2-signoff``) were run
one after another in the same checkout and build folder, so that every
command that ``make signoff`` runs was run once, with the grade second.

.. code-block:: text

   SIGNOFF OPEN hdma (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, faults
   Own checks: all 9 passed on 12_final
   Own cases: all 12 fail as they should
   PASS abstract: same outline and the same 182 pins, shape for shape, as views/base/hdma.lef
   Abstract cases: all 1 fail as they should
   SIGNOFF OPEN hdma_130 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, levels, faults
   Own checks: all 9 passed on 12_final

The lock check has nothing to compare in a clone, which holds no locked files beside it.
The views of the base and of the grade read back (9 of 9 bad cases caught)
and compare with flat timing within the limits (5 of 5 cases caught). The
grade's final DEF equals the working build's byte for byte, and its figures
are those above and of run r11.

The second and third revisions' parts ended as in release 1.1, and their
final DEF files equal the working build's byte for byte:

.. code-block:: text

   SIGNOFF OPEN hdma_eco (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults
   Own checks: all 9 passed on eco
   ECO cases: all 1 fail as they should
   SIGNOFF OPEN hdma_eco2 (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults

The four parts took 69 (base, with synthesis and its layout), 49, 52 and
55 minutes, with all 9 own checks passing on the third revision.
