# HFU timing and congestion after placement

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT) slow
read_sdc $::env(SDC_FILE)

# Estimate the routing congestion
source $::env(PLATFORM_DIR)/fastroute.tcl
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file [file join [file dirname $::env(STAGE_REPORT)] congestion.rpt]

estimate_parasitics -placement

# Report setup at the slow corner
report_line "Setup at the slow corner with placement parasitics, after electrical and timing repair"
report_line [format "worst slack %.3f ns" [worst_slack -max]]
report_line [format "total negative slack %.3f ns" [total_negative_slack -max]]
close $::stage_report
foreach group {clk pclk} {
  report_checks -path_delay max -path_group $group -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 3 >> $::env(STAGE_REPORT)
}
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $::env(STAGE_REPORT)
