# ============================================================================
# function.mk : cases, model figures and function checks of ipsg_2k
# ============================================================================

# The released runs carry the derivative's own cases after their steps,
# because the bench already holds the twelve runs that sign-off allows:
#   capacity     one port and /24 filled to its limit, a fill to the first refusal
#   review       bindings whose two buckets differ in bit 8 alone, moved as victims
#   core_reset   bucket 511 of every way, cleared by a core reset
#   near_miss    buckets 0x000, 0x0FF, 0x100 and 0x1FF of every way, read back
#   fail_closed  PARITY_STATUS of way 1 bucket 300 and way 3 bucket 511, repaired
# Runs listed here ("+test=NAME +seed=N", comma-separated) join the twelve.
2K_TESTS :=

2K_MODEL_DIR        ?= build/2k_model
2K_SEED             := 1
2K_FILLS            ?= 400
2K_FUNCTION_THREADS ?= 4

# ----------------------------------------------------------------------------
# Model and case generator
# ----------------------------------------------------------------------------

# The monitor revision's model and generator with the derivative's patch
2k-model:
	$(MAKE) --no-print-directory monitor-copy MONITOR_DIR=$(2K_MODEL_DIR)/copy
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(2K_MODEL_DIR)/copy < 2k/model.patch

# The generator checks the hashes' ranks and loading before it writes a case
2k-cases: 2k-model
	rm -rf $(2K_MODEL_DIR)/512
	python3 $(2K_MODEL_DIR)/copy/model/make_cases.py --buckets 512 --self-check
	python3 $(2K_MODEL_DIR)/copy/model/make_cases.py --buckets 512 --seed $(2K_SEED) \
	    --output $(2K_MODEL_DIR)/512/depth11
	diff -r $(2K_MODEL_DIR)/512 $(2K_CASES)
	@echo "the cases in $(2K_CASES) are the generator's at 512 buckets"

# At 256 buckets the patched generator must write the monitor revision's cases
2k-cases-256: 2k-model
	$(MAKE) --no-print-directory monitor-cases MONITOR_DIR=$(2K_MODEL_DIR)/monitor
	rm -rf $(2K_MODEL_DIR)/256
	python3 $(2K_MODEL_DIR)/copy/model/make_cases.py --buckets 256 --seed 1 --output $(2K_MODEL_DIR)/256
	diff -r $(2K_MODEL_DIR)/monitor/tests/cases/depth11 $(2K_MODEL_DIR)/256
	@echo "the generator at 256 buckets wrote the monitor revision's cases byte for byte"

2k-usable-load: 2k-model
	python3 $(2K_MODEL_DIR)/copy/model/make_cases.py --usable-load $(2K_FILLS) --seed $(2K_SEED)

.PHONY: 2k-model 2k-cases 2k-cases-256 2k-usable-load

# ----------------------------------------------------------------------------
# Hash check on a dependent row
# ----------------------------------------------------------------------------

# With h0's ninth row the sum of the other eight, half the buckets of ways 0
# and 1 are never addressed. The generator must stop on the ranks and on the
# empty buckets.
2k-ranks-dependent: 2k-model
	rm -rf $(2K_MODEL_DIR)/dependent
	python3 $(2K_MODEL_DIR)/copy/model/make_cases.py --buckets 512 --dependent-row \
	    --output $(2K_MODEL_DIR)/dependent

2k-ranks-bad:
	@mkdir -p $(2K_MODEL_DIR)
	@! $(MAKE) --no-print-directory 2k-ranks-dependent > $(2K_MODEL_DIR)/ranks_bad.log 2>&1
	@grep "^hash check FAIL" $(2K_MODEL_DIR)/ranks_bad.log | sed "s/^/dependent row: /"
	@grep -q "^hash check FAIL: h0 has rank 8" $(2K_MODEL_DIR)/ranks_bad.log \
	    && grep -q "^hash check FAIL: the pair has rank 17" $(2K_MODEL_DIR)/ranks_bad.log \
	    && grep -q "^hash check FAIL: h0 leaves .* buckets empty" $(2K_MODEL_DIR)/ranks_bad.log \
	    || { echo "the hash check did not fail on the dependent row"; exit 1; }
	@test ! -e $(2K_MODEL_DIR)/dependent || { echo "cases were written with a dependent row"; exit 1; }
	@echo "the hash check failed on the dependent ninth row, as it should"

.PHONY: 2k-ranks-dependent 2k-ranks-bad

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

2k-function: 2k-copy
	$(SIGNOFF) run $(2K_CONFIG) -D copy=$(2K_DIR) --only design,bench,coverage,mutants \
	    -j $(2K_FUNCTION_THREADS) --out $(2K_DIR)/function

.PHONY: 2k-function
