# ============================================================================
# floorplan.tcl : die, rows, tracks and fixed macros
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# Design
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints
source $::env(RC_FILE)

# Die and rows from the synthesized area
source $::pnr_dir/plan.tcl
initialize_floorplan -die_area $fp_die -core_area $fp_core -site $fp_site

# Tracks on the cells' pin grid
lassign $fp_track_offset x_offset y_offset
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch $::env(TRACK_PITCH_X) \
        -y_offset $y_offset -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1

# Macros by way and word
set block [ord::get_db_block]
foreach macro $fp_macros {
    lassign $macro name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep-outs
# Rows stop a little short of every macro edge, and a wider strip keeps cells
# off the pin edges, where every pin needs its own way into the channel.
cut_rows -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo
foreach box $fp_blockages {
    create_blockage -region $box
}

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

report_design_area
check_stage
save_stage floorplan
