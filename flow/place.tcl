# HFU global placement

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl

# Bound the shared units to the centre band above stack B
# The placer pulled the accumulator's gather registers towards the lanes, so its first sum spread over 1.5 mm and
# into the stack channels (run 04d). The units' flip-flops are found by name and their logic by the input cones of
# those flip-flops, up to the next flip-flop, port or macro.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# The band reaches over the upper parts of the lane 1 and 2 channels, as the floorplan gives them to the centre, and
# over the inner ends of stacks A and C by CENTRE_BAND_OVERHANG um. Between the stacks' ends alone the placer found
# the units at 100.04% of the band's free area in run 07d, and refused 100.14% in run 07e (GPL-0301).
lassign [core_outline] core_x0 core_y0 core_x1 core_y1
lassign $::env(MACRO_HALO) halo_x halo_y
lassign [centre_band] band_x0 band_x1 band_y0
set centre_region [odb::dbRegion_create $block centre_units]
odb::dbBox_create $centre_region [expr {round($band_x0 * $micron)}] [expr {round($band_y0 * $micron)}] \
  [expr {round($band_x1 * $micron)}] [expr {round($core_y1 * $micron)}]
set group [odb::dbGroup_create $centre_region centre_units]

proc is_register {instance} {
  return [expr {[$instance findITerm CLK] ne "NULL" || [[$instance getMaster] isBlock]}]
}

