# ============================================================================
# power.tcl : rails, TopMetal1 supply pins and macro straps
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage scan

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join the TopMetal1 straps, which run north to south and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
    -offset $::env(PDN_TOP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid
# Metal5 straps span each SRAM alone, so the channels keep Metal5 for signals.
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTER) -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_WIDTH) -pitch $::env(PDN_MACRO_PITCH) \
    -offset $::env(PDN_MACRO_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_stage grid
save_stage power
