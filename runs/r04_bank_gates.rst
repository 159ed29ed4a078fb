r04: bank clock gates at the trunk, second whole sign-off run, RTL freeze
=========================================================================

.. image:: r04_routed.png
   :width: 600

Run r03 missed the idle power target (16.0% of the workload's power against
15%). This run moves each SRAM branch behind a clock gate of its own, repeats
the flow and the whole sign-off run, and freezes the RTL. The layout was built
by ``make gds`` on commit 1865fcb (2 minutes at 4 to 8 threads) and gave the
same ``12_final.def``, byte for byte, as the build of commit 4caee64 before it.
The sign-off run is ``signoff run signoff/hdma.toml -j 8`` on that layout. The
own checks are ``make own-checks`` on ``12_final``, and the views ``make views
views-cases``.

Cause
-----

A breakdown of the idle window by instance (typical corner, extracted wires,
the bench's idle activity) put 0.47 mW of the 2.08 mW into the 64 buffers of
the eight SRAM branches:

.. code-block:: text

   leaves below the band taps          37 buffers   0.470 mW
   SRAM branches (sram_branch_*)       64 buffers   0.466 mW
   taps and trunk                       8 buffers   0.257 mW
   tree buffers between taps, leaves   19 buffers   0.233 mW
   balancing buffers above the taps     9 buffers   0.109 mW
   pclk tree and its delay chain       26 buffers   0.134 mW

Each branch ran from its band's trunk buffer to the two port gates beside its
SRAM, as a chain of repeaters about 350 um (east SRAM) or 1,050 um (west SRAM)
long, so it toggled in every cycle whether the bank was used or not. The
register-level gates of synthesis (2,220 of them) were already below the unit
gates and drew 0.047 mW together in idle.

Fix
---

``hdma_sram`` now has a bank gate (``u_bank_gate``, enabled while either port
is used) in front of its read and write gates. The clock tree stage keeps the
bank gates off the clock while the tree below the taps is built, places each
one beside its band's trunk buffer, hangs it on that buffer and builds the
branch from its output. Each branch starts with one repeater per 130 um of its
length and is then tuned in steps of one buffer to 0.3 ns ahead of the register
mean. A first attempt that left the bank gates on the clock during tree
building got the tree builder's buffers in front of them and SRAM pins up to
1.1 ns late. A second, which started every branch at one buffer, could not
reach the target, because a shorter chain is slower over these lengths.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Idle standard-cell power, typical
     - 2.080 mW
     - 1.614 mW
   * - Workload standard-cell power, typical
     - 12.996 mW
     - 12.423 mW
   * - Idle share (limit 15%)
     - **16.0%**
     - 13.0%
   * - Clock group in idle
     - 1.799 mW
     - 1.333 mW
   * - Skew, insertion (flow, slow, extracted)
     - 0.445, 2.277 ns
     - 0.476, 2.303 ns
   * - SRAM clock pins ahead of the register mean
     - 0.11 to 0.36 ns
     - 0.19 to 0.38 ns
   * - Setup, sign-off, both modes, every corner
     - +0.763 ns
     - +0.477 ns
   * - Hold, sign-off
     - +0.084 ns
     - +0.081 ns
   * - Synthesized cells (sign-off's count)
     - 29,910
     - 30,031

The worst setup path is now the enable of a bank gate, from
``u_lane2.u_accumulator.a3_valid`` to ``u_lane2.u_bank0.u_bank_gate``, whose
last OR gate drives about 1,000 um of wire to the trunk (1.17 ns of slew, so
0.50 ns of gate setup). The flow read this path at +0.76 ns, and sign-off, with
its maximum RC at 1.12 times the nominal capacitance, at +0.477 ns.

Sign-off
--------

The whole run took 36 minutes at 8 cores. Its verdict lines:

.. code-block:: text

   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    3 of 3 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  electrical   19 of 19 items passed, 182 s
   PASS  corners      12 of 12 items passed, 185 s
   PASS  crossings    5 of 5 items passed, 185 s
   PASS  slack        42 of 42 items passed, 185 s
   PASS  routing      6 of 6 items passed, 309 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  constrained  19 of 19 items passed, 334 s
   PASS  clocks       16 of 16 items passed, 334 s
   PASS  sdc          21 of 21 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 381 s
   PASS  rtl          6 of 6 items passed, 404 s
   PASS  macros       7 of 7 items passed, 443 s
   PASS  power        4 of 4 items passed, 610 s
   PASS  lvs          10 of 10 items passed, 628 s
   PASS  ir           2 of 2 items passed, 972 s
   PASS  gatesim      24 of 24 items passed, 1026 s
   OPEN  mutants      1 of 2 items passed, 1300 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 2135 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       14 of 18 items passed, 0 s
         fail power_mw: 16.583, recorded as 17.189 (within 0.344)
         fail setup_slack_ns: 0.47668, recorded as 0.7627 (within 0.167)
   SIGNOFF FAIL hdma (not signed off): 28 passed; failed: record; open: mutants

Figures of the run: setup +0.477 ns and hold +0.081 ns over both modes and
every corner, 16.58 mW under the workload at the typical corner (SRAMs
included), IR drop 0.047% on VDD and 0.074% on VSS (0.89 mV), 0 DRC markers with the main and the extra
rules, lines 100% and branches 99.7% covered, control mutants 95%.

The record check compares a run with ``runs/signoff.csv``, which still held
r03's figures and lacked the four figures of the exceptions check. It was
written again from this layout by
``signoff run signoff/hdma.toml --only size,placement,routing,slack,power,bench,exceptions,constrained --record``
(20 figures). The mutant score stays open in ``signoff/pending``, with the
seven survivors of this draw.

A clean checkout of commit bb73682 then ran ``make signoff`` in 40 minutes:
synthesis and layout gave the same ``12_final.def`` as above, and the run
ended with ``SIGNOFF OPEN hdma (not signed off): 28 passed; open: mutants``,
the record check passing against the new ``runs/signoff.csv``. All eight own
checks passed and the six spoiled views failed their read-back. That commit's
``make signoff`` did not yet run the own checks' bad cases; they were run on
this layout by ``make own-cases`` and all ten failed as they should.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass: 8 chains of 1,363 or 1,364 flops
   * - Unknown outputs after reset
     - pass: none in the RTL or the netlist
   * - Clock skew and insertion, slow corner, no derates
     - pass: 0.468 ns and 2.233 ns over 10,866 ``clk`` sinks
   * - Utilization
     - pass: 52.0% against 54%
   * - Idle against load power, typical corner
     - pass: 1.614 mW idle is 13.0% of 12.423 mW
   * - Gated flops
     - pass: 99.2% (10,823 of 10,908)
   * - One-cycle loops
     - pass: packer pointer +3.06 ns, credit and grant +4.57 ns, same-word
       forward +2.26 ns
   * - TopMetal2
     - pass: no shape in any cell

Views
-----

``make views views-cases`` wrote every view in 41 seconds, and the read-back
passed. In each corner's own session the worst slack was +0.76 / +2.79 / +3.07
ns for setup (nominal wires) and +0.22 / +0.15 / +0.09 ns for hold at slow / typ / fast, and
``link_valid`` leaves 2.961 / 1.875 / 1.247 ns after ``clk``. All six spoiled
views failed the read-back.

RTL freeze
----------

The RTL is frozen at commit 4caee64, the last commit that changes ``rtl/``.
Synthesis gives 30,031 cells (sign-off's size check, 27,873 of them logic
cells) and 10,908 registers at ``BLOCK_BINS`` = 32. The outline that 54%
utilization gives at 1.5:1 is a core of 2,529.12 by 1,685.88 um
(4,263,793 um2), sized from 1,205,201 um2 of SRAM and 1.18 times 923,130 um2
of scan-mapped cells, inside a die of 2,549.28 by 1,708.56 um
(4,355,598 um2).

Not run here: KLayout's strict antenna deck, any density check (sign-off notes
that density was not checked), flat timing of the views at a level above, and
a paired equivalence run (the checker's paired mode finds no partner for the
lockup latch and the clock gates of synthesis, exit 2).
