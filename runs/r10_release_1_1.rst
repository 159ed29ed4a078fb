r10: release 1.1
================

Release 1.1 is commit 48db585: the three revisions as runs r05, r06 and r09
left them. This record holds ``make signoff`` from a clean checkout of that
commit, and two checks added after it with no change to any RTL, patch,
constraint, layout script or sign-off configuration: the comparison of the
timing models with flat timing now fails beyond a limit, and a second antenna
check reads each revision's GDS.

Clean checkout
--------------

A clone of commit 48db585 with an empty build folder, ``make signoff
SIGNOFF_CORES=14``, which built, signed off and checked the base, second and
third revisions one after the other (162 minutes, with the antenna runs, the
comparisons below and a rehearsal of the continuous integration on the
machine at the same time):

.. code-block:: text

   Views cases: all 9 fail as they should
   Compare cases: all 5 caught
   SIGNOFF OPEN hdma (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, faults
   Own checks: all 9 passed on 12_final
   Own cases: all 12 fail as they should
   Views cases: all 9 fail as they should
   Compare cases: all 5 caught
   SIGNOFF OPEN hdma_eco (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults
   Own checks: all 9 passed on eco
   ECO cases: all 1 fail as they should
   Views cases: all 9 fail as they should
   Compare cases: all 5 caught
   SIGNOFF OPEN hdma_eco2 (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults
   Own checks: all 9 passed on eco
   real	162m11.274s
   EXIT 0

``lock`` is not applicable in a clone that has no specification folder beside
it, which is the one check fewer than in runs r05, r06 and r09. The three DEF
files are byte for byte those of the working build, and the three GDS files
differ from it only in the dates of their library and cell records. The
figures repeat those of runs r05, r06 and r09:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Second revision
     - Third revision
   * - Setup, hold at sign-off (ns)
     - +0.671, +0.088
     - +0.671, +0.087
     - +0.671, +0.087
   * - Idle power share
     - 13.2% (1.664 of 12.581 mW)
     - 13.5% (1.698 of 12.614 mW)
     - 13.5% (1.710 of 12.625 mW)
   * - Loops: packer, credit and grant, forward (ns)
     - +3.09, +4.43, +2.15
     - +3.09, +3.75, +2.15
     - +3.09, +3.75, +2.15
   * - Skew, insertion delay (ns)
     - 0.467, 2.215
     - 0.467, 2.215
     - 0.467, 2.215
   * - Gated flops
     - 99.2%
     - 99.1%
     - 99.1%
   * - Scan chains (flops)
     - 1,363 to 1,364
     - 1,363 to 1,372
     - 1,363 to 1,374
   * - DRC check time (s)
     - 2,302
     - 2,790
     - 2,499

A second clean checkout, of commit 82fafce with the comparison limits, ran
alone on the machine. It signed off the base and the second revision as
above, and built the third revision's views and passed their read-back and
their comparison within the limits, before it was stopped in the third
revision's sign-off run (after 114 minutes) so that the work could land in
time. The third revision's sign-off and own checks were therefore not
repeated there.

.. code-block:: text

   SIGNOFF OPEN hdma (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, faults
   Own checks: all 9 passed on 12_final
   Own cases: all 12 fail as they should
   SIGNOFF OPEN hdma_eco (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults
   Own checks: all 9 passed on eco
   ECO cases: all 1 fail as they should
   Views cases: all 9 fail as they should
   Compare cases: all 5 caught

Its three DEF files are byte for byte those of the working build. The DRC
check alone took 2,354 s on the base and 2,430 s on the second revision
there, against 683 to 740 s in the release runs of r08 and r09.

A rehearsal of the continuous integration on a clean clone of commit 8548165
(``.ci/run`` with an empty home folder) passed its 14 checks in 34 minutes,
with this run on the machine.

Comparison limits
-----------------

``make views-compare`` only reported how far each model's slack lay from the
flat block's. It now fails where a model is more than 5 ps optimistic on any
port and check, since an optimistic model hides a miss at the chip, or more
than 50 ps pessimistic, the specification's hold uncertainty. On all three
revisions (``make views-compare``, ``make eco-views`` and ``make eco2-views``
on the working build) the models lie between +1 ps and -36 ps of flat timing
and pass, and the four compare cases that spoil a model's delays now fail the
comparison:

.. code-block:: text

   Case tests/cases/compare_views_shift_fast_uncorrected.sed: scan_out[0] output hold 1.262 1.197 +0.065 1.312 1.247
   Case tests/cases/compare_views_shift_typ_late_scan_out.sed: scan_out[2] output setup 26.554 27.604 -1.051 3.196 2.146
   Case tests/cases/compare_views_slow_late_output.sed: link_valid output setup -0.375 0.677 -1.051 4.258 3.206
   Case tests/cases/compare_views_slow_uncorrected.sed: link_valid output setup 0.828 0.677 +0.151 3.055 3.206
   Case tests/cases/compare_views_typ_output_clock.sed: FAIL untimed: link_sop hold is timed on one side only (model untimed, flat 1.693402)
   Compare cases: all 5 caught

The 36 ps on ``apb_write`` hold at the slow corner (21 at typ, 15 at fast) was
traced in a separate timing session on the base layout's views. ``apb_write``
reaches the enable multiplexer of MODE bit 0, an ``sg13g2_a22oi_1``, on A1
directly and on B2 through an inverter. The layout tool that writes the models
gives that arc 30.6 ps less early delay for inputs that switch together, and a
faster output slew, and the comparison's flat timer gives no such credit:

.. list-table:: Parts of the hold difference on ``apb_write``, in ps
   :header-rows: 1

   * - Part
     - Slow
     - Typ
     - Fast
   * - a22oi A1 to Y
     - 29.0
     - 18.0
     - 13.5
   * - next inverter, faster input slew
     - 5.5
     - 2.4
     - 1.0
   * - flop hold at the faster slew
     - 1.1
     - 0.5
     - 0.2
   * - clock arrival
     - 0.2
     - -0.1
     - 0.0
   * - total
     - 35.8
     - 20.8
     - 14.7

The model equals the layout tool's own flat timing within 0.1 ps. A slow model
written without the credit agreed with the comparison's flat timing within
2 ps on every port. Over input slews of 0 to 2.5 ns on ``apb_write`` and 0 to
1.26 ns on ``pclk`` the difference stayed between 35.3 and 36.0 ps, because
the port is buffered before the two inputs part, so the models stay
pessimistic at the chip. The views keep the credit. Whether the credit is real
for this gate, whose A1 rises while B2 falls, was not checked in a circuit
simulation.

Antennas by layer
-----------------

The kit's antenna deck takes a net's diode as protecting every layer, even
where only a higher metal joins the diode to the gate. ``make antenna`` writes
a copy of the deck at run time in which each layer's ratio counts a diode only
where that layer reaches it, and runs it on the three revisions' GDS side by
side:

.. code-block:: text

   == antenna, base revision, exit 0
   Antenna: the deck took 862 s
   Antenna: 31 rules, 0 markers
   == antenna, second revision, exit 0
   Antenna: the deck took 839 s
   Antenna: 31 rules, 0 markers
   == antenna, third revision, exit 0
   Antenna: the deck took 836 s
   Antenna: 31 rules, 0 markers
   Case tests/cases/antenna_long_input_wire.py: FAIL antenna: Ant.b_Metal1, 2 markers
   Antenna cases: all 1 fail as they should

The case is an inverter from the design's GDS with a bare Metal1 wire of 400
by 0.33 um on its input. The kit's deck as installed flags it too, so the case
shows the check failing but not the difference between the two decks, for
which no layout was drawn. The density rules were not run.

What stays open
---------------

The mutant score of each revision (23, 22 and 23 of 30 against 26), with
every survivor proved unobservable (run r07). Release 1.1 is therefore not
signed off.
