# ============================================================================
# crossings.sdc : grade's register port crossing between clk and reg_clk
# ============================================================================

# core_period comes from period.sdc, sourced ahead of this file.

# Core to register port
# The acknowledge level passes a two-flop synchronizer, and the read data stays
# stable while it is high. These paths are bounded to one core period instead
# of a setup check, so the data settles before the synchronized level is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $core_period
# Hold has no meaning between the asynchronous clocks, so it is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Register port to core
# The request level passes a two-flop synchronizer and qualifies the held
# address, write flag and data. These paths are bounded to one period of clk,
# the capturing clock, so the data settles before the level is seen.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $core_period
# Hold has no meaning between the asynchronous clocks, so it is not checked.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
