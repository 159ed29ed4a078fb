# Queluz-HDMA

Queluz-HDMA is the histogram readout scheduler and DMA of the logic tier of a
stacked SPAD depth sensor, in IHP SG13G2. Four event lanes from the TDCs feed
16 zone histograms of 256 bins, held in eight two-port 512x32 SRAMs. On every
frame sync the block swaps banks, compresses the previous frame's histograms
and sends them as zone packets over a credit link to the CSI-2 packetizer. An
APB port gives the mode, the frame counters and the status.

<img src="runs/r15_standby_routed.png" width="480" alt="Routed standby revision: eight SRAMs in four lane bands on the west side, logic to the east, link port registers on the east edge">

Two revisions ship at a 120 MHz core clock, on one outline. The ordered base
has the base behavior at the link, and the third revision adds the
START_CREDITS threshold of the late change. Both order their register
requests behind the APB reset. Each is a scripted change of 2 flops on a
routed layout that does not ship: the ordered base on the base, and the third
revision on the second revision (the START_CREDITS change, 76 cells on the
base). The ordered base replaces the base and the third revision replaces the
second, because in those two an APB reset just after a configuration transfer
can apply its STATUS clear bits a second time. Two more designs keep the third
revision's function and are laid out afresh on the base's die and pins: the
130 MHz grade at 7.692 ns, and the standby revision, which stops the core
clock at the root while the block rests and halves its idle power. Nothing is
signed off: every design misses the mutant score, and the designs with
START_CREDITS miss the drain bound at late credit returns, as listed below.

| Target | Specification | Ordered base (r18) | Third revision (r09) | 130 MHz grade (r11, r13) | Standby (r15, r16) | Source |
|---|---|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns (grade 7.692 ns) | +0.671 ns | +0.671 ns | +0.264 ns | +0.780 ns | sign-off |
| Hold, fast corner, 50 ps uncertainty | met | +0.088 ns | +0.087 ns | +0.074 ns | +0.022 ns | sign-off |
| Event throughput | 4 events per cycle | 4.000 | 4.000 | 4.000 | 4.000 | bench `workload` |
| Drain of a RAW frame set, credits returned after 2 cycles | at most 2,200 cycles | 2,123 | 2,123, and 2,153 at START_CREDITS 7 | as the third | as the third | bench, reference model |
| Drain of a RAW frame set at 32 bins, credits returned after 3 to 8 cycles | at most 2,200 cycles | 2,123 at most (base model) | 2,213, over, at START_CREDITS 7 after 6 cycles and 6 after 7; within at 5 or less | as the third | as the third | reference model, r18 |
| Size | about 31,000 cells | 30,002 | 30,033 | 30,075 | 30,188 | sign-off |
| Outline | 1.5:1 at 54% | 2,506.08 x 1,670.76 um, 53.97% | same die, 53.99% | same die and pins, 53.86% | same die and pins, 54.11% | own checks |
| Clock skew, insertion delay, with the 5% derate | 0.6 ns, 2.7 ns | 0.530, 2.416 ns | 0.529, 2.416 ns | 0.565, 2.511 ns | 0.481, 2.666 ns | final stage of the flow, r18 |
| Loops: packer, credit and grant, forward | one cycle | +3.09, +4.43, +2.15 ns | +3.09, +3.75, +2.15 ns | +2.20, +3.04, +1.74 ns | +2.85, +3.37, +2.23 ns | own check |
| Idle power | at most 15% of load | 13.3% (1.679 of 12.594 mW) | 13.5% | 14.0% (1.771 of 12.617 mW) | 6.3% (0.810 of 12.941 mW) | own check |
| Standby: idle, load power | at most 0.855 mW, 13.004 mW | | 1.710, 12.625 mW | | 0.810, 12.941 mW | own check |
| Gated flops | at least 90% | 99.2% | 99.1% | 99.2% | 99.3% | own check |
| Static IR drop, VDD and VSS | 3% per rail, 1% the block's share | 0.052%, 0.060% | 0.052%, 0.060% | 0.059%, 0.060% | 0.071%, 0.060% | sign-off, own check |
| Scan | eight chains within 1% | 1,363 to 1,365 | 1,363 to 1,374 | 1,364 to 1,365 | 1,366 to 1,367 | own check |
| DRC, LVS, routing, antennas | clean | clean | clean | clean | clean | sign-off |
| Mutants caught | 26 of 30 | 23 of 30 | 23 of 30 | 23 of 30 | 23 of 30 | sign-off, `make mutant-proofs` |

