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
