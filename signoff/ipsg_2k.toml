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
