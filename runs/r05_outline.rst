r05: outline at 54%, sign-off's RC in the flow, closure of the base revision
============================================================================

.. image:: r05_routed.png
   :width: 600

The RTL is the frozen one of r04. This run resizes the outline from the cell
growth that r04 measured, and answers the findings A to F of the design
review's reading of r04 (design review, "Routed design at freeze"). The layout
was built by ``make gds`` (2 minutes 47 seconds at 4 to 8 threads) and signed
off by ``signoff run signoff/hdma.toml -j 8``. The own checks are ``make
own-checks`` on ``12_final``, and the views ``make views``.

Outline
-------

r04's final cells covered 1,009,855 um2 against 923,130 um2 of scan-mapped
cells, a growth of 1.094, where the floorplan had assumed 1.18. Its layout used
52.0% of the core, and its die of 4,355,598 um2 was over the 4,200,000 um2 that
the specification's outline allows. The utilization check held 54% only as a
ceiling. Now made two-sided, it fails on r04's layout:

.. code-block:: text

   Utilization: core 2529.12 x 1685.88 um, 4263793 um2
   Utilization: 41271 cells 1009855 um2, 8 macros 1205201 um2, 149998 fill and decap cells 1829674 um2 left out
   FAIL utilization: 51.95% of the core used by cells and macros (target 54% within 1.0 points)

The floorplan now takes the growth of 1.094 and solves for a die of 1.5:1
around the core. On r05:

.. code-block:: text

   Floorplan: core 2485.92 x 1648.08 um for 4102048 um2
   Floorplan: die 2506.08 x 1670.76 um, 4187058 um2, 1.5000:1
   Utilization: 40744 cells 1005687 um2, 8 macros 1205201 um2, 138843 fill and decap cells 1667044 um2 left out
   PASS utilization: 53.96% of the core used by cells and macros (target 54% within 1.0 points)

Bank gate enable
----------------

r04's worst setup path was the enable of a bank clock gate: an ``or2_1`` by
the SRAM strip drove about 1,000 um of wire to the gate beside the trunk, with
1.17 ns of slew. The clock tree stage now puts a kept ``sg13g2_buf_8`` beside
the OR gate. The same path on r05, at the slow corner with sign-off's RC:

.. code-block:: text

   0.07    0.24    7.12 v _22943_/X (sg13g2_or2_1)
   0.07    0.16    7.28 v bank_enable_buffer_2_1/X (sg13g2_buf_8)
   0.07    0.02    7.29 v u_lane2.u_bank1.u_bank_gate.u_cell/GATE (sg13g2_slgcp_1)
                   1.18   slack (MET)

Flow and sign-off RC
--------------------

Sign-off times the slow corner at 1.12 times the extracted capacitance and the
fast corner at 0.88 times, with the technology LEF's via resistances, where the
flow had used the nominal values (and a tenth of the via resistance). The
routed stages now extract once and read each corner's SPEF so scaled. On r04's
database the flow then read the worst path at +0.44 ns, against +0.76 ns
before and +0.477 ns at sign-off. Repair before routing, on estimates, aims
0.3 ns above zero. On r05 the flow reads +0.58 ns and sign-off +0.671 ns, so
the flow now errs on the safe side.

IR drop
-------

Sign-off now feeds each rail at the 370 (``VDD``) and 369 (``VSS``) points where
the chip's assumed TopMetal2 straps cross the block's TopMetal1 straps, in
place of the whole length of every TopMetal1 pin. The drop stays small because
the block draws about 17 mW over straps 75.6 um apart:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 370 points of power.sources; VSS at the 369 points of power.sources
   drop/VDD 0.052417 % (at most 3), 0.629 mV at clkbuf_0_clk (1482, 1655.13)
   drop/VSS 0.059667 % (at most 3), 0.716 mV at _21479_ (1446.35, 631.012)

