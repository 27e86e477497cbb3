# ============================================================================
# ipsg_common.sdc : margins and clock drivers of every mode
# ============================================================================

# Clock uncertainty
set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Clock port drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]
