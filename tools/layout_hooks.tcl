# ============================================================================
# layout_hooks.tcl : layout commands beyond OpenROAD's own
# ============================================================================

# Opens, shorts and dangling wires left in the routed design
proc wiring_faults {} {
    check_wiring
}

# Routing layers of single nets, which the routers keep to
proc keep_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Detailed route that adds no cells and weighs no timing, for routes in a
# session read from DEF
proc route_metal_only {bottom top drc_file} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -bridge_antennas \
        -output_drc $drc_file -verbose 1
}
