# Queluz-HDMA

Queluz-HDMA is the histogram readout scheduler and DMA of the logic tier of a
stacked SPAD depth sensor, in IHP SG13G2. Four event lanes from the TDCs feed
16 zone histograms of 256 bins, held in eight two-port 512x32 SRAMs. On every
frame sync the block swaps banks, compresses the previous frame's histograms
and sends them as zone packets over a credit link to the CSI-2 packetizer. An
APB port gives the mode, the frame counters and the status. The core runs at
120 MHz, the APB port at 50 MHz.

<img src="runs/r02_placed.png" width="480" alt="Placed hdma: eight SRAMs in four lane bands on the west side, logic to the east">

The design is placed, not yet routed. The figures below come from commit
45f0ea7 (runs r01 and r02 in `runs/`, and the testbench on that commit).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | WNS 0.00 ns, worst +0.24 ns, ideal clocks | r02, placed |
| Event throughput | 4 events per cycle | 4.000 | testbench run `workload` |
| Drain of a RAW frame set | at most 2,200 cycles | 2,123 | testbench run `workload` |
| Size | about 31,000 cells | 29,359 at 32 bins per block | r01 |
| Outline | 1.5:1 at 54% | 2,523.36 x 1,682.10 um core, 51.5% placed | r02 |
| One-cycle loops | packer pointer, credit and grant, same-word forward | +2.94, +4.04, +2.21 ns | r02, placed |
| Scan | eight chains within 1% | 1,370 to 1,371 flops | r02 |
| Clock skew and insertion delay | 0.6 ns, 2.7 ns | no clock tree yet | open |
| Idle power, gated flops | 15% of load, 90% of flops | not measured | open |
| Static IR drop | 3% per rail | not run | open |
| Hold, routing, DRC, LVS | clean | not run | open |

Closed so far: the specification and reference model, the RTL at full size,
the testbench (all twelve runs pass on the RTL, cycle for cycle against the
model), coverage, and the flow through detailed placement with its floorplan,
scan and equivalence checks. The design is not signed off: the clock tree,
routing, the whole sign-off run and the late change are still to come.

## Using it

You need the sign-off command `signoff`, Verilator, OpenROAD and the four
tools that `tools/README.rst` lists with their versions and steps. `$PDK_ROOT`
must hold `ihp-sg13g2` and `$FLOW_HOME` the IHP platform of the open flow.
Make `build/` a link to a folder with room for the layout databases.

| Command | What it does |
|---|---|
| `make test` | the checks that every landing passes: sign-off's lock, design, bench and mutant checks, the model's drain check, synthesis through detailed placement, the floorplan check, the loops, equivalence and the early sign-off run |
| `make place` | synthesis and layout through detailed placement, in `build/flow/layout` |
| `make synth-units` | cells by unit at 8, 16 and 32 bins per block |
| `make model-check` | the reference model's drain bound at 8, 16 and 32 bins |
| `make picture` | a small picture of the placed design |

## Documents

- `doc/spec.rst`: the specification, with the cycle rules at the ports, the
  drain bound, clocking, floorplan, power and test.
- `doc/interface.rst`: ports, registers, APB timing and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the review findings and the test or run that
  covers each.
- `runs/README.rst`: the table of runs and a record of each.
- `tools/README.rst`: tool versions and which tool runs each step.
