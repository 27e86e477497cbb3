# ============================================================================
# ipsg_flow.sdc : functional constraints of the layout flow
# ============================================================================

# scan_en and test_mode stay free here, unlike in ipsg_func.sdc, so that the
# layout repairs hold on the scan shift paths too.
source [file join [file dirname [info script]] ipsg_func_clocks.sdc]
source [file join [file dirname [info script]] ipsg_func_budgets.sdc]
