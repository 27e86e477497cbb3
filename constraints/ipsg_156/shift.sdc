# ============================================================================
# shift.sdc : scan shift mode of the 156.25 MHz grade
# ============================================================================

# Clocks from the tester
create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

source [file join [file dirname [info script]] .. ipsg_common.sdc]

# Input drivers
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

# Output loads
set_load 0.015 [all_outputs]

# Every flop takes its scan input, and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so rst_n and reg_rst_n reach the
# flops straight from the tester.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# Ports on clk
set core_inputs  [get_ports {rst_n key_valid key_data[*] test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {key_ready verdict_valid verdict_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 10.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

# Ports on reg_clk
set port_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay  {*}$port_clock -max 10.0 $port_inputs
set_input_delay  {*}$port_clock -min 0.0  $port_inputs
set_output_delay {*}$port_clock -max 10.0 $port_outputs
set_output_delay {*}$port_clock -min 0.0  $port_outputs

# Test controls reach flops of both clocks.
set_input_delay  {*}$port_clock -max 10.0 [get_ports {test_mode scan_en}] -add_delay
set_input_delay  {*}$port_clock -min 0.0  [get_ports {test_mode scan_en}] -add_delay

# The crossings keep the bound of the functional core period, as the 140 MHz
# block's shift mode keeps its own.
source [file join [file dirname [info script]] period.sdc]
source [file join [file dirname [info script]] crossings.sdc]
