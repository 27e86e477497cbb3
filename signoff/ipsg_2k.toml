# ============================================================================
# ipsg_2k.toml : sign-off configuration of the 2,048-binding derivative
# ============================================================================

# The design is the monitor revision's patched copy with the derivative's
# patches on top, which 2k/2k.mk builds, synthesized whole at 7.14 ns and
# laid out on the derivative's own floorplan.

include = "signoff/ipsg_2k.limits.toml"
design  = "$copy/design.json"

# Layouts, moved by -D for a run in another build folder
[vars]
copy   = "build/ipsg_2k"
synth  = "$copy/synth/ipsg.synth.v"
layout = "build/pnr_2k/eco"

[files]
synth = "$synth"
def   = "$layout.def"
gds   = "$layout.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/ipsg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ipsg_shift.sdc"]

# Macros

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# Macro pins
# The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, which
# no load can meet. Each read-data register sits beside its pin, so the
# real load is one flop input and a short wire.

[[timing.macro_pin]]
name   = ["*.u_macro/A_DOUT*"]
reason = "the macro's Liberty limits A_DOUT to 6.4e-14 pF, a unit slip that no load meets"

# ============================================================================
# Crossings
# ============================================================================

# Resets
# In shift mode test_mode bypasses both synchronizers and the tester drives
# every reset pin, so the reset scheme holds in functional mode alone.

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
modes  = ["func"]
reason = "register port reset, asserted asynchronously and released through its own two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester drives rst_n and reg_rst_n as inputs timed against clk and reg_clk"

# Handshake levels

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level"]
to     = ["u_reg_port.u_request_sync.stage1"]
reason = "request level of the four-phase handshake, from reg_clk into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.core_ack_n"]
to     = ["u_reg_port.u_ack_sync.stage1"]
reason = "acknowledge level of the core, active low, from clk into a two-flop synchronizer on reg_clk"

# Held request and read data

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
to     = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "held without reset while the request level is high, and captured on clk through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.read_data"]
to     = ["u_reg_port.reg_rdata"]
reason = "held without reset from one access to the next, and loaded on reg_clk through a clock gate enabled by the synchronized acknowledge"

# ============================================================================
# Power
# ============================================================================

# The chip joins its own TopMetal2 straps to the TopMetal1 straps of the
# block. No chip plan is given yet, so each strap is fed at its south and
# north ends only, as the specification's drop estimate assumes.
# Straps of VDD lie at x = 61.48 + 75.6 k um (k = 0 to 27), straps of VSS
# at x = 23.68 + 75.6 k um (k = 0 to 27), from y = 10.7 to 1508.9 um.

