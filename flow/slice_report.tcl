# HFU slice report

source $::env(HFU_ROOT)/flow/stage.tcl
set_thread_count $::env(THREADS)
puts "slice-report: reading $::env(STAGE_INPUT)"
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set regions [lane_regions]
lassign [core_outline] core_x0 core_y0 core_x1 core_y1
lassign $::env(MACRO_HALO) halo_x halo_y
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
set stages {in rd xf u1 u2 h1 h2 h3 h4 f1 f2 out}
set wide_stages {in rd xf u1 u2 h1 h2}
set tolerance 0.001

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

# Record one register bit with its place and row
proc add_bit {register bit instance lane slice stage region} {
  global keys core_y0 row_height
  global bit_index bit_lane bit_slice bit_stage bit_region bit_box bit_row bit_position bit_source bit_failures
  set key "$register\[$bit\]"
  lappend keys $key
  set bit_index($key) $bit
  set bit_lane($key) $lane
  set bit_slice($key) $slice
  set bit_stage($key) $stage
  set bit_region($key) $region
  set bit_box($key) [outline $instance]
  set bit_row($key) [expr {round(([lindex $bit_box($key) 1] - $core_y0) / $row_height)}]
  set bit_position($key) 0
  set bit_source($key) -
  set bit_failures($key) {}
  return $key
}

# Note a failed check on one bit
proc fail {key check reason} {
  global bit_failures check_failures
  lappend bit_failures($key) $reason
  dict incr check_failures $check
}

# Sort the lane registers into slices, parts and stages
set keys {}
set check_failures {}
set lane_registers {}
foreach register [lsort -dictionary [dict keys $registers]] {
  if {![regexp {^gen_lane\[(\d+)\]\.u_lane\.(.*)$} $register -> lane path]} {
    continue
  }
  set stage [lindex [split [lindex [split $path .] end] _] 0]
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
  set part [expr {$stage in $wide_stages ? "wide" : "narrow"}]
  dict for {bit instance} [dict get $registers $register] {
    dict lappend lane_registers $register [add_bit $register $bit $instance $lane $slice $stage $part]
  }
}
if {![dict size $lane_registers]} {
  puts "slice-report: FAIL no lane register found under gen_lane\[*\].u_lane"
  exit 1
}

# Build the slice boxes from the stacks: band columns above the calibration stack, the channel split in the middle
set boxes {}
foreach lane [lsort -integer [dict keys $regions]] {
  set band_bottom [expr {[dict get $regions $lane stack_top] + $halo_y}]
  dict for {slice range} [band_columns $regions $lane] {
    lassign $range x0 x1
    dict set boxes $lane,$slice,wide [list $x0 $band_bottom $x1 $core_y1]
  }
  lassign [dict get $regions $lane channel] x0 x1
  set middle [expr {($x0 + $x1) / 2}]
  dict set boxes $lane,p0,narrow [list $x0 $core_y0 $middle $band_bottom]
  dict set boxes $lane,p1,narrow [list $middle $core_y0 $x1 $band_bottom]
  dict set boxes $lane,lane,narrow [list $x0 $core_y0 $x1 $band_bottom]
}

# Check that each lane bit lies inside its slice box
set part_bits {}
foreach key $keys {
  set part_key $bit_lane($key),$bit_slice($key),$bit_region($key)
  dict lappend part_bits $part_key $key
  if {![dict exists $boxes $part_key]} {
    fail $key box "lane $bit_lane($key) has no slice box"
    continue
  }
  lassign [dict get $boxes $part_key] box_x0 box_y0 box_x1 box_y1
  lassign $bit_box($key) x0 y0 x1 y1
  if {$x0 < $box_x0 - $tolerance || $x1 > $box_x1 + $tolerance || $y0 < $box_y0 - $tolerance || $y1 > $box_y1 + $tolerance} {
    fail $key box [format "outside slice box x %.2f to %.2f, y %.2f to %.2f" $box_x0 $box_x1 $box_y0 $box_y1]
  }
}

