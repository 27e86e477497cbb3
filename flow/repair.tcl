# ============================================================================
# repair.tcl : electrical and setup repair at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage detail

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Port buffers
# Every switching port gets its own buffer, so that the port's load and slew
# are isolated from the flops behind it.
buffer_ports -inputs -outputs

# Slew, capacitance and fanout
repair_design
join_fences
detailed_placement
estimate_parasitics -placement

# Sizing steps of the configuration
if {[llength $::env(REPAIR_STEPS)] > 0} {
    foreach step $::env(REPAIR_STEPS) {
        source $step
    }
    estimate_parasitics -placement
}

# Setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
join_fences
detailed_placement
estimate_parasitics -placement

report_design_area
write_report repair {
    report_tns
    report_wns
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max
    report_cell_usage
    report_cell_kinds
}

check_stage grid placement
save_stage repair
