# HFU electrical repair after placement

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl
estimate_parasitics -placement

set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)]

# Leave the scan controls free, so that their nets are buffered and the shift paths are timed
unset_case_analysis [get_ports {scan_en scan_mode}]

# Buffer the ports
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Repair slew, capacitance and fanout on the placed netlist
repair_design
report_line "after repair: [llength [[ord::get_db_block] getInsts]] instances"

# Repair setup at the slow corner in the functional mode
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_passes 4
report_line [format "after timing repair: worst slack %.3f ns" [worst_slack -max]]

# Legalize around the fixed slices and macros
detailed_placement
check_placement -verbose

save_stage
