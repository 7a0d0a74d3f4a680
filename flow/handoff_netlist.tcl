# HFU final netlists

set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

# Write the netlist, and a copy with the supply connections for power-aware simulation
write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_POWER_NETLIST)
puts "netlists written to $::env(HANDOFF_NETLIST) and $::env(HANDOFF_POWER_NETLIST)"
