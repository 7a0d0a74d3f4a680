# Placed design gate for the flow

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT) slow
set failures 0
set block [ord::get_db_block]

# Read the mode's constraints and look for endpoints that they leave out
# Inputs without an input delay are not counted, because rst_n and presetn are asynchronous and carry a maximum delay instead.
read_sdc $::env(CHECK_SDC)
# The spare flip-flops have their clock on a tie cell by plan, so their clock pins are left out of the count.
set problems {}
set spare_pins 0
foreach problem [sta::check_timing_cmd 0 1 1 1 1 1 1] {
  set pins [lrange $problem 1 end]
  set others [lsearch -all -inline -not -glob $pins spare_*]
  incr spare_pins [expr {[llength $pins] - [llength $others]}]
  if {[llength $pins] && ![llength $others]} {
    continue
  }
  lappend problems $problem
  puts "FAIL timing setup: [lindex $problem 0] ([llength $others] of them not on spare cells)"
  incr failures
}
puts "check-place: [llength $problems] timing setup problems in [file tail $::env(CHECK_SDC)], $spare_pins spare cell pins left out"

# Check every macro against the core and the other macros
set core [$block getCoreArea]
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
    puts "FAIL macro [plain_name $macro] is [$macro getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [plain_name $macro] lies outside the core"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] \
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      puts "FAIL macro [plain_name $macro] overlaps [plain_name $other]"
      incr failures
    }
  }
}
puts "check-place: [llength $macros] macros checked"

# Find supply pins that no net reaches
set open_supplies 0
foreach instance [$block getInsts] {
  foreach terminal [$instance getITerms] {
    set type [[$terminal getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$terminal getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "FAIL supply pin [plain_name $instance]/[[$terminal getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 0} {
  puts "FAIL $open_supplies supply pins are unconnected"
  incr failures
}

close $::stage_report
if {$failures > 0} {
  error "check-place: $failures failures"
}
puts "check-place: PASS"
