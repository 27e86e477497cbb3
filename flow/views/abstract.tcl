# ============================================================================
# abstract.tcl : LEF abstract of the block
# ============================================================================

set_thread_count $::env(THREADS)

read_db $::env(VIEW_DATABASE)

# Every layer that the block uses is blocked over the whole die, pins aside.
# Metal1 to Metal5 carry its signals and grid and TopMetal1 its supply pins,
# so only TopMetal2 stays free for the chip.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "abstract written to $::env(VIEW_LEF)"
