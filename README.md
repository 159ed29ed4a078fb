# Queluz-HDMA

Queluz-HDMA is the histogram readout scheduler and DMA of the logic tier of a
stacked SPAD depth sensor, in IHP SG13G2. Four event lanes from the TDCs feed
16 zone histograms of 256 bins, held in eight two-port 512x32 SRAMs. On every
frame sync the block swaps banks, compresses the previous frame's histograms
and sends them as zone packets over a credit link to the CSI-2 packetizer. An
APB port gives the mode, the frame counters and the status. The core runs at
120 MHz, the APB port at 50 MHz.

<img src="runs/r05_routed.png" width="480" alt="Routed hdma: eight SRAMs in four lane bands on the west side, logic to the east, link port registers on the east edge">

The block ships in three revisions. The base revision is routed to GDS at the
outline that the specification gives, with its RTL frozen. The second revision
adds the START_CREDITS threshold of the late change (interface document,
Start threshold) as a scripted ECO on the base's routed layout: 76 cells
added, 12 removed and none moved, with SRAMs, pins, outline and clock tree as
they were. The third revision orders the register requests behind the APB
reset (specification, Resets against the handshakes) as a scripted ECO on the
second revision's routed layout: 2 flops added, none removed or moved. No
revision is signed off: each passes every sign-off check but the mutant score,
which stays open in `signoff/pending`. The figures come from runs r05 (base),
r06 (second revision) and r09 (third revision, built from commit 8bfc488) in
`runs/`, whose layouts later builds repeated byte for byte, except where
another run is named. A clean checkout of release 1.1 (commit 48db585, run
r10) gave every figure again.

| Target | Specification | Base (r05) | Second revision (r06) | Third revision (r09) | Source |
|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | +0.671 ns worst slack (flow +0.58) | +0.671 ns | +0.671 ns | sign-off |
| Hold, fast corner, 50 ps uncertainty | met | +0.088 ns | +0.087 ns | +0.087 ns | sign-off |
| Event throughput | 4 events per cycle | 4.000 | 4.000 | 4.000 | testbench run `workload` |
| Drain of a RAW frame set | at most 2,200 cycles | 2,123 | 2,123 at threshold 0, 2,153 at 7 | 2,123 at threshold 0, 2,153 at 7 | testbench runs `workload`, `credits` |
| Size | about 31,000 cells | 30,031 synthesized cells | 30,075 synthesized cells | 30,033 synthesized cells | sign-off |
| Late change | at most 150 cells added, 400 moved | | 76 added, 0 moved, 12 removed | | sign-off, frozen |
| Third revision's change | at most 30 cells added, 50 moved | | | 2 added, 0 moved, 0 removed | sign-off, frozen |
| Outline | 1.5:1 at 54% | die 2,506.08 x 1,670.76 um (4,187,058 um2), 53.96% of the core | same die, 53.99% | same die, 53.99% | sign-off, own check |
| Clock skew, insertion delay | 0.6 ns, 2.7 ns | 0.467 ns, 2.215 ns | 0.467 ns, 2.215 ns | 0.467 ns, 2.215 ns | own check |
| One-cycle loops: packer, credit and grant, forward | one cycle | +3.09, +4.43, +2.15 ns | +3.09, +3.75, +2.15 ns | +3.09, +3.75, +2.15 ns | own check |
| Idle power | at most 15% of load | 13.2% (1.664 of 12.581 mW) | 13.5% (1.698 of 12.614 mW) | 13.5% (1.710 of 12.625 mW) | own check |
| Gated flops | at least 90% | 99.2% | 99.1% | 99.1% | own check |
| Static IR drop | 3% per rail | 0.052% VDD, 0.060% VSS, at the chip's TopMetal2 crossings | 0.052% VDD, 0.060% VSS | 0.052% VDD, 0.060% VSS | sign-off |
| The block's share of the IR drop | 1% per rail (integration notes) | 0.052% VDD, 0.060% VSS | 0.052% VDD, 0.060% VSS | 0.052% VDD, 0.060% VSS | own check `ir-share` |
| Scan | eight chains within 1% | 1,363 to 1,364 flops | 1,363 to 1,372 flops | 1,363 to 1,374 flops | own check |
| DRC, LVS, routing | clean | 0 DRC markers, LVS and routing clean | 0 DRC markers, LVS and routing clean | 0 DRC markers, LVS and routing clean | sign-off |
| Antennas, a diode counted only on the layers that reach it | no marker | 0 markers (r10) | 0 markers (r10) | 0 markers (r10) | own check `antenna` |
| Mutants caught | 26 of 30 | 23 of 30, every survivor proved unobservable (r07) | 22 of 30, every survivor proved unobservable (r07) | 23 of 30, every survivor proved unobservable | sign-off, `make mutant-proofs` |
| Register requests behind the APB reset, first synchronizer stages late at random | third revision only | fails (design review E3) | fails in every seed (E3) | passes in 16 seeds | `make cdc-test`, `make cdc-test-expect` |

