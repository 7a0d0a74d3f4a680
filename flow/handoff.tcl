# HFU timing views of one corner

source $::env(HFU_ROOT)/flow/stage.tcl
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_DIR)
set spef [file join $folder hfu_$corner.spef]
set start [clock seconds]
open_stage $::env(STAGE_INPUT) [list $corner]

# Extract the routed parasitics and scale their capacitance to the corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $::env(HANDOFF_CAP_SCALE) -gndc_factor $::env(HANDOFF_CAP_SCALE)
write_spef $spef
report_line "$corner: SPEF written with the capacitance scaled by $::env(HANDOFF_CAP_SCALE) after [expr {[clock seconds] - $start}] s"

# Time the block with the constraints of the views
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_line [format "%s: setup slack %.3f ns, hold slack %.3f ns with %s" \
  $corner [worst_slack -max] [worst_slack -min] $::env(HANDOFF_SDC)]

# Write the timing model of this corner alone
# Each corner has a session of its own, because with several corners loaded the fast model gets the slow
# clock-to-output and hides hold misses at the chip level.
set model_start [clock seconds]
write_timing_model -library_name hfu_$corner [file join $folder hfu_$corner.lib]
report_line "$corner: Liberty model written in [expr {[clock seconds] - $model_start}] s, [expr {[clock seconds] - $start}] s in all"
close $::stage_report
