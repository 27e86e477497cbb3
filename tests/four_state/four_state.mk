# ============================================================================
# four_state.mk : four-state reset simulation of the RTL and netlist
# ============================================================================

FOUR_STATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef sim_netlist
include $(FOUR_STATE_ROOT)/tools/sim.mk
endif

PNR_DIR            ?= $(FOUR_STATE_ROOT)/build/pnr
FOUR_STATE_NETLIST ?= $(PNR_DIR)/ipsg.placed.v
FOUR_STATE_BUILD   ?= $(FOUR_STATE_ROOT)/build/scan_sim
FOUR_STATE_TIMEOUT ?= 900
FOUR_STATE_DESIGN  := $(FOUR_STATE_ROOT)/design.json
FOUR_STATE_BENCH   := $(FOUR_STATE_ROOT)/tests/four_state/four_state_tb.sv
FOUR_STATE_PREPARE  = python3 $(FOUR_STATE_ROOT)/tests/four_state/four_state.py \
                      --bench $(FOUR_STATE_BENCH) --models $(SIM_MODELS)

$(PNR_DIR)/ipsg.placed.v: $(PNR_DIR)/detail.odb

# One run: $(call four_state_run,FOLDER,SIMULATION FUNCTION,PREPARE OPTIONS).
# The status of the simulator is left in FOLDER/status.
define four_state_run
	@rm -rf $(1) && mkdir -p $(1)
	$(FOUR_STATE_PREPARE) --out $(1) $(3)
	@start=$$(date +%s); \
	cd $(1) && timeout $(FOUR_STATE_TIMEOUT) $(call $(2),files.f,four_state_tb) > sim.log 2>&1; \
	echo $$? > status; \
	head -n 12 sim.log; \
	echo "simulation: $$(( $$(date +%s) - start )) s"
endef

four_state_passed = test "$$(cat $(1)/status)" = 0 && grep -q "^FOUR-STATE PASS" $(1)/sim.log \
                    || { echo "four-state: FAIL, see $(1)/sim.log"; exit 1; }

# ----------------------------------------------------------------------------
# RTL and placed netlist
# ----------------------------------------------------------------------------

four-state-rtl:
	$(call four_state_run,$(FOUR_STATE_BUILD)/four_state_rtl,sim_rtl,--design $(FOUR_STATE_DESIGN))
	@$(call four_state_passed,$(FOUR_STATE_BUILD)/four_state_rtl)

four-state-placed: $(FOUR_STATE_NETLIST)
	$(call four_state_run,$(FOUR_STATE_BUILD)/four_state_placed,sim_netlist,--netlist $(FOUR_STATE_NETLIST))
	@$(call four_state_passed,$(FOUR_STATE_BUILD)/four_state_placed)

four-state: four-state-rtl four-state-placed

# ----------------------------------------------------------------------------
# A copy of the RTL without the slot counter's reset must fail
# ----------------------------------------------------------------------------

FOUR_STATE_BAD := $(FOUR_STATE_BUILD)/four_state_no_slot_reset

four-state-bad:
	$(call four_state_run,$(FOUR_STATE_BAD),sim_rtl,--design $(FOUR_STATE_DESIGN) \
	    --drop-reset rtl/ipsg_engine.sv:slot_count)
	@test "$$(cat $(FOUR_STATE_BAD)/status)" = 1 \
	    && grep -q "key_ready is unknown" $(FOUR_STATE_BAD)/sim.log \
	    && grep -q "FOUR-STATE FAIL" $(FOUR_STATE_BAD)/sim.log \
	    || { echo "four-state: the missing reset was not found"; exit 1; }
	@echo "four-state: the RTL without the slot counter's reset failed, as it should"

.PHONY: four-state four-state-rtl four-state-placed four-state-bad
