r18: the ordered base, and the drain bound against the credit return time
=========================================================================

The base revision's core request synchronizers have two flops, as many as the
APB reset's, so the fall of ``cfg_req`` that an APB reset causes can reach the
core one cycle before the reset does. The core then loads the last
configuration bus again and applies its STATUS clear bits a second time, which
clears a sticky bit that the core had set since. The third revision mends this
on the second revision. This run makes the same change on the base, as the
ordered base, so that a chip that keeps the base behavior at the link gets it
too, and measures the drain bound of the revisions with START_CREDITS at late
credit returns.

.. image:: r18_ordered_routed.png
   :width: 480
   :alt: Routed ordered base, the base's floorplan with two more flops

Register crossing test
----------------------

``make cdc-test-expect`` now makes the sources of every revision that it
tests and runs the base revision's RTL too, with the late-resolving
synchronizer model, 16 seeds of 384 scenarios each:

.. code-block:: text

   base revision: FAIL, as expected
   second revision: FAIL, as expected
   ordered revision: PASS, as expected
   third revision: PASS, as expected

On the base, seed 4's first failure is a lost sticky bit: "OVERRUN set in
clk cycle 1259, after the last clear that a STATUS write sent (cycle 1257), is
cleared by a load that no STATUS write sent". The ordered base passes at the
third revision's bounds (reads ready in ``s + 6`` to ``s + 8``, copy within 9
``pclk`` cycles), and with the plain synchronizer model too. Before the
revision sources' variables were set where the test reads them, the second,
ordered and third runs each stopped with "no register units" and the target
failed, which is what a missing revision must do.

Layout
------

``ordered/ordered_requests.patch`` is the third revision's RTL change on a
copy of the frozen sources, with the matching change to the reference model.
``make ordered-gds`` runs the ECO stage on the base's final database:

.. code-block:: text

   Cells added: 2 (limit 150), removed: 0, pins moved: 7 (limit 400)
   ECO: leaf config_leaf_1 drives 5 sinks
   ECO: scan chains of 1364, 1364, 1364, 1364, 1363, 1363, 1363, 1365 flops
   ECO: repair added 4 cells
   ECO: 6 cells added (2 patched, 4 by repair, 0 diodes), 0 removed, 7 pins moved
   ECO: 16 nets rerouted (8 by the patch, 8 by repair)
   ECO: worst hold slack through and into the change at the fast corner 0.179 ns

The repair found 3 capacitance violations and 2 nets over blocks that needed
sharper edges on the base's database and added one buffer to each of 4
nets, as the second revision's change did with 7. The flow times the stage
at +0.58 ns setup and +0.09 ns hold.

Sign-off
--------

The first whole run, with ``--record`` to write the ordered base's rows of
``runs/signoff.csv``, ran beside the drain measurement and a rehearsal of
continuous integration, so its DRC took 77 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           note: clock_tree: frozen.except allows 2 changes
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 4603 s
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=30002 ... power_mw=16.716 period_ns=8.333 setup_slack_ns=0.67109 hold_slack_ns=0.08811 ...
   SIGNOFF FAIL hdma_ordered (not signed off): 30 passed; failed: mutants; not applicable: levels, faults, record

The ordered base's mutant row entered the pending list after the run had
started, so the run failed on it rather than leaving it open. The seven
survivors are the base's (3, 15, 19, 20, 26, 29, 30). Mutant 15 sits in the
register crossings, which the patch changes, and ``m15_cfg_ack_sync_ordered``
proves it again (PDR, 103 s), while the control ``c05_mode_write_ordered``
fails at step 17 as it should. The second whole run, on the same layout
with the row in place, compared the figures with the recorded ones:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1357 s
   PASS  drc          3 of 3 items passed, 4437 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... setup_slack_ns=0.67109 hold_slack_ns=0.08811 ...
   SIGNOFF OPEN hdma_ordered (not signed off): 31 passed; open: mutants; not applicable: levels, faults

Own checks, 9 of 9, with the IR report of the first run:

