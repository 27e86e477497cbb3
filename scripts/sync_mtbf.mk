# ============================================================================
# sync_mtbf.mk : synchronizer metastability and MTBF
# ============================================================================

# It runs outside CI and make signoff, in about three minutes on three threads.
SYNC_MTBF_DIR     ?= $(or $(BUILD),build)/sync_mtbf
SYNC_MTBF_BAD_DIR ?= $(or $(BUILD),build)/sync_mtbf_bad
SYNC_MTBF_JOBS    ?= 3
SYNC_MTBF_RUN      = python3 scripts/sync_mtbf.py

sync-mtbf:
	@rm -rf $(SYNC_MTBF_DIR) && mkdir -p $(SYNC_MTBF_DIR)
	@set -o pipefail; $(SYNC_MTBF_RUN) --jobs $(SYNC_MTBF_JOBS) --out $(SYNC_MTBF_DIR) 2>&1 \
	    | tee $(SYNC_MTBF_DIR)/sync_mtbf.log

# ----------------------------------------------------------------------------
# Bad inputs must stop the run with their own message
# ----------------------------------------------------------------------------
# cell:    a flop that the PDK does not have
# models:  a model section that the simulator cannot load
# path:    no simulator on the path

# One case: $(call sync_mtbf_bad,NAME,OPTIONS,MESSAGE,ENVIRONMENT)
define sync_mtbf_bad
	@rm -rf $(SYNC_MTBF_BAD_DIR)/$(1) && mkdir -p $(SYNC_MTBF_BAD_DIR)/$(1)
	@! $(4) $(SYNC_MTBF_RUN) --out $(SYNC_MTBF_BAD_DIR)/$(1) $(2) > $(SYNC_MTBF_BAD_DIR)/$(1).log 2>&1 \
	    || { cat $(SYNC_MTBF_BAD_DIR)/$(1).log; echo "sync mtbf: the $(1) case passed"; exit 1; }
	@grep "^sync mtbf: FAIL" $(SYNC_MTBF_BAD_DIR)/$(1).log
	@grep -q "^sync mtbf: FAIL: $(3)" $(SYNC_MTBF_BAD_DIR)/$(1).log \
	    || { echo "sync mtbf: the $(1) case failed for another reason"; exit 1; }
endef

sync-mtbf-bad:
	$(call sync_mtbf_bad,cell,--cell sg13g2_sdfrbpq_9,sg13g2_sdfrbpq_9 is not in the PDK's cell netlist,)
	$(call sync_mtbf_bad,models,--corners slow --models mos_xx,simulation slow_[a-z]*_round0 failed,)
	$(call sync_mtbf_bad,path,--corners slow,ngspice not found,env PATH=/usr/bin:/bin)
	@echo "sync mtbf: every bad input failed, as it should"

.PHONY: sync-mtbf sync-mtbf-bad
