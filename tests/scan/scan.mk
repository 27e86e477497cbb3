# ============================================================================
# scan.mk : scan shift simulation of the placed netlist
# ============================================================================

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef sim_netlist
include $(SCAN_ROOT)/tools/sim.mk
endif

PNR_DIR      ?= $(SCAN_ROOT)/build/pnr
SCAN_NETLIST ?= $(PNR_DIR)/ipsg.placed.v
SCAN_CHAINS  ?= $(PNR_DIR)/scan_chains.txt
SCAN_BUILD   ?= $(SCAN_ROOT)/build/scan_sim
SCAN_TIMEOUT ?= 900
SCAN_BENCH   := $(SCAN_ROOT)/tests/scan/scan_shift_tb.sv
SCAN_PREPARE  = python3 $(SCAN_ROOT)/tests/scan/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
                --bench $(SCAN_BENCH) --models $(SIM_MODELS)

# The layout writes the netlist after legalization and the chain list at stitching
$(PNR_DIR)/ipsg.placed.v: $(PNR_DIR)/detail.odb
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/stitch.odb

# ----------------------------------------------------------------------------
# Shift through every chain
# ----------------------------------------------------------------------------

# One run: $(call scan_run,FOLDER,PREPARE OPTIONS). The status of the
# simulator is left in FOLDER/status.
define scan_run
	@rm -rf $(1) && mkdir -p $(1)
	$(SCAN_PREPARE) --out $(1) $(2)
	@start=$$(date +%s); \
	cd $(1) && timeout $(SCAN_TIMEOUT) $(call sim_netlist,files.f,scan_shift_tb,$(1)) > sim.log 2>&1; \
	echo $$? > status; \
	grep -v "^\s*$$" sim.log | tail -n 16; \
	echo "simulation: $$(( $$(date +%s) - start )) s"
endef

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_run,$(SCAN_BUILD)/shift,)
	@test "$$(cat $(SCAN_BUILD)/shift/status)" = 0 && grep -q "^SCAN PASS" $(SCAN_BUILD)/shift/sim.log \
	    || { echo "scan shift: FAIL, see $(SCAN_BUILD)/shift/sim.log"; exit 1; }

# ----------------------------------------------------------------------------
# The same run on faulty copies of the netlist must fail
# ----------------------------------------------------------------------------
# swap:    the scan inputs of two flops of chain 3 are exchanged, so the chain
#          is short and its output comes early
# reorder: two flops of chain 3 exchange places, so only the flops' contents
#          against the chain list show the fault

scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_run,$(SCAN_BUILD)/swap,--fault swap --fault-chain 3)
	@test "$$(cat $(SCAN_BUILD)/swap/status)" = 1 \
	    && grep -q "^chain 3: .* bits out differ" $(SCAN_BUILD)/swap/sim.log \
	    && grep -q "SCAN FAIL: 1 of 9 chains" $(SCAN_BUILD)/swap/sim.log \
	    || { echo "scan shift: the swapped links of chain 3 were not found"; exit 1; }
	$(call scan_run,$(SCAN_BUILD)/reorder,--fault reorder --fault-chain 3)
	@test "$$(cat $(SCAN_BUILD)/reorder/status)" = 1 \
	    && grep -q "^chain 3: 2 flops hold another position's bit" $(SCAN_BUILD)/reorder/sim.log \
	    && ! grep -q "bits out differ" $(SCAN_BUILD)/reorder/sim.log \
	    && grep -q "SCAN FAIL: 1 of 9 chains" $(SCAN_BUILD)/reorder/sim.log \
	    || { echo "scan shift: the exchanged flops of chain 3 were not found"; exit 1; }
	@echo "scan shift: both faulty netlists failed, as they should"

.PHONY: scan-shift scan-shift-bad
