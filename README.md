# Queluz-HDMA

Queluz-HDMA is the histogram readout scheduler and DMA of the logic tier of a
stacked SPAD depth sensor, in IHP SG13G2. Four event lanes from the TDCs feed
16 zone histograms of 256 bins, held in eight two-port 512x32 SRAMs. On every
frame sync the block swaps banks, compresses the previous frame's histograms
and sends them as zone packets over a credit link to the CSI-2 packetizer. An
APB port gives the mode, the frame counters and the status. The core runs at
120 MHz, the APB port at 50 MHz.

<img src="runs/r04_routed.png" width="480" alt="Routed hdma: eight SRAMs in four lane bands on the west side, logic to the east">

The design is routed to GDS, its RTL is frozen, and the hand-off views are
made by `make views`. It is not signed off. The whole sign-off run passed
every check but two: the mutant score, which stays open, and the record check,
whose reference figures in `runs/signoff.csv` were still those of r03 and were
written again from this layout. `make signoff` on a clean checkout of
bb73682 rebuilt the same layout and ended with SIGNOFF OPEN, the mutant score
its only open item. The figures below come from commit 1865fcb (run r04 in
`runs/`), except where another run is named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | +0.477 ns worst slack, both modes | r04, sign-off |
| Hold, fast corner, 50 ps uncertainty | met | +0.081 ns worst slack | r04, sign-off |
| Event throughput | 4 events per cycle | 4.000 | testbench run `workload` |
| Drain of a RAW frame set | at most 2,200 cycles | 2,123 | testbench run `workload` |
| Size | about 31,000 cells | 30,031 synthesized cells at 32 bins per block | r04, sign-off |
| Outline | 1.5:1 at 54% | 2,529.12 x 1,685.88 um core, 52.0% used | r04 |
| Clock skew, insertion delay | 0.6 ns, 2.7 ns | 0.468 ns, 2.233 ns | r04, own check |
| One-cycle loops | one cycle | +3.06, +4.57, +2.26 ns | r04, own check |
| Idle power | at most 15% of load | 13.0% (1.614 of 12.423 mW) | r04, own check |
| Gated flops | at least 90% | 99.2% | r04, own check |
| Static IR drop | 3% per rail | 0.047% VDD, 0.074% VSS | r04, sign-off |
| Scan | eight chains within 1% | 1,363 to 1,364 flops, shift simulated | r04, own check |
| DRC, LVS, routing | clean | 0 DRC markers (main and extra rules), LVS and routing clean | r04, sign-off |

The mutant score is the one open item in `signoff/pending`: 23 of 30 mutants
are caught, where the bar is 26, and by reasoning over the RTL none of the
seven survivors can change a port within the specification. The late change
is still to come.

## RTL freeze

The RTL is frozen at commit 4caee64, with 30,031 synthesized cells and 10,908
registers. The outline that 54% utilization gives at 1.5:1 is a core of
2,529.12 by 1,685.88 um (4,263,793 um2) in a die of 2,549.28 by 1,708.56 um
(4,355,598 um2). An RTL change after freeze needs a reason from a sign-off
report, a review or a failing test.

## Using it

You need the sign-off command `signoff`, Verilator, OpenROAD and the four
tools that `tools/README.rst` lists with their versions and steps. `$PDK_ROOT`
must hold `ihp-sg13g2` and `$FLOW_HOME` the IHP platform of the open flow.
Make `build/` a link to a folder with room for the layout databases.

| Command | What it does |
|---|---|
| `make test` | the checks that every landing passes: sign-off's lock, design, bench, coverage and mutant checks, the model's drain check, synthesis through detailed placement, the floorplan check, the loops, equivalence and the early sign-off run |
| `make place` | synthesis and layout through detailed placement, in `build/flow/layout` |
| `make synth-units` | cells by unit at 8, 16 and 32 bins per block |
| `make model-check` | the reference model's drain bound at 8, 16 and 32 bins |
| `make gds` | the flow on to the routed and filled layout and its GDS |
| `make signoff` | the whole sign-off run on the final layout, then the own checks, their bad cases and the views |
| `make views` | the hand-off views: GDS, LEF, a Liberty model and SPEF for each corner, both netlists and the SDC of each mode, read back |
| `make own-cases`, `make views-cases` | the own checks and the view read-back, each seen failing on the bad inputs in `tests/cases` |
| `make own-checks` | the own checks of the targets that sign-off does not measure |
| `make picture` | a small picture of a layout |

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
