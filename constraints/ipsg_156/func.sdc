# ============================================================================
# func.sdc : functional mode of the 156.25 MHz grade
# ============================================================================

source [file join [file dirname [info script]] clocks.sdc]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] budgets.sdc]

# Test controls, static in use
set_input_delay  {*}$core_clock -max 2.5 [get_ports {test_mode scan_en}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay  {*}$port_clock -max 7.0 [get_ports {test_mode scan_en}] -add_delay
set_input_delay  {*}$port_clock -min 0.0 [get_ports {test_mode scan_en}] -add_delay
