# Common steps of the HFU stages

# Open a stage's input database with the views of the given corners
proc open_stage {database {corners {slow fast}}} {
  set_thread_count $::env(THREADS)
  read_db $database
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_corner_rc $corners
  set ::stage_report [open $::env(STAGE_REPORT) w]
}

# Scale the platform's wire capacitance for each corner as the sign-off extraction does
# The sign-off times the slow corner with 1.12 times the nominal capacitance and the fast corner with 0.88 times,
# so repairs on the platform's nominal figures left the slow corner 0.5 ns short (run 05e).
proc set_corner_rc {corners} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach corner $corners {
    if {![dict exists $::env(CORNER_CAP_SCALE) $corner]} {
      continue
    }
    set scale [dict get $::env(CORNER_CAP_SCALE) $corner]
    foreach line $lines {
      set words [string trim $line]
      set index [lsearch -exact $words -capacitance]
      if {[lindex $words 0] ni {set_layer_rc set_wire_rc} || $index < 0} {
        continue
      }
      lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
      {*}$words -corner $corner
    }
  }
}

# Print a result and keep it in the stage report
proc report_line {text} {
  puts $text
  puts $::stage_report $text
}

# Write the stage's database
proc save_stage {} {
  close $::stage_report

  # Join cells added by the stage to the supplies
  # The spare cells are dont_touch and joined to the supplies when they are made, so their warnings are left out.
  suppress_message ODB 383
  global_connect
  write_db $::env(STAGE_OUTPUT)
}

# Name of an object without the escapes of the netlist
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Area of an instance in um2
proc instance_area {instance} {
  set master [$instance getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Macros of one master by the number in their wrapper's instance path
proc find_macros {master_name count} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] ne $master_name} {
      continue
    }
    set name [plain_name $instance]
    if {![regexp {(\d+)} $name -> index] || [dict exists $found $index]} {
      error "cannot number $master_name instance $name"
    }
    dict set found $index $instance
  }
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $found $index]} {
      error "$master_name number $index is missing ([dict size $found] found)"
    }
  }
  return $found
}

# Stacks from west to east, each with its upper (R0) and lower (MX) macro
proc stack_plan {} {
  set calibration [find_macros $::env(CAL_MACRO) 4]
  set line_buffer [find_macros $::env(LB_MACRO) 2]
  return [list \
    A [dict get $calibration 1] [dict get $calibration 0] \
    B [dict get $line_buffer 1] [dict get $line_buffer 0] \
    C [dict get $calibration 3] [dict get $calibration 2]]
}

# Placed outline of an instance in um
proc outline {instance} {
  set box [$instance getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}

# Stack channel that holds a point, as {x0 y0 x1 y1} in um
# A macro pin lies just inside its macro's edge, so pins are looked up with a margin into the macros.
proc channel_at {x y {margin 0}} {
  foreach {stack upper lower} [stack_plan] {
    lassign [outline $lower] x0 - x1 lower_top
    lassign [outline $upper] - upper_bottom - -
    if {$x >= $x0 && $x <= $x1 && $y >= $lower_top - $margin && $y <= $upper_bottom + $margin} {
      return [list $x0 $lower_top $x1 $upper_bottom]
    }
  }
  return {}
}

# Open the rows of each channel's middle beside its pin strips to the ECO's buffers and antenna diodes
# The capture rows, the bound registers, the strip clusters, the tie cells and the clock buffers fill the strips, so
# the ECO's buffers and diodes for the macro pins were legalized above the stack (run 14a). The middle's blockage is
# narrowed by STACK_REPAIR_ROWS rows on each side, from the macro outlines, so that a second call changes nothing.
proc open_channel_rows {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
  set reach [expr {$::env(STACK_PIN_STRIP) + $::env(STACK_REPAIR_ROWS) * $row_height}]
  foreach {stack upper lower} [stack_plan] {
    lassign [outline $lower] x0 - x1 lower_top
    lassign [outline $upper] - upper_bottom - -
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] >= round($x0 * $micron) && [$box xMax] <= round($x1 * $micron)
          && [$box yMin] >= round($lower_top * $micron) && [$box yMax] <= round($upper_bottom * $micron)} {
        odb::dbBlockage_destroy $blockage
      }
    }
    odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [expr {round(($lower_top + $reach) * $micron)}] \
      [expr {round($x1 * $micron)}] [expr {round(($upper_bottom - $reach) * $micron)}]
    report_line [format "stack %s channel kept free from y %.2f to %.2f um" $stack [expr {$lower_top + $reach}] \
      [expr {$upper_bottom - $reach}]]
  }
  return $reach
}

