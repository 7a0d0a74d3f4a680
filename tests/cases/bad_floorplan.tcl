# Damaged placement for the floorplan check

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "bad_floorplan: damaging a copy of $::env(STAGE_INPUT)"

# Turn the first calibration macro upside down
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq $::env(CAL_MACRO)} {
    $instance setPlacementStatus PLACED
    $instance setOrient R180
    puts "bad_floorplan: [$instance getName] is now R180"
    break
  }
}

# Move scan_en to the east edge
set die [$block getDieArea]
place_pin -pin_name scan_en -layer Metal3 -location [list [expr {double([$die xMax]) / $micron}] 400] \
  -pin_size {0.72 0.2} -force_to_die_boundary
puts "bad_floorplan: scan_en is now on the east edge"

# Swap the successors of the first flip-flops of a clk chain and of the pclk chain
proc scan_input_on {net} {
  while {1} {
    set next ""
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getName] eq "SCD"} {
        return $pin
      }
      if {[$pin isInputSignal] && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
        set next [[[$pin getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      error "no scan input behind [$net getName]"
    }
    set net $next
  }
}
set core_first [[scan_input_on [[$block findBTerm {scan_in[0]}] getNet]] getInst]
set apb_first [[scan_input_on [[$block findBTerm {scan_in[8]}] getNet]] getInst]
set core_next [scan_input_on [[$core_first findITerm Q] getNet]]
set apb_next [scan_input_on [[$apb_first findITerm Q] getNet]]
set core_net [$core_next getNet]
set apb_net [$apb_next getNet]
$core_next disconnect
$apb_next disconnect
$core_next connect $apb_net
$apb_next connect $core_net
puts "bad_floorplan: chains 0 and 8 now mix clk and pclk"

# Add a strap on TopMetal2
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[[ord::get_db] getTech] findLayer TopMetal2] 0 [expr {100 * $micron}] [$die xMax] [expr {104 * $micron}] STRIPE
puts "bad_floorplan: VDD now has a TopMetal2 strap"

write_db $::env(STAGE_OUTPUT)
