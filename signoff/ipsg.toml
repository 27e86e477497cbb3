# ============================================================================
# ipsg.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/ipsg.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/ipsg.synth.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/ipsg.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/ipsg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ipsg_shift.sdc"]

# Macros

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"
