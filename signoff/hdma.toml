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
def = "build/flow/layout/12_final.def"
gds = "build/flow/layout/12_final.gds"

# Lockup latch between the pclk and clk parts of chain 7
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "chain 7 runs from pclk flops into clk flops, and the lockup latch holds the last pclk bit for half a cycle"

# APB inputs that no register needs
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable", "apb_wdata[*]"]
reason = "apb_addr[1:0] is the byte offset inside a word register, apb_wdata holds no register bit above MODE and the STATUS clear bits, and a transfer is decoded in its first apb_sel cycle and ends on the registered apb_ready, so apb_enable is not needed"

# Resets enter their own domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own domain's two-flop synchronizer"

# Toggle handshakes and cross-domain reset views
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.snap_req", "u_core_regs.cfg_ack", "u_core_regs.snap_ack", "u_core_reset.release_stage", "u_apb_reset.release_stage"]
reason = "request and acknowledge toggles and each domain's synchronized reset reach the other domain through two-flop (acknowledge: three-flop) synchronizers"

# Held buses of the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_bus", "u_core_regs.snapshot"]
reason = "each bus is loaded only while its handshake is idle and is read only after the synchronized toggle has changed"
