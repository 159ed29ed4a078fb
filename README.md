# Queluz-HDMA

Queluz-HDMA is the histogram readout scheduler and DMA of the logic tier of a
stacked SPAD depth sensor, in IHP SG13G2. Four event lanes from the TDCs feed
16 zone histograms of 256 bins, held in eight two-port 512x32 SRAMs. On every
frame sync the block swaps banks, compresses the previous frame's histograms
and sends them as zone packets over a credit link to the CSI-2 packetizer. An
APB port gives the mode, the frame counters and the status. The core runs at
120 MHz, the APB port at 50 MHz.

<img src="runs/r05_routed.png" width="480" alt="Routed hdma: eight SRAMs in four lane bands on the west side, logic to the east, link port registers on the east edge">

The base revision is routed to GDS at the outline that the specification
gives, its RTL is frozen, and the hand-off views are made by `make views`. It
is not signed off: the whole sign-off run (r05) passed every check but the
mutant score, which stays open, and the record check, whose reference figures
in `runs/signoff.csv` were r04's and were written again from this layout. The
figures below come from run r05 in `runs/`, on the layout that the commit
which adds its record builds, except where another run is named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | +0.671 ns worst slack, both modes (flow: +0.58 ns) | r05, sign-off |
| Hold, fast corner, 50 ps uncertainty | met | +0.088 ns worst slack (flow: +0.09 ns) | r05, sign-off |
| Event throughput | 4 events per cycle | 4.000 | testbench run `workload` |
| Drain of a RAW frame set | at most 2,200 cycles | 2,123 | testbench run `workload` |
| Size | about 31,000 cells | 30,031 synthesized cells at 32 bins per block | r05, sign-off |
| Outline | 1.5:1 at 54% | die 2,506.08 x 1,670.76 um (4,187,058 um2, 1.500:1), 53.96% of the core used | r05, sign-off and own check |
| Clock skew, insertion delay | 0.6 ns, 2.7 ns | 0.467 ns, 2.215 ns | r05, own check |
| One-cycle loops | one cycle | packer +3.09, credit and grant +4.43, same-word forward +2.15 ns | r05, own check |
| Idle power | at most 15% of load | 13.2% (1.664 of 12.581 mW) | r05, own check |
| Gated flops | at least 90% | 99.2% | r05, own check |
| Static IR drop | 3% per rail, 1% of it the block's | 0.052% VDD, 0.060% VSS, fed at the chip's TopMetal2 crossings | r05, sign-off and own check |
| Scan | eight chains within 1% | 1,363 to 1,364 flops, shift simulated | r05, own check |
| DRC, LVS, routing | clean | 0 DRC markers (main and extra rules), LVS and routing clean | r05, sign-off |

Two items stay open in `signoff/pending`. The mutant score is 23 of 30 where
the bar is 26: a second, independent attempt at port-level tests reached the
phase of each of the seven survivors and killed none, and by reasoning over
the RTL none of them can change a port within the specification. The block's
1% share of the IR limit is held by an own check, because sign-off does not
take a second, tighter `ir_drop_pct` beside the specification's 3%.

## RTL freeze

The RTL is frozen at commit 4caee64, with 30,031 synthesized cells and 10,908
registers. The outline that 54% utilization gives, from the cell growth that
run r04 measured (1.094), is a core of 2,485.92 by 1,648.08 um in a die of
2,506.08 by 1,670.76 um (4,187,058 um2, 1.5:1). An RTL change after freeze
needs a reason from a sign-off report, a review or a failing test.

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
| `make views-compare` | each corner's timing model against the block's own timing from its netlist and SPEF, port by port, in a small wrapper |
| `make own-cases`, `make views-cases` | the own checks and the view read-back, each seen failing on the bad inputs in `tests/cases` |
| `make own-checks` | the own checks of the targets that sign-off does not measure |
| `make power-sources` | the chip's supply feed points of the final layout, written into the sign-off configuration |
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
