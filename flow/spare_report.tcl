# HFU spare cell report

source $::env(HFU_ROOT)/flow/stage.tcl
set_thread_count $::env(THREADS)
puts "spare-report: reading $::env(STAGE_INPUT) and $::env(SPARE_NETLIST)"
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tolerance 0.001
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
set failures {}

# Record a failure and print it
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# List every planned spare: instance name, master, cluster
set planned {}
set clusters [spare_clusters]
foreach cluster $clusters {
  set name [dict get $cluster name]
  set masters [lmap cell [spare_cells [dict get $cluster kind]] {[ord::get_db] findMaster $cell}]
  set index 0
  set tie_index 0
  foreach group [tie_groups $masters] {
    lappend planned spare_${name}_tie$tie_index $::env(SPARE_TIE_CELL) $name
    incr tie_index
    foreach master $group {
      lappend planned [format "spare_%s_%02d" $name $index] [$master getName] $name
      incr index
    }
  }
}
puts "spare-report: [expr {[llength $planned] / 3}] planned spare and tie cells in [llength $clusters] clusters"

# Check each planned cell in the database: master, fixed place in its cluster's box, inputs on a tie, outputs open
set placed {}
foreach {name master_name cluster_name} $planned {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    fail "database: $name ($master_name) of cluster $cluster_name is missing"
    continue
  }
  if {[[$instance getMaster] getName] ne $master_name} {
    fail "database: $name is [[$instance getMaster] getName], planned $master_name"
  }
  if {[$instance getPlacementStatus] ne "FIRM"} {
    fail "database: $name is [$instance getPlacementStatus], not fixed"
  }
  dict lappend placed $cluster_name [outline $instance]
  foreach pin [$instance getITerms] {
    set term [$pin getMTerm]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {[$term getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ![string match sg13g2_tie* $master_name]} {
        fail "database: output $name/[$term getName] is connected to [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      fail "database: input $name/[$term getName] is open"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      fail "database: input $name/[$term getName] is on [$net getName], which no tie cell drives"
    }
  }
}

# Check each cluster's row and box, and print its place and cells
set centres {}
foreach cluster $clusters {
  set name [dict get $cluster name]
  if {![dict exists $placed $name]} {
    continue
  }
  lassign [dict get $cluster box] box_x0 box_y0 box_x1 box_y1
  set x0 1e9
  set x1 -1e9
  set rows {}
  foreach box [dict get $placed $name] {
    lassign $box cell_x0 cell_y0 cell_x1 cell_y1
    set x0 [expr {min($x0, $cell_x0)}]
    set x1 [expr {max($x1, $cell_x1)}]
    dict set rows [format %.3f $cell_y0] 1
    if {$cell_x0 < $box_x0 - $tolerance || $cell_x1 > $box_x1 + $tolerance
        || $cell_y0 < $box_y0 - $tolerance || $cell_y1 > $box_y1 + $tolerance} {
      fail [format "database: a cell of cluster %s at (%.2f, %.2f) is outside its box (%.2f %.2f %.2f %.2f)" \
        $name $cell_x0 $cell_y0 $box_x0 $box_y0 $box_x1 $box_y1]
    }
  }
  if {[dict size $rows] != 1} {
    fail "database: cluster $name stands in [dict size $rows] rows, planned one"
  }
  set y [lindex [dict keys $rows] 0]
  lappend centres [list $name [expr {($x0 + $x1) / 2}] [expr {$y + $row_height / 2}]]
  set counts {}
  foreach cell [spare_cells [dict get $cluster kind]] {
    dict incr counts $cell
  }
  puts [format "cluster %-20s %-5s x %7.2f to %7.2f  y %6.2f  %s" $name [dict get $cluster kind] $x0 $x1 $y \
    [join [lmap {cell count} $counts {format "%d %s" $count [string map {sg13g2_ ""} $cell]}] ", "]]
}

# Measure the largest distance from a register to its nearest cluster
set worst 0.0
set worst_name ""
set registers 0
foreach instance [$block getInsts] {
  if {[$instance findITerm CLK] eq "NULL" || [string match spare_* [$instance getName]] || [[$instance getMaster] isBlock]} {
    continue
  }
  lassign [outline $instance] rx0 ry0 rx1 ry1
  set x [expr {($rx0 + $rx1) / 2}]
  set y [expr {($ry0 + $ry1) / 2}]
  set nearest ""
  foreach centre $centres {
    lassign $centre - centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  incr registers
  if {$nearest ne "" && $nearest > $worst} {
    set worst $nearest
    set worst_name [plain_name $instance]
  }
}
puts [format "spare-report: %d registers, largest distance to the nearest cluster %.1f um (%s), bound %s um" \
  $registers $worst $worst_name $::env(SPARE_DISTANCE)]
if {!$registers || ![llength $centres]} {
  fail "database: no registers or no clusters to measure"
} elseif {$worst > $::env(SPARE_DISTANCE)} {
  fail [format "database: %s stands %.1f um from its nearest cluster, over the bound of %s um" $worst_name $worst $::env(SPARE_DISTANCE)]
}

# Read the final netlist's instances as master, name and pin connections
set file [open $::env(SPARE_NETLIST)]
set text [read $file]
close $file
set netlist {}
foreach statement [split [string map {";" "\x01"} $text] "\x01"] {
  if {[regexp {^\s*(sg13g2_\w+)\s+(spare_\w+)\s*\((.*)\)\s*$} $statement -> master name pins]} {
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      dict set connections $pin [string trim $net]
    }
    dict set netlist $name [list $master $connections]
  }
}
puts "spare-report: [dict size $netlist] spare and tie cells in the netlist"

# Find the nets that tie cells drive in the netlist
set tie_nets {}
dict for {name entry} $netlist {
  lassign $entry master connections
  if {[string match sg13g2_tie* $master]} {
    dict for {pin net} $connections {
      if {$net ne ""} {
        dict set tie_nets $net $name
      }
    }
  }
}

# Check each planned cell in the netlist: present, inputs on a tie net, outputs open
foreach {name master_name cluster_name} $planned {
  if {![dict exists $netlist $name]} {
    fail "netlist: $name ($master_name) of cluster $cluster_name is missing"
    continue
  }
  lassign [dict get $netlist $name] master connections
  if {$master ne $master_name} {
    fail "netlist: $name is $master, planned $master_name"
  }
  foreach term [[[ord::get_db] findMaster $master_name] getMTerms] {
    set pin [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : ""}]
    if {[$term getIoType] eq "OUTPUT"} {
      if {$net ne "" && ![string match sg13g2_tie* $master_name]} {
        fail "netlist: output $name/$pin is connected to $net"
      }
    } elseif {$net eq ""} {
      fail "netlist: input $name/$pin is open"
    } elseif {![dict exists $tie_nets $net]} {
      fail "netlist: input $name/$pin is on $net, which no tie cell drives"
    }
  }
}

if {[llength $failures]} {
  puts "spare-report: FAIL, [llength $failures] problem(s)"
  exit 1
}
puts "spare-report: PASS, [expr {[llength $planned] / 3}] spare and tie cells in [llength $clusters] clusters, on the database and the netlist"
