# ============================================================================
# signoff.mk : whole sign-off run and the project's own checks
# ============================================================================

# Needs the layout flow's make include (PNR_DIR, THREADS, the kit's views and
# pnr_script) to be included first.

SIGNOFF        ?= signoff
SIGNOFF_CONFIG ?= signoff/ipsg.toml
SIGNOFF_LOGS   ?= build/signoff/logs
PENDING        ?= signoff/pending
# --record after a change that moves the main figures
SIGNOFF_FLAGS  ?=

# ----------------------------------------------------------------------------
# Layout under sign-off
# ----------------------------------------------------------------------------

# LAYOUT_FINAL is the target of the flow's last stage, and LAYOUT the path of
# the database, DEF and GDS that it writes, without the extension.
LAYOUT_FINAL ?= pnr-gds pnr-pin-order
LAYOUT       ?= $(patsubst $(ROOT)/%,%,$(PNR_DIR))/$(LAYOUT_STAGE)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Each entry is KEY=TARGET. The key is the one that the pending list uses.
SCAN_SHIFT_TARGET ?=
FOUR_STATE_TARGET ?=
OWN_CHECKS = pnr-check=pnr-check pnr-clock=clock-routed \
             scan-shift=$(SCAN_SHIFT_TARGET) four-state=$(FOUR_STATE_TARGET) fill-margin=fill-margin

# Clock over every clk sink of the signed-off layout, timed with the
# parasitics that the sign-off run extracted
SIGNOFF_PARASITICS ?= build/signoff/ipsg/parasitics

clock-routed:
	$(MAKE) --no-print-directory pnr-clock CLOCK_STAGE=$(LAYOUT_STAGE) CLOCK_SPEF_DIR=$(abspath $(SIGNOFF_PARASITICS))

# ----------------------------------------------------------------------------
# Fill allowance
# ----------------------------------------------------------------------------

# The chip's fill raises the capacitance of the block's wires. Setup, hold
# and the clock limits must hold with the capacitance of every wire, to
# ground and coupling, raised by FILL_ALLOWANCE percent over the parasitics
# that sign-off extracted. It is the allowance that the layout closes to.
FILL_ALLOWANCE  ?= $(FILL_CAP_ALLOWANCE)
FILL_LAYOUT     ?= $(PNR_DIR)/$(LAYOUT_STAGE)
FILL_PARASITICS ?= $(SIGNOFF_PARASITICS)
FILL_CHECK_DIR  ?= build/fill_margin
FILL_MODES       = func shift
FILL_THREADS    ?= 4

FILL_FOLDER = $(abspath $(FILL_CHECK_DIR))
FILL_STAGE  = $(notdir $(FILL_LAYOUT))

# The clock report loads its database from the layout folder of the flow,
# which the work folder stands in for with a link. The -o keeps make from
# rebuilding that database through the flow's stages.
FILL_CLOCK = $(MAKE) --no-print-directory -o $(FILL_FOLDER)/layout/$(FILL_STAGE).odb pnr-clock \
             PNR_DIR=$(FILL_FOLDER)/layout CLOCK_STAGE=$(FILL_STAGE) CLOCK_SPEF_DIR=$(FILL_FOLDER) \
             THREADS=$(FILL_THREADS)

fill-margin: THREADS = $(FILL_THREADS)
fill-margin:
	$(PYTHON) $(ROOT)/scripts/fill_check.py --allowance $(FILL_ALLOWANCE) --layout $(abspath $(FILL_LAYOUT)).odb \
	    --parasitics $(abspath $(FILL_PARASITICS)) --folder $(FILL_FOLDER) \
	    $(foreach mode,$(FILL_MODES),--sdc $(mode) $(ROOT)/constraints/ipsg_$(mode).sdc) \
	    --slow-libraries $(SLOW_LIB_FILES) --fast-libraries $(FAST_LIB_FILES) \
	    --insertion-limit $(CLOCK_INSERTION_LIMIT) --skew-limit $(CLOCK_SKEW_LIMIT) \
	    --timer '$(call pnr_script,$(ROOT)/scripts/fill_timing.tcl)' --clock '$(FILL_CLOCK)'

# The same check must fail on the setup item at an allowance that the
# released base layout misses.
FILL_BAD_ALLOWANCE ?= 60
FILL_BAD_DIR        = $(FILL_FOLDER)_bad

fill-margin-bad:
	@mkdir -p $(FILL_BAD_DIR)
	@$(MAKE) --no-print-directory fill-margin FILL_ALLOWANCE=$(FILL_BAD_ALLOWANCE) FILL_CHECK_DIR=$(FILL_BAD_DIR)/check \
	    > $(FILL_BAD_DIR)/check.log 2>&1; \
	status=$$?; grep "^FAIL\|^      \|^fill" $(FILL_BAD_DIR)/check.log | sed "s/^/bad allowance: /"; \
	test $$status -ne 0 || { echo "the fill check passed $(FILL_BAD_ALLOWANCE)% added capacitance"; exit 1; }; \
	grep -q "^FAIL  setup func slow  *-[0-9.]* ns" $(FILL_BAD_DIR)/check.log \
	    || { echo "the fill check failed, but not on the setup of the func mode"; exit 1; }; \
	echo "the fill check failed on setup at $(FILL_BAD_ALLOWANCE)% added capacitance, as it should"

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------

# Everything from synthesis to the GDS is rebuilt first, the revisions'
# layouts included. A build that fails stops the run, because there is
# nothing to judge.
REVISION_BUILDS ?=

signoff-build:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(LAYOUT_FINAL)
	$(if $(strip $(REVISION_BUILDS)),$(MAKE) --no-print-directory $(REVISION_BUILDS))

# Every check runs, even after a failure, so that one run shows every miss.
# An own check that fails under a key of the pending list is open, not
# failed, as the sign-off command treats its own rows.
signoff: signoff-build
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/signoff.log 2>&1 || failed=1; \
	printf '%-12s %s\n' signoff "$$(tail -n 1 $(SIGNOFF_LOGS)/signoff.log)"; \
	for check in $(OWN_CHECKS); do \
	    key=$${check%%=*}; target=$${check#*=}; log=$(SIGNOFF_LOGS)/$$key.log; \
	    if [ -z "$$target" ]; then \
	        echo "no target is set for $$key" > $$log; result=FAIL; \
	    elif $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
	        result=PASS; \
	    else \
	        result=FAIL; \
	    fi; \
	    if [ $$result = FAIL ] && grep -q "^$$key[[:space:]]" $(PENDING) 2> /dev/null; then \
	        result=OPEN; \
	    fi; \
	    [ $$result = FAIL ] && failed=1; \
	    printf '%-12s %s (%s)\n' $$key $$result $$log; \
	done; \
	exit $$failed

.PHONY: signoff signoff-build clock-routed fill-margin fill-margin-bad
