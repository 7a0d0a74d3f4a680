# HFU power grid

source $::env(HFU_ROOT)/flow/stage.tcl
open_stage $::env(STAGE_INPUT)

# Connect the cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build Metal1 rails under TopMetal1 stripes, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $::env(SUPPLY_PIN_LAYER) -width $::env(STRIPE_WIDTH) -pitch $::env(STRIPE_PITCH) -offset $::env(STRIPE_OFFSET)
add_pdn_connect -grid core -layers [list Metal1 $::env(SUPPLY_PIN_LAYER)]

# Cross each macro's Metal4 supply pins with horizontal Metal5 straps
define_pdn_grid -name sram -macro -cells [list $::env(CAL_MACRO) $::env(LB_MACRO)] -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $::env(SUPPLY_PIN_LAYER)]

pdngen

# Report the supply pins and the straps
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict incr shapes [[$box getTechLayer] getName]
      }
    }
  }
  report_line "$name: [llength [[$block findBTerm $name] getBPins]] pins, shapes $shapes"
}

save_stage
