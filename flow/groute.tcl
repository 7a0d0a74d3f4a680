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

# Report the worst paths with the routed wire lengths
# Timing is repaired after the tree with placement parasitics only. Repair here, with global-route parasitics, had
# not finished its first pass after 35 minutes (run 03c), so the routed misses are left to an ECO on the final database.
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > [file join $report_folder setup_paths.rpt]
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 \
  >> [file join $report_folder setup_paths.rpt]
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > [file join $report_folder hold_paths.rpt]

# Count the antenna nets
# Diodes are added after detailed routing. Added here, the incremental global route of the 990 nets around 236 diodes
# had not ended after 16 minutes (run 03c).
report_line "antenna nets on the global routes: [check_antennas]"

save_stage
