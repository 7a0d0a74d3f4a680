# HFU LEF abstract

set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

# Write the abstract with one obstruction over the block on each layer that it uses
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "abstract written to $::env(HANDOFF_LEF)"
