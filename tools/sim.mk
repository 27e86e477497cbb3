# ============================================================================
# sim.mk : simulator commands of the scan and four-state benches
# ============================================================================

SIM_THREADS ?= 4
SIM_SEED    ?= 1

# The SRAM models take their functional branch with FUNCTIONAL defined.
SIM_OPTIONS  = --seed $(SIM_SEED) --threads $(SIM_THREADS) +define+FUNCTIONAL

# Four-state run of a file list with RTL: $(call sim_rtl,FILE_LIST,TOP[,INCLUDE_DIR])
sim_rtl = $(SIM) sim -f $(1) --top $(2) $(SIM_OPTIONS) $(if $(3),+incdir+$(3))

# The same for a netlist, with the cell models' timing paths and checks off:
# $(call sim_netlist,FILE_LIST,TOP[,INCLUDE_DIR])
sim_netlist = $(call sim_rtl,$(1),$(2),$(3)) -nospecify

# Kit models read by the simulator, in place
SIM_MACRO  ?= RM_IHPSG13_1P_256x64_c2_bm_bist
SIM_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SIM_KIT)/sg13g2_sram/verilog/$(SIM_MACRO).v
