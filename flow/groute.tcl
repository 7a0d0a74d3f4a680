# HFU global routing

source $::env(HFU_ROOT)/flow/stage.tcl
source $::env(HFU_ROOT)/flow/rebuffer.tcl
open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)]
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

# Reroute the nets that a repair changed
proc reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# Repair slew, capacitance and fanout on the routed wires
# Routes from above a stack into its channel go round the stack's end, since the macros block Metal2 to Metal4, so a
# driver sized for the placed distance can see four times the load here (run 04a).
# The scan controls are left free here, so that their trees are repaired on the routed estimates too.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
reroute
report_line [format "after electrical repair: setup slack %.3f ns, hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Repair setup, then hold with the scan controls free
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
reroute
global_route -start_incremental
remove_rebuffer_chains $::env(REBUFFER_CHAIN_LENGTH)
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_line [format "after setup repair: setup slack %.3f ns" [worst_slack -max]]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
reroute
report_line [format "after hold repair: setup slack %.3f ns, hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Report the worst paths with the routed wire lengths
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > [file join $report_folder setup_paths.rpt]
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 \
  >> [file join $report_folder setup_paths.rpt]
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > [file join $report_folder hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_folder electrical.rpt]

# Count the antenna nets
# Diodes are added after detailed routing. Added here, the incremental global route of the 990 nets around 236 diodes
# had not ended after 16 minutes (run 03c).
report_line "antenna nets on the global routes: [check_antennas]"

save_stage
