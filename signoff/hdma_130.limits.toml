# Queluz-HDMA sign-off limits, 130 MHz grade, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 31,000
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode: the core clock at 130 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets in functional mode
[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["frame_sync"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Tester budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: four events per cycle, sustained
[[goal]]
figure = "bench_events_per_cycle"
min = 4.0

# Drain of a frame set that does not compress
[[goal]]
figure = "bench_max_drain_cycles"
max = 2200

# Outline: the base revision's 1.5:1 die, so that either grade takes the same
# place in the chip
[[goal]]
figure = "die_area_um2"
max = 4200000
