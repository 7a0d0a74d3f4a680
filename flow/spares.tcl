# HFU spare cells

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign $::env(MACRO_HALO) halo_x halo_y

# Collect the row segments by height
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

# Collect what the clusters must keep clear of: fixed cells, macros with their halos and hard blockages
# Fixed flip-flops keep their register name, so that a cluster can be kept from between the bits of one register.
set blocked {}
set fixed_registers {}
proc block_box {x0 y0 x1 y1 name} {
  global blocked row_height
  foreach y [dict keys $::segments] {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend blocked $y [list $x0 $x1 $name]
    }
  }
}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$instance getBBox]
  if {[[$instance getMaster] isBlock]} {
    block_box [expr {[$box xMin] - round($halo_x * $micron)}] [expr {[$box yMin] - round($halo_y * $micron)}] \
      [expr {[$box xMax] + round($halo_x * $micron)}] [expr {[$box yMax] + round($halo_y * $micron)}] ""
    continue
  }
  set name ""
  if {[$instance findITerm CLK] ne "NULL"} {
    set name [regsub {(\[\d+\])?(\$.*)?$} [plain_name $instance] ""]
  }
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
  }
}

# Registers whose bits stand in a row, within an x range
proc registers_in_row {y x0 x1} {
  global blocked
  set names {}
  if {[dict exists $blocked $y]} {
    foreach item [dict get $blocked $y] {
      lassign $item b0 b1 name
      if {$name ne "" && $b0 < $x1 && $b1 > $x0} {
        dict set names $name 1
      }
    }
  }
  return [dict keys $names]
}

# Tell whether a span of a row lies between bits of one register, in its row or in the rows above and below
proc between_bits {y x0 x1} {
  global row_height micron
  set above [registers_in_row [expr {$y + $row_height}] $x0 $x1]
  foreach name [registers_in_row [expr {$y - $row_height}] $x0 $x1] {
    if {$name in $above} {
      return 1
    }
  }
  set reach [expr {round($::env(SPARE_BIT_REACH) * $micron)}]
  set west [registers_in_row $y [expr {$x0 - $reach}] $x0]
  foreach name [registers_in_row $y $x1 [expr {$x1 + $reach}]] {
    if {$name in $west} {
      return 1
    }
  }
  return 0
}

# Find the free span of a row nearest a point, within a box, as {x y} in database units
proc find_span {width box target} {
  global segments blocked site_width row_height micron
  lassign [lmap value $box {expr {round($value * $micron)}}] box_x0 box_y0 box_x1 box_y1
  lassign [lmap value $target {expr {round($value * $micron)}}] target_x target_y
  set best ""
  foreach y [lsort -integer [dict keys $segments]] {
    if {$y < $box_y0 || $y + $row_height > $box_y1} {
      continue
    }
    set taken [expr {[dict exists $blocked $y] ? [lsort -integer -index 0 [dict get $blocked $y]] : {}}]
    foreach segment [dict get $segments $y] {
      lassign $segment segment_x0 segment_x1
      set free_x0 [expr {max($segment_x0, $box_x0)}]
      set free_x1 [expr {min($segment_x1, $box_x1)}]
      set spans {}
      foreach item $taken {
        lassign $item b0 b1
        if {$b1 <= $free_x0 || $b0 >= $free_x1} {
          continue
        }
        lappend spans [list $free_x0 $b0]
        set free_x0 [expr {max($free_x0, $b1)}]
      }
      lappend spans [list $free_x0 $free_x1]
      foreach span $spans {
        lassign $span lo hi
        set lo [expr {$segment_x0 + (($lo - $segment_x0 + $site_width - 1) / $site_width) * $site_width}]
        set hi [expr {$segment_x0 + (($hi - $segment_x0) / $site_width) * $site_width}]
        if {$hi - $lo < $width} {
          continue
        }
        set x [expr {$segment_x0 + (($target_x - $width / 2 - $segment_x0) / $site_width) * $site_width}]
        set x [expr {max($lo, min($x, $hi - $width))}]
        if {[between_bits $y $x [expr {$x + $width}]]} {
          continue
        }
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $x $y $distance]
        }
      }
    }
  }
  return $best
}

