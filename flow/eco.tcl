# HFU timing and electrical ECO on the routed database

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
set report_folder [file dirname $::env(STAGE_REPORT)]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $report_folder routed.spef]
read_spef [file join $report_folder routed.spef]
report_line [format "routed: setup slack %.3f ns, hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Note where every instance stands and what it is, and the pins of every net
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [$instance getLocation] [[$instance getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair slew, capacitance and setup, then hold with the scan controls free
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN) -max_passes 4
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Legalize with the slice and capture registers free to move, then fix them again
# They stand FIRM in abutting rows, so a flip-flop that the repair made larger overlaps its neighbour
# (u_lb0.rd_word_q[0] against bit 1, run 04d); legalizing moves the pair apart by the difference in width.
set held {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] eq "FIRM" && ![[$instance getMaster] isBlock]} {
    $instance setPlacementStatus PLACED
    lappend held $instance
  }
}
detailed_placement
foreach instance $held {
  $instance setPlacementStatus FIRM
}
report_line "slice and capture registers legalized with the rest: [llength $held]"
check_placement -verbose

# Count the nets of new, moved or resized instances and the nets whose pins changed
set touched {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$instance getLocation] [[$instance getMaster] getName]]} {
    continue
  }
  foreach pin [$instance getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
report_line "nets changed by the repair: [dict size $touched]"

# Take the wires off every signal net and route the whole block again on its global routes
# Rerouting only the changed nets stopped on wires of unchanged nets that the router read back as non-orthogonal
# (DRT-1010, run 03d). A full detailed route takes about 10 minutes here.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route again
global_route -end_incremental -allow_congestion -congestion_report_file [file join $report_folder congestion.rpt]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set options [list -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route -output_drc [file join $report_folder drc.rpt] {*}$options

# Repair the antennas that the new wires leave
set round 0
while {[check_antennas] && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc [file join $report_folder drc_$round.rpt] {*}$options
}
report_line "antenna nets: [check_antennas -report_file [file join $report_folder antennas.rpt]]"

save_stage
