# HFU fill and final views

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set folder [file dirname $::env(STAGE_OUTPUT)]

# Fill the rows
# Decap cells are left out, because their Metal1 breaks the kit's rule M1.b.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

report_line "instances with fill: [llength [[ord::get_db_block] getInsts]]"

# Write the netlist and the DEF for the GDS
global_connect
write_verilog [file join $folder hfu.v]
write_def [file join $folder 6_final.def]

save_stage
