# ============================================================================
# route.tcl : trial global route and congestion at the channel mouths
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $::pnr_dir/reports/congestion.rpt
estimate_parasitics -global_routing

write_report route {
    report_tns
    report_wns
    report_tns -min
    report_wns -min
    report_checks -path_delay max -group_path_count 5 -format end
}

# Usage of every gcell, by direction
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
set layers {}
foreach name [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] {
    lappend range [[$tech findLayer $name] getRoutingLevel]
}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= [lindex $range 0] && $level <= [lindex $range 1]} {
        lappend layers $layer
    }
}
set dbu [$block getDbUnitsPerMicron]
set out [open $::pnr_dir/reports/congestion.csv w]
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
        }
    }
}
close $out

check_stage grid placement
save_stage route