[power]
sources.VDD = [
    ["TopMetal1",    61.48,   12.0], ["TopMetal1",    61.48, 1507.0],
    ["TopMetal1",   137.08,   12.0], ["TopMetal1",   137.08, 1507.0],
    ["TopMetal1",   212.68,   12.0], ["TopMetal1",   212.68, 1507.0],
    ["TopMetal1",   288.28,   12.0], ["TopMetal1",   288.28, 1507.0],
    ["TopMetal1",   363.88,   12.0], ["TopMetal1",   363.88, 1507.0],
    ["TopMetal1",   439.48,   12.0], ["TopMetal1",   439.48, 1507.0],
    ["TopMetal1",   515.08,   12.0], ["TopMetal1",   515.08, 1507.0],
    ["TopMetal1",   590.68,   12.0], ["TopMetal1",   590.68, 1507.0],
    ["TopMetal1",   666.28,   12.0], ["TopMetal1",   666.28, 1507.0],
    ["TopMetal1",   741.88,   12.0], ["TopMetal1",   741.88, 1507.0],
    ["TopMetal1",   817.48,   12.0], ["TopMetal1",   817.48, 1507.0],
    ["TopMetal1",   893.08,   12.0], ["TopMetal1",   893.08, 1507.0],
    ["TopMetal1",   968.68,   12.0], ["TopMetal1",   968.68, 1507.0],
    ["TopMetal1",  1044.28,   12.0], ["TopMetal1",  1044.28, 1507.0],
    ["TopMetal1",  1119.88,   12.0], ["TopMetal1",  1119.88, 1507.0],
    ["TopMetal1",  1195.48,   12.0], ["TopMetal1",  1195.48, 1507.0],
    ["TopMetal1",  1271.08,   12.0], ["TopMetal1",  1271.08, 1507.0],
    ["TopMetal1",  1346.68,   12.0], ["TopMetal1",  1346.68, 1507.0],
    ["TopMetal1",  1422.28,   12.0], ["TopMetal1",  1422.28, 1507.0],
    ["TopMetal1",  1497.88,   12.0], ["TopMetal1",  1497.88, 1507.0],
    ["TopMetal1",  1573.48,   12.0], ["TopMetal1",  1573.48, 1507.0],
    ["TopMetal1",  1649.08,   12.0], ["TopMetal1",  1649.08, 1507.0],
    ["TopMetal1",  1724.68,   12.0], ["TopMetal1",  1724.68, 1507.0],
    ["TopMetal1",  1800.28,   12.0], ["TopMetal1",  1800.28, 1507.0],
    ["TopMetal1",  1875.88,   12.0], ["TopMetal1",  1875.88, 1507.0],
    ["TopMetal1",  1951.48,   12.0], ["TopMetal1",  1951.48, 1507.0],
    ["TopMetal1",  2027.08,   12.0], ["TopMetal1",  2027.08, 1507.0],
    ["TopMetal1",  2102.68,   12.0], ["TopMetal1",  2102.68, 1507.0]
]
sources.VSS = [
    ["TopMetal1",    23.68,   12.0], ["TopMetal1",    23.68, 1507.0],
    ["TopMetal1",    99.28,   12.0], ["TopMetal1",    99.28, 1507.0],
    ["TopMetal1",   174.88,   12.0], ["TopMetal1",   174.88, 1507.0],
    ["TopMetal1",   250.48,   12.0], ["TopMetal1",   250.48, 1507.0],
    ["TopMetal1",   326.08,   12.0], ["TopMetal1",   326.08, 1507.0],
    ["TopMetal1",   401.68,   12.0], ["TopMetal1",   401.68, 1507.0],
    ["TopMetal1",   477.28,   12.0], ["TopMetal1",   477.28, 1507.0],
    ["TopMetal1",   552.88,   12.0], ["TopMetal1",   552.88, 1507.0],
    ["TopMetal1",   628.48,   12.0], ["TopMetal1",   628.48, 1507.0],
    ["TopMetal1",   704.08,   12.0], ["TopMetal1",   704.08, 1507.0],
    ["TopMetal1",   779.68,   12.0], ["TopMetal1",   779.68, 1507.0],
    ["TopMetal1",   855.28,   12.0], ["TopMetal1",   855.28, 1507.0],
    ["TopMetal1",   930.88,   12.0], ["TopMetal1",   930.88, 1507.0],
    ["TopMetal1",  1006.48,   12.0], ["TopMetal1",  1006.48, 1507.0],
    ["TopMetal1",  1082.08,   12.0], ["TopMetal1",  1082.08, 1507.0],
    ["TopMetal1",  1157.68,   12.0], ["TopMetal1",  1157.68, 1507.0],
    ["TopMetal1",  1233.28,   12.0], ["TopMetal1",  1233.28, 1507.0],
    ["TopMetal1",  1308.88,   12.0], ["TopMetal1",  1308.88, 1507.0],
    ["TopMetal1",  1384.48,   12.0], ["TopMetal1",  1384.48, 1507.0],
    ["TopMetal1",  1460.08,   12.0], ["TopMetal1",  1460.08, 1507.0],
    ["TopMetal1",  1535.68,   12.0], ["TopMetal1",  1535.68, 1507.0],
    ["TopMetal1",  1611.28,   12.0], ["TopMetal1",  1611.28, 1507.0],
    ["TopMetal1",  1686.88,   12.0], ["TopMetal1",  1686.88, 1507.0],
    ["TopMetal1",  1762.48,   12.0], ["TopMetal1",  1762.48, 1507.0],
    ["TopMetal1",  1838.08,   12.0], ["TopMetal1",  1838.08, 1507.0],
    ["TopMetal1",  1913.68,   12.0], ["TopMetal1",  1913.68, 1507.0],
    ["TopMetal1",  1989.28,   12.0], ["TopMetal1",  1989.28, 1507.0],
    ["TopMetal1",  2064.88,   12.0], ["TopMetal1",  2064.88, 1507.0]
]
