# Arabis-IPSG source guard lookup, low-power derivative: the specification's limits
# The base revision's function, with word 1 of a way read only where word 0
# matches the key, at 7 cycles of latency. Its clocks, interfaces, scan shift,
# layers and outline are the 140 MHz block's; it adds a ceiling on power.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Clocks by mode

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

# Clock ports

[[timing.port]]
name   = ["clk", "reg_clk"]
modes  = ["func", "shift"]
driver = "sg13g2_buf_8"

# Functional interfaces

[[timing.port]]
name      = ["key_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_2"
load_ff   = 15.0

[[timing.port]]
name      = ["verdict_*"]
modes     = ["func"]
output_ns = [0.0, 3.6]
load_ff   = 15.0

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 35.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_2"
load_ff    = 15.0

# Scan shift

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 15.0

# Throughput and latency from the workload

[[goal]]
figure = "bench_lookups_per_16_cycles"
min    = 15.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 7.0

# Outline: the base block's, so that the derivative takes its slot
# 52% utilization of the frozen RTL's synthesized area (1,183,352 um2) in a
# 1.4:1 die gives 1809.86 x 1292.76 um.

[[goal]]
figure = "die_area_um2"
max    = 2339715.0

# Power of the workload at the typical corner
# The base block takes 85.0 mW, 53.2 mW of it in the macros; reading word 1
# only where word 0 matches is estimated at 63 to 68 mW.

[[goal]]
figure = "power_mw"
max    = 70.0