# Number the bits of a group west to east within each row
proc number_rows {group} {
  global bit_row bit_box bit_position
  set rows {}
  foreach key $group {
    dict lappend rows $bit_row($key) [list $key [lindex $bit_box($key) 0]]
  }
  dict for {row entries} $rows {
    set position 0
    foreach entry [lsort -real -index 1 $entries] {
      set bit_position([lindex $entry 0]) $position
      incr position
    }
  }
}

# Order bits north to south by row, then west to east
proc place_order {a b} {
  global bit_row bit_box
  if {$bit_row($a) != $bit_row($b)} {
    return [expr {$bit_row($a) > $bit_row($b) ? -1 : 1}]
  }
  return [expr {[lindex $bit_box($a) 0] < [lindex $bit_box($b) 0] ? -1 : 1}]
}

# Check that each register's bits ascend west to east along a row and that its rows run north to south
dict for {register group} $lane_registers {
  number_rows $group
  set by_bit [lsort -integer -index 1 [lmap key $group {list $key $bit_index($key)}]]
  foreach expected $by_bit found [lsort -command place_order $group] {
    if {[lindex $expected 0] ne $found} {
      fail [lindex $expected 0] "bit order" "bit out of order in its register"
    }
  }
}

# Check the stages in pipeline order from north to south within each slice part
# Bits that already failed are left out, so that one stray register does not fail the registers around it.
dict for {part_key group} $part_bits {
  set spans {}
  foreach key $group {
    if {[llength $bit_failures($key)]} {
      continue
    }
    set index [lsearch -exact $stages $bit_stage($key)]
    if {[dict exists $spans $index]} {
      lassign [dict get $spans $index] north south
      dict set spans $index [list [expr {max($north, $bit_row($key))}] [expr {min($south, $bit_row($key))}]]
    } else {
      dict set spans $index [list $bit_row($key) $bit_row($key)]
    }
  }
  foreach key $group {
    if {[llength $bit_failures($key)]} {
      continue
    }
    set index [lsearch -exact $stages $bit_stage($key)]
    dict for {other span} $spans {
      lassign $span north south
      if {($other > $index && $north > $bit_row($key)) || ($other < $index && $south < $bit_row($key))} {
        fail $key "stage order" "stage $bit_stage($key) is not north of stage [lindex $stages $other] in its slice"
        break
      }
    }
  }
}

