# HFU floorplan and scan check

source $::env(HFU_ROOT)/flow/stage.tcl
set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set failures 0

# Print one result and count the failures
proc result {check problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $check: [llength $problems] problem(s)"
    foreach problem [lrange $problems 0 9] {
      puts "     $problem"
    }
  } else {
    puts "PASS $check"
  }
}

# Utilization at floorplan, read from the floorplan database
puts "check: utilization in $::env(FLOORPLAN_INPUT)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_INPUT)
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach instance [$floorplan_block getInsts] {
  set master [$instance getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set die [$floorplan_block getDieArea]
set floorplan_micron [$floorplan_block getDbUnitsPerMicron]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set problems {}
if {$utilization < $::env(CORE_UTILIZATION) - $::env(UTILIZATION_TOLERANCE)} {
  lappend problems [format "%.2f %% is below the starting %s %%, so the outline is too large" $utilization $::env(CORE_UTILIZATION)]
}
set outline {}
foreach box [list $die $core] {
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend outline [format "%.2f" [expr {double($value) / $floorplan_micron}]]
  }
}
set frozen {}
foreach value [concat $::env(DIE_AREA) $::env(CORE_AREA)] {
  lappend frozen [format "%.2f" $value]
}
if {$outline ne $frozen} {
  lappend problems "die and core {$outline} differ from the frozen outline {$frozen}"
}
result [format "utilization %.2f %% in the frozen outline" $utilization] $problems

# Macros: R0 or MX only, in their stacks, flush with the south core edge, pin edges facing the stack channel
puts "check: macros in $::env(STAGE_INPUT)"
lassign [core_outline] core_x0 core_y0 core_x1 core_y1
lassign $::env(MACRO_HALO) halo_x halo_y
set problems {}
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
    if {[$instance getOrient] ni {R0 MX}} {
      lappend problems "[plain_name $instance] is [$instance getOrient]"
    }
    if {[$instance getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "[plain_name $instance] is [$instance getPlacementStatus], not fixed"
    }
  }
}
result "macro orientation (R0 and MX only)" $problems

set problems {}
if {[catch {stack_plan} plan]} {
  lappend problems $plan
  set plan {}
}
set previous_x1 $core_x0
foreach {stack upper lower} $plan {
  lassign [outline $upper] upper_x0 upper_y0 upper_x1 upper_y1
  lassign [outline $lower] lower_x0 lower_y0 lower_x1 lower_y1
  if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
    lappend problems "stack $stack: [plain_name $upper] must be R0 over [plain_name $lower] MX"
  }
  if {abs($lower_y0 - $core_y0) > 0.01} {
    lappend problems "stack $stack: [plain_name $lower] is not flush with the south core edge"
  }
  if {$upper_y0 < $lower_y1 || abs($upper_x0 - $lower_x0) > 0.01} {
    lappend problems "stack $stack: [plain_name $upper] is not above [plain_name $lower]"
  }
  set channel [expr {$upper_y0 - $lower_y1}]
  if {abs($channel - $::env(STACK_CHANNEL)) > 5.0} {
    lappend problems [format "stack %s: channel of %.2f um" $stack $channel]
  }
  if {$lower_x0 - $previous_x1 < 2 * $halo_x} {
    lappend problems [format "stack %s: lane channel west of it is %.2f um" $stack [expr {$lower_x0 - $previous_x1}]]
  }
  set previous_x1 $lower_x1
}
if {$core_x1 - $previous_x1 < 2 * $halo_x} {
  lappend problems "no lane channel east of stack C"
}
result "macro stacks A B C (CAL1/CAL0, LB1/LB0, CAL3/CAL2)" $problems

# Keep-outs: no row and no standard cell inside a macro's halo
set problems {}
set keepouts {}
foreach macro $macros {
  lassign [outline $macro] x0 y0 x1 y1
  set keepout [list [expr {round(($x0 - $halo_x) * $micron) + 10}] [expr {round(($y0 - $halo_y) * $micron) + 10}] \
    [expr {round(($x1 + $halo_x) * $micron) - 10}] [expr {round(($y1 + $halo_y) * $micron) - 10}]]
  lappend keepouts [plain_name $macro] $keepout
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [lindex $keepout 2] && [$box xMax] > [lindex $keepout 0] &&
        [$box yMin] < [lindex $keepout 3] && [$box yMax] > [lindex $keepout 1]} {
      lappend problems "row [$row getName] reaches into the halo of [plain_name $macro]"
    }
  }
}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock] || [$instance getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$instance getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name keepout} $keepouts {
    if {$x > [lindex $keepout 0] && $x < [lindex $keepout 2] && $y > [lindex $keepout 1] && $y < [lindex $keepout 3]} {
      lappend problems "[plain_name $instance] lies in the halo of $name"
    }
  }
}
result "macro keep-outs ($halo_x um beside, $halo_y um above and below)" $problems

