# ============================================================================
# clocks.sdc : grade's functional clocks, drivers and loads
# ============================================================================

# Core clock of the 156.25 MHz grade
source [file join [file dirname [info script]] period.sdc]
create_clock -name clk -period $core_period [get_ports clk]

# Management clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

source [file join [file dirname [info script]] .. ipsg_common.sdc]

# Input drivers
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

# Output loads
set_load 0.015 [get_ports {key_ready verdict_* scan_out[*]}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*]}]