# Leave out the registers that belong in the stack channels: those that drive macro pins and the stack copies
proc drives_macro {instance} {
  set output [$instance findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach pin [[$output getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Add to a set of registers the logic that feeds them, up to the next flip-flop, port or macro
proc add_input_cones {members taken} {
  set pending [dict values $members]
  while {[llength $pending]} {
    set instance [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [$instance getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        set name [$driver getName]
        if {![$source isOutputSignal] || [is_register $driver] || [dict exists $members $name] || [dict exists $taken $name]} {
          continue
        }
        dict set members $name $driver
        lappend pending $driver
      }
    }
  }
  return $members
}

# Put a set of instances in a group and return their area
proc group_area {group members} {
  set area 0.0
  dict for {name instance} $members {
    $group addInst $instance
    set area [expr {$area + [instance_area $instance]}]
  }
  return $area
}

set members {}
foreach instance [$block getInsts] {
  set name [plain_name $instance]
  if {![is_register $instance] || [string match *gen_stack* $name] || [drives_macro $instance]} {
    continue
  }
  foreach unit $::env(CENTRE_UNITS) {
    if {[string first $unit $name] == 0} {
      dict set members [$instance getName] $instance
    }
  }
}
set registers [dict size $members]
set members [add_input_cones $members {}]
set area [group_area $group $members]
set band_area [expr {($band_x1 - $band_x0) * ($core_y1 - $band_y0)}]
report_line [format "centre units %s: %d flip-flops and %d cells of logic, %.0f um2 in %.0f x %.0f um (%.0f%%)" \
  $::env(CENTRE_UNITS) $registers [expr {[dict size $members] - $registers}] $area [expr {$band_x1 - $band_x0}] \
  [expr {$core_y1 - $band_y0}] [expr {100.0 * $area / $band_area}]]
set taken $members

# Bound each calibration stack's copies to its stack
# Left free, the placer drew stack C's read-select register and its copy of the column counter more than 1 mm west
# of the stack, and spread the write words over 2 mm (run 09b). The copies, the staging and read-select registers and
# the logic in front of them are kept to the stack's channel, the band just above the stack and STACK_COPY_REACH um
# of the lane channels at its two ends. The channel alone left the placer no free area (run 06b).
set stack_groups {}
if {$::env(STACK_COPY_REACH) > 0} {
  foreach {stack upper lower} [stack_plan] {
    set master_name [[$upper getMaster] getName]
    if {$master_name ne $::env(CAL_MACRO)} {
      continue
    }
    regexp {gen_cal\[(\d+)\]} [plain_name $upper] -> macro
    set copy "u_beat_ctrl.gen_stack\[[expr {$macro / 2}]\]."
    set members {}
    foreach instance [$block getInsts] {
      if {[is_register $instance] && [string first $copy [plain_name $instance]] == 0} {
        dict set members [$instance getName] $instance
      }
    }
    if {![dict size $members]} {
      error "no registers of $copy for stack $stack"
    }
    set registers [dict size $members]

    # Give the write word and read-select registers the stronger flip-flop
    # Each write word bit drives four data pins across both macros and round the stack's end, and each read-select
    # bit crosses the strip to the register file. As the smaller flip-flop with a 300 fF limit, those nets kept the
    # ECO's mend rounds adding buffers and the antenna diodes loading them again (run 10c).
    set strong [[ord::get_db] findMaster $::env(CAPTURE_STRONG_FLOP)]
    set strengthened 0
    dict for {name instance} $members {
      foreach register $::env(STACK_STRONG_REGISTERS) {
        if {[string first "${copy}${register}" [plain_name $instance]] == 0 && [$instance findITerm SCD] ne "NULL"} {
          $instance swapMaster $strong
          incr strengthened
        }
      }
    }
    set members [add_input_cones $members $taken]
    set taken [dict merge $taken $members]
    lassign [outline $lower] x0 y0 x1 -
    lassign [outline $upper] - - - stack_top
    set region_x0 [expr {max($core_x0, $x0 - $halo_x - $::env(STACK_COPY_REACH))}]
    set region_x1 [expr {min($core_x1, $x1 + $halo_x + $::env(STACK_COPY_REACH))}]
    set region_y1 [expr {min($band_y0, $stack_top + $halo_y + $::env(STACK_COPY_REACH))}]
    set region [odb::dbRegion_create $block stack_$stack]
    odb::dbBox_create $region [expr {round($region_x0 * $micron)}] [expr {round($core_y0 * $micron)}] \
      [expr {round($region_x1 * $micron)}] [expr {round($region_y1 * $micron)}]
    set stack_group [odb::dbGroup_create $region stack_$stack]
    set area [group_area $stack_group $members]
    lappend stack_groups $stack_group $region
    report_line [format "stack %s copies %s: %d flip-flops (%d on %s) and %d cells of logic, %.0f um2 in x %.0f to %.0f, y up to %.0f um" \
      $stack $copy $registers $strengthened $::env(CAPTURE_STRONG_FLOP) [expr {[dict size $members] - $registers}] $area \
      $region_x0 $region_x1 $region_y1]
  }
}

# Place the logic around the slices, the pins and the macros
set options {}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement -max_phi_coef $::env(GPL_MAX_PHI_COEF) -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) {*}$options

# Release the band once the units stand in it
# The detailed placer keeps every cell outside a group out of the group's region, so buffers that repair adds
# among the units could not be legalized (DPL-0036 on 236 fanout buffers in the resize stage).
odb::dbGroup_destroy $group
odb::dbRegion_destroy $centre_region
foreach {stack_group region} $stack_groups {
  odb::dbGroup_destroy $stack_group
  odb::dbRegion_destroy $region
}

# Tie each run of neighbouring macro pins to one tie cell beside them
# The placer left the tie cells of gen_cal[0]'s test pins above stack A, up to 580 um from their pins, and those wires
# broke the pins' slew limit and the antenna rule (run 06k). One tie cell a pin at the pins did not fit the channel
# strips beside the capture rows, and the legalizer pushed them to the channel's end (run 07a). So up to
# TIE_GROUP_PINS pins of one macro within TIE_GROUP_SPAN um share a tie cell, which stands just outside the macro's
# halo at their middle, and the detailed placer takes it to the nearest free site.
set tie_loads {}
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  if {![string match sg13g2_tie* $master_name]} {
    continue
  }
  foreach output [$instance getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      set pin [lindex $loads 0]
      set box [$pin getBBox]
      dict lappend tie_loads "[[$pin getInst] getName] $master_name" \
        [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] $pin $instance $output]
    }
  }
}
set ties_kept 0
set ties_removed 0
dict for {key members} $tie_loads {
  set macro [[lindex $members 0 1] getInst]
  lassign [outline $macro] macro_x0 macro_y0 macro_x1 macro_y1
  set groups {}
  set group {}
  foreach member [lsort -real -index 0 $members] {
    if {[llength $group] && ([llength $group] >= $::env(TIE_GROUP_PINS)
        || [lindex $member 0] - [lindex $group 0 0] > $::env(TIE_GROUP_SPAN))} {
      lappend groups $group
      set group {}
    }
    lappend group $member
  }
  lappend groups $group
  foreach group $groups {
    lassign [lindex $group 0] - first_pin tie tie_output
    set net [$tie_output getNet]
    set sum_x 0.0
    foreach member $group {
      lassign $member x pin other other_output
      set sum_x [expr {$sum_x + $x}]
      if {$other eq $tie} {
        continue
      }
      set other_net [$other_output getNet]
      $pin disconnect
      $pin connect $net
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
      incr ties_removed
    }
    set master [$tie getMaster]
    set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2.0 / $micron}]
    if {[[$first_pin getBBox] yMin] / double($micron) > ($macro_y0 + $macro_y1) / 2} {
      set y [expr {$macro_y1 + $halo_y}]
    } else {
      set y [expr {$macro_y0 - $halo_y - [$master getHeight] / double($micron)}]
    }
    $tie setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    incr ties_kept
  }
}
report_line "macro pins tied: $ties_kept tie cells beside their pins, $ties_removed removed"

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