# Pins: edge by prefix, lanes in order, layers up to the top signal layer
puts "check: pins"
set die [$block getDieArea]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set side_problems {}
set layer_problems {}
set pin_x {}
foreach port [$block getBTerms] {
  set name [plain_name $port]
  set signal [expr {[$port getSigType] ni {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$signal && ([$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level)} {
        lappend layer_problems "$name on [$layer getName]"
      }
      if {!$signal && [$layer getName] ne $::env(SUPPLY_PIN_LAYER)} {
        lappend layer_problems "$name on [$layer getName]"
      }
      if {!$signal} {
        continue
      }
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        set edge inside
      }
      if {[regexp {^(in_|clk$|rst_n$)} $name]} {
        set wanted north
      } elseif {[regexp {^out_} $name]} {
        set wanted south
      } elseif {[regexp {^(apb_|pclk$|presetn$|scan_)} $name]} {
        set wanted west
      } else {
        set wanted "no edge (unknown port)"
      }
      if {$edge ne $wanted} {
        lappend side_problems "$name on the $edge edge, wanted $wanted"
      }
      dict lappend pin_x $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    }
  }
  if {$signal && ![llength [$port getBPins]]} {
    lappend side_problems "$name has no pin"
  }
}
result "pin edges (in_ clk rst_n north, out_ south, apb_ pclk presetn scan_ west, none east)" $side_problems
result "pin layers (signals Metal1 to $::env(MAX_ROUTING_LAYER), supplies $::env(SUPPLY_PIN_LAYER))" $layer_problems

# Lane order: each lane's link and result pins lie west of the next lane's
set problems {}
set regions [lane_regions]
set widths {in_p0_coarse 8 in_p0_mid 8 in_p0_fine 12 in_p0_mod 8 in_p0_sat 1 in_p1_coarse 8 in_p1_mid 8 in_p1_fine 12
  in_p1_mod 8 in_p1_sat 1 in_laser_height 16 in_laser_valid 1 out_height 16 out_used 2 out_conflict 1}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  dict for {bus width} $widths {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      if {![dict exists $pin_x "$bus\[$bit\]"]} {
        continue
      }
      set x [dict get $pin_x "$bus\[$bit\]"]
      lassign [dict get $regions $lane [expr {[string match in_* $bus] ? "band" : "channel"}]] x0 x1
      if {$x < $x0 || $x > $x1} {
        lappend problems [format "%s\[%d\] at %.2f is outside lane %d (%.2f to %.2f)" $bus $bit $x $lane $x0 $x1]
      }
    }
  }
}
set middle [expr {($core_x0 + $core_x1) / 2}]
foreach name {clk rst_n} {
  if {[dict exists $pin_x $name] && abs([dict get $pin_x $name] - $middle) > 0.05 * ($core_x1 - $core_x0)} {
    lappend problems "$name is not near the middle of the north edge"
  }
}
result "pin order (lanes west to east above their slices, clk and rst_n at the middle)" $problems

# Follow a net through buffers to the scan data inputs and scan outputs that it reaches
proc scan_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set instance [$pin getInst]
    set pin_name [[$pin getMTerm] getName]
    if {$pin_name eq "SCD"} {
      lappend loads $instance
    } elseif {[regexp {^sg13g2_buf_} [[$instance getMaster] getName]]} {
      set output [$instance findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend loads [$port getName]
    }
  }
  return $loads
}

# Clock port of a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [$port getName]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      foreach input {CLK A} {
        set upstream [[$pin getInst] findITerm $input]
        if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
          return [clock_port [$upstream getNet]]
        }
      }
    }
  }
  return ""
}

