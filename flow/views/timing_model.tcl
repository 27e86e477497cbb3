# ============================================================================
# timing_model.tcl : Liberty view of the block at one corner
# ============================================================================

# One corner is loaded per session. With several corners loaded, the fast
# view takes the slow corner's clock to output and hides hold misses at the
# chip level.
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)

foreach library $::env(VIEW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEW_DATABASE)

# Constraints
# The copy of the constraints has no set_driving_cell, because a driver on the
# clock port would be counted into every arc of the model.
set ::clock_tree_built $::env(VIEW_TREE_BUILT)
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Parasitics of the same corner
read_spef $::env(VIEW_SPEF)
puts "view $corner: parasitics read from [file tail $::env(VIEW_SPEF)]"

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW_LIBERTY)
puts "view $corner: written to $::env(VIEW_LIBERTY)"
