# ============================================================================
# detail.tcl : legal placement of the stitched design
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage stitch

join_fences
detailed_placement

# Spare cells stay on the sites that legalizing gave them. Later repairs
# place around them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
estimate_parasitics -placement
report_design_area
write_report detail {
    report_tns
    report_wns
}

check_stage grid placement
write_verilog $::pnr_dir/$::env(DESIGN).placed.v
save_stage detail
