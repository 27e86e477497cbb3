# ============================================================================
# mode_sdc.tcl : constraints of one mode as a single file
# ============================================================================

# The mode's constraints are read on the final database and written out
# whole, so the hand-off copy sources no other file.
set_thread_count $::env(THREADS)

foreach library $::env(VIEW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEW_DATABASE)

set ::clock_tree_built $::env(VIEW_TREE_BUILT)
read_sdc $::env(VIEW_MODE_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
puts "constraints written to $::env(VIEW_SDC_OUT)"
