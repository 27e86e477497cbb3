# ============================================================================
# droute.tcl : detailed route and antenna closure
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage groute
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Signals stay on Metal5 and below. TopMetal1 carries the supply straps and
# TopMetal2 is left to the chip.
set route_start [clock seconds]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::pnr_dir/reports/droute_drc.rpt -verbose 1
puts "droute: detailed route took [expr {[clock seconds] - $route_start}] s"

# Antennas
# Every round of diodes reruns the router over the changed nets.
set antennas [check_antennas -report_file $::pnr_dir/reports/droute_antennas.rpt]
for {set round 1} {$antennas > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    puts "droute: round $round, $antennas antenna violations"
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    join_fences
    detailed_placement
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::pnr_dir/reports/droute_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::pnr_dir/reports/droute_antennas.rpt]
}
puts "droute: $antennas antenna violations"
if {$antennas > 0} {
    error "droute: $antennas antenna violations left after $::env(ANTENNA_ROUNDS) rounds"
}

check_stage grid placement
save_stage droute
