# ============================================================================
# layout_picture.tcl : PNG of a placed layout from its DEF
# ============================================================================

# Inputs come from the environment: DEF_FILE, PNG_FILE, LEF_FILES,
# PICTURE_WIDTH and, for a window, PICTURE_AREA {x0 y0 x1 y1} in microns.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Display controls need the viewer, which runs this procedure and closes.
proc draw_layout {} {
    gui::fit
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Blockages/Placement" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    # Rails and the macros' own metal hide the cells
    foreach layer {Metal1 Metal4 Cont Via1 Via2 Via3} {
        gui::set_display_controls "Layers/$layer" visible false
    }

    set area {}
    if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
        set area [list -area $::env(PICTURE_AREA)]
    }
    save_image {*}$area -width $::env(PICTURE_WIDTH) $::env(PNG_FILE)
}
gui::show draw_layout false
