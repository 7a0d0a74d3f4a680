# HFU timing model against a full timing run

source $::env(HFU_ROOT)/flow/stage.tcl
set corner $::env(CHECK_CORNER)
set model_file $::env(CHECK_LIBERTY)
set tolerance $::env(LIBERTY_TOLERANCE)
puts "liberty-check $corner: $model_file against $::env(STAGE_INPUT)"
open_stage $::env(STAGE_INPUT) [list $corner]
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Load the outputs, and read the parasitics again, because a port load set after them is timed wrongly
set_load $::env(CHECK_LOAD) [all_outputs]
read_spef $::env(CHECK_SPEF)
report_line "liberty-check $corner: model $model_file, parasitics $::env(CHECK_SPEF), constraints $::env(CHECK_SDC)"
report_line "liberty-check $corner: outputs loaded with $::env(CHECK_LOAD) pF"

# Stop with a failure when the comparison cannot be made
proc give_up {text} {
  report_line "liberty-check $::corner: FAIL $text"
  close $::stage_report
  exit 1
}

# Look up a table at one index, straight between its points and beyond its ends
proc lookup {index values at} {
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $at > [lindex $index [expr {$point + 1}]]} {incr point} {}
  lassign [lrange $index $point [expr {$point + 1}]] x0 x1
  lassign [lrange $values $point [expr {$point + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# Read the model's arcs as {port kind clock edge}, each with its index in pF and its values in ns
proc read_model {file} {
  set kinds {setup_rising setup hold_rising hold rising_edge output min_clock_tree_path insertion_min max_clock_tree_path insertion_max}
  set figures {}
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set port ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
      set clock $port
      set kind ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      if {![dict exists $kinds $type]} {
        give_up "$port has an arc of type $type, which this check does not compare"
      }
      set kind [dict get $kinds $type]
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> table] || [regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
      set index [string map {, " "} $numbers]
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> numbers]} {
      if {$table ne "" && $kind ne ""} {
        dict set figures [list $port $kind $clock $table] [list $index [string map {, " "} $numbers]]
      }
      set table ""
    }
  }
  return $figures
}

# Find each port's figures in the full run, in ns: setup and hold at inputs, the latest clock-to-output at outputs,
# and the earliest and latest clock arrival at the registers of each clock
proc data_delay {end} {
  return [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
}
proc keep {figures key value} {
  upvar $figures found
  if {![dict exists $found $key] || $value > [dict get $found $key]} {
    dict set found $key $value
  }
}
proc full_run {ports} {
  set full {}
  set earliest {}
  set unclocked {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      if {[get_property $port direction] eq "input"} {
        foreach side {max min} {
          foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
            if {[$end target_clk] eq "NULL"} {
              dict set unclocked $name [get_full_name [$end pin]]
              continue
            }
            set clock [get_name [$end target_clk]]
            set latency [$end target_clk_delay]
            if {$side eq "max"} {
              keep full [list $name setup $clock $edge] [expr {1e9 * ([data_delay $end] - $latency + [$end margin])}]
            } else {
              keep full [list $name hold $clock $edge] [expr {1e9 * ($latency - [data_delay $end] + [$end margin])}]
            }
          }
        }
      } else {
        foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
          set clock [get_name [sta::get_property $end startpoint_clock]]
          keep full [list $name output $clock $edge] [expr {1e9 * [$end data_arrival_time]}]
        }
        foreach end [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
          set clock [get_name [sta::get_property $end startpoint_clock]]
          keep earliest [list $name output $clock $edge] [expr {-1e9 * [$end data_arrival_time]}]
        }
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
      give_up "no register clock pin is reached by $name"
    }
    foreach edge {rise fall} {
      set edge_time [$clock time $edge]
      set arrivals {min {} max {}}
      foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
          if {$path ne "NULL"} {
            dict lappend arrivals $side [expr {1e9 * ([$path arrival] - $edge_time)}]
          }
        }
      }
      dict set full [list $name insertion_min $name $edge] [tcl::mathfunc::min {*}[dict get $arrivals min]]
      dict set full [list $name insertion_max $name $edge] [tcl::mathfunc::max {*}[dict get $arrivals max]]
    }
  }
  return [list $full $earliest $unclocked]
}
set ports [concat [all_inputs] [all_outputs]]
lassign [full_run $ports] full earliest unclocked
report_line "full run: [dict size $full] figures from [llength $ports] ports and [llength [all_clocks]] clocks"
dict for {name pin} $unclocked {
  report_line "full run: $name also reaches $pin, a bounded path without a capturing clock, which has no arc"
}