The design is built at 32 bins a block. The drain figures at other return
times come from the reference model, which the bench holds cycle for cycle
to the RTL; the specification's section Drain bound gives the whole table.
The base (run r05) and the second revision (run r06) keep their figures in
`runs/`.

What stays open, with its figure:

- The mutant score of every design, against a bar of 26 of 30. A property
  check of each survivor's unit proves, under the specification's
  assumptions alone, that none can change an output (runs r07 and r18,
  `make mutant-proofs`), so no test can catch them. Two of the standby
  revision's survivors hold a term of its clock enable at 1, which changes
  no output; the standby's own wake tests catch them (run r14).
- The drain bound in the third revision, the grade and the standby
  revision, which share the START_CREDITS rule. A header that waits for
  START_CREDITS holds credits, so its waits count, and when the packetizer
  returns credits late a RAW set takes longer than 2,200 cycles: at 32
  bins from 2,213 cycles (START_CREDITS 7 and credits returned after 6
  cycles, or 6 after 7), and at 8 bins from 2,204 (START_CREDITS 7 after 3
  cycles). The wait is the threshold rule itself (`make drain-return-times`,
  run r18).
- Ten terms of the standby enable, all of the drain, are neither caught by
  a test when removed alone nor proved implied (run r14).
- A release allows no open item, so the release runs of the grade and of
  the standby revision give SIGNOFF FAIL on the mutant check alone (run
  r17).

The figures come from the runs named in the columns, in `runs/`, on the
layouts that the last commit builds. Run r18 (the ordered base and the
drain table) ran on the design and flow files of commit 1c6b068, which later
commits leave as they are. The other designs' layouts are those of
release 1.3 (commit f4201ec, run r17), where `make signoff` from a clean
checkout gave SIGNOFF OPEN for the base, the second and the third revision,
open: mutants, and the release runs of the grade and the standby revision
gave SIGNOFF FAIL, failed: mutants. The ordered base's whole sign-off run
(r18) gave SIGNOFF OPEN, 31 passed, open: mutants.

## Building and signing off

You need the sign-off command `signoff`, Verilator, OpenROAD and the four
tools that `tools/README.rst` lists with their versions and steps.
`$PDK_ROOT` must hold `ihp-sg13g2` and `$FLOW_HOME` the IHP platform of the
open flow. Make `build/` a link to a folder with room for the layout
databases.

| Command | What it does |
|---|---|
| `make test` | the checks that every landing passes, side by side within the machine's cores: each design's bench, coverage and mutants, the models' drain checks, the flow through placement with its floorplan check, early sign-off and equivalence, the register crossing test of every revision, the mutant property checks, and the standby revision's lockstep test, wake tests and enable proofs |
| `make gds`, `make eco-gds`, `make eco2-gds`, `make ordered-gds`, `make grade-gds`, `make standby-gds` | each design's layout to GDS, in `build/flow`, `build/eco`, `build/eco2`, `build/ordered`, `build/grade` and `build/standby` |
| `make signoff` | every design: its layout and views, their read-back and comparison, the whole sign-off run (one at a time), and the own checks with their bad cases; `RELEASE="hdma_130 hdma_standby"` adds the release bars to the runs of the levels it names |
| `make ordered-signoff`, `make grade-signoff`, `make standby-signoff` | the same for one design alone |
| `make drain-return-times` | the reference models' drain of a RAW set with credits returned after 2 to 8 cycles, at each START_CREDITS; it fails while the drain bound is missed |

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