# Core outline in um
proc core_outline {} {
  set box [[ord::get_db_block] getCoreArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}

# Centre band above stack B in um: west edge, east edge and south edge
# It reaches over the inner ends of stacks A and C by CENTRE_BAND_OVERHANG um from their halos.
proc centre_band {} {
  lassign [stack_plan] - stack_a - - stack_b - - stack_c -
  lassign $::env(MACRO_HALO) halo_x halo_y
  return [list [expr {[lindex [outline $stack_a] 2] + $halo_x - $::env(CENTRE_BAND_OVERHANG)}] \
    [expr {[lindex [outline $stack_c] 0] - $halo_x + $::env(CENTRE_BAND_OVERHANG)}] \
    [expr {[lindex [outline $stack_b] 3] + $halo_y}]]
}

# Lane regions from the placed stacks: the channel beside the stacks and the band above the calibration
# stack (x ranges), and the top of that stack
proc lane_regions {} {
  lassign [core_outline] core_x0 core_y0 core_x1 core_y1
  lassign $::env(MACRO_HALO) halo_x halo_y
  foreach {stack upper lower} [stack_plan] {
    lassign [outline $upper] x0 y0 x1 y1
    dict set stacks $stack [list $x0 $x1 $y1]
  }
  lassign [dict get $stacks A] a0 a1 a_top
  lassign [dict get $stacks B] b0 b1 b_top
  lassign [dict get $stacks C] c0 c1 c_top
  set a_mid [expr {($a0 + $a1) / 2}]
  set c_mid [expr {($c0 + $c1) / 2}]
  set channels [list \
    [list $core_x0 [expr {$a0 - $halo_x}]] \
    [list [expr {$a1 + $halo_x}] [expr {$b0 - $halo_x}]] \
    [list [expr {$b1 + $halo_x}] [expr {$c0 - $halo_x}]] \
    [list [expr {$c1 + $halo_x}] $core_x1]]
  # Keep the wide slices of lanes 1 and 2 out of the centre band's strips over stacks A and C
  # With the bands up to the stacks' inner ends, 166 slice flip-flops of the two lanes stood in the strips and
  # took their area from the centre units (design review R22).
  lassign [centre_band] centre_x0 centre_x1
  set bands [list [list $a0 $a_mid] [list $a_mid [expr {min($a1, $centre_x0)}]] \
    [list [expr {max($c0, $centre_x1)}] $c_mid] [list $c_mid $c1]]
  set regions {}
  for {set lane 0} {$lane < 4} {incr lane} {
    dict set regions $lane channel [lindex $channels $lane]
    dict set regions $lane band [lindex $bands $lane]
    dict set regions $lane stack_top [expr {$lane < 2 ? $a_top : $c_top}]
  }

  # Give each of two lanes a whole calibration stack and the outer channel beside it
  if {$::env(LANES) == 2} {
    set regions [dict create \
      0 [list channel [lindex $channels 0] band [list $a0 $a1] stack_top $a_top] \
      1 [list channel [lindex $channels 3] band [list $c0 $c1] stack_top $c_top]]
  }
  return $regions
}

# Columns of a lane's band above its calibration stack, west to east: projector 0, lane, projector 1
proc band_columns {regions lane} {
  lassign [dict get $regions $lane band] x0 x1
  set width [expr {$x1 - $x0}]
  set p0_end [expr {$x0 + 0.4 * $width}]
  set p1_start [expr {$x0 + 0.6 * $width}]
  return [list p0 [list $x0 $p0_end] lane [list $p0_end $p1_start] p1 [list $p1_start $x1]]
}

# Spare cell clusters of the plan: name, kind, the box that must hold the cluster and the point that it is placed
# nearest, in um
# Two clusters stand in each projector column of a lane's band (lower and upper half), two in each lane channel beside
# the stacks (lower and upper half), eight in the centre band (four columns, two halves), two above each outer lane
# channel (among the APB front end and register file in the west), and a drive cluster in the lane channel beside
# each end of every stack channel's pin strips and two in the strips themselves, one in each half of the stack.
proc spare_clusters {} {
  set regions [lane_regions]
  lassign [core_outline] core_x0 core_y0 core_x1 core_y1
  lassign $::env(MACRO_HALO) halo_x halo_y
  set clusters {}

  # Lane bands and lane channels
  foreach lane [lsort -integer [dict keys $regions]] {
    set band_y0 [expr {[dict get $regions $lane stack_top] + $halo_y}]
    set columns [band_columns $regions $lane]
    foreach slice {p0 p1} {
      lassign [dict get $columns $slice] x0 x1
      lappend clusters [spare_box lane${lane}_${slice}_low logic $x0 $band_y0 $x1 [expr {($band_y0 + $core_y1) / 2}]]
      lappend clusters [spare_box lane${lane}_${slice}_high logic $x0 [expr {($band_y0 + $core_y1) / 2}] $x1 $core_y1]
    }
    lassign [dict get $regions $lane channel] x0 x1
    lappend clusters [spare_box lane${lane}_channel_low logic $x0 $core_y0 $x1 [expr {($core_y0 + $band_y0) / 2}]]
    lappend clusters [spare_box lane${lane}_channel_high logic $x0 [expr {($core_y0 + $band_y0) / 2}] $x1 $band_y0]
  }

  # Centre band
  lassign [centre_band] centre_x0 centre_x1 centre_y0
  set centre_ym [expr {($centre_y0 + $core_y1) / 2}]
  set step [expr {($centre_x1 - $centre_x0) / 4}]
  for {set column 0} {$column < 4} {incr column} {
    set x0 [expr {$centre_x0 + $column * $step}]
    lappend clusters [spare_box centre${column}_low logic $x0 $centre_y0 [expr {$x0 + $step}] $centre_ym]
    lappend clusters [spare_box centre${column}_high logic $x0 $centre_ym [expr {$x0 + $step}] $core_y1]
  }

  # Upper parts of the outer lane channels, the west one with the APB front end and register file
  set last [lindex [lsort -integer [dict keys $regions]] end]
  foreach lane [list 0 $last] name [list apb_regs lane${last}_upper] {
    lassign [dict get $regions $lane channel] x0 x1
    set y0 [expr {[dict get $regions $lane stack_top] + $halo_y}]
    set ym [expr {($y0 + $core_y1) / 2}]
    lappend clusters [spare_box ${name}_low logic $x0 $y0 $x1 $ym]
    lappend clusters [spare_box ${name}_high logic $x0 $ym $x1 $core_y1]
  }

  # Drive cells beside each end of a stack channel's strips
  foreach {stack upper lower} [stack_plan] {
    lassign [outline $lower] x0 - x1 channel_y0
    lassign [outline $upper] - channel_y1 - -
    set ends [list west [expr {$x0 - $halo_x - $::env(SPARE_DRIVE_REACH)}] [expr {$x0 - $halo_x}] \
      east [expr {$x1 + $halo_x}] [expr {$x1 + $halo_x + $::env(SPARE_DRIVE_REACH)}]]
    foreach {end end_x0 end_x1} $ends {
      set cluster [spare_box stack${stack}_$end drive [expr {max($end_x0, $core_x0)}] $channel_y0 \
        [expr {min($end_x1, $core_x1)}] $channel_y1]
      dict set cluster target [list [expr {$end eq "west" ? $end_x1 : $end_x0}] [expr {($channel_y0 + $channel_y1) / 2}]]
      lappend clusters $cluster
    }

    # And two in the strips, one in each half of the stack near its thirds, among the capture and driving registers
    # The channel's free middle is a hard blockage, so only the strips' free sites can take them.
    set middle [expr {($x0 + $x1) / 2}]
    set channel_ym [expr {($channel_y0 + $channel_y1) / 2}]
    set cluster [spare_box stack${stack}_strip_west drive $x0 $channel_y0 $middle $channel_y1]
    dict set cluster target [list [expr {$x0 + ($x1 - $x0) / 3}] $channel_ym]
    lappend clusters $cluster
    set cluster [spare_box stack${stack}_strip_east drive $middle $channel_y0 $x1 $channel_y1]
    dict set cluster target [list [expr {$x1 - ($x1 - $x0) / 3}] $channel_ym]
    lappend clusters $cluster
  }
  return $clusters
}

# One cluster of the plan with its box, placed nearest the box's centre
proc spare_box {name kind x0 y0 x1 y1} {
  return [dict create name $name kind $kind box [list $x0 $y0 $x1 $y1] \
    target [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
}

# Cells of a cluster kind, in the order in which they stand in the row
proc spare_cells {kind} {
  return $::env([string toupper "SPARE_${kind}_CELLS"])
}

# Split a cluster's cells into groups that share one tie cell
proc tie_groups {masters} {
  set groups {}
  set group {}
  set pins 0
  foreach master $masters {
    set inputs [llength [input_terms $master]]
    if {[llength $group] && $pins + $inputs > $::env(SPARE_TIE_PINS)} {
      lappend groups $group
      set group {}
      set pins 0
    }
    lappend group $master
    incr pins $inputs
  }
  lappend groups $group
  return $groups
}

# Signal input pins of a master, the clock included
proc input_terms {master} {
  set names {}
  foreach term [$master getMTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
      lappend names [$term getName]
    }
  }
  return $names
}
