# HFU clock tree

source $::env(HFU_ROOT)/flow/stage.tcl
source $::env(HFU_ROOT)/flow/rebuffer.tcl
open_stage $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [core_outline] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]

# Convert um to database units
proc dbu {value} {
  return [expr {round($value * $::micron)}]
}

# Place a new buffer centred on a point
proc add_buffer {name master_name input output x y} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [dbu [expr {$x - [$master getWidth] / 2.0 / $::micron}]] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take the macro clock pins off the tree
# They join the register tree once it is built, beside their capture rows, so that the tree builder does not give
# the macros a tree of their own.
set clock_net [$block findNet clk]
set macro_clocks {}
foreach pin [$clock_net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend macro_clocks [list [$pin getInst] [[$pin getMTerm] getName]]
    $pin disconnect
  }
}
report_line "macro clock pins taken off clk: [llength $macro_clocks]"

# Build the trunk from the clk pin at the middle of the north edge
# A binary trunk along the long axis gives every tap the same path: the root under the pin, two buffers at the
# quarter points, four at the eighths and eight taps at the sixteenths, all on one line just above the stacks.
lassign $::env(MACRO_HALO) halo_x halo_y
set stack_top 0.0
foreach {stack upper lower} [stack_plan] {
  set stack_top [expr {max($stack_top, [lindex [outline $upper] 3])}]
}
set trunk_y [expr {$stack_top + $halo_y + 4.0}]
set trunk_y [expr {$core_y0 + ceil(($trunk_y - $core_y0) / 3.78) * 3.78}]
set trunk_master $::env(CTS_TRUNK_BUFFER)
lassign [[$block findBTerm clk] getFirstPinLocation] found clock_x clock_y
set clock_x [expr {double($clock_x) / $micron}]
set root_net [odb::dbNet_create $block clk_trunk_root]
set root_buffer [add_buffer clk_trunk_root_buffer $trunk_master $clock_net $root_net $clock_x [expr {$core_y1 - 3.78}]]
$root_net setSigType CLOCK

set parents [list $root_net]
set taps $::env(CTS_TAPS)
set level 1
for {set width 2} {$width <= $taps} {set width [expr {$width * 2}]} {
  set children {}
  for {set index 0} {$index < $width} {incr index} {
    set parent [lindex $parents [expr {$index / 2}]]
    set x [expr {$core_x0 + (2 * $index + 1) * $core_width / (2.0 * $width)}]
    set net [odb::dbNet_create $block "clk_trunk_${level}_$index"]
    $net setSigType CLOCK
    add_buffer "clk_trunk_${level}_${index}_buffer" $trunk_master $parent $net $x $trunk_y
    lappend children $net
  }
  set parents $children
  incr level
}
report_line [format "trunk: root at x %.1f, %d taps on y %.1f, %s" $clock_x $taps $trunk_y $trunk_master]