# Compare each figure of the model, outputs at the load of their port, with the full run
set model [read_model $model_file]
report_line "model: [dict size $model] arcs"
set failures 0
set worst {}
foreach key [lsort -unique [concat [dict keys $model] [dict keys $full]]] {
  lassign $key name kind clock edge
  if {![dict exists $model $key]} {
    report_line "liberty-check $corner: FAIL $name has no $kind arc against $clock ($edge) in the model"
    incr failures
    continue
  }
  if {![dict exists $full $key]} {
    report_line "liberty-check $corner: FAIL $name has a $kind arc against $clock ($edge) that the full run does not time"
    incr failures
    continue
  }
  set load [expr {$kind eq "output" ? 1e12 * [sta::port_ext_pin_cap [get_ports $name] max] : 0}]
  set figure [lookup {*}[dict get $model $key] $load]
  set difference [expr {$figure - [dict get $full $key]}]
  if {abs($difference) > $tolerance} {
    report_line [format "liberty-check %s: FAIL %s %s against %s (%s): model %.4f ns, full run %.4f ns, difference %+.4f ns" \
      $corner $name $kind $clock $edge $figure [dict get $full $key] $difference]
    incr failures
  }
  set group [string map {insertion_min insertion insertion_max insertion} $kind]
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
    dict set worst $group [list $difference $name $clock $edge]
  }
}

# Report the largest difference of each kind
foreach group {setup hold output insertion} {
  if {![dict exists $worst $group]} {
    give_up "no $group figure was compared"
  }
  lassign [dict get $worst $group] difference name clock edge
  report_line [format "liberty-check %s: largest %-9s difference %+.4f ns at %s against %s (%s)" \
    $corner $group $difference $name $clock $edge]
}

# Report how much earlier than its latest clock-to-output an output can change
set spread {}
dict for {key value} $earliest {
  set difference [expr {[dict get $full $key] + $value}]
  if {![llength $spread] || $difference > [lindex $spread 0]} {
    set spread [list $difference [lindex $key 0]]
  }
}
report_line [format "liberty-check %s: the earliest clock-to-output lies up to %.4f ns below the latest (%s)" $corner {*}$spread]

# Name the ports without arcs
set timed {}
foreach key [dict keys $model] {
  dict set timed [lindex $key 0] 1
}
set silent {}
foreach port $ports {
  if {![dict exists $timed [get_full_name $port]]} {
    lappend silent [get_full_name $port]
  }
}
report_line "liberty-check $corner: ports without arcs, untimed in the full run too: [join $silent {, }]"

# Time the block again with the derates of the mode's constraints, which the views leave out, and report how far
# they move each kind of figure
set channel [open $::env(MODE_SDC)]
foreach line [split [read $channel] \n] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $channel
set derated [lindex [full_run $ports] 0]
set shifts {}
dict for {key value} $derated {
  set group [string map {insertion_min insertion insertion_max insertion} [lindex $key 1]]
  set shift [expr {$value - [dict get $full $key]}]
  if {![dict exists $shifts $group] || abs($shift) > abs([lindex [dict get $shifts $group] 0])} {
    dict set shifts $group [list $shift [lindex $key 0]]
  }
}
foreach group {setup hold output insertion} {
  report_line [format "liberty-check %s: the mode's derates move %-9s figures by up to %+.4f ns (%s)" \
    $corner $group {*}[dict get $shifts $group]]
}
close $::stage_report
if {$failures} {
  puts "liberty-check $corner: FAIL $failures of [dict size $model] arcs"
  exit 1
}
puts "liberty-check $corner: [dict size $model] arcs within [format %.4f $tolerance] ns"
