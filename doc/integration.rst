Queluz-HDMA integration
=======================

``hdma`` is one hardened block of the logic tier, with one instance on the
chip. You place it as a macro between the TDC array to the north and the CSI-2
packetizer to the east, feed its supplies from TopMetal2 and close timing at
the top with the views below. The ports, registers and protocols are given in
the interface document, and the cycle rules in the specification.

Placement and pins
------------------

The block is a rectangle of 2,506.08 by 1,670.76 um (a core of 2,485.92 by
1,648.08 um inside a ring of 10.08 um east and west and 11.34 um north and
south). Its pins keep to the sides that face their partners.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Layer
   * - North
     - ``clk``, ``ev_valid``, ``ev_zone``, ``ev_bin``, ``frame_sync``
     - Metal4
   * - East
     - ``link_data``, ``link_valid``, ``link_sop``, ``link_eop``,
       ``link_credit``
     - Metal3
   * - South
     - APB, ``pclk``, ``presetn``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - Metal4
   * - West
     - none
     -

Signals inside the block use Metal1 to Metal5. The supply grid uses Metal5 and
TopMetal1, and ``VDD`` and ``VSS`` are pins on the vertical TopMetal1 straps.
Nothing in the block is drawn on TopMetal2, so you can run the chip's grid over
it and drop vias onto the TopMetal1 straps. Keep the chip's own TopMetal2 lines
5 um apart where one is wider than 5 um and they run side by side for more than
50 um (the kit's TM2.bR).

Supplies and IR drop
--------------------

The static IR drop limit of 3% per rail is shared between the block and the
chip, since their drops add. The block takes 1% (12 mV at 1.2 V) and leaves 2%
to the chip's grid from its bumps down to the block's TopMetal1 straps.

The block assumes that the chip runs horizontal TopMetal2 straps over it, 10 um
wide, with ``VDD`` and ``VSS`` alternating 75 um apart, so that each rail has a
strap every 150 um (the first ``VDD`` strap 40 um above the block's south
edge, the first ``VSS`` strap 115 um). The chip feeds the block through
TopVia2 where these straps cross the block's vertical TopMetal1 straps of the
same net. If your grid is sparser, the block's drop grows and you must check
it again with your own feed points.

.. list-table:: Static IR drop at the chip's crossings (run r05)
   :header-rows: 1

   * - Rail
     - Feed points
     - Drop
     - Block's share
   * - ``VDD``
     - 370
     - 0.052% (0.63 mV)
     - 1%
   * - ``VSS``
     - 369
     - 0.060% (0.72 mV)
     - 1%

The drop is small because the block draws only about 17 mW (sign-off's
workload at the typical corner) and its TopMetal1 straps stand 75.6 um apart.
``scripts/power_sources.py`` writes the feed points from the final DEF into
the sign-off configuration, and ``make signoff`` fails when they are stale.

Clocks and modes
----------------

``clk`` (120 MHz, or 130 MHz in the grade) and ``pclk`` (50 MHz) are
asynchronous to each other.
Inside the block ``clk`` reaches its registers about 2.2 ns after the pin and
``pclk`` is delayed to the same mean, so that in scan shift, where the tester
drives both from one 25 MHz source in phase, the crossings between them hold.
The port delays of the constraints count from that mean arrival, so the
budgets of the specification apply at the pins.

Scan uses eight chains between ``scan_in[i]`` and ``scan_out[i]``, shifted
with ``scan_en`` high. ``test_mode`` must be held high during test, which
bypasses the reset synchronizers, and low in use. In functional use tie both
low.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
synchronizer in their own domain. Each must stay low for at least the length
that the specification gives in cycles of both clocks. Either reset alone
leaves the other domain working, as the interface document describes.

Revisions
---------

Two revisions ship, with the same outline, pins, grid, SRAM placement and
clock tree. Place the third revision if the packetizer uses the START_CREDITS
field of MODE (interface document, Start threshold), and the ordered base if
it keeps the base behavior. Both order the register requests behind the APB
reset (specification, Resets against the handshakes). Each is made by a
scripted change on a routed layout that is not shipped:

.. list-table:: Revisions
   :header-rows: 1

   * - Revision
     - Made from
     - Change
     - Shipped
   * - base
     - RTL, laid out
     -
     - no, replaced by the ordered base
   * - second
     - the base's routed layout
     - START_CREDITS, 76 cells
     - no, replaced by the third revision
   * - ordered base
     - the base's routed layout
     - a third flop in each core request synchronizer, 2 flops and 4
       buffers from repair
     - yes, ``views/ordered``
   * - third
     - the second's routed layout
     - the same third flops, 2 flops
     - yes, ``views/eco2``

The base and the second revision lose a sticky STATUS bit when an APB reset
falls just after a configuration transfer (interface document, Where requests
meet), so do not place them. The 130 MHz grade and the standby revision keep
the third revision's function on the same outline and pins, each with a
layout of its own (below). In both shipped revisions a STATUS or counter
read completes in cycle ``s + 6`` of ``pclk`` at the nominal clocks and by
``s + 8`` at the latest, and the core's copy of MODE follows a write within
10 ``pclk`` cycles and the release of an APB reset within 9 (interface
document, APB transfers and Start threshold). Software tells the ordered base from the third
revision by reading MODE back (interface document, Start threshold).

.. list-table:: Figures of each shipped revision at the slow corner (idle power at typical)
   :header-rows: 1

   * - Figure
     - Ordered base (run r18)
     - Third revision (run r09)
   * - Idle standard-cell power, share of the workload's
     - 13.3% (1.679 of 12.594 mW)
     - 13.5% (1.710 of 12.625 mW)
   * - Packer pointer loop slack
     - +3.09 ns
     - +3.09 ns
   * - Credit and grant loop slack
     - +4.43 ns
     - +3.75 ns, with the threshold compare
   * - Same-word forward loop slack
     - +2.15 ns
     - +2.15 ns
   * - Worst setup and hold slack, sign-off
     - +0.671, +0.088 ns
     - +0.671, +0.087 ns

The loop slacks come from the own loop check on each final layout, on wires
estimated from placement, and the idle power from the own power check on
extracted wires, with each revision's own bench.

130 MHz grade
-------------

The 130 MHz grade is the third revision's function at a core clock of
7.692 ns, laid out afresh. It takes the same place in the chip as every
revision: its abstract has the base's outline and the base's 182 pins, shape
for shape, supply pins included (``make grade-abstract`` compares it with
``views/base/hdma.lef``), and its SRAMs and grid stand where the base's do.
Inside the core the cells and the clock tree are its own, and ``clk`` reaches
its registers about 2.3 ns after the pin. Its views are in ``views/hdma_130``,
and its sign-off configuration is ``signoff/hdma_130.toml``. Software cannot
tell it from the third revision.

.. list-table:: Figures of the grade at 7.692 ns (idle power at typical)
   :header-rows: 1

   * - Figure
     - 130 MHz grade (run r11)
   * - Idle standard-cell power, share of the workload's
     - 14.0% (1.771 of 12.617 mW)
   * - Packer pointer, credit and grant, same-word forward loop slack
     - +2.20, +3.04, +1.74 ns
   * - Worst setup and hold slack, sign-off
     - +0.264, +0.074 ns
   * - Clock skew and insertion delay
     - 0.470, 2.282 ns

Standby revision
----------------

The standby revision is the third revision's function with ``clk`` stopped
at the root while the block rests (specification, Standby revision). It takes
the same place in the chip as the base: its abstract has the base's outline
and 182 pins, shape for shape (``make standby-abstract``), and its SRAMs and
grid stand where the base's do. Software cannot tell it from the third
revision, and nothing at the ports changes. Its views are in
``views/standby`` and its sign-off configuration is
``signoff/hdma_standby.toml``.

The root gate ``u_standby_gate`` takes the ``clk`` port directly, under the
pin, and drives the trunk, whose first buffer stands beside it. The
always-on registers hang on a branch of their own from the port: a short
stem, a group by the event pins, and one run of repeaters south along the
east side to the credit port register and the core registers in the
south-east corner. The branch is balanced with the gated tree, and the port
registers arrive 0.07 to 0.18 ns ahead of the register mean, inside the
0.3 ns that the port budgets allow on the early side.

While ``rst_n`` is held the gate is open, since the zero-fill writes the
banks during a core reset. It then stays open for the 512 cycles of the
zero-fill after the reset ends, and first closes 515 cycles after ``rst_n``
rises. An APB reset alone opens it only for the configuration transfer that
follows. In scan shift ``scan_en`` opens it like every other gate.

.. list-table:: Figures of the standby revision at 8.333 ns (power at typical)
   :header-rows: 1

   * - Figure
     - Standby revision (run r16)
     - Third revision (run r09)
   * - Idle standard-cell power
     - 0.810 mW
     - 1.710 mW
   * - Power under the sustained workload
     - 12.941 mW
     - 12.625 mW
   * - Clock skew and insertion delay
     - 0.418, 2.444 ns
     - 0.467, 2.215 ns
   * - Packer pointer, credit and grant, same-word forward loop slack
     - +2.85, +3.37, +2.23 ns
     - +3.09, +3.75, +2.15 ns

Spare cells
~~~~~~~~~~~

The standby layout holds 302 spare cells, about 1% of the synthesized
cells, so that a later fix can be made in metal alone. Each group holds six
``sg13g2_inv_2`` and six ``sg13g2_buf_2`` and four each of ``nand2``,
``nor2``, ``and2``, ``or2``, ``xor2`` and ``mux2``, with every input tied low
through a tie cell of the group's own. The groups stand at the centre of
their region's cells: the four lanes, the scheduler, the core registers and
the APB registers, and one beside the root gate for a later wake term.

Each region but the root also holds two spare scan flops (``sg13g2_sdfrbpq_1``,
D tied low, reset tied off) on a leaf of their own, so that the region's
reserved leaf keeps its free sinks. The spare flops of the lanes and the
scheduler hang behind the root gate, those of the core registers on the
always-on branch, since the change that region has needed is a
synchronizer flop, and those of the APB registers on ``pclk``. Each is
stitched into the scan chain right after the nearest flop of its region, and
the chains stay within one flop of each other.

.. list-table:: Spare groups of the standby revision
   :header-rows: 1

   * - Region
     - Cells
     - Spare flops' leaf
     - Clock
   * - Lanes 0 to 3
     - ``spare_lane0_*`` to ``spare_lane3_*``
     - ``reserved_leaf_spare_lane0_18`` to ``_lane3_21``
     - behind the root gate
   * - Scheduler
     - ``spare_scheduler_*``
     - ``reserved_leaf_spare_scheduler_22``
     - behind the root gate
   * - Core registers
     - ``spare_core_registers_*``
     - ``reserved_leaf_spare_core_registers_17``
     - always-on branch
   * - APB registers
     - ``spare_apb_registers_*``
     - ``reserved_leaf_spare_apb_registers_16``
     - ``pclk``
   * - Root gate
     - ``spare_root_*``
     - none
     -

Free clock sinks for later changes
----------------------------------

A later change that adds a flop needs a clock leaf with a free sink, since a
leaf may drive 8 sinks at most. The ordered base and the third revision keep
the base's configuration leaves, and ``config_leaf_1`` holds 5 sinks in the
ordered base and 8 in the third revision. The grade's tree keeps named leaves of 5 sinks at most in each
region, each buffered by an ``sg13g2_buf_4`` that the tree builder leaves as
placed:

.. list-table:: Reserved leaves of the 130 MHz grade
   :header-rows: 1

   * - Region
     - Leaf buffer
     - Clock
     - Sinks
     - Free
     - Location (um)
   * - Lane 0
     - ``reserved_leaf_lane0_5``
     - ``clk``
     - 3
     - 5
     - 870, 1,399
   * - Lane 1
     - ``reserved_leaf_lane1_7``
     - ``clk``
     - 1, a tree buffer of 2 sinks
     - 7
     - 721, 998
   * - Lane 2
     - ``reserved_leaf_lane2_9``
     - ``clk``
     - 2
     - 6
     - 778, 590
   * - Lane 3
     - ``reserved_leaf_lane3_11``
     - ``clk``
     - 2
     - 6
     - 695, 174
   * - Intake port registers of lanes 1 to 3
     - ``reserved_leaf_lane1_6``, ``_lane2_8``, ``_lane3_10``
     - ``clk``
     - 1 each
     - 7 each
     - by the event pins
   * - Scheduler
     - ``reserved_leaf_scheduler_12``, ``_13``, ``_14``
     - the scheduler's gate, a register-level gate, ``clk``
     - 5, 4, 1
     - 3, 4, 7
     - about 2,360 to 2,430, 824 to 835
   * - Core registers
     - ``reserved_leaf_core_registers_3``, ``_4``
     - a register-level gate, ``clk``
     - 5, 1
     - 3, 7
     - about 2,190 to 2,215, 113 to 155
   * - APB registers
     - ``reserved_leaf_apb_registers_0``, ``_1``, ``_2``
     - a register-level gate, ``pclk``, ``pclk``
     - 2, 5, 4
     - 6, 3, 4
     - about 2,190 to 2,210, 60 to 140

The lane leaves clock each bank's ``read_pending`` in the logic strip under
the lane's SRAMs. The flow's report ``12_final_config_leaves.rpt`` lists every
sink of these leaves.

Antennas and fill
-----------------

The abstract gives the gate area of every input that drives a cell
(``ANTENNAGATEAREA``) and the diffusion area of every output
(``ANTENNADIFFAREA``), so your router can repair the nets that reach the
block. The inputs that drive no register (see the timing models below) have
neither. Inside the block, the router repairs antennas with ``sg13g2_antennanp``
diodes, and sign-off's DRC found no antenna marker on any revision's GDS. The
kit's antenna deck takes a net's diode as protecting every layer, even where
only a higher metal joins the diode to the gate. ``make antenna`` therefore
also runs the deck with each layer's ratio counting a diode only where that
layer reaches it. No revision's GDS has a marker there either (run r10).

The GDS holds filler cells and no metal fill. The kit's density rules were
not run on the block, and are left to the chip's fill.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/flow/views``
and reads each of them back, and ``make ordered-views``, ``make eco-views`` and
``make eco2-views`` do the same for the ordered base and the second and third
revisions into ``build/ordered/flow/views``, ``build/eco/flow/views`` and
``build/eco2/flow/views``. The abstract and the timing models of each are
committed in ``views/``, and each sign-off run holds them to
the rebuilt ones. Make remakes only the views whose layout or
script has changed, and runs the layout flow first if the final layout is older
than its sources.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hdma.gds``
     - layout, a copy of the final GDS, top cell ``hdma``
   * - ``hdma.lef``
     - abstract, macro ``hdma`` of class BLOCK
   * - ``hdma_slow.lib``, ``hdma_typ.lib``, ``hdma_fast.lib``
     - functional timing model of each corner
   * - ``hdma_shift_slow.lib``, ``hdma_shift_typ.lib``, ``hdma_shift_fast.lib``
     - scan shift timing model of each corner
   * - ``hdma_slow.spef``, ``hdma_typ.spef``, ``hdma_fast.spef``
     - extracted parasitics on which both models of each corner were timed
   * - ``hdma.v``
     - netlist without the fill cells
   * - ``hdma_pg.v``
     - netlist with the ``VDD`` and ``VSS`` connections and every cell, fill
       included
   * - ``hdma_func.sdc``, ``hdma_shift.sdc``
     - constraints of the functional and the scan shift mode

Timing models
-------------

Each revision has a timing model for each mode and corner. Every model holds
the cell ``hdma`` in a library of the same name as its file. Time the chip with
the functional models, and its scan ports against the block with the shift
models.

.. list-table:: Libraries of the timing models
   :header-rows: 1

   * - Revision
     - Mode
     - slow
     - typ
     - fast
   * - ordered base (``views/ordered``)
     - functional
     - ``hdma_slow``
     - ``hdma_typ``
     - ``hdma_fast``
   * - ordered base (``views/ordered``)
     - scan shift
     - ``hdma_shift_slow``
     - ``hdma_shift_typ``
     - ``hdma_shift_fast``
   * - base (``views/base``), not shipped
     - functional
     - ``hdma_slow``
     - ``hdma_typ``
     - ``hdma_fast``
   * - base (``views/base``), not shipped
     - scan shift
     - ``hdma_shift_slow``
     - ``hdma_shift_typ``
     - ``hdma_shift_fast``
   * - second (``views/eco``), not shipped
     - functional
     - ``hdma_slow``
     - ``hdma_typ``
     - ``hdma_fast``
   * - second (``views/eco``), not shipped
     - scan shift
     - ``hdma_shift_slow``
     - ``hdma_shift_typ``
     - ``hdma_shift_fast``
   * - third (``views/eco2``)
     - functional
     - ``hdma_slow``
     - ``hdma_typ``
     - ``hdma_fast``
   * - third (``views/eco2``)
     - scan shift
     - ``hdma_shift_slow``
     - ``hdma_shift_typ``
     - ``hdma_shift_fast``

Each model is written in a layout session of its own, with only its corner's
libraries loaded, because with several corners loaded the fast model takes the
slow corner's delays and hides hold misses at the level above. The functional
session extracts the corner's SPEF, and the shift session of the same corner
is timed on that file. Each model is written from its mode's constraints
without their ``set_driving_cell`` line, so that no arc counts the clock port's
driver. The models hold the clock tree's delays and 10 fF on every output.

The shift models hold ``scan_en`` and ``test_mode`` high and give both clocks
the 40 ns shift period. Every ``scan_out`` has a clock-to-output arc from
``clk``, ``scan_in[0]`` to ``scan_in[6]`` have setup and hold arcs to ``clk``,
and ``scan_in[7]`` has them to ``pclk``, because chain 7 starts with the APB
flops. Each reset is also synchronized into the other clock's domain, and test
mode takes ``rst_n`` and ``presetn`` past their own synchronizers, so in the
shift models both resets have setup and hold arcs to both clocks.

.. list-table::
   :header-rows: 1

   * - Corner
     - Process, voltage, temperature
     - Cell Liberty
     - SRAM Liberty
   * - slow
     - slow, 1.08 V, 125 C
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C``
   * - typ
     - typical, 1.20 V, 25 C
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C``
   * - fast
     - fast, 1.32 V, -40 C
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C``

Note that the kit gives the fast SRAM view at -55 C, and the model takes the
cells' conditions. The platform has one set of extraction rules, so the three
SPEF files hold the same nominal RC. Sign-off and the routed stages of the flow
read the slow corner at 1.12 times the nominal capacitance and the fast corner
at 0.88 times, with the technology LEF's via resistances.

The following ports have no arc in the models: ``apb_enable``,
``apb_addr[1:0]`` and ``apb_wdata[31:2]`` (``apb_wdata[31:5]`` in the second
revision), which drive no register, and ``scan_en`` and ``test_mode``, which
each mode holds constant. The timing models also leave out the path exceptions
between ``clk`` and ``pclk`` (a bound of one core period on every crossing), so
they can be tighter than the block's own timing there.

Derate
------

The block's constraints derate every cell and net delay by 5% for on-chip
variation (0.95 early, 1.05 late). The model writer keeps this derate in the
setup and hold arcs of the inputs and in the pulse width and period checks of
the clocks. It leaves it out of the clock-to-output arcs, in both their early
and their late tables, and out of the clock tree path arcs. A slow functional
model of the base layout, written from the same constraints without their
derate lines, had clock-to-output tables equal to the delivered model's, and
setup and hold constraints 0.11 to 0.26 ns smaller.

You must therefore derate the cell delays of your ``hdma`` instance by the
block's own figures, early and late, and apply no other derate to it:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 0.95 [get_cells u_hdma]
   set_timing_derate -cell_delay -late 1.05 [get_cells u_hdma]

Here ``u_hdma`` stands for your instance. A cell delay derate reaches only the
clock-to-output arcs of the model, because its other arcs are timing checks.
Set no ``-cell_check`` derate on the instance, which would count the block's
derate twice on setup and hold. Give the derate without ``-clock``, because
the timer takes a clock-to-output arc as data, although it holds the block's
clock tree too. In OpenSTA an instance's derate takes the place of the global
one, so your own derate on the rest of the chip does not add to it. The wires
between the chip and the block's pins are yours and take your net derate.

Without this correction every output leaves about 5% too early for setup and
too late for hold, both on the optimistic side. ``make views-compare-cases`` on
the base layout shows 0.151 ns of setup slack too much on ``link_valid`` at
the slow corner, and 0.065 ns of hold slack too much on ``scan_out[0]`` in the
shift model at the fast corner.

Read-back and comparison
------------------------

The read-back fails when a model lacks a port of the final DEF, a supply pin, a
clock-to-output arc on an output, or a setup or hold arc on a sampled input,
when its voltage and temperature differ from its corner's, or when the delay of
``link_valid`` (``scan_out[0]`` in the shift models) does not fall from slow to
typ to fast. In the shift models it also fails on a ``scan_out`` without an arc
from ``clk``, and on a missing arc of ``scan_in`` or either reset to the clocks
given above. It also fails on an abstract whose size, ports or supply layer
differ from the layout or that uses TopMetal2, on a netlist whose ports differ
from the DEF, and on constraints that lack a clock or drive their inputs.
``make views-cases`` spoils one view at a time (``tests/cases/views_*.sed``)
and passes only when the read-back fails on each.

``make views-compare`` times each mode's model at each corner in a small
wrapper and, in a session of its own, the block's netlist on that corner's
SPEF, under the same constraints. The wrapper takes the constraints' derates
off and applies the correction above to the model instance, and the flat
netlist keeps the constraints' derates. The comparison gives the setup and hold
slack of every port and prints the clock-to-output delay of every output on
both sides, so that a clock-to-output arc that lacks or doubles the derate
shows on each output.

On every design all 180 ports were compared in each mode at each corner,
and both modes gave the same figures. The largest differences, model minus
flat, were as follows (``make views-compare`` on each design's final layout,
with the flat netlist timed in the program that writes the models).

.. list-table:: Largest differences of the models from flat timing, in ps
   :header-rows: 1

   * - Design
     - Corner
     - Output slack
     - Input setup
     - Input hold
   * - base
     - slow
     - -3
     - -1
     - 0
   * - base
     - typ
     - -2
     - -1
     - 0
   * - base
     - fast
     - -1
     - -1
     - 0
   * - second
     - slow
     - -3
     - -1
     - 0
   * - second
     - typ
     - -2
     - -1
     - 0
   * - second
     - fast
     - -1
     - -1
     - 0
   * - third
     - slow
     - -3
     - -1
     - 0
   * - third
     - typ
     - -2
     - -1
     - 0
   * - third
     - fast
     - -1
     - -1
     - 0
   * - 130 MHz grade
     - slow
     - -3
     - -3
     - 0
   * - 130 MHz grade
     - typ
     - -2
     - -4
     - 0
   * - 130 MHz grade
     - fast
     - -1
     - -3
     - 0
   * - standby
     - slow
     - -5
     - -2
     - 0
   * - standby
     - typ
     - -2
     - -2
     - 0
   * - standby
     - fast
     - -1
     - -2
     - 0

Every model agrees with flat timing within 5 ps, on the pessimistic side.
Timed in OpenROAD instead, the flat netlist read up to 36 ps more hold on
``apb_write`` of every revision, and 9 to 14 ps more recovery on ``rst_n`` and
``presetn`` of the standby revision in the shift mode. Both come from the
timer, not the models: ``apb_write`` reaches the enable multiplexer of MODE bit
0 (an ``sg13g2_a22oi_1``) on two inputs, directly and through an inverter,
which the models' timer credits with a shorter early delay when both switch
together, and in the standby layout the inverted ``test_mode`` drives the
select of both reset bypass multiplexers, whose slew OpenROAD carries into the
arcs that the constant select disables. A chip that is timed flat in
OpenROAD will see these margins.

The comparison fails where a model is more than 5 ps optimistic on any port
and check, since an optimistic model hides a miss at the chip, or more than
50 ps pessimistic, the hold uncertainty that the chip already holds.
``make views-compare-cases`` shows the comparison failing on three spoiled models and two wrappers without the
derate correction (``tests/cases/compare_views_*.sed``).

The abstract was not placed or routed at a level above, and the SPEF and SDC
files were not read by another tool.
