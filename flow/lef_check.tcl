# HFU LEF abstract check

source $::env(HFU_ROOT)/flow/stage.tcl
set_thread_count $::env(THREADS)
puts "lef-check: $::env(CHECK_LEF) against $::env(STAGE_INPUT)"
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

# Coordinates of a box in um
proc microns {box} {
  global micron
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}]
}

# Read the abstract beside the database, as a library of its own
read_lef -library $::env(CHECK_LEF)
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster hfu]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL the abstract has no macro hfu"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]

# Size: the die of the final database
puts "check: size"
set die [$block getDieArea]
set problems {}
if {[$die xMin] != 0 || [$die yMin] != 0 || $width != [$die xMax] || $height != [$die yMax]} {
  lappend problems [format "SIZE %.3f BY %.3f, die %s" [expr {double($width) / $micron}] [expr {double($height) / $micron}] [microns $die]]
}
result [format "block size %.2f x %.2f um" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]] $problems

# Collect each pin's shapes as {layer x0 y0 x1 y1} and the edge that they touch
set pin_shapes {}
set pin_edges {}
foreach terminal [$master getMTerms] {
  set name [$terminal getName]
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict lappend pin_shapes $name [list $layer {*}[microns $box]]
      if {[$box yMax] == $height} {
        set edge north
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } else {
        set edge inside
      }
      dict lappend pin_edges $name $edge
    }
  }
}

# Expected edge, layer and order of each signal pin: the pin tables for north and south, the stated order for west
proc bits {name count} {
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set expected {}
foreach edge {north south} {
  set table [open [file join $::env(PIN_TABLES) $edge.csv]]
  gets $table
  set order($edge) {}
  while {[gets $table line] >= 0} {
    lassign [split $line ,] position name direction layer x y
    dict set expected $name [list $edge $layer $direction $x]
    lappend order($edge) $name
  }
  close $table
}
set order(west) [concat pclk presetn apb_sel apb_enable apb_write [bits apb_addr 14] [bits apb_wdata 32] \
  [bits apb_rdata 32] apb_ready apb_slverr scan_en scan_mode [bits scan_in 9] [bits scan_out 9]]
foreach name $order(west) {
  set direction [expr {[string match apb_rdata* $name] || $name in {apb_ready apb_slverr} || [string match scan_out* $name] ? "output" : "input"}]
  dict set expected $name [list west $::env(PIN_LAYER_WEST) $direction ""]
}

# Signal pins: every port of the database, on its edge and layer, with its direction
puts "check: signal pins"
set problems {}
set signal_ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain_name $port]
  dict set signal_ports $name [string tolower [$port getIoType]]
  if {![dict exists $expected $name]} {
    lappend problems "port $name is in no pin table"
  }
}
dict for {name wanted} $expected {
  lassign $wanted edge layer direction
  set terminal [$master findMTerm $name]
  if {$terminal eq "NULL"} {
    lappend problems "pin $name is missing"
    continue
  }
  if {![dict exists $signal_ports $name]} {
    lappend problems "pin $name is no signal port of the database"
  }
  if {[string tolower [$terminal getIoType]] ne $direction} {
    lappend problems "pin $name is [string tolower [$terminal getIoType]], not $direction"
  }
  if {![dict exists $pin_shapes $name]} {
    lappend problems "pin $name has no shape"
    continue
  }
  set layers [lsort -unique [lmap shape [dict get $pin_shapes $name] {lindex $shape 0}]]
  set edges [lsort -unique [dict get $pin_edges $name]]
  if {$layers ne $layer || $edges ne $edge} {
    lappend problems "pin $name is on [join $layers {, }] at the [join $edges { and }] edge, not on $layer at the $edge edge"
  }
}
foreach terminal [$master getMTerms] {
  set name [$terminal getName]
  if {[$terminal getSigType] ni {POWER GROUND} && ![dict exists $expected $name]} {
    lappend problems "pin $name is not expected"
  }
}
set counts [lmap edge {north south west east} {
  format "%s %d" $edge [llength [lsearch -all [lmap {name edges} $pin_edges {lindex $edges 0}] $edge]]
}]
result "signal pins [dict size $expected] on their edge and layer ([join $counts {, }])" $problems