The locked limits set ``ir_drop_pct`` to 3, and sign-off refuses a second
value in the configuration ("already set, to another value, by an included
file"). The own check ``ir-share`` holds each rail to the block's share of 1%.

Placement by the link
---------------------

A placement region holds the 35 link port registers and the credit port
register within 60 um of the east edge, beside the link pins (x 2,436 um of a
core that ends at 2,496 um). The scheduler's prefetch buffers, which take words
from the four stream FIFOs, land between x 2,120 and 2,360 um and y 520 and
1,030 um, east of the lanes' compressors and FIFOs. The APB and core registers
sit in the south-east corner by the APB pins. ``link_valid`` now leaves 2.862 ns
after its clock at the slow corner (2.961 ns in r04, views read-back), and the
credit-to-grant loop has +4.43 ns (+4.57 ns in r04), since the credit port
register now stands about 170 um from the credit counter.

Mutants
-------

A second, independent attempt at port-level tests for the seven survivors
added three sections to the bench: four coded sets with 25% random credit
returns, so that the stream FIFOs fill to 16 words at zone starts; six core
resets of the minimum length at points of coded and RAW drains; and sixteen
APB resets of the minimum length with a frame open, each followed by a frame
sync as MODE 0 reaches the core. Scratch probes showed that each survivor's
phase was reached and that the mutated register never differed from the
design's where it is read. No survivor was killed, so the score stays at 23 of
30, with the reason for each survivor in ``signoff/pending``. The twelve runs
take 13.2 s together.

Sign-off
--------

The whole run took 37 minutes at 8 cores, on the bench of the commit before
the new mutant sections (its bench, gatesim and mutant checks had finished
before they landed). Its verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  crossings    5 of 5 items passed, 125 s
   PASS  macros       7 of 7 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 234 s
   PASS  electrical   19 of 19 items passed, 235 s
   PASS  corners      12 of 12 items passed, 236 s
   PASS  slack        42 of 42 items passed, 238 s
   PASS  antenna      1 of 1 items passed, 255 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  power        4 of 4 items passed, 342 s
   PASS  constrained  19 of 19 items passed, 421 s
   PASS  exceptions   3 of 3 items passed, 421 s
   PASS  clocks       16 of 16 items passed, 421 s
   PASS  sdc          21 of 21 items passed, 421 s
   PASS  routing      6 of 6 items passed, 442 s
   PASS  rtl          6 of 6 items passed, 453 s
   PASS  lvs          10 of 10 items passed, 542 s
   PASS  ir           2 of 2 items passed, 612 s
   PASS  gatesim      24 of 24 items passed, 978 s
   OPEN  mutants      1 of 2 items passed, 1266 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 2184 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       18 of 22 items passed, 0 s
           fail core_area_um2: 4.097e+06, recorded as 4.2638e+06 (within 8.53e+04)
           fail die_area_um2: 4.1871e+06, recorded as 4.3556e+06 (within 8.71e+04)
           fail setup_slack_ns: 0.67108, recorded as 0.47668 (within 0.167)
           fail wire_length_um: 3.1824e+06, recorded as 3.1116e+06 (within 6.22e+04)
   SIGNOFF FAIL hdma (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The goal ``die_area_um2`` (at most 4,200,000 um2) passes. The record check
compares with ``runs/signoff.csv``, which held r04's figures, and fails on the
new outline and slack as it should. The file was written again from this
layout by ``signoff run signoff/hdma.toml --only
size,placement,routing,slack,power,bench,exceptions,constrained --record``,
which also ran the bench with the new sections.

Clean checkout
--------------

``make signoff`` on a clean checkout of commit 41f8ed4 with an empty build
folder (43 minutes for the sign-off run) rebuilt the same layout, byte for
byte, and ended:

.. code-block:: text

   SIGNOFF OPEN hdma (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   Own checks: all 9 passed on 12_final
   Own cases: all 12 fail as they should
   Views cases: all 6 fail as they should

Its bench holds the new mutant sections, and its mutant check gave the same
23 of 30.

Release
-------

``signoff run signoff/hdma.toml --release -j 4`` on the same layout (39
minutes) takes no pending row and fails on the mutant score alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2348 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL hdma (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Not run in this record: density and the strict antenna deck, and a flat timing
of the block in a chip netlist.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Die
     - 2,549.28 x 1,708.56 um, 4,355,598 um2, 1.492:1
     - 2,506.08 x 1,670.76 um, 4,187,058 um2, 1.500:1
   * - Utilization of the core
     - 52.0%
     - 53.96%
   * - Setup, slow corner, flow / sign-off
     - +0.76 / +0.477 ns
     - +0.58 / +0.671 ns
   * - Hold, fast corner, flow / sign-off
     - +0.09 / +0.081 ns
     - +0.09 / +0.088 ns
   * - Worst bank gate enable, slow corner
     - +0.477 ns, 1.17 ns of slew
     - +1.18 ns, 0.07 ns of slew
   * - IR drop, VDD / VSS
     - 0.048% / 0.069%, fed over the pins
     - 0.052% / 0.060%, fed at the chip's crossings
   * - Skew, insertion (own check, slow, no derate)
     - 0.468, 2.233 ns
     - 0.467, 2.215 ns
   * - SRAM clock pins ahead of the register mean (flow, slow)
     - 0.19 to 0.38 ns
     - 0.19 to 0.39 ns
   * - Idle power share
     - 13.0%
     - 13.2% (1.664 of 12.581 mW)
   * - Loops: packer, credit and grant, forward
     - +3.06, +4.57, +2.26 ns
     - +3.09, +4.43, +2.15 ns
   * - Power under the workload, typical
     - 16.58 mW
     - 16.72 mW
   * - ``link_valid`` clock to output, slow
     - 2.961 ns
     - 2.862 ns
