# ============================================================================
# cts.tcl : planned clock tree and repair after it
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage repair

# Clock nets above the leaves go on the trunk layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_trunk.tcl
join_fences
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Automatic tree below the taps
# ----------------------------------------------------------------------------

# Leaves in the central column and the channels drive fewer sinks than the
# fanout limit allows, so that later flops can join them. The tree builder
# reads that limit from the constraints alone. Without it the roots of the
# tap trees drove up to eleven buffers.
set_max_fanout $::env(CTS_MAX_FANOUT) [current_design]
clock_tree_synthesis -clk_nets [dict get $tree_nets band] -sink_clustering_size $::env(CTS_BAND_CLUSTER_SIZE) \
    -apply_ndr none
clock_tree_synthesis -clk_nets [dict get $tree_nets core] -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -apply_ndr none
set_propagated_clock [all_clocks]
join_fences
detailed_placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_balance.tcl
set pad_cells     {}
set balance_state {}
set clock_targets [dict create]
balance_clocks $::env(CTS_MACRO_LEAD) $::env(CTS_BALANCE_ROUNDS)
join_fences
detailed_placement

# Legalizing moves the pads a little, so the balance is checked once more.
balance_clocks $::env(CTS_MACRO_LEAD) $::env(CTS_BALANCE_ROUNDS)
join_fences
detailed_placement

# Trunk rule and protection
# The planned nets get double width and spacing on the trunk layers. Their
# cells and the pads are kept out of the repairs below.
set trunk_layers [string map {- :} $::env(CTS_TRUNK_LAYERS)]
create_ndr -name clock_trunk \
    -width   "Metal1:Metal3 *1 $trunk_layers *2 TopMetal1:TopMetal2 *1" \
    -spacing "Metal1:Metal3 *1 $trunk_layers *2 TopMetal1:TopMetal2 *1"
foreach cell $trunk_cells {
    assign_ndr -ndr clock_trunk -net [[[$cell findITerm X] getNet] getName]
}
set_dont_touch [lmap cell [concat $trunk_cells $pad_cells] {$cell getName}]

estimate_parasitics -placement
write_report cts_tree {
    report_clock_latency
    report_cts
}

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_reports.tcl
set cells_before_repair [dict create]
foreach inst [$block getInsts] {
    dict set cells_before_repair [$inst getName] 1
}

# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design
join_fences
detailed_placement
estimate_parasitics -placement

# Setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
join_fences
detailed_placement
estimate_parasitics -placement

# Rebuffer chains
# Setup repair can string long chains of buffers on a side path and then
# fail on it. Chains longer than the limit come out, and setup is repaired
# once more.
set chains [buffer_chains $::env(REPAIR_CHAIN_PREFIX) $::env(REPAIR_CHAIN_LIMIT)]
puts "repair: [llength $chains] chains of $::env(REPAIR_CHAIN_PREFIX) cells longer than $::env(REPAIR_CHAIN_LIMIT)"
set chain_buffers {}
foreach chain $chains {
    foreach inst $chain {
        if {[string match $::env(BUFFER_CELLS) [[$inst getMaster] getName]]} {
            lappend chain_buffers [$inst getName]
        }
    }
}
if {[llength $chain_buffers] > 0} {
    remove_buffers {*}$chain_buffers
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    join_fences
    detailed_placement
    estimate_parasitics -placement
}

# Hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
join_fences
detailed_placement
estimate_parasitics -placement

report_design_area
write_report cts {
    report_corner_slacks
    report_hold_cells
    report_leaves
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_cell_usage
    report_cell_kinds
}

check_stage grid placement
save_stage cts