# Pin order: north and south as in the pin tables, west from north to south
puts "check: pin order"
set problems {}
foreach edge {north south west} {
  set placed {}
  dict for {name edges} $pin_edges {
    if {[lindex $edges 0] eq $edge && [dict exists $expected $name]} {
      lassign [lindex [dict get $pin_shapes $name] 0] layer x0 y0 x1 y1
      lappend placed [list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  if {$edge eq "west"} {
    set found [lmap pin [lsort -real -decreasing -index 2 $placed] {lindex $pin 0}]
  } else {
    set found [lmap pin [lsort -real -index 1 $placed] {lindex $pin 0}]
    foreach pin $placed {
      lassign $pin name x
      set table_x [lindex [dict get $expected $name] 3]
      if {abs($x - $table_x) > 0.001} {
        lappend problems [format "%s pin %s at x = %.3f um, the table gives %.3f um" $edge $name $x $table_x]
      }
    }
  }
  for {set position 0} {$position < [llength $order($edge)]} {incr position} {
    if {[lindex $found $position] ne [lindex $order($edge) $position]} {
      lappend problems "$edge pin [expr {$position + 1}] is [lindex $found $position], the order gives [lindex $order($edge) $position]"
      break
    }
  }
}
result "pin order of the north, south and west edges" $problems

# Supply pins: VDD and VSS with the database's shapes, all on the supply pin layer
puts "check: supply pins"
set problems {}
foreach {name use} {VDD POWER VSS GROUND} {
  set terminal [$master findMTerm $name]
  set port [$block findBTerm $name]
  if {$terminal eq "NULL" || $port eq "NULL"} {
    lappend problems "supply pin $name is missing"
    continue
  }
  if {[$terminal getSigType] ne $use} {
    lappend problems "pin $name is [$terminal getSigType], not $use"
  }
  set shapes [lsort [lmap shape [dict get $pin_shapes $name] {format "%s %.3f %.3f %.3f %.3f" {*}$shape}]]
  set wanted {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend wanted [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] {*}[microns $box]]
    }
  }
  foreach shape $shapes {
    if {[lindex $shape 0] ne $::env(SUPPLY_PIN_LAYER)} {
      lappend problems "pin $name has a shape on [lindex $shape 0]"
      break
    }
  }
  if {$shapes ne [lsort $wanted]} {
    lappend problems "pin $name has [llength $shapes] shapes, the database [llength $wanted], and they differ"
  }
}
result "supply pins VDD and VSS on $::env(SUPPLY_PIN_LAYER) as in the database" $problems

# Extent of the block's shapes on each layer: instances by the layers of their master, supply and signal wires
puts "check: obstructions"
set extent {}
proc extend {layer box} {
  global extent
  if {[dict exists $extent $layer]} {
    lassign [dict get $extent $layer] x0 y0 x1 y1
    set box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
      [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
  }
  dict set extent $layer $box
}
set master_layers {}
foreach instance [$block getInsts] {
  set cell [$instance getMaster]
  if {![dict exists $master_layers [$cell getName]]} {
    set layers {}
    foreach terminal [$cell getMTerms] {
      foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    foreach box [$cell getObstructions] {
      lappend layers [[$box getTechLayer] getName]
    }
    dict set master_layers [$cell getName] [lsort -unique $layers]
  }
  set box [microns [$instance getBBox]]
  foreach layer [dict get $master_layers [$cell getName]] {
    extend $layer $box
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        extend [[$box getTechLayer] getName] [microns $box]
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set point [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
      extend [[$decoder getLayer] getName] [concat $point $point]
    }
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [microns $box]
}
set problems {}
set covered {}
for {set level 1} {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  set layer [[$tech findRoutingLayer $level] getName]
  if {![dict exists $extent $layer]} {
    continue
  }
  lassign [dict get $extent $layer] x0 y0 x1 y1
  if {![dict exists $obstructions $layer]} {
    lappend problems [format "no obstruction on %s, which the block uses from (%.2f, %.2f) to (%.2f, %.2f)" $layer $x0 $y0 $x1 $y1]
    continue
  }
  set boxes [dict get $obstructions $layer]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  if {$left > $x0 || $bottom > $y0 || $right < $x1 || $top < $y1} {
    lappend problems [format "the obstruction on %s ends at (%.2f, %.2f) to (%.2f, %.2f), short of the block's shapes at (%.2f, %.2f) to (%.2f, %.2f)" \
      $layer $left $bottom $right $top $x0 $y0 $x1 $y1]
  }
  lappend covered $layer
  puts [format "     %s: shapes from (%.2f, %.2f) to (%.2f, %.2f), obstruction from (%.2f, %.2f) to (%.2f, %.2f)" \
    $layer $x0 $y0 $x1 $y1 $left $bottom $right $top]
}
result "obstructions over the block's shapes on [join $covered {, }]" $problems

# Nothing on the chip's layer, the cut below it or above them
set reserved_cut [[$tech findLayer $::env(RESERVED_LAYER)] getLowerLayer]
puts "check: [$reserved_cut getName] and $::env(RESERVED_LAYER)"
set problems {}
dict for {name shapes} $pin_shapes {
  foreach shape $shapes {
    if {[[$tech findLayer [lindex $shape 0]] getNumber] >= [$reserved_cut getNumber]} {
      lappend problems "pin $name has a shape on [lindex $shape 0]"
    }
  }
}
foreach layer [dict keys $obstructions] {
  if {[[$tech findLayer $layer] getNumber] >= [$reserved_cut getNumber]} {
    lappend problems "an obstruction on $layer"
  }
}
result "nothing on [$reserved_cut getName], $::env(RESERVED_LAYER) or above" $problems

if {$failures} {
  puts "lef-check: $failures check(s) failed"
  exit 1
}
puts "lef-check: all checks passed"