What stays open, in `signoff/pending`: the mutant score, 23 of 30 on the base
and the third revision and 22 of 30 on the second, against a bar of 26. A
property check of each survivor's unit against the unit as designed proved,
under the specification's assumptions alone, that none of them can change an
output (run r07), so no test can catch them. The sign-off check's own proofs
stop at 20 s of CPU even at a longer patience and decide none of them.

## RTL freeze

The RTL is frozen at commit 4caee64, with 30,031 synthesized cells and 10,908
registers. The outline that 54% utilization gives, from the cell growth that
run r04 measured (1.094), is a core of 2,485.92 by 1,648.08 um in a die of
2,506.08 by 1,670.76 um (4,187,058 um2, 1.5:1). An RTL change after freeze
needs a reason from a sign-off report, a review or a failing test.

## Release 1.0

Release 1.0 is commit 44e4822. It holds the base and second revisions, each
built from this repository alone:

- the base revision: RTL in `rtl/`, constraints in `constraints/`, the layout
  flow in `flow/`, sign-off configuration `signoff/hdma.toml`;
- the second revision: the patches in `eco/` on a copy of the base's sources,
  the ECO stage `flow/eco.tcl` on the base's final database, sign-off
  configuration `signoff/hdma_eco.toml`;
- for each, the views that `make views` and `make eco-views` write (GDS, LEF,
  both netlists, Liberty for each mode and corner, SPEF for each corner, SDC
  for each mode), with the LEF and Liberty committed in `views/`. The chip
  derates the clock-to-output arcs of the models as the integration notes
  say.

Release 1.0 is not signed off (run r08). `signoff run --release` ended with
SIGNOFF FAIL hdma, 30 passed, failed: mutants (23 of 30), and SIGNOFF FAIL
hdma_eco, 31 passed, failed: mutants (22 of 30). `make signoff` on a clean
checkout of 44e4822 with an empty build folder (94 minutes) ended with
SIGNOFF OPEN on both revisions (29 and 30 passed, open: mutants, with the
lock check not applicable in that clone), all 9 own checks passing on each,
every bad case caught, and both layouts byte for byte as before. The open row
of each revision is its mutant score, whose best figure is the one above and
which its proved survivors limit.

## Release 1.1

Release 1.1 is commit 48db585 and adds the third revision. Its RTL and model
change is
`eco2/ordered_requests.patch` and its bench change
`eco2/ordered_requests_bench.patch`, applied to a copy of the second
revision's sources (`make eco2-source`); its layout is the same ECO stage on
the second revision's final database (`make eco2-gds`), and its sign-off
configuration is `signoff/hdma_eco2.toml`, with its views in `views/eco2`. The
base and second revisions build as in release 1.0, their layouts byte for
byte. You rebuild each revision with `make gds`, `make eco-gds` and
`make eco2-gds`, and sign off all three with `make signoff`.

Release 1.1 is not signed off (runs r09 and r10). The third revision's whole
run ended with SIGNOFF OPEN hdma_eco2, 31 passed, open: mutants (23 of 30,
every survivor proved unobservable), with all 9 own checks passing, and
`signoff run --release` with SIGNOFF FAIL hdma_eco2, 31 passed, failed:
mutants. The register crossing test fails on the second revision in every
seed and passes on the third. `make signoff` on a clean checkout of 48db585
with an empty build folder (run r10, 162 minutes) ended with SIGNOFF OPEN on
all three revisions (29, 30 and 30 passed, open: mutants, with the lock check
not applicable in that clone), all 9 own checks passing on each, every bad
case caught, the three DEF files byte for byte as in the working build and
every figure as in runs r05, r06 and r09.

