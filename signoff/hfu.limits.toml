# Antigua HFU sign-off limits, from the statement of work
kind = "block"
kit = "ihp-sg13g2"

# planned size 33,000 cells; ceiling at twice the estimate
cells = 66000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 137 MHz at slow, 1.08 V, 125 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# phase link, north edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# fused heights and flags, south edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# APB, west edge, against pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

# tester during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained rate within lines, from the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 4.0

# input port to output port, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline: the area that 54% starting utilization gave the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 2697600

# outline: a 4:1 rectangle, long edges facing the two neighbours
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.995
max = 4.005
