# ============================================================================
# ipsg_layout_modes.sdc : mode controls of the layout flow
# ============================================================================

# Test mode
# test_mode holds one value in each mode, so no path from the port is timed.
# Sign-off's modes set it by case analysis (0 in functional use, 1 in scan
# shift), and the tester sets it before any capture or shift and holds it.
# Left free, it would be timed through the reset bypass multiplexers into the
# reg_clk resets under the crossing bound, a path that no mode has. Its tree
# still gets repair for slew, capacitance and fanout, and rst_n and reg_rst_n
# stay timed through the bypass multiplexers.
set_false_path -from [get_ports test_mode]