.. code-block:: text

   PASS scan: 8 chains of 1363 to 1365 flops, each pattern arrives after exactly its chain's length
   PASS clock: skew 0.467 ns over 10868 clk sinks (limit 0.6), insertion delay 2.215 ns (limit 2.7), slow corner without derates
   PASS utilization: 53.97% of the core used by cells and macros (target 54% within 1.0 points)
   PASS power: idle standard-cell power 1.679 mW is 13.3% of the workload's 12.594 mW (at most 15%), typical corner, parasitics extracted
   PASS gating: 10823 of 10910 flops behind clock gates, 99.2% (at least 90%)
   PASS loops: packer pointer +3.089 ns, credit and grant +4.434 ns, same-word forward +2.147 ns
   PASS ir share: VDD 0.052%, VSS 0.060% (block's share at most 1.0%)

The views were built, read back (9 of 9 bad cases caught) and compared with
the flat netlist at each mode and corner (5 of 5 bad cases caught), and
copied into ``views/ordered``. The abstract equals the base's.

Clock figures with the derate
-----------------------------

The own clock check times the tree without the 5% derate. The final stage of
the flow (the ECO stage for the ordered base and the third revision) reports
the latest arrival and the spread of the late arrivals at the slow corner
with the derate and maximum RC, which the README now gives:

.. list-table::
   :header-rows: 1

   * - Design
     - Skew, insertion, with derate
     - Skew, insertion, own check without derate
   * - base, second, third revision
     - 0.529, 2.416 ns
     - 0.467, 2.215 ns
   * - ordered base
     - 0.530, 2.416 ns
     - 0.467, 2.215 ns
   * - 130 MHz grade
     - 0.565, 2.511 ns
     - 0.470, 2.282 ns
   * - standby revision
     - 0.481, 2.666 ns
     - 0.418, 2.444 ns

Drain bound against the credit return time
------------------------------------------

A header that waits for START_CREDITS holds credits, so its waits are drain
cycles like any other cycle with a credit available, as the base revision
counts them. ``make drain-return-times`` runs the reference models' drain
check with the RAW cases' credits returned after 2 to 8 cycles, at 8, 16 and
32 bins, at START_CREDITS 0 and 2 to 7 (147 figures a revision, 4 builds
side by side, 25 minutes for each of the second and third revisions):

.. code-block:: text

   == base revision, model
   21 figures: 21 within 2,200 cycles, 0 over, 0 not read
   == second revision, build/eco/src/model
   147 figures: 113 within 2,200 cycles, 34 over, 0 not read
   over: BLOCK_BINS 8, START_CREDITS 7, return after 3 cycles: 2,204 cycles
   over: BLOCK_BINS 16, START_CREDITS 7, return after 5 cycles: 2,206 cycles
   over: BLOCK_BINS 32, START_CREDITS 7, return after 6 cycles: 2,213 cycles
   over: BLOCK_BINS 32, START_CREDITS 6, return after 7 cycles: 2,213 cycles
   over: BLOCK_BINS 8, START_CREDITS 7, return after 8 cycles: 2,279 cycles
   == third revision, build/eco2/src/model
   147 figures: 113 within 2,200 cycles, 34 over, 0 not read

(five of the 34 misses shown). The third revision's table equals the
second's line for line. At START_CREDITS 7 a set takes exactly 15 cycles
more for each cycle of return time up to 6 cycles, one for each packet
change. From 7 cycles the link starves and e - f grows faster than the drain
cycles (2,520 against 2,264 at 8 bins). The specification gives the longest
return time within the bound at each START_CREDITS and size, and the miss
stands in the pending list. No RTL change can meet the bound, since the wait
is the threshold rule itself.

Waivers
-------

The unread-input waiver of each configuration now names the bits that no
register reads, bit by bit. ``signoff run --only structure`` on each layout of
the working build passed, with 33 listed unread inputs on the base and 30 on
the second and third revisions, the grade and the standby revision.

Continuous integration
----------------------

``.ci/run`` on a clean clone of fc3f1b9 with an empty ``HOME`` ran the 32
steps of ``make test``, three more than release 1.3 (the ordered base's
bench, equivalence and drain check), with the machine otherwise idle:

.. code-block:: text

   Checks took 2546 s
   32 passed, 0 failed
   real	42m32.922s

The longest steps are the mutant runs of each design (12 to 16 minutes each,
four threads) and the mutant property checks (18 minutes).

Not run
-------

The base, second and third revisions, the grade and the standby revision had
no new whole run: their layouts equal release 1.3's, and only the waiver,
which the structure check reads, and a comment in the shift constraints
changed for them.
