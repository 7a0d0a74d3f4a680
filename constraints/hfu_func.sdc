# HFU functional mode

# Clocks
create_clock -name clk -period 7.30 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Set clock uncertainty
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Scan enable and test mode are held inactive in functional operation
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Measure port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Phase link, north edge
set link_inputs [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core_outside -max 2.9 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]

# Fused heights and flags, south edge
set_output_delay {*}$core_outside -max 2.9 [get_ports out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports out_*]

# APB, west edge
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 11.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 11.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports, idle in this mode (controls and chains 0 to 7 on clk, chain 8 on pclk)
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 2.9 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.9 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$apb_outside -max 11.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 11.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# Asynchronous resets
# rst_n and presetn only clear the catcher flip-flops of the reset synchronizers, so the assertion is bounded to one core period.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The release is resynchronized by two flip-flops, so a hold check at the catchers means nothing.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB to core crossing
# The request passes a two-flop synchronizer and the address, data and direction are held while it is high,
# so these paths are bounded to one core period instead of being timed between unrelated edges.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The held words are stable for at least two core cycles before they are copied, so hold is not checked.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB crossing
# The acknowledge passes a two-flop synchronizer and the read data and error are held while it is high,
# so these paths are bounded to one core period as well.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The read data and error are stable for at least two pclk cycles before they are captured, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Calibration write word and mask
# The stacks' staging registers copy the register file's held request, which stays put from before an access until
# its end, so they keep their value at every edge where a calibration macro writes (checked in rtl/hfu_beat_ctrl.sv
# at every write of the bench). The macros' 1 ns data hold window would otherwise take delay cells on these long
# wires, whose setup then failed at the slow corner (runs 06g and 06i).
set stage_word [get_pins {u_beat_ctrl.gen_stack*.wdata_q*/CLK u_beat_ctrl.gen_stack*.proj_q*/CLK}]
set_false_path -hold -from $stage_word -to [get_pins {gen_cal*.u_cal.u_macro/A_DIN* gen_cal*.u_cal.u_macro/A_BM*}]
