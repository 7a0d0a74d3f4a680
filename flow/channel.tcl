# HFU channel buffers on the routed database

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report_folder [file dirname $::env(STAGE_REPORT)]
set route_options [list -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
define_process_corner -ext_model_index 0 X
set spef [file join $report_folder routed.spef]

# Open the channel rows beside the pin strips, as the ECO does
set strip_reach [open_channel_rows]

# Read the extracted wires into each corner with its capacitance scaled as the sign-off scales it
proc read_corner_spefs {source} {
  dict for {corner scale} $::env(CORNER_CAP_SCALE) {
    set copy [file rootname $::spef]_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $source > $copy
    read_spef -corner $corner $copy
  }
}

# Extract the routed wires into timing, and put the wires back as they were
# extract_parasitics rewrites every wire in its own order, which the detailed router and the ECO avoid (run 03d).
proc extract_routes {} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      dict set copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_corner_spefs $::spef
  dict for {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
}

# List the pins over their slew and capacitance limits at either corner
# The macros' slew limit is 0.38 ns at the fast corner against 0.60 ns at the slow one (run 14c).
proc limit_violators {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set violators {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend violators [lindex $line 0]
    }
  }
  close $file
  return $violators
}

# Print the timing and electrical figures
proc report_figures {label suffix} {
  set violators [limit_violators [file join [file dirname $::env(STAGE_REPORT)] electrical_$suffix.rpt]]
  report_line [format "%s: setup %.3f ns (total %.3f ns), hold %.3f ns, %d pins over their slew or capacitance limit" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [llength $violators]]
  return $violators
}

# Find the free place for a cell on the pin strips of a channel nearest a point, as {x y orientation} in database units
# The strips are the STACK_PIN_STRIP um along each macro's pin edge with the rows opened beside them; the rest of the
# channel's middle is blocked.
proc free_spot {channel width height target_x target_y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign $channel x0 y0 x1 y1
  set x0 [expr {round($x0 * $micron)}]
  set x1 [expr {round($x1 * $micron)}]
  set strip [expr {round($::strip_reach * $micron)}]
  set bands [list [expr {round($y0 * $micron)}] [expr {round($y0 * $micron) + $strip}] \
    [expr {round($y1 * $micron) - $strip}] [expr {round($y1 * $micron)}]]
  set cells {}
  foreach instance [$block getInsts] {
    set box [$instance getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > [lindex $bands 0] && [$box yMin] < [lindex $bands 3]} {
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  set best_cost inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set in_band 0
    foreach {band_y0 band_y1} $bands {
      if {$row_y >= $band_y0 && $row_y + $height <= $band_y1} {
        set in_band 1
      }
    }
    if {!$in_band || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_x0 [$box xMin]
    set taken {}
    foreach cell $cells {
      lassign $cell cx0 cy0 cx1 cy1
      if {$cy1 > $row_y && $cy0 < $row_y + $height} {
        lappend taken [list $cx0 $cx1]
      }
    }
    set start [expr {max($x0, $row_x0)}]
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list [expr {min($x1, [$box xMax])}] 0]]] {
      lassign $interval gap_end next_start
      if {$gap_end - $start >= $width} {
        set x [expr {min(max($target_x - $width / 2, $start), $gap_end - $width)}]
        set x [expr {$row_x0 + int(ceil(double($x - $row_x0) / $site)) * $site}]
        if {$x + $width <= $gap_end} {
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $row_y [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $next_start)}]
    }
  }
  return $best
}

# Time the ECO's wires
# The ECO's last round extracted the wires that it saved, so its parasitics are read back as they are.
read_corner_spefs [file join [file dirname $::env(STAGE_INPUT)] routed.spef]
set violators [report_figures "eco" 0]

