# ============================================================================
# bench_periods.mk : testbench of every revision at several core periods
# ============================================================================

# Each period gets its own copy of the sources, in which only the period of
# clk in design.json differs. reg_clk stays at 20 ns. The three revisions of
# a copy run side by side. It runs outside CI and make signoff.
PERIODS         ?= 7.14 6.4 7.0 6.67 6.25 6.0
PERIODS_JOBS    ?= 3
PERIODS_THREADS ?= 2
PERIODS_DIR     ?= build/periods

bench-periods:
	python3 scripts/bench_periods.py --periods $(PERIODS) --jobs $(PERIODS_JOBS) --threads $(PERIODS_THREADS) \
	    --out $(PERIODS_DIR)

# The release trial as it was, repeating its access one common period after
# the release, must fail at 6.4 ns, where that period (160 ns) ends before
# the first access. It passes at 7.14 ns, where the period is 7,140 ns.
PERIODS_BAD_DIR ?= build/periods_bad

bench-periods-bad:
	@mkdir -p $(PERIODS_BAD_DIR)
	@! python3 scripts/bench_periods.py --periods 7.14 6.4 --revisions base --jobs 2 --threads $(PERIODS_THREADS) \
	    --patch tests/faults/release_one_common_period.patch --out $(PERIODS_BAD_DIR) > $(PERIODS_BAD_DIR)/periods.log 2>&1 \
	    || { cat $(PERIODS_BAD_DIR)/periods.log; echo "bench periods: the old release trial passed"; exit 1; }
	@grep "^7.14 ns \|^6.4 ns \|^bench periods:" $(PERIODS_BAD_DIR)/periods.log
	@grep -q "^7.14 ns  *PASS" $(PERIODS_BAD_DIR)/periods.log \
	    && grep -q "^6.4 ns base: test=reg_reset,seed=6: CHECK FAIL .*not at the repeat" $(PERIODS_BAD_DIR)/periods.log \
	    || { echo "bench periods: the old release trial did not fail at 6.4 ns alone"; exit 1; }
	@echo "bench periods: the old release trial failed at 6.4 ns, as it should"

.PHONY: bench-periods bench-periods-bad
