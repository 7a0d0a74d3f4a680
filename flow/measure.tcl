# HFU utilization and clock measurements

source $::env(HFU_ROOT)/flow/stage.tcl
set corner $::env(MEASURE_CORNER)
puts "measure $corner: reading $::env(STAGE_INPUT)"
open_stage $::env(STAGE_INPUT) [list $corner]
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
report_line "Measurements at the $corner corner on $::env(STAGE_INPUT)"

# Stop with a failure when a figure cannot be computed
proc give_up {text} {
  report_line "measure $::corner: FAIL $text"
  close $::stage_report
  exit 1
}

# Split the instance area into cells, fill, taps and macros
set areas {cells 0.0 fill 0.0 taps 0.0 macros 0.0}
set counts {cells 0 fill 0 taps 0 macros 0}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    set kind taps
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [instance_area $instance]}]
  dict incr counts $kind
}
lassign [core_outline] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - [dict get $areas macros]}]
if {$free_area <= 0 || [dict get $counts cells] == 0} {
  give_up "no standard cells or no core area left beside the macros"
}
set utilization [expr {100 * [dict get $areas cells] / $free_area}]
foreach kind {cells fill taps macros} {
  report_line [format "area of %-6s %8d instances %12.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
report_line [format "core area %.1f um2, %.1f um2 without the macros" $core_area $free_area]
report_line [format "utilization %.2f %% (cells over the core area without the macros, fill and taps left out)" $utilization]

# Tell a buffer or an inverter from its Liberty cell
proc repeater {instance} {
  global repeaters
  set name [[$instance getMaster] getName]
  if {![info exists repeaters($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set repeaters($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $repeaters($name)
}

# Instances that a net drives
proc net_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [$pin getInst]
    }
  }
  return $loads
}

# Net on an instance's output
proc output_net {instance} {
  foreach pin [$instance getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# Fail on a clock whose port net, or the net behind a single port buffer, still drives clock pins directly
foreach clock {clk pclk} {
  set net [[$block findBTerm $clock] getNet]
  set loads [net_loads $net]
  while {[llength $loads] == 1 && [repeater [lindex $loads 0]] && [output_net [lindex $loads 0]] ne "NULL"} {
    set net [output_net [lindex $loads 0]]
    set loads [net_loads $net]
  }
  set direct 0
  foreach instance $loads {
    if {![repeater $instance]} {
      incr direct
    }
  }
  if {$direct} {
    give_up "$clock has no clock tree: net [plain_name $net] drives $direct clock pins without a buffer"
  }
  report_line "$clock tree: net [plain_name $net] drives [llength $loads] buffers"
}

# Estimate the parasitics from global routing, unless a SPEF is given
set_propagated_clock [all_clocks]
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
  report_line "parasitics from $::env(MEASURE_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS)
  estimate_parasitics -global_routing
  report_line "parasitics estimated from global routing"
}

# Find every arrival first, because the path queries below do not start a search
worst_slack -max

# Late arrival of the rising clock edge at a clock pin in ns
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

# Sort the clock pins of each clock into registers and macros, by instance and pin name
set macro_pins {}
foreach clock {clk pclk} {
  set register_arrivals($clock) {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set terminal [sta::sta_to_db_pin $pin]
    set instance [$terminal getInst]
    set name [plain_name $instance]/[[$terminal getMTerm] getName]
    if {[[$instance getMaster] isBlock]} {
      dict set macro_pins $name [list $clock [arrival $pin]]
    } else {
      dict set register_arrivals($clock) [plain_name $instance] [arrival $pin]
    }
  }
  if {![dict size $register_arrivals($clock)]} {
    give_up "no register is clocked by $clock"
  }
}

# Collect each macro's clock pins, A_CLK and on the two-port macros also B_CLK
set macro_arrivals {}
foreach {stack upper lower} [stack_plan] {
  foreach macro [list $upper $lower] {
    foreach port {A_CLK B_CLK} {
      if {[[$macro getMaster] findMTerm $port] eq "NULL"} {
        continue
      }
      set name [plain_name $macro]/$port
      if {![dict exists $macro_pins $name] || [lindex [dict get $macro_pins $name] 0] ne "clk"} {
        give_up "macro clock pin $name is not reached by clk"
      }
      dict set macro_arrivals $name [lindex [dict get $macro_pins $name] 1]
    }
  }
}

# Minimum, mean, maximum and skew of a set of arrivals, with the earliest and latest pin
proc spread {arrivals} {
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set earliest [lindex $sorted 1]
  set latest [lindex $sorted end]
  return [list [llength $values] $earliest $mean $latest [expr {$latest - $earliest}] [lindex $sorted 0] [lindex $sorted end-1]]
}

# Report the insertion delay and skew of each group
report_line ""
report_line "Insertion delay: late arrival of the rising clock edge at each clock pin, propagated clocks, in ns"
set line_format "%-16s %6s %7s %7s %7s %7s"
report_line [format $line_format group pins min mean max skew]
set groups [list "clk registers" $register_arrivals(clk) "clk macros" $macro_arrivals "pclk registers" $register_arrivals(pclk)]
set extremes {}
foreach {group arrivals} $groups {
  lassign [spread $arrivals] count earliest mean latest skew earliest_pin latest_pin
  report_line [format $line_format $group $count [format %.3f $earliest] [format %.3f $mean] [format %.3f $latest] [format %.3f $skew]]
  lappend extremes "$group: earliest $earliest_pin, latest $latest_pin"
}
foreach line $extremes {
  report_line $line
}

# Find the registers whose outputs reach a pin through combinational cells
proc launch_registers {pin} {
  set found {}
  set seen {}
  set pending [list [$pin getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach source [$net getITerms] {
      set driver [$source getInst]
      if {![$source isOutputSignal] || [[$driver getMaster] isBlock]} {
        continue
      }
      if {[$driver findITerm CLK] ne "NULL"} {
        dict set found [plain_name $driver] 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Judge each macro clock pin against the mean of its capture rows
# The window takes the registers that drive the macro's address, data, mask and enable pins as clocked with the
# capture rows. Their earliest arrival is only reported, since the hold at those pins is closed on the routed wires.
# The ends include the 5% derate on the clock paths below the point where the macro clock branches off, because the
# arrivals measured here are late ones.
set windows {slow {-4.98 -0.83} fast {-1.80 -0.35}}
if {![dict exists $windows $corner]} {
  give_up "no macro clock window for the $corner corner"
}
lassign [dict get $windows $corner] window_low window_high
report_line ""
report_line [format "Macro clock pins against their capture rows (macro pin arrival less register arrival, window %+.2f to\
  %+.2f ns from the mean) and against the earliest register that drives their port, in ns" $window_low $window_high]
set line_format "%-34s %7s %5s %7s %7s %7s %7s %7s %8s %7s"
report_line [format $line_format pin arrival rows mean "vs min" "vs mean" "vs max" drivers "vs first" verdict]
set macros {}
foreach {stack upper lower} [stack_plan] {
  dict set macros [plain_name $upper] $upper
  dict set macros [plain_name $lower] $lower
}
set capture_lines {}
set failures {}
dict for {name macro_arrival} $macro_arrivals {
  set wrapper [regsub {\.[^.]*/.*$} $name ""]
  set captures [dict filter $register_arrivals(clk) script {instance time} {expr {[string first $wrapper.rd_ $instance] == 0}}]
  if {![dict size $captures]} {
    give_up "no capture register of $wrapper on clk"
  }
  lassign [spread $captures] count earliest mean latest
  set offset [expr {$macro_arrival - $mean}]

  # Find the registers that drive the pins of the clock's port
  lassign [split $name /] macro_name clock_pin
  set port [string index $clock_pin 0]
  set drivers {}
  foreach pin [[dict get $macros $macro_name] getITerms] {
    set pin_name [[$pin getMTerm] getName]
    if {![$pin isInputSignal] || ![string match ${port}_* $pin_name] || [regexp {_(CLK|DLY|BIST)} $pin_name]} {
      continue
    }
    foreach register [launch_registers $pin] {
      if {[dict exists $register_arrivals(clk) $register]} {
        dict set drivers $register [dict get $register_arrivals(clk) $register]
      }
    }
  }
  if {![dict size $drivers]} {
    give_up "no clk register drives the port of $name"
  }
  lassign [spread $drivers] driver_count first_launch

  # Compare with the window
  set verdict pass
  if {$offset < $window_low || $offset > $window_high} {
    set verdict FAIL
    lappend failures [format "%s %+.3f ns from its capture rows, outside %+.2f to %+.2f ns" $name $offset \
      $window_low $window_high]
  }
  set launch_offset [expr {$macro_arrival - $first_launch}]
  report_line [format $line_format $name [format %.3f $macro_arrival] $count [format %.3f $mean] \
    [format %+.3f [expr {$macro_arrival - $earliest}]] [format %+.3f $offset] \
    [format %+.3f [expr {$macro_arrival - $latest}]] $driver_count [format %+.3f $launch_offset] $verdict]
  lappend capture_lines [format "measure %s: %-34s %.3f ns, %+.3f ns from its capture rows (%s),\
    %+.3f ns from the first of %d driving registers" $corner $name $macro_arrival $offset $verdict $launch_offset \
    $driver_count]
}
close $::stage_report

# Print the short table
puts ""
puts [format "measure %s: utilization %.2f %%" $corner $utilization]
foreach {group arrivals} $groups {
  lassign [spread $arrivals] count earliest mean latest skew
  puts [format "measure %s: %-15s %5d pins, insertion %.3f / %.3f / %.3f ns, skew %.3f ns" $corner $group $count $earliest $mean $latest $skew]
}
foreach line $capture_lines {
  puts $line
}

# Fail on a macro clock pin outside its window
foreach failure $failures {
  puts "measure $corner: FAIL macro clock $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "measure $corner: every macro clock pin within its window"
