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
             scan-shift=$(SCAN_SHIFT_TARGET) four-state=$(FOUR_STATE_TARGET)

# Clock over every clk sink of the signed-off layout, timed with the
# parasitics that the sign-off run extracted
SIGNOFF_PARASITICS ?= build/signoff/ipsg/parasitics

clock-routed:
	$(MAKE) --no-print-directory pnr-clock CLOCK_STAGE=$(LAYOUT_STAGE) CLOCK_SPEF_DIR=$(abspath $(SIGNOFF_PARASITICS))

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

.PHONY: signoff signoff-build clock-routed
