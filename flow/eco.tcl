# HFU timing and electrical ECO on the routed database

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)]
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report_folder [file dirname $::env(STAGE_REPORT)]
set route_options [list -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
define_process_corner -ext_model_index 0 X
set spef [file join $report_folder routed.spef]

# Open the channel rows beside the pin strips to the repair's buffers and the antenna diodes
open_channel_rows

# Extract the routed wires into timing
# extract_parasitics rewrites every wire in the block in its own order, which ends paths on extension points at
# pins, and the detailed router reads such a path back with a diagonal segment (DRT-1010 on unchanged nets,
# run 03d). The wires are therefore copied before extraction and the copies put back afterwards.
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
  read_corner_spefs
  dict for {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
}

# Read the extracted wires into each corner with its capacitance scaled as the sign-off scales it
# The sign-off changes only the capacitance unit of the nominal extraction, so the copies do the same.
proc read_corner_spefs {} {
  dict for {corner scale} $::env(CORNER_CAP_SCALE) {
    set copy [file rootname $::spef]_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $::spef > $copy
    read_spef -corner $corner $copy
  }
}

# List the pins over their slew and capacitance limits at either corner, each with its check
# The macros' slew limit is 0.38 ns at the fast corner against 0.60 ns at the slow one, and two data pins ended at
# 0.385 ns there with the slow corner met (run 14c).
proc limit_violators {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set violators {}
  set check ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "max slew*" $line]} {
      set check slew
    } elseif {[string match "max capacitance*" $line]} {
      set check capacitance
    } elseif {$check ne "" && [string match "*VIOLATED*" $line]} {
      lappend violators $check [lindex $line 0]
    }
  }
  close $file
  return $violators
}

# Count the pins over their slew and capacitance limits at either corner, and apart from them those left to the
# channel stage
proc limit_violations {report} {
  set counts {slew 0 capacitance 0 channel 0}
  set violators [limit_violators $report]
  set instances {}
  if {[llength $violators]} {
    foreach instance [[ord::get_db_block] getInsts] {
      dict set instances [plain_name $instance] $instance
    }
  }
  foreach {check name} $violators {
    set slash [string last / $name]
    set instance_name [string range $name 0 [expr {$slash - 1}]]
    if {$slash > 0 && [dict exists $instances $instance_name]
        && [left_to_channel [dict get $instances $instance_name] [string range $name [expr {$slash + 1}] end]]} {
      dict incr counts channel
    } else {
      dict incr counts $check
    }
  }
  return $counts
}

