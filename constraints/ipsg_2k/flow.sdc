# ============================================================================
# flow.sdc : 2,048-binding derivative's functional constraints of the layout flow
# ============================================================================

# The 140 MHz block's layout constraints and test_mode's mode values
source [file join [file dirname [info script]] .. ipsg_flow.sdc]
source [file join [file dirname [info script]] .. ipsg_layout_modes.sdc]

# Resets in scan shift
# The functional constraints time rst_n and reg_rst_n as asynchronous inputs
# with no hold check. In scan shift the tester drives both as inputs timed
# against clk and reg_clk (the shift mode's constraints), so their removal
# checks are kept here too and the hold repairs see them.
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$port_clock -min 0.0 [get_ports reg_rst_n]
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]
