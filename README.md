# Queluz-HDMA

Queluz-HDMA is the histogram readout scheduler and DMA of the logic tier of a
stacked SPAD depth sensor, in IHP SG13G2. Four event lanes from the TDCs feed
16 zone histograms of 256 bins, held in eight two-port 512x32 SRAMs. On every
frame sync the block swaps banks, compresses the previous frame's histograms
and sends them as zone packets over a credit link to the CSI-2 packetizer. An
APB port gives the mode, the frame counters and the status.

<img src="runs/r11_grade_routed.png" width="480" alt="Routed 130 MHz grade: eight SRAMs in four lane bands on the west side, logic to the east, link port registers on the east edge">

The block ships in three revisions at a 120 MHz core clock, all on one
outline: the base, the second revision (the START_CREDITS threshold, a
scripted ECO of 76 cells on the base's routed layout) and the third (register
requests ordered behind the APB reset, an ECO of 2 flops). The 130 MHz grade
is the third revision's function laid out afresh at 7.692 ns, on the base's
die and pins. Nothing is signed off: every design passes every sign-off check
but those listed below, which stay open in `signoff/pending`.

| Target | Specification | Base (r05) | Second revision (r06) | Third revision (r09) | 130 MHz grade (r11, r12) | Source |
|---|---|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns (grade 7.692 ns) | +0.671 ns | +0.671 ns | +0.671 ns | +0.264 ns | sign-off |
| Hold, fast corner, 50 ps uncertainty | met | +0.088 ns | +0.087 ns | +0.087 ns | +0.074 ns | sign-off |
| Event throughput | 4 events per cycle | 4.000 | 4.000 | 4.000 | 4.000 | bench `workload` |
| Drain of a RAW frame set | at most 2,200 cycles | 2,123 | 2,153 at threshold 7 | 2,153 at threshold 7 | 2,123 | bench |
| Size | about 31,000 cells | 30,031 | 30,075 | 30,033 | 30,075 | sign-off |
| Outline | 1.5:1 at 54% | 2,506.08 x 1,670.76 um, 53.96% | same die, 53.99% | same die, 53.99% | same die and pins, 53.86% | own checks |
| Clock skew, insertion delay | 0.6 ns, 2.7 ns | 0.467, 2.215 ns | 0.467, 2.215 ns | 0.467, 2.215 ns | 0.470, 2.282 ns | own check |
| Loops: packer, credit and grant, forward | one cycle | +3.09, +4.43, +2.15 ns | +3.09, +3.75, +2.15 ns | +3.09, +3.75, +2.15 ns | +2.20, +3.04, +1.74 ns | own check |
| Idle power | at most 15% of load | 13.2% | 13.5% | 13.5% | 14.0% (1.771 of 12.617 mW) | own check |
| Gated flops | at least 90% | 99.2% | 99.1% | 99.1% | 99.2% | own check |
| Static IR drop, VDD and VSS | 3% per rail, 1% the block's share | 0.052%, 0.060% | 0.052%, 0.060% | 0.052%, 0.060% | 0.059%, 0.060% | sign-off, own check |
| Scan | eight chains within 1% | 1,363 to 1,364 | 1,363 to 1,372 | 1,363 to 1,374 | 1,364 to 1,365 | own check |
| DRC, LVS, routing, antennas | clean | clean | clean | clean | clean | sign-off |
| Mutants caught | 26 of 30 | 23 of 30 | 22 of 30 | 23 of 30 | no draw (bench) | sign-off, `make mutant-proofs` |

What stays open, with its figure:

- The mutant score of the three revisions, against a bar of 26 of 30. A
  property check of each survivor's unit proves, under the specification's
  assumptions alone, that none can change an output (run r07,
  `make mutant-proofs`), so no test can catch them.
- The grade's bench run `test=mode`, on the RTL and on both netlists, and
  its coverage and mutant checks, which need that run. The locked bench checks the MODE transfer timing
  against a window typed in ns for the 8.333 ns clock (45.0 to 53.35 ns),
  and at 7.692 ns the copy lands three to four core cycles after the write,
  as the interface document states, from 43.08 ns on. The grade's RTL equals
  the third revision's file for file, whose bench, coverage and mutant checks
  pass at 8.333 ns.

The figures come from the runs named in the columns, in `runs/`. Release 1.1
(the three revisions) is commit 48db585 (run r10). Release 1.2 is commit
0f8f93c and adds the grade (run r12). Its release run
(`signoff run signoff/hdma_130.toml --release`) ended with SIGNOFF FAIL
hdma_130, 27 passed, failed: bench, coverage, mutants and gatesim, each on the
bench run `test=mode` alone. The parts of `make signoff` on a clean checkout
of 0f8f93c ended with SIGNOFF OPEN on every design, the lock check having nothing to
compare in a clone: hdma 29 passed, hdma_130
26 passed, hdma_eco 30 passed and hdma_eco2 30 passed, with all own checks passing
and every layout byte for byte as in the working build.

## Building and signing off

You need the sign-off command `signoff`, Verilator, OpenROAD and the four
tools that `tools/README.rst` lists with their versions and steps.
`$PDK_ROOT` must hold `ihp-sg13g2` and `$FLOW_HOME` the IHP platform of the
open flow. Make `build/` a link to a folder with room for the layout
databases.

| Command | What it does |
|---|---|
| `make test` | the checks that every landing passes: each design's bench, coverage and mutants, the models' drain checks, the flow through placement with its floorplan check, early sign-off and equivalence, the register crossing test and the mutant property checks |
| `make gds`, `make eco-gds`, `make eco2-gds`, `make grade-gds` | each design's layout to GDS, in `build/flow`, `build/eco`, `build/eco2` and `build/grade` |
| `make signoff` | every design: its views, their read-back and comparison, the whole sign-off run, and the own checks with their bad cases |
| `make grade-signoff` | the same for the 130 MHz grade alone |

## Documents

- `doc/spec.rst`: the specification, with the cycle rules, the drain bound,
  timing budgets, the grade's ceiling, clocking, floorplan, power and test.
- `doc/interface.rst`: ports, registers, APB timing and the outcome wherever
  requests meet.
- `doc/integration.rst`: placement, supplies, clocks, revisions and the
  grade, free clock sinks, and the hand-off views in `views/`.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/README.rst`: the table of runs and a record of each, releases
  included.
- `tools/README.rst`: tool versions and which tool runs each step.
