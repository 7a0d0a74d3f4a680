# HFU register slices

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set regions [lane_regions]
lassign [core_outline] core_x0 core_y0 core_x1 core_y1
lassign $::env(MACRO_HALO) halo_x halo_y
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set stages {in rd xf u1 u2 h1 h2 h3 h4 f1 f2 out}
set wide_stages {in rd xf u1 u2 h1 h2}
set table [open [file join [file dirname $::env(STAGE_OUTPUT)] slices.tsv] w]
puts $table "register\tgroup\tslice\tstage\trow\tposition\tx\ty"

# Orientation of the rows by their height
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Collect the scan flip-flops by register name and bit
set registers {}
foreach instance [$block getInsts] {
  if {[$instance findITerm SCD] eq "NULL"} {
    continue
  }
  set name [plain_name $instance]
  regsub {\$.*$} $name "" name
  if {[regexp {^(.*)\[(\d+)\]$} $name -> register bit]} {
    dict set registers $register $bit $instance
  } else {
    dict set registers $name 0 $instance
  }
}

# Put one register's bits in rows of a set width, west to east, rows stepping south from the first
proc place_register {group slice stage register bits x0 x1 row_bits row_step first_row} {
  global block micron site_width row_height row_orient core_y0 table
  set flop_width [expr {double([[[lindex [dict values $bits] 0] getMaster] getWidth]) / $micron}]
  set start [expr {ceil($x0 / $site_width - 1e-6) * $site_width}]
  set end [expr {floor($x1 / $site_width + 1e-6) * $site_width}]
  set pitch [expr {max($flop_width, ($end - $start) / $row_bits)}]
  set row $first_row
  set position 0
  foreach bit [lsort -integer [dict keys $bits]] {
    if {$position == $row_bits} {
      set row [expr {$row + $row_step}]
      set position 0
    }
    set instance [dict get $bits $bit]
    set x [expr {$start + floor($position * $pitch / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y0 + $row * $row_height}]
    $instance setOrient [dict get $row_orient [expr {round($y * $micron)}]]
    $instance setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $instance setPlacementStatus FIRM
    puts $table [format "%s\[%d\]\t%s\t%s\t%s\t%d\t%d\t%.2f\t%.2f" $register $bit $group $slice $stage $row $position $x $y]
    incr position
  }
  return [expr {$row + $row_step}]
}

# Sort the lane registers into slices and stages
set slices {}
foreach register [lsort -dictionary [dict keys $registers]] {
  if {![regexp {^gen_lane\[(\d+)\]\.u_lane\.(.*)$} $register -> lane path]} {
    continue
  }
  set leaf [lindex [split $path .] end]
  set stage [lindex [split $leaf _] 0]
  if {$stage ni $stages} {
    continue
  }
  if {[regexp {(^|\.)u_proj0\.|_p0(_|$)} $path]} {
    set slice p0
  } elseif {[regexp {(^|\.)u_proj1\.|_p1(_|$)} $path]} {
    set slice p1
  } else {
    set slice lane
  }
  set bits [dict get $registers $register]
  set part [expr {$stage in $wide_stages ? "wide" : "narrow"}]
  dict lappend slices $lane,$slice,$part,$stage $register $bits
}
if {![dict size $slices]} {
  error "no lane registers found under gen_lane\[*\].u_lane"
}

# Registers of one part of a slice, in stage order
proc column_registers {lane slice part} {
  global slices stages
  set column {}
  foreach stage $stages {
    if {[dict exists $slices $lane,$slice,$part,$stage]} {
      foreach {register bits} [dict get $slices $lane,$slice,$part,$stage] {
        lappend column $stage $register $bits
      }
    }
  }
  return $column
}

# Width of the flip-flops in um
proc flop_width {} {
  global registers micron
  set bits [lindex [dict values $registers] 0]
  return [expr {double([[[lindex [dict values $bits] 0] getMaster] getWidth]) / $micron}]
}

# Number of register rows of a column at a given row width
proc rows_needed {column row_bits} {
  set rows 0
  foreach {stage register bits} $column {
    incr rows [expr {([dict size $bits] + $row_bits - 1) / $row_bits}]
  }
  return $rows
}

# Place a column from its northmost row southwards, every step rows
proc place_column {lane slice part column x0 x1 row_bits step first} {
  global core_y0 row_height
  set row $first
  foreach {stage register bits} $column {
    set row [place_register $lane $slice $stage $register $bits $x0 $x1 $row_bits -$step $row]
  }
  set count [rows_needed $column $row_bits]
  set last [expr {$first - ($count - 1) * $step}]
  report_line [format "lane %d %-4s %-6s %4d bits in rows of %2d, every %d row(s), %3d rows, x %7.1f to %7.1f, y %7.1f to %7.1f" \
    $lane $slice $part [rows_needed $column 1] $row_bits $step $count $x0 $x1 \
    [expr {$core_y0 + $last * $row_height}] [expr {$core_y0 + ($first + 1) * $row_height}]]
}

# Place each lane's wide stages under its pins above the calibration stack, in as few bits a row as fit
set flop [flop_width]
foreach lane [lsort -integer [dict keys $regions]] {
  set columns [band_columns $regions $lane]
  set stack_top [expr {[dict get $regions $lane stack_top] + $halo_y}]
  set top_row [expr {int(floor(($core_y1 - $core_y0) / $row_height)) - 1}]
  set rows_free [expr {$top_row - int(ceil(($stack_top - $core_y0) / $row_height)) + 1}]
  foreach slice {p0 lane p1} {
    set column [column_registers $lane $slice wide]
    if {![llength $column]} {
      error "lane $lane has no $slice registers in the stages $wide_stages"
    }
    lassign [dict get $columns $slice] x0 x1
    set widest [expr {int(floor(($x1 - $x0) / $flop))}]
    set chosen {}
    foreach step [list $::env(SLICE_ROW_PITCH) 2 1] {
      for {set row_bits 1} {$row_bits <= $widest && ![llength $chosen]} {incr row_bits} {
        if {([rows_needed $column $row_bits] - 1) * $step + 1 <= $rows_free} {
          set chosen [list $row_bits $step]
        }
      }
    }
    if {![llength $chosen]} {
      error "lane $lane $slice wide stages do not fit above the stack"
    }
    place_column $lane $slice wide $column $x0 $x1 {*}$chosen $top_row
  }

  # Place the narrow stages in the channel: projector columns side by side above the lane's own registers
  lassign [dict get $regions $lane channel] x0 x1
  set middle [expr {($x0 + $x1) / 2}]
  set lane_column [column_registers $lane lane narrow]
  set p0_column [column_registers $lane p0 narrow]
  set p1_column [column_registers $lane p1 narrow]
  set lane_bits [expr {min(2 * $::env(CHANNEL_ROW_BITS), int(floor(($x1 - $x0) / $flop)))}]
  set half_bits [expr {min($::env(CHANNEL_ROW_BITS), int(floor(($middle - $x0) / $flop)))}]
  set lane_rows [rows_needed $lane_column $lane_bits]
  set projector_rows [expr {max([rows_needed $p0_column $half_bits], [rows_needed $p1_column $half_bits])}]
  set rows_free [expr {int(floor(($stack_top - $core_y0) / $row_height))}]
  set step 0
  foreach candidate [list $::env(SLICE_ROW_PITCH) 2 1] {
    if {($lane_rows + $projector_rows) * $candidate <= $rows_free} {
      set step $candidate
      break
    }
  }
  if {!$step} {
    error "lane $lane narrow stages do not fit in the channel"
  }
  set lane_first [expr {($lane_rows - 1) * $step}]
  set projector_first [expr {$lane_first + $projector_rows * $step}]
  place_column $lane p0 narrow $p0_column $x0 $middle $half_bits $step $projector_first
  place_column $lane p1 narrow $p1_column $middle $x1 $half_bits $step $projector_first
  place_column $lane lane narrow $lane_column $x0 $x1 $lane_bits $step $lane_first
}

# Find the registers that drive address or control inputs of the macros of one stack only, as {register macros pins x}
# Registers already fixed in a slice keep their place, and a register that serves two stacks stays free. Registers
# that drive only data inputs are the stack copies' write words, which the placer keeps at the stack.
proc macro_drivers {} {
  global block micron
  foreach {stack upper lower} [stack_plan] {
    dict set stack_of $upper $stack
    dict set stack_of $lower $stack
  }
  set drivers {}
  set shared {}
  foreach instance [$block getInsts] {
    set output [$instance findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$instance getPlacementStatus] eq "FIRM"} {
      continue
    }
    set counts {}
    set sum_x 0.0
    set pins 0
    set control 0
    foreach pin [[$output getNet] getITerms] {
      set macro [$pin getInst]
      if {![[$macro getMaster] isBlock] || ![$pin isInputSignal]} {
        continue
      }
      dict incr counts $macro
      set box [$pin getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      incr pins
      if {![string match *_DIN* [[$pin getMTerm] getName]]} {
        incr control
      }
    }
    if {!$control} {
      continue
    }
    set stacks [lsort -unique [lmap macro [dict keys $counts] {dict get $stack_of $macro}]]
    if {[llength $stacks] > 1} {
      lappend shared [plain_name $instance]
      continue
    }

    # Take the macro with more of the pins, or both on a tie
    set most [tcl::mathfunc::max {*}[dict values $counts]]
    set macros {}
    dict for {macro count} $counts {
      if {$count == $most} {
        lappend macros $macro
      }
    }
    dict lappend drivers [lindex $stacks 0] [list $instance $macros $pins [expr {$sum_x / $pins}]]
  }
  return [list $drivers $shared]
}

# Rows of a macro's pin strip beyond its capture rows, from the macro outwards
proc strip_rows {macro capture_rows} {
  global core_y0 row_height halo_y
  lassign [outline $macro] x0 y0 x1 y1
  if {[$macro getOrient] eq "R0"} {
    set first [expr {int(floor(($y0 - $halo_y - $core_y0) / $row_height)) - 1 - $capture_rows}]
    set last [expr {int(ceil(($y0 - $::env(STACK_PIN_STRIP) - $core_y0) / $row_height - 1e-6))}]
    set rows {}
    for {set row $first} {$row >= $last} {incr row -1} {
      lappend rows $row
    }
  } else {
    set first [expr {int(ceil(($y1 + $halo_y - $core_y0) / $row_height - 1e-6)) + $capture_rows}]
    set last [expr {int(floor(($y1 + $::env(STACK_PIN_STRIP) - $core_y0) / $row_height + 1e-6)) - 1}]
    set rows {}
    for {set row $first} {$row <= $last} {incr row} {
      lappend rows $row
    }
  }
  return $rows
}

# Bind the registers that drive a stack's macro addresses and controls to its pin strips, at the channel's mouth
# Left to the placer, stack A's address registers stood above the stack, and their nets came round its end to the
# pins (A_ADDR[1] of CAL0 and CAL1 at 0.86 ns of slew against 0.60, run 11a). Each such register now takes the strip
# of the macro with more of its pins (on a tie, the strip with more room left), in the strip's rows beyond the capture
# rows. Bound as well, the 32 write words of a calibration stack filled those rows, and the clock tree's buffers of
# the capture rows were legalized above the stack, 1.1 ns late at the fast corner (run 12a).
# Bound at their pins' middle, the registers took their data from gates that the placer had set above the stack,
# straight across the macro by its measure, and those nets came round the stack's end instead, 600 um to 1 mm from
# single o21ai_1 gates (setup -1.45 ns on the routed wires, run 13a). The registers therefore stand at the strip's
# end nearer the link's control pins, where the logic that feeds them comes down the lane channel, and their nets to
# the pins run inside the strip.
lassign [macro_drivers] drivers shared
set link_box [[$block findBTerm in_valid] getBBox]
set link_x [expr {([$link_box xMin] + [$link_box xMax]) / 2.0 / $micron}]
dict for {stack members} $drivers {
  set by_macro {}
  set used {}
  foreach member [lsort -real -index 3 $members] {
    lassign $member instance macros pins pin_x
    set width [expr {double([[$instance getMaster] getWidth]) / $micron}]
    set chosen ""
    foreach macro $macros {
      if {![dict exists $used $macro]} {
        dict set used $macro 0.0
      }
      if {$chosen eq "" || [dict get $used $macro] < [dict get $used $chosen]} {
        set chosen $macro
      }
    }
    dict set used $chosen [expr {[dict get $used $chosen] + $width}]
    dict lappend by_macro $chosen [list $pin_x $instance $pins $width]
  }
  dict for {macro places} $by_macro {
    lassign [outline $macro] macro_x0 macro_y0 macro_x1 macro_y1
    set rows [strip_rows $macro [expr {[[$macro getMaster] getName] eq $::env(CAL_MACRO) ? 2 : 1}]]
    if {![llength $rows]} {
      error "stack $stack: the pin strip of [plain_name $macro] has no row beyond its capture rows"
    }

    # Fill the rows from the mouth, the register with the pins nearest the mouth first, each in the row least filled
    set west [expr {abs($macro_x0 - $link_x) <= abs($macro_x1 - $link_x)}]
    if {$west} {
      set end [expr {ceil($macro_x0 / $site_width - 1e-6) * $site_width}]
      set places [lsort -real -index 0 $places]
    } else {
      set end [expr {floor($macro_x1 / $site_width + 1e-6) * $site_width}]
      set places [lsort -real -decreasing -index 0 $places]
    }
    set filled [lrepeat [llength $rows] 0.0]
    set farthest 0.0
    foreach place $places {
      lassign $place pin_x instance pins width
      set slot 0
      for {set index 1} {$index < [llength $rows]} {incr index} {
        if {[lindex $filled $index] < [lindex $filled $slot]} {
          set slot $index
        }
      }
      set row [lindex $rows $slot]
      if {$west} {
        set x [expr {$end + [lindex $filled $slot]}]
      } else {
        set x [expr {$end - [lindex $filled $slot] - ceil($width / $site_width - 1e-6) * $site_width}]
      }
      lset filled $slot [expr {[lindex $filled $slot] + ceil($width / $site_width - 1e-6) * $site_width}]
      if {$x < $macro_x0 - 1e-6 || $x + $width > $macro_x1 + 1e-6} {
        error "stack $stack: no room in the pin strip of [plain_name $macro] for [plain_name $instance]"
      }
      set y [expr {$core_y0 + $row * $row_height}]
      $instance setOrient [dict get $row_orient [expr {round($y * $micron)}]]
      $instance setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $instance setPlacementStatus FIRM
      set farthest [expr {max($farthest, abs($x + $width / 2 - $pin_x))}]
      puts $table [format "%s\t%s\tstrip\tdriver\t%d\t%d\t%.2f\t%.2f" [plain_name $instance] [plain_name $macro] $row $pins $x $y]
    }
    report_line [format "stack %s %-32s %3d driving registers in the pin strip at its %s end, rows %s, at most %.1f um from their pins' middle" \
      $stack [plain_name $macro] [llength $places] [expr {$west ? "west" : "east"}] [join $rows ,] $farthest]
  }
}
report_line "registers that drive macros of two stacks, left to the placer: [expr {[llength $shared] ? [join $shared {, }] : {none}}]"

# Place each macro's read registers in capture rows along its pin edge, in the macro's bit order
foreach {stack upper lower} [stack_plan] {
  foreach macro [list $upper $lower] {
    set wrapper [regsub {\.[^.]*$} [plain_name $macro] ""]
    set captures {}
    foreach register [dict keys $registers] {
      if {[string first $wrapper.rd_ $register] != 0} {
        continue
      }
      dict for {bit instance} [dict get $registers $register] {
        set net [[$instance findITerm D] getNet]
        foreach pin [$net getITerms] {
          if {[$pin getInst] eq $macro} {
            regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> macro_bit
            set box [$pin getBBox]
            lappend captures [list $macro_bit [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}] $register $bit $instance]
          }
        }
      }
    }
    if {![llength $captures]} {
      error "no rd_ register of $wrapper reads [plain_name $macro]"
    }
    set captures [lsort -integer -index 0 $captures]

    # Size each read register for the wire to its lane
    # The read words run up to a millimetre from the stack channel to the lanes' XF registers, which stand in their
    # slices already. A register whose planned wire is long gets the stronger flip-flop here, with room for it in its
    # row, since a repair that upsizes it later overlaps its neighbour (runs 04b to 04d).
    lassign [outline $macro] macro_x0 macro_y0 macro_x1 macro_y1
    set channel_y [expr {[$macro getOrient] eq "R0" ? $macro_y0 : $macro_y1}]
    set strong [[ord::get_db] findMaster $::env(CAPTURE_STRONG_FLOP)]
    set strong_count 0
    set longest 0.0
    foreach capture $captures {
      lassign $capture macro_bit pin_x register bit instance
      set length 0.0
      foreach pin [[[$instance findITerm Q] getNet] getITerms] {
        set load [$pin getInst]
        if {$load eq $instance || [$load getPlacementStatus] ne "FIRM"} {
          continue
        }
        lassign [outline $load] load_x0 load_y0 load_x1 load_y1
        set length [expr {max($length, abs(($load_x0 + $load_x1) / 2 - $pin_x) + abs(($load_y0 + $load_y1) / 2 - $channel_y))}]
      }
      set longest [expr {max($longest, $length)}]
      if {$length > $::env(CAPTURE_LONG_WIRE)} {
        $instance swapMaster $strong
        incr strong_count
      }
    }
    set flop [expr {max([flop_width], $strong_count ? double([$strong getWidth]) / $micron : 0.0)}]
    report_line [format "stack %s %-32s longest read wire %.0f um, %d of %d read registers on %s" $stack \
      [plain_name $macro] $longest $strong_count [llength $captures] $::env(CAPTURE_STRONG_FLOP)]

    # Use as many rows as the pin pitch needs, the first one next to the pins
    set pitch [expr {([lindex $captures end 1] - [lindex $captures 0 1]) / max(1, [llength $captures] - 1)}]
    set rows [expr {int(ceil($flop / $pitch))}]
    if {[$macro getOrient] eq "R0"} {
      set first [expr {int(floor(($macro_y0 - $halo_y - $core_y0) / $row_height)) - 1}]
      set row_step -1
    } else {
      set first [expr {int(ceil(($macro_y1 + $halo_y - $core_y0) / $row_height))}]
      set row_step 1
    }
    set ends [lrepeat $rows [expr {ceil($macro_x0 / $site_width - 1e-6) * $site_width}]]
    set places {}
    set rank 0
    foreach capture $captures {
      set pin_x [lindex $capture 1]
      set slot [expr {$rank % $rows}]
      set x [expr {max([lindex $ends $slot], floor(($pin_x - $flop / 2) / $site_width) * $site_width)}]
      lset ends $slot [expr {ceil(($x + $flop) / $site_width) * $site_width}]
      lappend places $x
      incr rank
    }

    # Pull the outer flip-flops back over the macro, and their row neighbours with them
    # Centred on the first or last pin, a flip-flop would overhang the macro's end by up to a third of its width.
    set limits [lrepeat $rows [expr {floor(($macro_x1 - $flop) / $site_width + 1e-6) * $site_width}]]
    for {set rank [expr {[llength $places] - 1}]} {$rank >= 0} {incr rank -1} {
      set slot [expr {$rank % $rows}]
      set x [expr {min([lindex $places $rank], [lindex $limits $slot])}]
      lset places $rank $x
      lset limits $slot [expr {floor(($x - $flop) / $site_width + 1e-6) * $site_width}]
    }

    set rank 0
    foreach capture $captures x $places {
      lassign $capture macro_bit pin_x register bit instance
      set row [expr {$first + ($rank % $rows) * $row_step}]
      set y [expr {$core_y0 + $row * $row_height}]
      $instance setOrient [dict get $row_orient [expr {round($y * $micron)}]]
      $instance setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $instance setPlacementStatus FIRM
      puts $table [format "%s\[%d\]\t%s\t%s\t%s\t%d\t%d\t%.2f\t%.2f" $register $bit [plain_name $macro] capture rd $row $macro_bit $x $y]
      incr rank
    }
    report_line [format "stack %s %-32s %3d read registers in %d row(s) from row %d" $stack [plain_name $macro] [llength $captures] $rows $first]
  }
}

close $table
save_stage