# Scan chains: count per clock, one clock each, every flip-flop once, balanced, no synchronizer first stage at the end
puts "check: scan chains"
set chain_problems {}
set purity_problems {}
set flops {}
set spare_flops 0
foreach instance [$block getInsts] {
  if {[$instance findITerm SCD] eq "NULL"} {
    continue
  }
  # Leave out the spare flip-flops, which the plan keeps out of the chains with every input on a tie cell
  if {[string match spare_* [$instance getName]]} {
    incr spare_flops
    continue
  }
  dict set flops [$instance getName] 0
}
puts "     $spare_flops spare flip-flops left out"
set lengths {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -not -glob $loads scan_out*]
    if {[llength $next] > 1} {
      lappend chain_problems "chain $index forks after [expr {$last eq "" ? "scan_in" : [plain_name $last]}]"
      break
    }
    if {![llength $next]} {
      if {[lsearch $loads "scan_out\\\[$index\\\]"] < 0} {
        lappend chain_problems "chain $index does not reach scan_out\[$index\]"
      }
      break
    }
    set last [lindex $next 0]
    if {[dict get $flops [$last getName]]} {
      lappend chain_problems "[plain_name $last] is in two chains"
      break
    }
    dict set flops [$last getName] 1
    dict set clocks [clock_port [[$last findITerm CLK] getNet]] 1
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$last ne "" && [regexp {\.(catch_q|stage1_q)(\[\d+\])?\$} [plain_name $last]]} {
    lappend chain_problems "chain $index ends on the synchronizer stage [plain_name $last]"
  }
  if {[dict size $clocks] != 1} {
    lappend purity_problems "chain $index mixes clocks [dict keys $clocks]"
  }
  dict lappend lengths [lindex [dict keys $clocks] 0] $length
  puts "     chain $index: $length flip-flops on [dict keys $clocks]"
}
foreach {clock wanted} [list clk $::env(SCAN_CHAINS_CLK) pclk $::env(SCAN_CHAINS_PCLK)] {
  set found [expr {[dict exists $lengths $clock] ? [llength [dict get $lengths $clock]] : 0}]
  if {$found != $wanted} {
    lappend chain_problems "$found chains on $clock, wanted $wanted"
  } elseif {[tcl::mathfunc::max {*}[dict get $lengths $clock]] - [tcl::mathfunc::min {*}[dict get $lengths $clock]] > 1} {
    lappend chain_problems "chains on $clock are not balanced: [dict get $lengths $clock]"
  }
}
set missing [llength [lsearch -all [dict values $flops] 0]]
if {$missing} {
  lappend chain_problems "$missing scan flip-flops are in no chain"
}
result "scan chain count and balance ($::env(SCAN_CHAINS_CLK) on clk, $::env(SCAN_CHAINS_PCLK) on pclk)" $chain_problems
result "scan chain clock purity" $purity_problems

# Macro inputs: no register that drives one has an asynchronous reset
set problems {}
foreach macro $macros {
  foreach pin [$macro getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$pin getNet] getITerms] {
      set reset [[$driver getInst] findITerm RESET_B]
      if {![$driver isOutputSignal] || $reset eq "NULL"} {
        continue
      }
      set tied 0
      foreach source [[$reset getNet] getITerms] {
        if {[$source isOutputSignal] && [string match sg13g2_tiehi [[[$source getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend problems "[plain_name [$driver getInst]] drives [plain_name $macro]/[[$pin getMTerm] getName] and has an asynchronous reset"
      }
    }
  }
}
result "registers at macro inputs without asynchronous reset" $problems

# Layers: signals up to the top routing layer, nothing on the chip's layer
puts "check: layers"
set problems {}
foreach {name layer} [list MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < 1 || $level > [[$tech findLayer Metal5] getRoutingLevel]} {
    lappend problems "$name is $layer"
  }
}
set reserved [[$tech findLayer $::env(RESERVED_LAYER)] getRoutingLevel]
set signal_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } elseif {[$box getBlockVia] ne "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] >= $reserved} {
        lappend problems "[$net getName] has a shape on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $signal_top} {
        lappend problems "signal net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getRoutingLevel] >= $reserved} {
    lappend problems "an obstruction on $::env(RESERVED_LAYER)"
  }
}
result "routing layers (signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $::env(RESERVED_LAYER) empty)" $problems

if {$failures} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
