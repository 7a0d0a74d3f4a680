# Damaged slices for the slice report

source $::env(HFU_ROOT)/flow/stage.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set moved_register {gen_lane[0].u_lane.in_coarse_p0_q}
set swapped_register {gen_lane[2].u_lane.u_proj1.h4_height_q}
set swapped_bits {3 9}
puts "bad_slices: damaging a copy of $::env(STAGE_INPUT)"

# Find the flip-flops of a register by name
proc register_bits {register} {
  set bits {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[$instance findITerm SCD] eq "NULL"} {
      continue
    }
    set name [regsub {\$.*$} [plain_name $instance] ""]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $register} {
      dict set bits $bit $instance
    }
  }
  if {![dict size $bits]} {
    error "no register $register"
  }
  return $bits
}

# Move a fixed instance and fix it again
proc move {instance orient x y} {
  set status [$instance getPlacementStatus]
  $instance setPlacementStatus PLACED
  $instance setOrient $orient
  $instance setLocation $x $y
  $instance setPlacementStatus $status
}

# Move the first register of the lane 0 p0 slice east by its column's width, into the lane column
lassign [dict get [band_columns [lane_regions] 0] p0] column_x0 column_x1
set shift [expr {round(($column_x1 - $column_x0) * $micron)}]
set expected {}
dict for {bit instance} [register_bits $moved_register] {
  lassign [$instance getLocation] x y
  move $instance [$instance getOrient] [expr {$x + $shift}] $y
  lappend expected "$moved_register\[$bit\]"
}
puts "bad_slices: $moved_register moved [expr {double($shift) / $micron}] um east"

# Swap the places of two bits of a lane 2 register in the channel
set bits [register_bits $swapped_register]
lassign [lmap bit $swapped_bits {dict get $bits $bit}] first second
set first_place [list [$first getOrient] {*}[$first getLocation]]
move $first {*}[list [$second getOrient] {*}[$second getLocation]]
move $second {*}$first_place
foreach bit $swapped_bits {
  lappend expected "$swapped_register\[$bit\]"
}
puts "bad_slices: bits [join $swapped_bits { and }] of $swapped_register swapped"

# Write the bits that the report must fail, and the database
set list [open [file join [file dirname $::env(STAGE_OUTPUT)] expected.txt] w]
puts $list [join [lsort $expected] \n]
close $list
write_db $::env(STAGE_OUTPUT)
