# HFU scan chains

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_source {net} {
  global sources
  if {[dict exists $sources [$net getName]]} {
    return [dict get $sources [$net getName]]
  }
  set source ""
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set source [$port getName]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      foreach input {CLK A} {
        set upstream [$driver findITerm $input]
        if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
          set source [clock_source [$upstream getNet]]
          break
        }
      }
    }
  }
  dict set sources [$net getName] $source
  return $source
}
set sources {}

# Sort the scan flip-flops by clock
set domains {}
foreach instance [$block getInsts] {
  if {[$instance findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_source [[$instance findITerm CLK] getNet]]
  set box [$instance getBBox]
  dict lappend domains $clock [list $instance [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach clock [dict keys $domains] {
  if {$clock ni {clk pclk}} {
    error "[llength [dict get $domains $clock]] scan flip-flops are clocked from '$clock'"
  }
}

# Take the flip-flops in the stacks' channels first, below all others
# Sorted by their own height, the channel registers of a band alternated with those above the stack, and each such
# hop went round the stack's end: two of them broke the antenna rule and one the capacitance limit (run 10c). As the
# southmost rows, a stack's channel registers are joined to each other and to the lane channels beside its ends.
# Global placement can leave a flip-flop over a macro, which legalizing then moves to the nearer side, so the
# channel reaches up to the middle of the upper macro here; with the channel's own edges, one such flip-flop was
# legalized into the channel and joined to a register above the stack (run 10e).
set channels {}
foreach {stack upper lower} [stack_plan] {
  lassign [outline $lower] x0 - x1 -
  lassign [outline $upper] - upper_bottom - upper_top
  lappend channels [list [expr {round($x0 * $micron)}] [expr {round($x1 * $micron)}] \
    [expr {round(($upper_bottom + $upper_top) / 2 * $micron)}]]
}
proc chain_height {x y} {
  global channels
  foreach channel $channels {
    lassign $channel x0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y <= $y1} {
      return [expr {$y - $y1}]
    }
  }
  return $y
}

# Split a domain into bands of equal count from south to north; each chain runs east along the upper half of
# its band and back west along the lower half, so that both its ends lie near the west edge
proc band_chains {flops count} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list {*}$flop [chain_height [lindex $flop 1] [lindex $flop 2]]]
  }
  set flops [lsort -integer -index 3 [lsort -integer -index 1 $keyed]]
  set chains {}
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $middle end]]
    lappend chains [concat $upper $lower]
  }
  return $chains
}

# Synchronizer first stages may not end a chain, since the scan-out port would then load them
proc ends_on_synchronizer {chain} {
  return [regexp {\.(catch_q|stage1_q)(\[\d+\])?\$} [plain_name [lindex $chain end 0]]]
}
proc move_synchronizers_in {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [ends_on_synchronizer [lrange $chain 0 $last]]} {
    incr last -1
  }
  return [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [list [lindex $chain $last]]]
}

set chains [concat \
  [band_chains [dict get $domains clk] $::env(SCAN_CHAINS_CLK)] \
  [band_chains [dict get $domains pclk] $::env(SCAN_CHAINS_PCLK)]]

# Net of a port or pin, created if it has none
proc net_of {object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $object connect $net
  }
  return $net
}

# Stitch each chain from its scan_in port to a buffer on its scan_out port
set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
set listing [open [file join [file dirname $::env(STAGE_OUTPUT)] chains.txt] w]
set index 0
foreach chain $chains {
  set chain [move_synchronizers_in $chain]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [net_of $scan_in "scan_in\[$index\]"]
  foreach flop $chain {
    set instance [lindex $flop 0]
    [$instance findITerm SCD] connect $previous
    set previous [net_of [$instance findITerm Q] "[$instance getName]_scan"]
    puts $listing "$index [plain_name $instance]"
  }

  # Replace the tie cell that holds scan_out low in the RTL by a buffer from the last flip-flop
  set out_net [$scan_out getNet]
  foreach pin [$out_net getITerms] {
    if {![string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [plain_name [$pin getInst]], not by a tie cell"
    }
    odb::dbInst_destroy [$pin getInst]
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [$scan_out getFirstPinLocation] found pin_x pin_y
  $buffer setLocation [expr {round([lindex [core_outline] 0] * $micron)}] $pin_y
  $buffer setPlacementStatus PLACED

  set clock [clock_source [[[lindex $chain 0 0] findITerm CLK] getNet]]
  report_line [format "chain %d on %-4s %5d flip-flops, ends on %s" $index $clock [llength $chain] [plain_name [lindex $chain end 0]]]
  incr index
}
close $listing

# Write the scan-inserted netlist
write_verilog [file join [file dirname $::env(STAGE_OUTPUT)] hfu.v]

save_stage
