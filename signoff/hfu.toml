# HFU sign-off configuration
include = "signoff/hfu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hfu.v"
odb = "build/final/hfu.odb"
gds = "build/final/hfu.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hfu_shift.sdc"]

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# scan ports in the functional mode, held idle against clk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks and resets in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20
