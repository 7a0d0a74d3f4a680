# Damaged macro clock for the measurements

source $::env(HFU_ROOT)/flow/stage.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set wrapper {gen_cal[3].u_cal}
set damaged_pin A_CLK
puts "bad_macro_clock: damaging a copy of $::env(STAGE_INPUT)"

# Find the macro and one register of its capture row
set macro ""
set capture ""
foreach instance [$block getInsts] {
  set name [plain_name $instance]
  if {[[$instance getMaster] isBlock] && [string first "$wrapper." $name] == 0} {
    set macro $instance
  }
  if {$capture eq "" && [string first "$wrapper.rd_" $name] == 0 && [$instance findITerm CLK] ne "NULL"} {
    set capture $instance
  }
}
if {$macro eq "" || $capture eq ""} {
  error "no macro or capture register in $wrapper"
}

# Clock the macro from the net of its capture row, which balances the two as the first plan had it
set capture_clock [[$capture findITerm CLK] getNet]
set pin [$macro findITerm $damaged_pin]
set old_clock [$pin getNet]
$pin disconnect
$pin connect $capture_clock
puts "bad_macro_clock: [plain_name $macro]/$damaged_pin moved from net [plain_name $old_clock] to [plain_name $capture_clock]"

# Write the pin that the measurement must fail, and the database
set list [open [file join [file dirname $::env(STAGE_OUTPUT)] expected.txt] w]
puts $list "[plain_name $macro]/$damaged_pin"
close $list
write_db $::env(STAGE_OUTPUT)
