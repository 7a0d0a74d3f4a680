# HFU sign-off configuration
include = "signoff/hfu.limits.toml"
design = "design.json"

# 45,000 cells and six macros in one flat level: give every tool three times its time-out
patience = 3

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

# APB request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_regs.ack_q"]
reason = "The request and the acknowledge of the four-phase handshake each pass a two-flop synchronizer into the other clock domain."

# Held request and response words
[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q", "u_apb.write_q", "u_apb.wdata_q", "u_regs.rdata_q", "u_regs.error_q"]
reason = "The address, direction and write data are held while the request is high and are copied on the first synchronized sight of the request. The read data and error are held while the acknowledge is high and are captured on the synchronized acknowledge."

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "Each raw reset clears only the catcher flip-flop of a reset synchronizer, which is followed by two plain flip-flops. rst_n has one synchronizer on clk and one on pclk for the core-reset flag, and presetn has one on pclk."

# Ignored byte address bits
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "The register window is word addressed, so the two low byte address bits are ignored as the interface states."