# Find the macro output pin that a register reads, through buffers added by repair
proc macro_source {instance} {
  set net [[$instance findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      return $driver
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Centre of a pin's shape in um
proc pin_centre {pin} {
  global micron
  set box [$pin getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

# Check the capture rows of each macro: one or two rows off its pin edge, within its x extent, in its bit order
set capture_count 0
foreach {stack upper lower} [stack_plan] {
  foreach macro [list $upper $lower] {
    set macro_name [plain_name $macro]
    set wrapper [regsub {\.[^.]*$} $macro_name ""]
    lassign [outline $macro] macro_x0 macro_y0 macro_x1 macro_y1
    set group {}
    set pin_x {}
    set pin_y {}
    foreach register [lsort -dictionary [dict keys $registers]] {
      if {[string first $wrapper.rd_ $register] != 0} {
        continue
      }
      dict for {bit instance} [dict get $registers $register] {
        set key [add_bit $register $bit $instance - capture rd $macro_name]
        lappend group $key
        set pin [macro_source $instance]
        if {$pin eq "NULL" || [$pin getInst] ne $macro} {
          fail $key "capture source" "does not read an output of $macro_name"
          continue
        }
        set bit_source($key) [[$pin getMTerm] getName]
        lassign [pin_centre $pin] x y
        dict set pin_x $key $x
        lappend pin_y $y
      }
    }
    if {![llength $group]} {
      puts "slice-report: FAIL no rd_ register of $wrapper"
      exit 1
    }
    incr capture_count [llength $group]
    if {![llength $pin_y]} {
      continue
    }

    # Take the pin edge from the output pins and allow the first two rows clear of the halo
    set mean_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    if {abs($mean_y - $macro_y0) < abs($mean_y - $macro_y1)} {
      set nearest [expr {int(floor(($macro_y0 - $halo_y - $core_y0) / $row_height + 1e-6)) - 1}]
      set allowed [list $nearest [expr {$nearest - 1}]]
    } else {
      set nearest [expr {int(ceil(($macro_y1 + $halo_y - $core_y0) / $row_height - 1e-6))}]
      set allowed [list $nearest [expr {$nearest + 1}]]
    }
    number_rows $group
    set rows {}
    foreach key $group {
      lassign $bit_box($key) x0 y0 x1 y1
      if {$bit_row($key) ni $allowed} {
        fail $key "capture row" "row $bit_row($key) is not one of the capture rows [join $allowed { and }]"
      }
      if {$x0 < $macro_x0 - $tolerance || $x1 > $macro_x1 + $tolerance} {
        fail $key "capture extent" [format "outside the macro's x extent %.2f to %.2f" $macro_x0 $macro_x1]
      }
      if {[dict exists $pin_x $key]} {
        dict lappend rows $bit_row($key) [list $key [dict get $pin_x $key] $x0]
      }
    }

    # Compare the order of the bits along each row with the order of their pins
    dict for {row entries} $rows {
      foreach by_pin [lsort -real -index 1 $entries] by_place [lsort -real -index 2 $entries] {
        if {[lindex $by_pin 0] ne [lindex $by_place 0]} {
          fail [lindex $by_pin 0] "capture order" "not in the bit order of $macro_name"
        }
      }
    }
  }
}

# Write the table
set table [open $::env(STAGE_REPORT) w]
set width [tcl::mathfunc::max 8 {*}[lmap key $keys {string length $key}]]
set line_format "%-${width}s  %-4s  %-7s  %-5s  %-26s  %4s  %3s  %8s  %7s  %-11s  %-6s  %s"
puts $table [format $line_format bit lane slice stage region row pos x y source result reason]
set failed {}
foreach key $keys {
  set result pass
  if {[llength $bit_failures($key)]} {
    set result FAIL
    lappend failed $key
  }
  lassign $bit_box($key) x0 y0
  puts $table [string trimright [format $line_format $key $bit_lane($key) $bit_slice($key) $bit_stage($key) $bit_region($key) \
    $bit_row($key) $bit_position($key) [format %.2f $x0] [format %.2f $y0] $bit_source($key) $result \
    [join $bit_failures($key) "; "]]]
}
close $table

# Print the bits per lane and slice part, the capture rows and the failures
set empty 0
foreach lane [lsort -integer [dict keys $regions]] {
  set line "slice-report: lane $lane"
  foreach slice {p0 lane p1} {
    foreach part {wide narrow} {
      set count [expr {[dict exists $part_bits $lane,$slice,$part] ? [llength [dict get $part_bits $lane,$slice,$part]] : 0}]
      append line [format "  %s %s %4d" $slice $part $count]
      if {!$count} {
        incr empty
      }
    }
  }
  puts $line
}
puts "slice-report: $capture_count capture row bits"
foreach key [lrange $failed 0 19] {
  puts "slice-report: FAIL $key: [join $bit_failures($key) {; }]"
}
if {[llength $failed] > 20} {
  puts "slice-report: [expr {[llength $failed] - 20}] more failed bits in the table"
}
dict for {check count} $check_failures {
  puts "slice-report: $count failure(s) of $check"
}
if {$empty} {
  puts "slice-report: FAIL $empty slice part(s) without registers"
}
puts "slice-report: [llength $keys] register bits, [llength $failed] failed, table in $::env(STAGE_REPORT)"
if {[llength $failed] || $empty} {
  exit 1
}