# Put each clock gate among the registers that it clocks
# The tree builder moves a gate to its registers while it builds the tree above it, so a gate left where placement
# put it is fed from the wrong tap: in run 03e gates moved about 500 um, and their leaf buffers stayed behind.
set gates_moved 0
foreach instance [$block getInsts] {
  set output [$instance findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [[$output getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set box [[$pin getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    continue
  }
  set master [$instance getMaster]
  $instance setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
    [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
  $instance setPlacementStatus PLACED
  incr gates_moved
}
detailed_placement
report_line "clock gates placed among their registers: $gates_moved"

# Move every sink of clk to the tap of its part of the strip
set tap_width [expr {$core_width / $taps}]
set tap_counts [lrepeat $taps 0]
foreach pin [$clock_net getITerms] {
  set instance [$pin getInst]
  if {$instance eq $root_buffer} {
    continue
  }
  set box [$instance getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set tap [expr {min($taps - 1, max(0, int(floor(($x - $core_x0) / $tap_width))))}]
  $pin disconnect
  $pin connect [lindex $parents $tap]
  lset tap_counts $tap [expr {[lindex $tap_counts $tap] + 1}]
}
report_line "sinks per tap, west to east: $tap_counts"

# List the nets that get a tree: the taps, every clock gate output and the pclk port
set tree_nets {}
foreach net $parents {
  lappend tree_nets [$net getName]
}
set gated 0
foreach instance [$block getInsts] {
  set output [$instance findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend tree_nets [[$output getNet] getName]
    incr gated
  }
}
lappend tree_nets pclk
report_line "nets given a tree: [llength $tree_nets], of which $gated behind clock gates"

# Build the trees within the fanout limit of 8
# Clock nets keep the default width and spacing. With the doubled rule, global routing could not clear the overflow
# around the accumulator above stack B and dropped the rule net by net, 20 iterations at a time (run 03a).
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -repair_clock_nets -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Clock each macro from a buffer beside its pins, fed from the tree some levels above its capture rows' clock gate
# The macro is then clocked ahead of its capture registers by those levels, the gate and the leaf buffer. The macro
# holds its data and address inputs for up to 1 ns after its clock, so the specification asks for the macro clock
# 0.83 ns ahead of its capture rows at the slow corner, and from the gate's own leaf net the line buffers were only
# 0.62 ns ahead (run 04d). Driven straight from the tree, without the buffer beside the pins, the macro clock pins
# had 0.55 ns of slew at global route (run 04b).
set macro_pins {}
foreach item $macro_clocks {
  lassign $item macro pin_name
  dict lappend macro_pins $macro $pin_name
}
set macro_index 0
dict for {macro pin_names} $macro_pins {
  set wrapper [regsub {\.[^.]*$} [plain_name $macro] ""]
  set leaf ""
  foreach instance [$block getInsts] {
    if {[$instance findITerm GCLK] ne "NULL" && [string first "$wrapper." [plain_name $instance]] == 0} {
      set leaf [[$instance findITerm CLK] getNet]
    }
  }
  if {$leaf eq ""} {
    error "no capture clock gate found in $wrapper"
  }
  for {set level 0} {$level < $::env(CTS_MACRO_CLOCK_LEVELS)} {incr level} {
    set driver [[$leaf getFirstOutput] getInst]
    if {[$driver findITerm A] eq "NULL"} {
      error "clock net [$leaf getName] of $wrapper has no buffer above it"
    }
    set leaf [[$driver findITerm A] getNet]
  }
  set loads [expr {[llength [$leaf getITerms]] - 1}]
  if {$loads >= 8} {
    error "leaf net [$leaf getName] of $wrapper already has $loads loads"
  }
  set box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set macro_net [odb::dbNet_create $block "macro_clock_$macro_index"]
  $macro_net setSigType CLOCK
  add_buffer "macro_clock_buffer_$macro_index" $::env(CTS_MACRO_BUFFER) $leaf $macro_net \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {[$box yMin] / double($micron)}]
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $macro_net
  }
  report_line [format "macro clock %s/%s on macro_clock_buffer_%d from %s (%d loads before)" [plain_name $macro] \
    [join $pin_names ","] $macro_index [$leaf getName] $loads]
  incr macro_index
}
detailed_placement

# Split every clock buffer over the fanout limit
# The tree builder gives the roots of some gated trees 16 branches, against the kit's limit of 8. Such a buffer
# drives two or more new buffers of its own type instead, each with at most 8 of its loads, taken west to east.
set fanout_limit 8
set splits 0
foreach instance [$block getInsts] {
  set output [$instance findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {![string match clkbuf_* [$instance getName]] && [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set net [$output getNet]
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      set box [[$pin getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $pin]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set loads [lsort -real -index 0 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set master_name [[$instance getMaster] getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set branch [odb::dbNet_create $block "[$net getName]_split_$group"]
    $branch setSigType CLOCK
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member x y pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $pin disconnect
      $pin connect $branch
    }
    set count [llength $members]
    add_buffer "[$instance getName]_split_$group" $master_name $net $branch \
      [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]
  }
  report_line [format "clock buffer %s: %d loads split over %d buffers" [$instance getName] [llength $loads] $groups]
  incr splits
}
detailed_placement
report_line "clock buffers split: $splits"

# Move into its stack's channel every clock buffer whose loads all stand there
# The tree builder put buffers of the capture rows' trees above the stacks once the strips held the address registers
# and the spare clusters, so the capture clocks went round a stack's end twice and came 1.1 ns late at the fast corner
# (run 12b). Such a buffer goes to the strip that holds most of its loads, at their middle, and its driver follows in
# the next pass if all of that one's loads then stand in the channel. A buffer is moved once, so that one which the
# legalizer takes out of a full strip again is left there.
lassign $::env(MACRO_HALO) halo_x halo_y
set channel_boxes {}
foreach {stack upper lower} [stack_plan] {
  lassign [outline $lower] x0 - x1 lower_top
  lassign [outline $upper] - upper_bottom - -
  lappend channel_boxes [list $x0 $lower_top $x1 $upper_bottom]
}
proc in_channel {instance box} {
  lassign $box x0 y0 x1 y1
  lassign [outline $instance] ix0 iy0 ix1 iy1
  return [expr {$ix0 >= $x0 && $ix1 <= $x1 && $iy0 >= $y0 && $iy1 <= $y1}]
}
set moved_total 0
set tried {}
for {set pass 0} {$pass < 8} {incr pass} {
  set moved 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"
        || [dict exists $tried [[$driver getInst] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    foreach box $channel_boxes {
      lassign $box x0 lower_top x1 upper_bottom
      if {[in_channel $buffer $box]} {
        continue
      }
      set loads 0
      set inside 0
      set upper_loads 0
      set sum_x 0.0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          continue
        }
        incr loads
        if {[in_channel [$pin getInst] $box]} {
          incr inside
          lassign [outline [$pin getInst]] lx0 ly0 lx1 ly1
          set sum_x [expr {$sum_x + ($lx0 + $lx1) / 2}]
          if {$ly0 > ($lower_top + $upper_bottom) / 2} {
            incr upper_loads
          }
        }
      }
      if {!$loads || $inside < $loads} {
        continue
      }
      set master [$buffer getMaster]
      set height [expr {[$master getHeight] / double($micron)}]
      set y [expr {2 * $upper_loads >= $loads ? $upper_bottom - $halo_y - $height : $lower_top + $halo_y}]
      $buffer setLocation [dbu [expr {$sum_x / $loads - [$master getWidth] / 2.0 / $micron}]] [dbu $y]
      dict set tried [$buffer getName] 1
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  detailed_placement
  incr moved_total $moved
}
set outside 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  foreach box $channel_boxes {
    set loads 0
    set inside 0
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        incr loads
        incr inside [in_channel [$pin getInst] $box]
      }
    }
    if {$loads && $inside == $loads && ![in_channel [$driver getInst] $box]} {
      incr outside
    }
  }
}
report_line "clock buffers moved into the stack channels: $moved_total in $pass passes, $outside left outside with all loads inside"

# Give the clock pins in each stack channel a leaf buffer inside the channel
# The tree builder leaves the leaf buffers of the channels' staging registers and capture gates above the stacks, so
# their wires ran round the stack's end and gave those pins up to 328 ps of slew at the typical corner (run 06k). The
# pins in the channel move to a new buffer of the leaf's type in the strip that holds most of them, and only that
# buffer's input wire goes round.
lassign $::env(MACRO_HALO) halo_x halo_y
set channel_buffers 0
foreach {stack upper lower} [stack_plan] {
  lassign [outline $lower] x0 - x1 lower_top
  lassign [outline $upper] - upper_bottom - -
  set middle [expr {($lower_top + $upper_bottom) / 2}]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    lassign [outline $source] sx0 sy0 sx1 sy1
    if {[$source findITerm A] eq "NULL" || ($sx0 >= $x0 && $sx1 <= $x1 && $sy0 >= $lower_top && $sy1 <= $upper_bottom)} {
      continue
    }
    set inside {}
    set upper_count 0
    set sum_x 0.0
    foreach pin [$net getITerms] {
      set load [$pin getInst]
      if {[$pin isOutputSignal] || [$load findITerm X] ne "NULL" || [[$load getMaster] isBlock]} {
        continue
      }
      lassign [outline $load] lx0 ly0 lx1 ly1
      if {$lx0 >= $x0 && $lx1 <= $x1 && $ly0 >= $lower_top && $ly1 <= $upper_bottom} {
        lappend inside $pin
        set sum_x [expr {$sum_x + ($lx0 + $lx1) / 2}]
        if {$ly0 > $middle} {
          incr upper_count
        }
      }
    }
    if {![llength $inside]} {
      continue
    }
    set master [$source getMaster]
    set height [expr {[$master getHeight] / double($micron)}]
    if {2 * $upper_count >= [llength $inside]} {
      set y [expr {$upper_bottom - $halo_y - $height}]
    } else {
      set y [expr {$lower_top + $halo_y}]
    }
    set branch [odb::dbNet_create $block "[$net getName]_channel"]
    $branch setSigType CLOCK
    foreach pin $inside {
      $pin disconnect
      $pin connect $branch
    }
    add_buffer "[$source getName]_channel" [$master getName] $net $branch [expr {$sum_x / [llength $inside]}] $y
    incr channel_buffers
  }
}
detailed_placement
report_line "clock pins in the stack channels moved to leaf buffers there: $channel_buffers buffers"

# Clock the ungated registers behind the link's control inputs at the mean arrival
# The input budget counts from the mean clock arrival at the registers. The beat control's registers hang on ungated
# subtrees, which came 0.24 to 0.57 ns earlier than the gated ones at the slow corner, so every in_valid path lost
# that much (run 06k). Delaying every ungated subtree moved the loss to the accumulator's select registers (run 07a),
# so only the registers that the control inputs reach get buffers between their leaf net and their clock pins.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
worst_slack -max

proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e9}]
}

proc behind_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      return [expr {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL"}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc mean_arrival {pins} {
  worst_slack -max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set target [mean_arrival $register_pins]

set groups {}
set visited {}
set nets [lmap name $::env(CTS_LINK_CONTROLS) {[$block findBTerm $name] getNet}]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach pin [$net getITerms] {
    set instance [$pin getInst]
    if {![$pin isInputSignal] || [dict exists $visited [$instance getName]] || [[$instance getMaster] isBlock]} {
      continue
    }
    dict set visited [$instance getName] 1
    set clock_pin [$instance findITerm CLK]
    if {$clock_pin eq "NULL"} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[$instance findITerm GCLK] eq "NULL" && ![behind_gate [$clock_pin getNet]]} {
      dict set groups [[$clock_pin getNet] getName] [$instance getName] $clock_pin
    }
  }
}

set pending {}
set registers 0
dict for {leaf members} $groups {
  set pins [lmap clock_pin [dict values $members] {sta::find_pin "[plain_name [$clock_pin getInst]]/CLK"}]
  dict set pending $leaf [list [dict values $members] $pins "" 0.1 [mean_arrival $pins]]
  incr registers [llength $pins]
}
set before [mean_arrival [concat {*}[lmap item [dict values $pending] {lindex $item 1}]]]
set buffers 0
for {set round 0} {$round < $::env(CTS_BALANCE_LIMIT) && [dict size $pending]} {incr round} {
  dict for {leaf item} $pending {
    lassign $item members pins head step mean
    set leaf_net [$block findNet $leaf]
    set delayed [odb::dbNet_create $block "${leaf}_delayed_$buffers"]
    $delayed setSigType CLOCK
    if {$head eq ""} {
      set sum_x 0.0
      set sum_y 0.0
      foreach clock_pin $members {
        lassign [outline [$clock_pin getInst]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
        $clock_pin disconnect
        $clock_pin connect $delayed
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
    } else {
      lassign [outline $head] x y
      [$head findITerm A] disconnect
      [$head findITerm A] connect $delayed
    }
    set head [add_buffer "clk_link_buffer_$buffers" $::env(CTS_BALANCE_BUFFER) $leaf_net $delayed $x $y]
    incr buffers
    dict set pending $leaf [list $members $pins $head $step $mean]
  }
  estimate_parasitics -placement
  dict for {leaf item} $pending {
    lassign $item members pins head step mean
    set now [mean_arrival $pins]
    set step [expr {max(0.02, $now - $mean)}]
    if {$target - $now > $step / 2} {
      dict set pending $leaf [list $members $pins $head $step $now]
    } else {
      dict unset pending $leaf
    }
  }
}
detailed_placement
set after [mean_arrival [concat {*}[lmap item [dict values $groups] {lmap clock_pin [dict values $item] {sta::find_pin "[plain_name [$clock_pin getInst]]/CLK"}}]]]
report_line [format "link control registers: %d on %d leaf nets, mean arrival %.3f to %.3f ns by %d buffers, all registers %.3f ns" \
  $registers [dict size $groups] $before $after $buffers $target]

# Read the constraints again so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_line [format "after the tree: setup slack %.3f ns, hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Repair setup in the functional mode
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN) -max_passes 4
remove_rebuffer_chains $::env(REBUFFER_CHAIN_LENGTH)
estimate_parasitics -placement
report_line [format "after setup repair: setup slack %.3f ns" [worst_slack -max]]

# Repair hold with the scan controls free, so that the shift paths are repaired too
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_line [format "after hold repair: setup slack %.3f ns, hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Legalize the tree and repair buffers
detailed_placement
check_placement -verbose

save_stage
