# HFU global placement

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl

# Place the logic around the slices, the pins and the macros
set options {}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) {*}$options

# Report the spread
set placed 0
set fixed 0
foreach instance [[ord::get_db_block] getInsts] {
  switch [$instance getPlacementStatus] {
    PLACED {incr placed}
    FIRM {incr fixed}
  }
}
report_line "placed $placed cells around $fixed fixed slice registers and macros"

save_stage
