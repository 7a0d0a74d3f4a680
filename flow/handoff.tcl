# HFU hand-off views of one corner

source $::env(HFU_ROOT)/flow/stage.tcl
set corner $::env(HANDOFF_CORNER)
open_stage $::env(STAGE_INPUT) $corner
set folder $::env(HANDOFF_DIR)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed parasitics with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $folder hfu_$corner.spef]
read_spef [file join $folder hfu_$corner.spef]
report_line [format "%s corner with extracted parasitics: setup slack %.3f ns, hold slack %.3f ns" \
  $corner [worst_slack -max] [worst_slack -min]]

# Write the timing model of this corner alone
# Each corner runs in a session of its own, because with several corners loaded the fast model gets the slow
# clock-to-output and hides hold misses at the chip level.
write_timing_model -library_name hfu_$corner [file join $folder hfu_$corner.lib]

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder hfu.lef]
  write_verilog [file join $folder hfu.v]
  write_verilog -include_pwr_gnd [file join $folder hfu_power.v]
}
close $::stage_report
