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

# Compare each macro clock pin with the capture rows of its wrapper
report_line ""
report_line "Macro clock pins against their capture rows (macro pin arrival less capture register arrival), in ns"
set line_format "%-34s %7s %5s %7s %7s %7s %7s"
report_line [format $line_format pin arrival rows mean "vs min" "vs mean" "vs max"]
set capture_lines {}
dict for {name macro_arrival} $macro_arrivals {
  set wrapper [regsub {\.[^.]*/.*$} $name ""]
  set captures [dict filter $register_arrivals(clk) script {instance time} {expr {[string first $wrapper.rd_ $instance] == 0}}]
  if {![dict size $captures]} {
    give_up "no capture register of $wrapper on clk"
  }
  lassign [spread $captures] count earliest mean latest
  report_line [format $line_format $name [format %.3f $macro_arrival] $count [format %.3f $mean] \
    [format %+.3f [expr {$macro_arrival - $earliest}]] [format %+.3f [expr {$macro_arrival - $mean}]] \
    [format %+.3f [expr {$macro_arrival - $latest}]]]
  lappend capture_lines [format "measure %s: %-34s %.3f ns, capture rows %.3f to %.3f ns, difference %+.3f ns from their mean" \
    $corner $name $macro_arrival $earliest $latest [expr {$macro_arrival - $mean}]]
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
