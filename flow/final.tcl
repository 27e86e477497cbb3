# ============================================================================
# final.tcl : fill, supplies and router checks
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(LAYOUT_HOOKS)

set ::clock_tree_built 1
load_stage droute
set_propagated_clock [all_clocks]

# Fill
filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $::pnr_dir/reports/final_antennas.rpt]
if {$antennas > 0} {
    error "final: $antennas antenna violations"
}

# The router's own checker, fill included
detailed_route -check_only -output_drc $::pnr_dir/reports/final_drc.rpt
set report [open $::pnr_dir/reports/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set faults [wiring_faults]
puts "final: $markers router DRC markers, $faults wiring faults, $antennas antenna violations"

write_report final {
    report_design_area
}

# The database and DEF are written before any extraction, which would drop
# the router's patches.
check_stage grid placement
save_stage final
