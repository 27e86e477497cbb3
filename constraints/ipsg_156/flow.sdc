# ============================================================================
# flow.sdc : grade's functional constraints of the layout flow
# ============================================================================

# scan_en and test_mode stay free here, unlike in func.sdc, so that the
# layout repairs hold on the scan shift paths too.
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] budgets.sdc]

# Test controls
# Timed against clk alone, so that the scan enable and reset bypass trees
# are built for a core period and get hold repair. A launch from reg_clk
# would fall under the crossing bound and ask for a tree in 0.14 ns.
set_input_delay  {*}$core_clock -max 2.5 [get_ports {test_mode scan_en}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {test_mode scan_en}]
