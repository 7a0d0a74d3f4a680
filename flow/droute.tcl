# HFU detailed routing

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set report_folder [file dirname $::env(STAGE_REPORT)]
if {![grt::have_routes]} {
  error "the input database has no global routes"
}

# Route on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set options [list -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route -output_drc [file join $report_folder drc.rpt] {*}$options

# Repair antennas left by the routed wires, and route again
set round 0
while {[check_antennas] && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc [file join $report_folder drc_$round.rpt] {*}$options
}
report_line "antenna repair rounds after routing: $round"
report_line "antenna nets: [check_antennas -report_file [file join $report_folder antennas.rpt]]"

save_stage
