# HFU hand-off SDC against the mode's own constraints

set script [file normalize [info script]]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set reference [expr {[info exists ::env(CHECK_ROLE)] && $::env(CHECK_ROLE) eq "reference"}]
set sdc [expr {$reference ? $::env(MODE_SDC) : $::env(CHECK_SDC)}]
set role [expr {$reference ? "project" : "hand-off"}]
set label "sdc-check $mode $corner[expr {$reference ? " (project SDC)" : ""}]"
set failures 0
set start [clock seconds]

proc fail {text} {
  puts "$::label: FAIL $text"
  incr ::failures
}

# Time the project's constraint file in a second session alongside this one
# The helper that it sources changes set_input_delay for the rest of a session, and OpenSTA has no command that
# clears the constraints, so the two files are never read in one session.
if {!$reference} {
  puts "$label: $sdc against $::env(MODE_SDC)"
  set ::env(CHECK_ROLE) reference
  set session [open "|[list [info nameofexecutable] -no_init -no_splash -exit $script] 2>@1" r]
  unset ::env(CHECK_ROLE)

  # Refuse a file that names the sign-off installation
  set channel [open $sdc]
  set number 0
  foreach line [split [read -nonewline $channel] \n] {
    incr number
    if {[string first /opt $line] >= 0} {
      fail "line $number names /opt: [string trim $line]"
    }
  }
  close $channel
}

# Load the hand-off views of the corner
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design hfu
read_spef $::env(CHECK_SPEF)
puts "$label: views loaded after [expr {[clock seconds] - $start}] s"

# Catch every source command while the hand-off file is read, and let it run so that the rest is checked too
set sourced {}
if {!$reference} {
  rename source checked_source
  proc source {args} {
    lappend ::sourced [lindex $args end]
    uplevel 1 [list checked_source {*}$args]
  }
}

# Read the constraints with every message kept
set ::clock_tree_built 1
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {!$reference} {
  rename source {}
  rename checked_source source
}
foreach file $sourced {
  fail "the SDC sources $file"
}
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "the SDC read warns: $line"
  } elseif {[string trim $line] ne ""} {
    puts "$label: $line"
  }
}
if {$stopped} {
  fail "the SDC read stops: $message"
}
puts "$label: $sdc read after [expr {[clock seconds] - $start}] s"

# Find the reference pin of each clock's port budgets in the constraints as OpenSTA holds them
set written [file join $::env(CHECK_WORK) sdc_check_${mode}_${corner}_$role.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set pins {}
foreach line [split [read $channel] \n] {
  if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\].*\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
    dict set pins $clock $pin 1
  }
}
close $channel
dict for {clock names} $pins {
  foreach pin [dict keys $names] {
    puts "$label: budgets of $clock count from $pin"
  }
}

# Time the block, with the parasitics read again because a port load set after them is timed wrongly
proc worst_port_slack {side args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set figures {}
if {!$stopped} {
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  dict set figures setup [worst_slack -max]
  dict set figures hold [worst_slack -min]
  dict set figures "input setup" [worst_port_slack max -from [all_inputs -no_clocks]]
  dict set figures "input hold" [worst_port_slack min -from [all_inputs -no_clocks]]
  dict set figures "output setup" [worst_port_slack max -to [all_outputs]]
  dict set figures "output hold" [worst_port_slack min -to [all_outputs]]
  puts "$label: timed after [expr {[clock seconds] - $start}] s"
}

# Hand the pins and figures of the project's file to the other session
if {$reference} {
  dict for {clock names} $pins {
    foreach pin [dict keys $names] {
      puts [list pin $clock $pin]
    }
  }
  dict for {name value} $figures {
    puts [list figure $name $value]
  }
  exit [expr {$failures > 0}]
}

# Collect the project file's pins and figures
set output [read $session]
if {[catch {close $session} message]} {
  fail "the session with the project SDC ended with an error ($message)"
}
set project_pins {}
set project {}
foreach line [split $output \n] {
  if {[string match "pin *" $line] && [llength $line] == 3} {
    dict set project_pins [lindex $line 1] [lindex $line 2] 1
  } elseif {[string match "figure *" $line] && [llength $line] == 3} {
    dict set project [lindex $line 1] [lindex $line 2]
  } elseif {[string trim $line] ne ""} {
    puts $line
  }
}

# Measure how far apart the reference registers of the two files are at this corner, early and late
# A session of one corner lets at_mean_arrival pick the register nearest that corner's mean, while the hand-off
# file keeps the one nearest the mean at every corner, so the port slacks may move by that distance.
proc register_arrival {name side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}
set distance 0.0
foreach clock [lsort -unique [concat [dict keys $pins] [dict keys $project_pins]]] {
  if {![dict exists $pins $clock]} {
    fail "the hand-off SDC has no reference pin for $clock"
    continue
  }
  if {![dict exists $project_pins $clock]} {
    fail "the project SDC has no reference pin for $clock"
    continue
  }
  foreach ours [dict keys [dict get $pins $clock]] {
    foreach theirs [dict keys [dict get $project_pins $clock]] {
      set apart 0.0
      foreach side {min max} {
        set early_or_late [list [register_arrival $ours $side] [register_arrival $theirs $side]]
        if {"" in $early_or_late} {
          fail "$ours or $theirs has no $side arrival of $clock"
          continue
        }
        set apart [expr {max($apart, abs([tcl::mathop::- {*}$early_or_late]))}]
      }
      puts [format "%s: %s reference registers %.4f ns apart: %s (hand-off), %s (project)" \
        $label $clock $apart $ours $theirs]
      if {$apart > $::env(SDC_PIN_DISTANCE)} {
        fail [format "the %s reference registers are %.4f ns apart, more than %.4f ns" $clock $apart $::env(SDC_PIN_DISTANCE)]
      }
      set distance [expr {max($distance, $apart)}]
    }
  }
}

# Compare the worst slacks, allowing for the distance between the reference registers
set limit [expr {$::env(SDC_TOLERANCE) + $distance}]
puts [format "%s: %-13s %10s %10s %10s" $label "slack (ns)" hand-off project difference]
foreach name {setup hold "input setup" "input hold" "output setup" "output hold"} {
  set ours [expr {[dict exists $figures $name] ? [dict get $figures $name] : ""}]
  set theirs [expr {[dict exists $project $name] ? [dict get $project $name] : ""}]
  if {$ours eq "" || $theirs eq ""} {
    fail "no $name slack to compare (hand-off '$ours', project '$theirs')"
    continue
  }
  set difference [expr {$ours - $theirs}]
  puts [format "%s: %-13s %10.4f %10.4f %+10.4f" $label $name $ours $theirs $difference]
  if {abs($difference) > $limit} {
    fail [format "%s slack differs by %+.4f ns, more than %.4f ns" $name $difference $limit]
  }
}
if {$failures} {
  puts "$label: FAIL $failures problem(s) after [expr {[clock seconds] - $start}] s"
  exit 1
}
puts [format "%s: pass, every slack within %.4f ns (%.4f ns and the registers' distance) after %d s" \
  $label $limit $::env(SDC_TOLERANCE) [expr {[clock seconds] - $start}]]
