# ============================================================================
# Makefile : build, checks and sign-off of the ipsg block
# ============================================================================

SHELL := /bin/bash
BUILD := $(abspath build)

include tools/flow.mk
include flow/flow.mk
include signoff/analysis.mk

SCAN_SHIFT_TARGET := scan-shift
FOUR_STATE_TARGET := four-state
include signoff/signoff.mk
include signoff/handoff.mk
include model/model.mk
include tests/scan/scan.mk
include tests/four_state/four_state.mk
include eco/eco.mk
include eco/monitor/monitor.mk
include tb/bench_periods.mk
include grade/grade.mk
include tall/tall.mk
include 2k/2k.mk
include scripts/sync_mtbf.mk

SIGNOFF ?= signoff
CONFIG  := signoff/ipsg.toml

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Testbench runs on the RTL, as sign-off runs them
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Testbench, coverage and mutants
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Mutant check of the three revisions in sign-off's draw (seed 0 here) and
# nine more, each draw in its own copy of the sources and its own output
# folder, three side by side. It runs outside CI and make signoff.
DRAW_SEEDS   ?= 0 1 2 3 4 5 6 7 8 9
DRAW_JOBS    ?= 3
DRAW_THREADS ?= 4
DRAW_DIR     ?= build/draws

mutant-draws:
	python3 scripts/mutant_draws.py --seeds $(DRAW_SEEDS) --jobs $(DRAW_JOBS) --threads $(DRAW_THREADS) --out $(DRAW_DIR)

# Expected results of the testbench from the reference model
STASH_DEPTH := 11

cases:
	python3 model/make_cases.py --stash-depth $(STASH_DEPTH) --seed 1

# The committed cases are the generator's, and the model agrees with a plain list of bindings
cases-check:
	python3 model/make_cases.py --self-check
	rm -rf $(BUILD)/cases
	python3 model/make_cases.py --stash-depth $(STASH_DEPTH) --seed 1 --output $(BUILD)/cases > /dev/null
	diff -r $(BUILD)/cases tests/cases/depth$(STASH_DEPTH)

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------

# Constraints and taps of the placed layout
early: $(PNR_DIR)/detail.odb
	$(SIGNOFF) run $(CONFIG) --early $(PNR_DIR)/detail.def --out build/signoff/early

placed: $(PNR_DIR)/detail.odb pnr-check pnr-check-bad

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: cases-check function placed equiv early scan-shift scan-shift-bad four-state four-state-bad eco-function \
    monitor-function grade-early tall-early wire-order-bad 2k-cases 2k-cases-256 2k-ranks-bad 2k-function 2k-early
	@echo "ci: $(words $^) passed, 0 failed"

.PHONY: bench function mutant-draws cases cases-check early placed ci
