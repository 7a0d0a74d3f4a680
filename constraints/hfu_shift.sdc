# HFU scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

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

# Scan enable and test mode are held active while the tester shifts
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Measure port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Core clock ports (the link, the scan controls and chains 0 to 7)
set core_inputs [get_ports -filter "direction == input" {in_* rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {in_ready out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# APB clock ports (chain 8 and the bus)
set apb_inputs [get_ports -filter "direction == input" {apb_* presetn scan_in[8]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[8]}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Paths between the clocks
# No chain mixes clk and pclk, and while scan_en is 1 no flip-flop captures its functional input, so the paths
# between the domains keep the functional mode's scheme: bounded to one period, with no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Calibration write word and mask
# Shifting loads the macros' enables from the chains, so the calibration is undefined after a scan test in any case
# and is loaded again over APB, and the data and mask pins keep no hold check from the staging registers.
set stage_word [get_pins {u_beat_ctrl.gen_stack*.wdata_q*/CLK u_beat_ctrl.gen_stack*.proj_q*/CLK}]
set_false_path -hold -from $stage_word -to [get_pins {gen_cal*.u_cal.u_macro/A_DIN* gen_cal*.u_cal.u_macro/A_BM*}]
