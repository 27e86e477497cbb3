# ============================================================================
# ipsg_eco.toml : sign-off configuration of the fail-closed parity revision
# ============================================================================

# The design is the patched copy that eco/eco.mk builds from the base
# revision's sources.

include = "signoff/ipsg.limits.toml"
design  = "build/eco/design.json"

# Macros

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"
