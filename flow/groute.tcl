# ============================================================================
# groute.tcl : global route and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
load_stage $::env(ROUTE_FROM)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $::pnr_dir/reports/groute_congestion.rpt -verbose

# Antennas
# Diodes go in against the global routes with a margin below the LEF ratios,
# because detailed routing lengthens the wires that it detours.
global_route -start_incremental
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $::pnr_dir/reports/groute_congestion.rpt
global_connect
set antennas [check_antennas -report_file $::pnr_dir/reports/groute_antennas.rpt]
puts "groute: $antennas antenna violations left on the global routes"

estimate_parasitics -global_routing
write_report groute {
    report_tns
    report_wns
    report_tns -min
    report_wns -min
    report_checks -path_delay max -group_path_count 5 -format end
    report_design_area
    report_cell_kinds
}

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

# Capacity of every gcell and routing layer before adjustment, and usage with
# the adjustment counted in, so that usage above capacity is overflow
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set dbu [$block getDbUnitsPerMicron]
set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
        lappend layers $layer
    }
}
set overflow [dict create]
set out [open $::pnr_dir/reports/groute_congestion.csv w]
puts $out "layer,direction,x0,y0,x1,y1,capacity,usage"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set box [list [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
                      [expr {[lindex $xs $i+1] / double($dbu)}] [expr {[lindex $ys $j+1] / double($dbu)}]]
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            if {$capacity > 0 || $usage > 0} {
                puts $out "[$layer getName],[$layer getDirection],[join $box ,],$capacity,$usage"
            }
            if {$usage > $capacity} {
                dict incr overflow [$layer getName] [expr {int($usage - $capacity)}]
            }
        }
    }
}
close $out

# Overflow
# The router accepts a gcell over its adjusted capacity while raw tracks are
# free, so the stage stops here instead.
set total 0
foreach layer $layers {
    set tracks [expr {[dict exists $overflow [$layer getName]] ? [dict get $overflow [$layer getName]] : 0}]
    puts [format "groute: overflow %-7s %6d tracks" [$layer getName] $tracks]
    incr total $tracks
}
if {$total > 0} {
    error "groute: $total tracks of overflow"
}

check_stage grid placement
save_stage groute
