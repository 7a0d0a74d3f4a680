# HFU pin order

source $::env(HFU_ROOT)/flow/stage.tcl
set_thread_count $::env(THREADS)
puts "pin-order: reading $::env(STAGE_INPUT)"
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set report [open $::env(STAGE_REPORT) w]
set failures 0

# Print a result and keep it in the report
proc result {text} {
  puts "pin-order: $text"
  puts $::report $text
}

# Find the edge of each signal pin from the die boundary its shape touches
set pins {north {} south {} west {} east {} inside {}}
set port_edge {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain_name $port]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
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
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
      set width [expr {double($edge in {north south} ? [$box getDX] : [$box getDY]) / $micron}]
      dict lappend pins $edge [list $name [string tolower [$port getIoType]] [[$box getTechLayer] getName] $x $y $width]
      dict lappend port_edge $name $edge
    }
  }
  if {![dict exists $port_edge $name]} {
    result "FAIL port $name has no pin shape"
    incr failures
  }
}

# Write the tables doc/pins/north.csv and doc/pins/south.csv, which this script generates
foreach edge {north south} {
  set table [open [file join $::env(PIN_TABLES) $edge.csv] w]
  puts $table "order,port,direction,layer,x_um,y_um,width_um"
  set order 0
  foreach pin [lsort -real -index 3 [dict get $pins $edge]] {
    lassign $pin name direction layer x y width
    puts $table [format "%d,%s,%s,%s,%.3f,%.3f,%.3f" [incr order] $name $direction $layer $x $y $width]
  }
  close $table
}
foreach edge {north south west east inside} {
  result "$edge: [llength [dict get $pins $edge]] signal pins"
}

# Check that the link inputs, clock and reset are on the north edge and the results on the south edge
dict for {name edges} $port_edge {
  if {[string match in_* $name] || $name in {clk rst_n}} {
    set wanted north
  } elseif {[string match out_* $name]} {
    set wanted south
  } else {
    continue
  }
  if {[lsort -unique $edges] ne $wanted} {
    result "FAIL port $name is on the [join [lsort -unique $edges] { and }] edge, not the $wanted edge"
    incr failures
  }
}
result "$failures failures"
close $report
if {$failures} {
  exit 1
}
