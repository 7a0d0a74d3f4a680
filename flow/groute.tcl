# HFU global routing

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
set report_folder [file dirname $::env(STAGE_REPORT)]

# Reserve room for pin access on the lower layers
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# Congestion is allowed so that the run goes on to detailed routing; the overflow is reported and judged there.
pin_access
global_route -verbose -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) \
  -congestion_report_file [file join $report_folder congestion.rpt]
estimate_parasitics -global_routing
report_line [format "after global routing: setup slack %.3f ns, hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Repair slew, capacitance and timing with the routed wire lengths
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN) -max_passes 4
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_folder congestion_repaired.rpt]
estimate_parasitics -global_routing
report_line [format "after repair: setup slack %.3f ns, hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Repair antennas with diodes
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
report_line "antenna nets after repair: [check_antennas]"

save_stage