# Place each cluster as one row of cells, its tie cells among them
# The spans of the clusters placed so far block the later ones.
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
foreach term [$tie_master getMTerms] {
  if {[$term getIoType] eq "OUTPUT"} {
    set tie_output [$term getName]
  }
}
set total_cells 0
set made {}
set total_ties 0
set total_area 0.0
set centres {}
foreach cluster [spare_clusters] {
  set name [dict get $cluster name]
  set masters [lmap cell [spare_cells [dict get $cluster kind]] {[ord::get_db] findMaster $cell}]
  set groups [tie_groups $masters]
  set width [expr {[llength $groups] * [$tie_master getWidth]}]
  foreach master $masters {
    incr width [$master getWidth]
  }
  set span [find_span $width [dict get $cluster box] [dict get $cluster target]]
  if {$span eq ""} {
    error "spare cluster $name: no free row span of [expr {double($width) / $micron}] um in its box [dict get $cluster box]"
  }
  lassign $span x y
  set x0 $x
  set index 0
  set tie_index 0
  foreach group $groups {
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie$tie_index]
    # Name the tie net apart from its tie cell: a SPEF node of a net named like an instance reads as that instance's
    # pin, and 279 tie nets then had no parasitics for the sign-off (run 12d).
    set net [odb::dbNet_create $block spare_${name}_tie${tie_index}_net]
    [$tie findITerm $tie_output] connect $net
    set cells [list $tie]
    foreach master $group {
      set instance [odb::dbInst_create $block $master [format "spare_%s_%02d" $name $index]]
      foreach pin [input_terms $master] {
        [$instance findITerm $pin] connect $net
      }
      lappend cells $instance
      incr index
    }
    $net setDoNotTouch 1
    foreach instance $cells {
      $instance setOrient [dict get $row_orient $y]
      $instance setLocation $x $y
      $instance setPlacementStatus FIRM
      set total_area [expr {$total_area + [instance_area $instance]}]
      incr x [[$instance getMaster] getWidth]
      lappend made $instance
    }
    incr tie_index
  }
  dict lappend blocked $y [list $x0 $x ""]
  incr total_cells $index
  incr total_ties $tie_index
  lappend centres [list $name [expr {($x0 + $x) / 2.0 / $micron}] [expr {($y + $row_height / 2.0) / $micron}]]
  report_line [format "spare cluster %-20s %-5s at x %7.2f to %7.2f, y %6.2f um: %d cells, %d tie cells" $name \
    [dict get $cluster kind] [expr {double($x0) / $micron}] [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
    $index $tie_index]
}

# Join the spares to the supplies, then keep every spare, tie cell and tie net from the repairs
# The tree builder is known to stop on a dont_touch flip-flop (ODB-0370), but a spare's clock is on a tie net, which
# the builder never reaches: in run 12 the clock tree stage gave the same figures either way.
global_connect
foreach instance $made {
  $instance setDoNotTouch 1
}
lassign [core_outline] core_x0 core_y0 core_x1 core_y1
report_line [format "spares: %d clusters, %d cells and %d tie cells, %.0f um2, %.2f%% of the core" [llength $centres] \
  $total_cells $total_ties $total_area [expr {100.0 * $total_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# Measure the largest distance from a register to its nearest cluster against the plan's bound
set worst 0.0
set worst_name ""
foreach instance [$block getInsts] {
  if {[$instance findITerm CLK] eq "NULL" || [string match spare_* [$instance getName]] || [[$instance getMaster] isBlock]} {
    continue
  }
  set box [$instance getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set nearest ""
  foreach centre $centres {
    lassign $centre - centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [plain_name $instance]
  }
}
report_line [format "spares: largest distance from a register to its nearest cluster %.1f um (%s), bound %s um" \
  $worst $worst_name $::env(SPARE_DISTANCE)]
if {$worst > $::env(SPARE_DISTANCE)} {
  error "spares: a register stands [format %.1f $worst] um from its nearest cluster, over the bound of $::env(SPARE_DISTANCE) um"
}

save_stage
