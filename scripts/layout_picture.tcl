# ============================================================================
# layout_picture.tcl : PNG of a placed or routed layout from its DEF
# ============================================================================

# Inputs come from the environment: DEF_FILE, PNG_FILE, LEF_FILES,
# PICTURE_WIDTH and, when set, PICTURE_AREA {x0 y0 x1 y1} in microns for a
# window, PICTURE_ROUTED 1 to draw the signal wires, and PICTURE_HIGHLIGHT,
# a list of instance name patterns to highlight.

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Display controls need the viewer, which runs this procedure and closes.
proc draw_layout {} {
    gui::fit
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Blockages/Placement" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    # Routed: the wires on Metal2 to Metal5 and the TopMetal1 straps, without
    # the rails and vias. Placed: the rails and the macros' own metal hide the
    # cells, so those layers go.
    if {[setting PICTURE_ROUTED] eq "1"} {
        set hidden {Metal1 Cont Via1 Via2 Via3 Via4 TopVia1}
    } else {
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible false
        set hidden {Metal1 Metal4 Cont Via1 Via2 Via3}
    }
    foreach layer $hidden {
        gui::set_display_controls "Layers/$layer" visible false
    }

    foreach pattern [setting PICTURE_HIGHLIGHT] {
        if {[select -type Inst -name $pattern -highlight 1] == 0} {
            error "layout_picture: no instance matches $pattern"
        }
    }

    set area {}
    if {[setting PICTURE_AREA] ne ""} {
        set area [list -area [setting PICTURE_AREA]]
    }
    save_image {*}$area -width $::env(PICTURE_WIDTH) $::env(PNG_FILE)
}

# A stale picture must not pass for a new one
file delete -force $::env(PNG_FILE)
gui::show draw_layout false
if {![file exists $::env(PNG_FILE)]} {
    error "layout_picture: $::env(PNG_FILE) was not written"
}
