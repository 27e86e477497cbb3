# ============================================================================
# cts.tcl : trial clock tree
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage repair

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
set_propagated_clock [all_clocks]
join_fences
detailed_placement
estimate_parasitics -placement

report_design_area
write_report cts {
    report_clock_skew
    report_tns
    report_wns
    report_tns -min
    report_wns -min
    report_cell_usage
    report_cell_kinds
}

check_stage grid placement
save_stage cts