# Whether a pin is a macro data or control input in a stack channel whose driver stands outside the channel
# The channel stage buffers such a pin in the channel's strips. A mend buffer beside the driver above the stack drives
# the same wire round the stack's end, and the diodes of its new route load it further: stack A's A_ADDR[7] went from
# 0.73 to 1.12 ns of slew over two mend rounds that each took over half an hour (run 14b).
proc left_to_channel {instance pin_name} {
  if {![[$instance getMaster] isBlock]} {
    return 0
  }
  set pin [$instance findITerm $pin_name]
  if {$pin eq "NULL" || ![$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
    return 0
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$pin getBBox]
  lassign $::env(MACRO_HALO) halo_x halo_y
  if {![llength [channel_at [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] $halo_y]]} {
    return 0
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [outline [$driver getInst]] x0 y0 x1 y1
  return [expr {![llength [channel_at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]}]
}

# Print the timing and electrical figures on the extracted wires, and keep the worst paths
proc report_figures {label suffix} {
  set folder [file dirname $::env(STAGE_REPORT)]
  report_checks -path_delay max -group_path_count 20 -format end -digits 3 > [file join $folder setup_paths_$suffix.rpt]
  set counts [limit_violations [file join $folder electrical_$suffix.rpt]]
  report_line [format "%s: setup %.3f ns (total %.3f ns), hold %.3f ns, slew %d and capacitance %d pins over, %d more left to the channel stage" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts channel]]
  return $counts
}

# Count the markers of a detailed-routing report
proc drc_count {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# List the pins and ports of a net
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}

# Describe an instance by its place, orientation and cell
proc instance_state {instance} {
  return [list [$instance getLocation] [$instance getOrient] [[$instance getMaster] getName]]
}

# Give a net's loads to a new buffer beside its driver: all of them, or the listed pins
proc buffer_loads {net master_name {loads {}}} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set count [incr ::mended_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco_mend_buffer_$count]
  set output [odb::dbNet_create $block eco_mend_net_$count]
  if {![llength $loads]} {
    foreach pin [$net getITerms] {
      if {$pin ne $driver} {
        lappend loads $pin
      }
    }
  }
  foreach pin $loads {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# Mend the drivers that the repair left too weak for their extracted wires
# The repair judges the nets that it changes on placement estimates, which miss the route round a stack's end. A buffer
# that it puts above a stack then drives pins in the channel over a millimetre of wire (A_DIN[35] of CAL0 and CAL1,
# 0.94 ns of slew against 0.60, run 07g), and a gate that it leaves small drives a channel register over such a wire
# (2.24 ns of slew, -0.115 ns of setup, run 07g). On the extracted wires, each driver of a pin over its slew or
# capacitance limit is sized up to ECO_MEND_BUFFER if it is a buffer or an inverter, any other cell gets a new buffer
# beside it for all its loads, and a slice or capture register, which keeps its size, gives its farthest load to a new
# buffer. On each path under ECO_MEND_SLACK, the slowest output over ECO_MEND_SLEW is mended in the same way.
proc mend_drivers {report} {
  set block [ord::get_db_block]
  set strong $::env(ECO_MEND_BUFFER)
  regexp {_(\d+)$} $strong -> strong_size
  set instances {}
  foreach instance [$block getInsts] {
    dict set instances [plain_name $instance] $instance
  }

  # Collect the drivers of the pins over their limits, but for the pins left to the channel stage
  set drivers {}
  foreach {check name} [limit_violators $report] {
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set instance [dict get $instances [string range $name 0 [expr {$slash - 1}]]]
    if {[left_to_channel $instance [string range $name [expr {$slash + 1}] end]]} {
      report_line "mend $check: $name left to the channel stage"
      continue
    }
    set pin [$instance findITerm [string range $name [expr {$slash + 1}] end]]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $drivers $driver]} {
      dict set drivers $driver electrical
    }
  }

  # Collect the slowest data output of each path that misses the setup target
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -slack_max $::env(ECO_MEND_SLACK)] {
    set slowest ""
    set slowest_slew $::env(ECO_MEND_SLEW)
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      set instance [$db_pin getInst]
      if {[[$db_pin getNet] getSigType] eq "CLOCK" || [$instance getPlacementStatus] eq "FIRM" || [[$instance getMaster] isBlock]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $slowest_slew} {
        set slowest $db_pin
        set slowest_slew $slew
      }
    }
    if {$slowest ne "" && ![dict exists $drivers $slowest]} {
      dict set drivers $slowest setup
    }
  }

  # Size up buffers and inverters, buffer the other gates, and relieve registers of their farthest load
  set counts {resized 0 buffered 0 relieved 0}
  dict for {driver reason} $drivers {
    set instance [$driver getInst]
    set master_name [[$instance getMaster] getName]
    set net [$driver getNet]
    if {[regexp {^(.*_(buf|inv))_(\d+)$} $master_name -> stem - size] && $size < $strong_size
        && [$instance getPlacementStatus] ne "FIRM"} {
      $instance swapMaster [[ord::get_db] findMaster ${stem}_$strong_size]
      dict incr counts resized
      report_line "mend $reason: [plain_name $instance] $master_name to ${stem}_$strong_size"
    } elseif {[$instance getPlacementStatus] ne "FIRM" && ![[$instance getMaster] isBlock]} {
      buffer_loads $net $strong
      dict incr counts buffered
      report_line "mend $reason: [plain_name $instance] ($master_name) buffered by $strong"
    } elseif {[[$instance getMaster] isSequential] && [llength [$net getITerms]] > 2} {
      set farthest ""
      set distance -1
      set driver_box [$driver getBBox]
      foreach pin [$net getITerms] {
        set box [$pin getBBox]
        set x [expr {[$box xMin] - [$driver_box xMin]}]
        set y [expr {[$box yMin] - [$driver_box yMin]}]
        set length [expr {abs($x) + abs($y)}]
        if {$pin ne $driver && $length > $distance} {
          set farthest $pin
          set distance $length
        }
      }
      buffer_loads $net $::env(ECO_RELIEF_BUFFER) [list $farthest]
      dict incr counts relieved
      report_line "mend $reason: [plain_name $instance] gives [plain_name [$farthest getInst]]/[[$farthest getMTerm] getName] to a $::env(ECO_RELIEF_BUFFER)"
    } else {
      report_line "mend $reason: [plain_name $instance] ($master_name) left as it is"
    }
  }
  report_line "mended: [dict get $counts resized] resized, [dict get $counts buffered] buffered, [dict get $counts relieved] registers relieved"
}

