# Damaged spare cells for the spare report

source $::env(HFU_ROOT)/flow/stage.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set removed spare_centre1_low_03
set opened spare_lane2_p1_high_05
set driving spare_stackB_east_01
puts "bad_spares: damaging a copy of $::env(STAGE_INPUT)"

# Release the spares and their tie nets from dont_touch, which would refuse the edits
foreach name [list $removed $opened $driving] {
  if {[$block findInst $name] eq "NULL"} {
    error "bad_spares: no instance $name"
  }
  foreach pin [[$block findInst $name] getITerms] {
    if {[$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 0
    }
  }
  [$block findInst $name] setDoNotTouch 0
}

# Remove one spare, leave one input open and connect one output
odb::dbInst_destroy [$block findInst $removed]
foreach pin [[$block findInst $opened] getITerms] {
  if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
    set opened_pin $pin
  }
}
$opened_pin disconnect
foreach pin [[$block findInst $driving] getITerms] {
  if {[$pin isOutputSignal]} {
    set output $pin
  }
}
$output connect [odb::dbNet_create $block bad_spare_output]

# Write the damaged database and its netlist, and the failures that the report must show
write_db $::env(STAGE_OUTPUT)
write_verilog $::env(BAD_NETLIST)
set file [open $::env(BAD_EXPECTED) w]
foreach source {database netlist} {
  puts $file "$source: $removed"
  puts $file "$source: input $opened/[[$opened_pin getMTerm] getName]"
  puts $file "$source: output $driving/[[$output getMTerm] getName]"
}
close $file
puts "bad_spares: removed $removed, opened [[$opened_pin getMTerm] getName] of $opened, connected an output of $driving"
