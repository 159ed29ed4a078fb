# Queluz-HDMA sign-off, base revision

include = "signoff/hdma.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/hdma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdma_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the eight chains stitched by placement, after synthesis"

[power]
mode = "func"
workload = "test=workload"

[files]
synth = "build/flow/synth/hdma.v"

# Lockup latch between the pclk and clk parts of chain 7
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "chain 7 runs from pclk flops into clk flops, and the lockup latch holds the last pclk bit for half a cycle"
