# Queluz-HDMA

Queluz-HDMA is the histogram readout scheduler and DMA of the logic tier of a
stacked SPAD depth sensor, in IHP SG13G2. Four event lanes from the TDCs feed
16 zone histograms of 256 bins, held in eight two-port 512x32 SRAMs. On every
frame sync the block swaps banks, compresses the previous frame's histograms
and sends them as zone packets over a credit link to the CSI-2 packetizer. An
APB port gives the mode, the frame counters and the status.

<img src="runs/r15_standby_routed.png" width="480" alt="Routed standby revision: eight SRAMs in four lane bands on the west side, logic to the east, link port registers on the east edge">

The block ships in three revisions at a 120 MHz core clock, all on one
outline: the base, the second revision (the START_CREDITS threshold, a
scripted ECO of 76 cells on the base's routed layout) and the third (register
requests ordered behind the APB reset, an ECO of 2 flops). Two designs keep
the third revision's function and are laid out afresh on the base's die and
pins: the 130 MHz grade at 7.692 ns, and the standby revision, which stops
the core clock at the root while the block rests and halves its idle power.
Nothing is signed off: every design passes every sign-off check but those
listed below, which stay open in `signoff/pending`.

| Target | Specification | Base (r05) | Second (r06) | Third (r09) | 130 MHz grade (r11, r13) | Standby (r15, r16) | Source |
|---|---|---|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns (grade 7.692 ns) | +0.671 ns | +0.671 ns | +0.671 ns | +0.264 ns | +0.780 ns | sign-off |
| Hold, fast corner, 50 ps uncertainty | met | +0.088 ns | +0.087 ns | +0.087 ns | +0.074 ns | +0.022 ns | sign-off |
| Event throughput | 4 events per cycle | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | bench `workload` |
| Drain of a RAW frame set | at most 2,200 cycles | 2,123 | 2,153 at threshold 7 | 2,153 at threshold 7 | 2,123 | 2,123 | bench |
| Size | about 31,000 cells | 30,031 | 30,075 | 30,033 | 30,075 | 30,188 | sign-off |
| Outline | 1.5:1 at 54% | 2,506.08 x 1,670.76 um, 53.96% | same die, 53.99% | same die, 53.99% | same die and pins, 53.86% | same die and pins, 54.11% | own checks |
| Clock skew, insertion delay | 0.6 ns, 2.7 ns | 0.467, 2.215 ns | 0.467, 2.215 ns | 0.467, 2.215 ns | 0.470, 2.282 ns | 0.418, 2.444 ns | own check |
| Loops: packer, credit and grant, forward | one cycle | +3.09, +4.43, +2.15 ns | +3.09, +3.75, +2.15 ns | +3.09, +3.75, +2.15 ns | +2.20, +3.04, +1.74 ns | +2.85, +3.37, +2.23 ns | own check |
| Idle power | at most 15% of load | 13.2% | 13.5% | 13.5% | 14.0% (1.771 of 12.617 mW) | 6.3% (0.810 of 12.941 mW) | own check |
| Standby: idle, load power | at most 0.855 mW, 13.004 mW | | | 1.710, 12.625 mW | | 0.810, 12.941 mW | own check |
| Gated flops | at least 90% | 99.2% | 99.1% | 99.1% | 99.2% | 99.3% | own check |
| Static IR drop, VDD and VSS | 3% per rail, 1% the block's share | 0.052%, 0.060% | 0.052%, 0.060% | 0.052%, 0.060% | 0.059%, 0.060% | 0.071%, 0.060% | sign-off, own check |
| Scan | eight chains within 1% | 1,363 to 1,364 | 1,363 to 1,372 | 1,363 to 1,374 | 1,364 to 1,365 | 1,366 to 1,367 | own check |
| DRC, LVS, routing, antennas | clean | clean | clean | clean | clean | clean | sign-off |
| Mutants caught | 26 of 30 | 23 of 30 | 22 of 30 | 23 of 30 | 23 of 30 | 23 of 30 | sign-off, `make mutant-proofs` |

What stays open, with its figure:

- The mutant score of every design, against a bar of 26 of 30. A property
  check of each survivor's unit proves, under the specification's
  assumptions alone, that none can change an output (run r07,
  `make mutant-proofs`), so no test can catch them. Two of the standby
  revision's survivors hold a term of its clock enable at 1, which changes
  no output; the standby's own wake tests catch them (run r14).
- Ten terms of the standby enable, all of the drain, are neither caught by
  a test when removed alone nor proved implied (run r14).
- A release allows no open item, so the release runs of the grade and of
  the standby revision give SIGNOFF FAIL on the mutant check alone (run
  r17).

The figures come from the runs named in the columns, in `runs/`, on the
layouts that the last commit builds. Release 1.1 (the three revisions) is
commit 48db585 (run r10), release 1.2 (adding the grade) is commit 0f8f93c
(run r12), and release 1.3 (adding the standby revision) is commit f4201ec
(run r17). On release 1.3, `make signoff` from a clean checkout gave SIGNOFF
OPEN for the base, the second and the third revision, open: mutants, and the
release runs (`signoff run --release`) of the grade and the standby revision
gave SIGNOFF FAIL, failed: mutants; every other check passed. The grade had
no whole run without the release bars on that commit.

## Building and signing off

You need the sign-off command `signoff`, Verilator, OpenROAD and the four
tools that `tools/README.rst` lists with their versions and steps.
`$PDK_ROOT` must hold `ihp-sg13g2` and `$FLOW_HOME` the IHP platform of the
open flow. Make `build/` a link to a folder with room for the layout
databases.

| Command | What it does |
|---|---|
| `make test` | the checks that every landing passes, side by side within the machine's cores: each design's bench, coverage and mutants, the models' drain checks, the flow through placement with its floorplan check, early sign-off and equivalence, the register crossing test, the mutant property checks, and the standby revision's lockstep test, wake tests and enable proofs |
| `make gds`, `make eco-gds`, `make eco2-gds`, `make grade-gds`, `make standby-gds` | each design's layout to GDS, in `build/flow`, `build/eco`, `build/eco2`, `build/grade` and `build/standby` |
| `make signoff` | every design: its layout and views, their read-back and comparison, the whole sign-off run (one at a time), and the own checks with their bad cases; `RELEASE="hdma_130 hdma_standby"` adds the release bars to the runs of the levels it names |
| `make grade-signoff`, `make standby-signoff` | the same for one design alone |

## Documents

- `doc/spec.rst`: the specification, with the cycle rules, the drain bound,
  timing budgets, the grade's ceiling, the standby revision, clocking,
  floorplan, power and test.
- `doc/interface.rst`: ports, registers, APB timing and the outcome wherever
  requests meet.
- `doc/integration.rst`: placement, supplies, clocks, revisions, the grade
  and the standby revision, spare cells, free clock sinks, and the hand-off
  views in `views/`.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/README.rst`: the table of runs and a record of each, releases
  included.
- `tools/README.rst`: tool versions and which tool runs each step.