Two checks were added after release 1.1, with no change to the design or its
layouts. The comparison of the timing models with flat timing now fails on a
model more than 5 ps optimistic or 50 ps pessimistic on any port (the models
lie between +1 and -36 ps, and the integration notes give the cause of the
36 ps), and `make antenna` reads each revision's GDS with a net's diode
counted only on the layers that reach it, with no marker on any revision.

## Using it

You need the sign-off command `signoff`, Verilator, OpenROAD and the four
tools that `tools/README.rst` lists with their versions and steps. `$PDK_ROOT`
must hold `ihp-sg13g2` and `$FLOW_HOME` the IHP platform of the open flow.
Make `build/` a link to a folder with room for the layout databases.

| Command | What it does |
|---|---|
| `make test` | the checks that every landing passes: sign-off's lock, design, bench, coverage and mutant checks of each revision, the models' drain checks, synthesis through detailed placement, the floorplan check, the loops, equivalence of the placed base and of each ECO layout, the register crossing test and the early sign-off run |
| `make place` | synthesis and layout through detailed placement, in `build/flow/layout` |
| `make synth-units` | cells by unit at 8, 16 and 32 bins per block |
| `make model-check` | the reference model's drain bound at 8, 16 and 32 bins |
| `make gds` | the flow on to the routed and filled layout and its GDS |
| `make signoff` | every revision: for each, the views and their comparison, the whole sign-off run and the own checks (with their bad cases for the base and the second revision) |
| `make views` | the hand-off views: GDS, LEF, a Liberty model of each mode and SPEF for each corner, both netlists and the SDC of each mode, read back |
| `make views-compare` | each mode's timing model at each corner against the block's own timing from its netlist and SPEF, port by port, in a small wrapper |
| `make own-cases`, `make views-cases`, `make views-compare-cases` | the own checks, the view read-back and the view comparison, each seen failing on the bad inputs in `tests/cases` |
| `make own-checks` | the own checks of the targets that sign-off does not measure |
| `make antenna` | each revision's GDS through the kit's antenna deck with a net's diode counted only on the layers that reach it, then the check's bad case (about 15 minutes, not part of `make signoff`) |
| `make mutant-proofs` | each surviving mutant checked against its unit as designed, on both revisions, with a control for each harness (`formal/mutants/README.rst`) |
| `make cdc-test REV_RTL=dir` | the register crossing test on the register units in `dir` (default `rtl`), in 16 seeds, with a synchronizer model whose first stage may resolve one edge late (`CDC_SYNC=plain` takes the RTL synchronizer instead) |
| `make cdc-test-expect` | the register crossing test on the second revision, which must fail it, and on the third, which must pass it within its own bounds |
| `make power-sources` | the chip's supply feed points of the final layout, written into the sign-off configuration |
| `make picture` | a small picture of a layout |
| `make eco-source` | the second revision's sources: the patches in `eco/` applied to a copy in `build/eco/src` |
| `make eco-gds` | the late change on the base's final layout, to GDS, in `build/eco/flow/layout` |
| `make eco-function`, `make eco-model-check`, `make eco-equivalence` | the second revision's bench, coverage and mutants, its model's drain check, and its layout proved equal to its RTL |
| `make eco-views`, `make eco-checks`, `make eco-signoff` | the second revision's views, own checks, and whole sign-off run with both |
| `make eco2-source`, `make eco2-gds` | the third revision's sources (the patches in `eco2/` on a copy of the second revision's) and its ECO on the second revision's final layout, in `build/eco2` |
| `make eco2-function`, `make eco2-model-check`, `make eco2-equivalence` | the third revision's bench, coverage and mutants, its model's drain check, and its layout proved equal to its RTL |
| `make eco2-views`, `make eco2-checks`, `make eco2-signoff` | the third revision's views, own checks, and whole sign-off run with both |

## Documents

- `doc/spec.rst`: the specification, with the cycle rules at the ports, the
  drain bound, clocking, floorplan, power and test.
- `doc/interface.rst`: ports, registers, APB timing and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `doc/integration.rst`: placement, supplies, clocks and resets at the chip
  level, and the hand-off views.
- `runs/README.rst`: the table of runs and a record of each.
- `tools/README.rst`: tool versions and which tool runs each step.
