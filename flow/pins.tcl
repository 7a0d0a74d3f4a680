# HFU pins

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $micron}]
set die_y1 [expr {double([$die yMax]) / $micron}]
set regions [lane_regions]
lassign [core_outline] core_x0 core_y0 core_x1 core_y1
set placed {}

# Expand a bus slice into bit names
proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Place pins in order, evenly over a range of one edge, on the layer's tracks
proc place_edge {edge layer names start end} {
  global placed micron tech die_x1 die_y1
  set layer_object [$tech findLayer $layer]
  set width [expr {double([$layer_object getWidth]) / $micron}]
  set length [expr {max(2 * $width, ceil([$layer_object getArea] / $width / 0.01) * 0.01)}]
  set pitch [expr {$edge eq "west" ? $::env(TRACK_PITCH_Y) : $::env(TRACK_PITCH_X)}]
  set step [expr {($end - $start) / [llength $names]}]
  set position [expr {$start + $step / 2}]
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    set track [expr {round($position / $pitch) * $pitch}]
    switch $edge {
      north {place_pin -pin_name $name -layer $layer -location [list $track $die_y1] -pin_size [list $width $length] -force_to_die_boundary}
      south {place_pin -pin_name $name -layer $layer -location [list $track 0] -pin_size [list $width $length] -force_to_die_boundary}
      west {place_pin -pin_name $name -layer $layer -location [list 0 $track] -pin_size [list $length $width] -force_to_die_boundary}
    }
    dict set placed $name $edge
    set position [expr {$position + $step}]
  }
}

# Link inputs of each lane above its slices
set north $::env(PIN_LAYER_NORTH_SOUTH)
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  set columns [band_columns $regions $lane]
  foreach projector {0 1} {
    set names [concat \
      [bits in_p${projector}_coarse [expr {8 * $lane}] 8] \
      [bits in_p${projector}_mid [expr {8 * $lane}] 8] \
      [bits in_p${projector}_fine [expr {12 * $lane}] 12] \
      [bits in_p${projector}_mod [expr {8 * $lane}] 8] \
      [bits in_p${projector}_sat $lane 1]]
    place_edge north $north $names {*}[dict get $columns p$projector]
  }
  set names [concat [bits in_laser_height [expr {16 * $lane}] 16] [bits in_laser_valid $lane 1]]
  place_edge north $north $names {*}[dict get $columns lane]
}

# Beat control, clock and reset at the middle of the north edge
set middle [expr {($core_x0 + $core_x1) / 2}]
place_edge north $north {in_valid in_sol in_sof in_eof in_ready clk rst_n} [expr {$middle - 28}] [expr {$middle + 28}]

# Fused results of each lane in its channel, beat markers after lane 1
set south $::env(PIN_LAYER_NORTH_SOUTH)
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  set names [concat [bits out_height [expr {16 * $lane}] 16] [bits out_used [expr {2 * $lane}] 2] [bits out_conflict $lane 1]]
  if {$lane == 1} {
    lappend names out_valid out_sol out_sof out_eof
  }
  place_edge south $south $names {*}[dict get $regions $lane channel]
}

# APB and scan on the west edge, north to south
set names [concat pclk presetn apb_sel apb_enable apb_write [bits apb_addr 0 14] [bits apb_wdata 0 32] \
  [bits apb_rdata 0 32] apb_ready apb_slverr scan_en scan_mode [bits scan_in 0 9] [bits scan_out 0 9]]
place_edge west $::env(PIN_LAYER_WEST) [lreverse $names] $core_y0 $core_y1

# Fail on a port left out
foreach port [$block getBTerms] {
  if {![dict exists $placed [plain_name $port]]} {
    error "port [plain_name $port] has no place"
  }
  foreach pin [$port getBPins] {
    $pin setPlacementStatus FIRM
  }
}
foreach edge {north south west} {
  report_line "$edge [llength [lsearch -all [dict values $placed] $edge]] pins"
}

save_stage
