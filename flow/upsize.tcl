# HFU upsizing on the routed database

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
set report_folder [file dirname $::env(STAGE_REPORT)]
set route_options [list -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
define_process_corner -ext_model_index 0 X
set spef [file join $report_folder routed.spef]

# Read the extracted wires into each corner with its capacitance scaled as the sign-off scales it
proc read_corner_spefs {source} {
  dict for {corner scale} $::env(CORNER_CAP_SCALE) {
    set copy [file rootname $::spef]_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $source > $copy
    read_spef -corner $corner $copy
  }
}

# Extract the routed wires into timing, and put the wires back as they were
# extract_parasitics rewrites every wire in its own order, which the detailed router and the ECO avoid (run 03d).
proc extract_routes {} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      dict set copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_corner_spefs $::spef
  dict for {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
}

# Print the timing figures and the count of pins over their slew and capacitance limits at either corner
proc report_figures {label suffix} {
  set report [file join [file dirname $::env(STAGE_REPORT)] electrical_$suffix.rpt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set violators [regexp -all -line {VIOLATED} [read $file]]
  close $file
  report_checks -path_delay max -group_path_count 20 -format end -digits 3 \
    > [file join [file dirname $::env(STAGE_REPORT)] setup_paths_$suffix.rpt]
  report_line [format "%s: setup %.3f ns (total %.3f ns), hold %.3f ns, %d pins over their slew or capacitance limit" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $violators]
}

extract_routes
report_figures "channel" 0

# Size up the cells of the paths that still miss setup on the extracted wires
# The ECO repairs on placement estimates for the nets that it changes, and its last repair round left
# u_accum.gen_row[27].count_low_q[10] at -0.004 ns on its routed wires (run 16e), a path whose outputs all stayed
# under the mend rounds' slew bound. Sizing alone keeps every net and its extracted wires, so the repair judges them
# as routed, and only the resized cells' own nets are routed again.
if {[worst_slack -max] < $::env(UPSIZE_MARGIN)} {
  set before {}
  foreach instance [$block getInsts] {
    dict set before [$instance getName] [[$instance getMaster] getName]
  }

  # Keep the slice and capture registers at their size, as the ECO does
  set fixed_masters {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "FIRM" && ![[$instance getMaster] isBlock]
        && ![string match spare_* [$instance getName]]} {
      dict set fixed_masters [[$instance getMaster] getName] 1
    }
  }
  set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE) [dict keys $fixed_masters]]

  # Time the nets of resized cells on placement estimates, and all others on the extracted wires
  # The repair's first resize crashed in the global router's net callback (signal 11 in GRouteDbCbk) until the
  # session had global routes and kept them incrementally (run 16f).
  estimate_parasitics -placement
  read_corner_spefs $::spef
  pin_access
  global_route -allow_congestion
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
    -setup_margin $::env(UPSIZE_MARGIN)
  global_route -end_incremental -allow_congestion
  report_line [format "after upsizing: setup slack %.3f ns, hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

  # Legalize the resized cells alone
  set resized {}
  set held {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [[$instance getMaster] getName]} {
      lappend resized $instance
      report_line "upsized: [plain_name $instance] [dict get $before $name] to [[$instance getMaster] getName]"
    } elseif {[$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend held $instance
    }
  }
  detailed_placement
  foreach instance $held {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the nets of the resized cells again
  foreach instance $resized {
    foreach pin [$instance getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  pin_access
  global_route -allow_congestion -congestion_report_file [file join $report_folder congestion.rpt]
  set drc_report [file join $report_folder drc.rpt]
  detailed_route -output_drc $drc_report {*}$route_options

  # Repair the antennas of the new wires
  set antenna_round 0
  while {[check_antennas] && $antenna_round < $::env(ANTENNA_ROUNDS)} {
    incr antenna_round
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    set drc_report [file join $report_folder drc_$antenna_round.rpt]
    detailed_route -output_drc $drc_report {*}$route_options
  }
  set file [open $drc_report]
  set drc [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  report_line "[llength $resized] cells upsized, $drc routing violations, $antenna_round antenna rounds"
  if {$drc > 0} {
    error "detailed routing left $drc violations ($drc_report)"
  }

  # Judge the new wires
  extract_routes
  report_figures "upsized" 1
}

report_line "antenna nets: [check_antennas -report_file [file join $report_folder antennas.rpt]]"
save_stage
