# ============================================================================
# budgets.sdc : grade's port budgets and asynchronous inputs
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# Key link
# The parser's and policy stage's delays do not shrink with the clock, so the
# key and verdict budgets stay those of the 140 MHz block, in nanoseconds.
set_input_delay  {*}$core_clock -max 2.5 [get_ports {key_valid key_data[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$core_clock -max 3.6 [get_ports key_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports key_ready]

# Verdict link
set_output_delay {*}$core_clock -max 3.6 [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {verdict_valid verdict_data[*]}]

# Register port
set_input_delay  {*}$port_clock -max 9.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$port_clock -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port_clock -max 8.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_clock -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan chains 0 to 7 on clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 2.5 $core_scan_in
set_input_delay  {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 3.6 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

# Scan chain 8 on reg_clk
set_input_delay  {*}$port_clock -max 7.0  [get_ports {scan_in[8]}]
set_input_delay  {*}$port_clock -min 0.0  [get_ports {scan_in[8]}]
set_output_delay {*}$port_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$port_clock -min 0.0  [get_ports {scan_out[8]}]

# Core reset
# rst_n asserts asynchronously and is released through its own synchronizer,
# so only the spread of its assertion is bounded, to one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# The port is asynchronous and has no clock to hold against. Its release is
# timed behind the synchronizer.
set_false_path -hold -from [get_ports rst_n]

# Register port reset
# reg_rst_n asserts asynchronously and is released through its own
# synchronizer, so only the spread of its assertion is bounded, to one period
# of reg_clk.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 20.0
# The port is asynchronous and has no clock to hold against. Its release is
# timed behind the synchronizer.
set_false_path -hold -from [get_ports reg_rst_n]

source [file join [file dirname [info script]] crossings.sdc]