# Buffer each macro input over its limit whose driver stands outside the pin's stack channel
# Clock pins and outputs are left to the tree and to the capture rows (design review R43).
# The macros block Metal1 to Metal4, so such a net enters the channel round the stack's end. The repair and the ECO's
# mend rounds put their buffers beside the driver above the stack, and the pin at the end of that wire kept 0.86 ns of
# slew against the macro's 0.60 ns (stack A's A_ADDR[1], run 11a). A buffer in the channel's pin strip, at the pins,
# takes the net's loads in that channel, so the long wire ends at a buffer input with the cell's own slew limit.
set instances {}
foreach instance [$block getInsts] {
  dict set instances [plain_name $instance] $instance
}
lassign $::env(MACRO_HALO) halo_x halo_y
set pin_margin $halo_y
set buffered {}
set count 0
foreach name $violators {
  set slash [string last / $name]
  if {$slash < 0 || ![dict exists $instances [string range $name 0 [expr {$slash - 1}]]]} {
    continue
  }
  set instance [dict get $instances [string range $name 0 [expr {$slash - 1}]]]
  if {![[$instance getMaster] isBlock]} {
    report_line "$name: not a macro pin, left as it is"
    continue
  }
  set pin [$instance findITerm [string range $name [expr {$slash + 1}] end]]
  if {![$pin isInputSignal] || [$pin isClocked] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
    report_line "$name: not a macro data or control input, left as it is"
    continue
  }
  set net [$pin getNet]
  if {[dict exists $buffered [$net getName]] || [string match channel_net_* [$net getName]]} {
    continue
  }
  set box [$pin getBBox]
  set channel [channel_at [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] $pin_margin]
  set driver [$net getFirstOutput]
  if {![llength $channel] || $driver eq "NULL"} {
    report_line "$name: not in a stack channel or without a driver, left as it is"
    continue
  }
  lassign [outline [$driver getInst]] dx0 dy0 dx1 dy1
  if {[llength [channel_at [expr {($dx0 + $dx1) / 2}] [expr {($dy0 + $dy1) / 2}]]]} {
    report_line "$name: driver [plain_name [$driver getInst]] stands in the channel, left as it is"
    continue
  }

  # Take the net's loads in the channel, but not its antenna diodes
  lassign $channel x0 lower_top x1 upper_bottom
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load [$net getITerms] {
    if {$load eq $driver || [string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
      continue
    }
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {[channel_at $x $y $pin_margin] eq $channel} {
      lappend loads $load
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }

  # Put the buffer on the free sites of the channel's pin strips nearest the loads' middle
  # The capture rows fill the strips at the pins, and the legalizer took the buffer to the nearest free site above the
  # stack, 306 um away (run 11a), so the free sites of the strips are searched here.
  incr count
  set master [[ord::get_db] findMaster $::env(ECO_MEND_BUFFER)]
  set spot [free_spot $channel [$master getWidth] [$master getHeight] \
    [expr {round($sum_x / [llength $loads] * $micron)}] [expr {round($sum_y / [llength $loads] * $micron)}]]
  if {![llength $spot]} {
    error "no free site for a $::env(ECO_MEND_BUFFER) in the pin strips of the channel of $name"
  }
  set buffer [odb::dbInst_create $block $master channel_buffer_$count]
  set output [odb::dbNet_create $block channel_net_$count]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setOrient [lindex $spot 2]
  $buffer setLocation [lindex $spot 0] [lindex $spot 1]
  $buffer setPlacementStatus PLACED
  dict set buffered [$net getName] [list $buffer $net $output]
  report_line [format "%s: %s takes %d loads of %s from %s at (%.1f, %.1f) um" $name [$buffer getName] \
    [llength $loads] [$net getName] [plain_name [$driver getInst]] $dx0 $dy0]
}

if {$count} {
  # Legalize the new buffers alone
  set held {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && ![string match channel_buffer_* [$instance getName]]} {
      $instance setPlacementStatus LOCKED
      lappend held $instance
    }
  }
  detailed_placement
  foreach instance $held {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose

  # Check that every buffer stayed in its channel
  dict for {name entry} $buffered {
    lassign $entry buffer net output
    lassign [outline $buffer] bx0 by0 bx1 by1
    if {![llength [channel_at [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]]]} {
      error "[$buffer getName] was legalized outside its channel, at ($bx0, $by0) um"
    }
    report_line [format "%s at (%.1f, %.1f) um" [$buffer getName] $bx0 $by0]
  }

  # Route the changed nets again
  dict for {name entry} $buffered {
    lassign $entry buffer net output
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  pin_access
  global_route -allow_congestion -congestion_report_file [file join $report_folder congestion.rpt]
  set drc_report [file join $report_folder drc.rpt]
  detailed_route -output_drc $drc_report {*}$route_options
}

# Repair the antennas that the ECO left and those of the new wires
# The ECO's last round left five antenna nets, four of them at macro pins whose diodes found no free site beside the
# pin (run 14b), so the stage repairs them too, with the rows beside the strips open.
set antenna_round 0
if {[check_antennas] && !$count} {
  pin_access
  global_route -allow_congestion -congestion_report_file [file join $report_folder congestion.rpt]
}
while {[check_antennas] && $antenna_round < $::env(ANTENNA_ROUNDS)} {
  incr antenna_round
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  set drc_report [file join $report_folder drc_$antenna_round.rpt]
  detailed_route -output_drc $drc_report {*}$route_options
}

if {$count || $antenna_round} {
  set file [open $drc_report]
  set drc [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  report_line "$count buffers, $drc routing violations, $antenna_round antenna rounds"
  if {$drc > 0} {
    error "detailed routing left $drc violations ($drc_report)"
  }

  # Judge the new wires
  extract_routes
  report_figures "buffered" 1
}

report_line "antenna nets: [check_antennas -report_file [file join $report_folder antennas.rpt]]"
save_stage