extract_routes
report_figures "routed" 0

# Repair in the first rounds, and mend the remaining weak drivers in the last ones
# A mend round repairs the antennas of its new wires, and the diodes load the nets beside them: run 08b's one mend
# round left u_beat_ctrl.cal_address_q[26] at 301.5 fF against 300. The mend rounds therefore go on until one of them
# leaves hold, slew and capacitance met, setup at ECO_SETUP_TARGET or more on its extracted wires and no antenna
# violation, or ECO_MEND_ROUNDS have run. Run 10e's first mend round met the rest with one antenna net left after its
# four antenna rounds (u_beat_ctrl.gen_stack[0].column_plus_q[7], ratio 209.9 against 200), and the loop ended on it.
set last_round [expr {$::env(ECO_ROUNDS) + $::env(ECO_MEND_ROUNDS)}]
for {set round 1} {$round <= $last_round} {incr round} {
  set start [clock seconds]

  # Note where every instance stands and what it is, and the pins of every net
  set before {}
  foreach instance [$block getInsts] {
    dict set before [$instance getName] [instance_state $instance]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

  # Move into its stack's channel every clock buffer whose registers all stand there
  # The tree builder leaves such buffers above the stacks, where the channel's middle is kept free, so their leaf
  # wires ran round the stack's end and gave the staging registers up to 270 ps of clock slew at the typical corner
  # (run 06h). The buffer goes into the strip that holds most of its registers, and only its input wire goes round.
  if {$round == 1} {
    foreach {stack upper lower} [stack_plan] {
      lassign [outline $lower] x0 - x1 lower_top
      lassign [outline $upper] - upper_bottom - -
      lassign $::env(MACRO_HALO) halo_x halo_y
      set middle [expr {($lower_top + $upper_bottom) / 2}]
      set moved 0
      foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
          continue
        }
        set buffer [$driver getInst]
        lassign [outline $buffer] bx0 by0 bx1 by1
        if {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $lower_top && $by1 <= $upper_bottom} {
          continue
        }
        set loads 0
        set inside 0
        set upper_loads 0
        set sum_x 0.0
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            continue
          }
          incr loads
          lassign [outline [$pin getInst]] lx0 ly0 lx1 ly1
          if {$lx0 >= $x0 && $lx1 <= $x1 && $ly0 >= $lower_top && $ly1 <= $upper_bottom} {
            incr inside
            set sum_x [expr {$sum_x + ($lx0 + $lx1) / 2}]
            if {$ly0 > $middle} {
              incr upper_loads
            }
          }
        }
        if {!$loads || $inside < $loads} {
          continue
        }
        set width [expr {$bx1 - $bx0}]
        set height [expr {$by1 - $by0}]
        set x [expr {min(max($sum_x / $loads - $width / 2, $x0), $x1 - $width)}]
        if {2 * $upper_loads >= $loads} {
          set y [expr {$upper_bottom - $halo_y - $height}]
        } else {
          set y [expr {$lower_top + $halo_y}]
        }
        $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        incr moved
      }
      report_line "stack $stack: $moved clock buffers moved into the channel"
    }
  }

  if {$round <= $::env(ECO_ROUNDS)} {
    # Time the nets that the repair changes on placement estimates, and all others on the extracted wires
    # Without an estimate the repair sees changed nets without wires, and its buffering fails (RSZ-0075).
    estimate_parasitics -placement
    read_corner_spefs

    # Repair slew and capacitance with the scan controls free, then setup, then hold with them free again
    # The repair judges the nets that it changes on placement estimates, which miss the route round a stack's end, so it
    # keeps a margin. Without one, the last round's repairs of 15 nets left 8 slew and 4 capacitance pins over (run 06k).
    # Under case analysis the repair left the scan enable's fanout trees at up to 3.2 ns of slew (run 06h).
    # The slice and capture registers keep their size, because a resized one overlaps its neighbour in its row and
    # legalizing it past the locked neighbours put two bits of gen_lane[3].u_lane.u_proj0.h4_res_q out of order (run 06k).
    # Their cells are kept out of the repair's choice. Marked untouchable instead, they stopped the repair where it
    # buffered a net in front of one of their scan inputs (RSZ-3006 on u_regs.tolerance_q[14], run 07d).
    # The spare cells are fixed too, but are dont_touch already, and their masters include the repair's buffers.
    set fixed_masters {}
    foreach instance [$block getInsts] {
      if {[$instance getPlacementStatus] eq "FIRM" && ![[$instance getMaster] isBlock]
          && ![string match spare_* [$instance getName]]} {
        dict set fixed_masters [[$instance getMaster] getName] 1
      }
    }
    set_dont_use [dict keys $fixed_masters]
    unset_case_analysis [get_ports {scan_en scan_mode}]

    # Hold every pin to ECO_REPAIR_SLEW in the electrical repair
    # A gate that drives a long routed wire at 1.5 to 3 ns of slew is left by the setup repair, which cannot rebuffer
    # it within its margin (gen_lane[1].u_lane.u_proj0.h3_height_q[9], an o21ai_1 at 1.74 ns over 500 um, run 13b).
    # The bound is lifted again for the setup repair and the figures, which keep the Liberty limits.
    set_max_transition $::env(ECO_REPAIR_SLEW) [current_design]
    repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
    set_max_transition $::env(ECO_LIFTED_SLEW) [current_design]
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 4
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    unset_dont_use [dict keys $fixed_masters]
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    report_line [format "round %d repaired: setup %.3f ns, hold %.3f ns" $round [worst_slack -max] [worst_slack -min]]
  } else {
    mend_drivers [file join $report_folder electrical_mend.rpt]
    report_line [format "round %d mended: setup %.3f ns, hold %.3f ns" $round [worst_slack -max] [worst_slack -min]]
  }

  # Legalize the new and resized cells alone
  # Every other cell is locked, so that its wires stay valid. In run 05d legalizing moved 1,360 nets' cells, whose
  # new routes came out longer than the repair had estimated; locked, run 06h rerouted 312 nets in its first round.
  set held {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [instance_state $instance]} {
      $instance setPlacementStatus LOCKED
      lappend held $instance
    }
  }
  detailed_placement
  foreach instance $held {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off the nets of new, moved, flipped or resized instances and off the nets whose pins changed
  set changed {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $instance]} {
      continue
    }
    foreach pin [$instance getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $changed $name]
        && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set changed $name $net
    }
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Find the access points of new and moved pins, route every net globally, and route the changed nets in detail
  # The detailed router routes only the nets without wires and keeps the wires of all others. Incremental global
  # routing around the repair stopped it in its first round on run 05d (GRT-0703: a global route that misses a pin),
  # so the global routes are made afresh in each round, after the detailed router has found the new access points.
  pin_access
  global_route -allow_congestion -congestion_report_file [file join $report_folder congestion_$round.rpt]
  set drc_report [file join $report_folder drc_$round.rpt]
  detailed_route -output_drc $drc_report {*}$route_options

  # Repair the antennas that the new wires leave, in the mend rounds only
  set antenna_round 0
  while {$round > $::env(ECO_ROUNDS) && [check_antennas] && $antenna_round < $::env(ANTENNA_ROUNDS)} {
    incr antenna_round
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    set drc_report [file join $report_folder drc_${round}_$antenna_round.rpt]
    detailed_route -output_drc $drc_report {*}$route_options
  }
  set drc [drc_count $drc_report]

  # Extract the new wires and judge the round on them
  extract_routes
  set counts [report_figures "round $round routed" $round]
  report_line "round $round: [dict size $changed] nets rerouted, $drc routing violations,\
    $antenna_round antenna rounds, [expr {[clock seconds] - $start}] s"
  if {$round > $::env(ECO_ROUNDS) && [worst_slack -max] >= $::env(ECO_SETUP_TARGET) && [worst_slack -min] >= 0
      && [dict get $counts slew] == 0 && [dict get $counts capacitance] == 0 && [check_antennas] == 0} {
    report_line "round $round left nothing to mend"
    break
  }
}

# Check the final wires
set antennas [check_antennas -report_file [file join $report_folder antennas.rpt]]
report_line "antenna nets: $antennas"
if {$drc > 0} {
  error "detailed routing left $drc violations ($drc_report)"
}

save_stage
