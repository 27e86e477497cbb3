# ============================================================================
# pins.tcl : ports placed by interface and edge
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage floorplan

source $::pnr_dir/pin_plan.tcl

set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        puts "unplaced port: [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "pins: $unplaced ports have no place"
}

check_stage
save_stage pins
