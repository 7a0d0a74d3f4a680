# HFU floorplan

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count cells and area, buffers and ties apart
proc count_netlist {label} {
  set cells 0
  set others 0
  set cell_area 0.0
  set other_area 0.0
  set macro_area 0.0
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    set area [instance_area $instance]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^sg13g2_(buf|tie)} [$master getName]]} {
      incr others
      set other_area [expr {$other_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  report_line [format "%-10s %6d cells of %7.0f um2, besides %d buffers and ties of %.0f um2, and macros of %.0f um2" \
    $label $cells $cell_area $others $other_area $macro_area]
  return [list [expr {$cell_area + $other_area}] $macro_area]
}

# Give every tie load its own tie cell
# This comes before the buffer removal, because a tie cell can drive buffers that drive several loads.
foreach {cell port} [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Remove the synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}
count_netlist synthesis

# Swap every flip-flop for its scan version
# This must come before the power grid, because scan_replace crashes on IHP once the grid is built.
scan_replace

# Connect the scan enables
set scan_enable [$block findNet scan_en]
set flops 0
foreach instance [$block getInsts] {
  if {[$instance findITerm SCD] eq "NULL"} {
    continue
  }
  [$instance findITerm SCE] connect $scan_enable
  incr flops
}
report_line [format "scan flip-flops %d" $flops]
lassign [count_netlist scan] cell_area macro_area

# Lay out the frozen outline
# The outline was sized at the RTL freeze from the scan netlist at 54% utilization and a 4:1 core, and it stays
# fixed, so that cells added for closure raise the utilization instead of growing the block.
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
report_line [format "core           %8.2f x %.2f um" $core_width $core_height]
report_line [format "die            %8.2f x %.2f um" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
report_line [format "utilization    %8.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Align the lower metal tracks with the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage
