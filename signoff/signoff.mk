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
             scan-shift=$(SCAN_SHIFT_TARGET) four-state=$(FOUR_STATE_TARGET) fill-margin=fill-margin \
             spares=spares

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
FILL_SDC_ARGS   ?= $(foreach mode,$(FILL_MODES),--sdc $(mode) $(ROOT)/constraints/ipsg_$(mode).sdc)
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
	    $(FILL_SDC_ARGS) \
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
# Spare cells
# ----------------------------------------------------------------------------

# The specification's spare cells: the cell of each role, the clusters and
# their mix, the three banks, the tie cells' fanout limit, the reach along
# routable paths and the largest share of the core
SPARE_PLAN = --prefix spare_ \
             --cells flop=sg13g2_sdfrbpq_1 mux=sg13g2_mux2_1 nand=sg13g2_nand2_1 nor=sg13g2_nor2_1 \
                     aoi=sg13g2_a21oi_1 oai=sg13g2_o21ai_1 xor=sg13g2_xor2_1 inv=sg13g2_inv_1 \
                     delay=sg13g2_dlygate4sd3_1 \
             --clusters 70 --cluster-mix flop=1 mux=1 nand=1 nor=1 aoi=1 oai=1 xor=1 inv=2 delay=1 \
             --bank compare  flop=13 mux=30 nand=27 nor=20 aoi=12 oai=4 xor=2 inv=45 delay=4 \
             --bank register flop=2 mux=4 nand=8 nor=8 aoi=10 oai=2 xor=2 inv=16 delay=4 \
             --bank verdict  flop=2 mux=4 nand=8 nor=8 aoi=6 oai=6 xor=2 inv=16 delay=4 \
             --tie-low sg13g2_tielo/L_LO --tie-high sg13g2_tiehi/L_HI --fanout 8 \
             --reach 150 --halo 2.0 --area-limit 1.0 --clock clk --chain-count 8
SPARE_LAYOUT  ?= $(LAYOUT)
SPARE_CHAINS  ?= $(firstword $(wildcard $(PNR_DIR)/$(LAYOUT_STAGE)_scan_chains.txt) $(PNR_DIR)/scan_chains.txt)
SPARE_CHECK    = $(PYTHON) $(ROOT)/scripts/spare_check.py --lef $(LEF_FILES) $(SPARE_PLAN)
SPARE_BAD_DIR ?= $(BUILD)/spares_bad

spares:
	$(SPARE_CHECK) --def $(SPARE_LAYOUT).def --chains $(SPARE_CHAINS)

# Broken copies of the layout: the first spare flop's clock pin on the net
# of a clock gate, and every cell of cluster 1 taken out
define SPARE_BREAK_SCRIPT
import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()
start = text.index("\nNETS ")
head = text[:start]
nets = re.split(r"(?=\n    - )", text[start:])
if kind == "clock":
    flop = re.search(r"^    - (spare_\w+_flop\d+) ", head, re.M).group(1)
    pin = " ( %s CLK )" % flop
    nets = [block.replace(pin, "") for block in nets]
    gated = next(index for index, block in enumerate(nets) if re.search(r"\( \S+ GCLK \)", block))
    nets[gated] = re.sub(r"(\( \S+ GCLK \))", r"\1" + pin, nets[gated], count=1)
else:
    head = re.sub(r"^    - spare_cluster1_\S+ .*?;\n", "", head, flags=re.M | re.S)
    nets = [re.sub(r" \( spare_cluster1_\S+ \S+ \)", "", block) for block in nets]
open(target, "w").write(head + "".join(nets))
endef
export SPARE_BREAK_SCRIPT

spares-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	python3 -c "$$SPARE_BREAK_SCRIPT" clock $(SPARE_LAYOUT).def $(SPARE_BAD_DIR)/gated_clock.def
	python3 -c "$$SPARE_BREAK_SCRIPT" cluster $(SPARE_LAYOUT).def $(SPARE_BAD_DIR)/missing_cluster.def
	@! $(SPARE_CHECK) --def $(SPARE_BAD_DIR)/gated_clock.def --chains $(SPARE_CHAINS) > $(SPARE_BAD_DIR)/gated_clock.log
	@grep "^FAIL" $(SPARE_BAD_DIR)/gated_clock.log | sed "s/^/gated clock: /"
	@grep -q "^FAIL  spare clocks .* is clocked from .*, driven by " $(SPARE_BAD_DIR)/gated_clock.log \
	    || { echo "no failure on the gated clock"; exit 1; }
	@! $(SPARE_CHECK) --def $(SPARE_BAD_DIR)/missing_cluster.def --chains $(SPARE_CHAINS) \
	    > $(SPARE_BAD_DIR)/missing_cluster.log
	@grep "^FAIL" $(SPARE_BAD_DIR)/missing_cluster.log | sed "s/^/missing cluster: /"
	@grep -q "^FAIL  spare clusters .*69 clusters, not 70" $(SPARE_BAD_DIR)/missing_cluster.log \
	    || { echo "no failure on the missing cluster"; exit 1; }
	@echo "the spare check failed on the gated clock and on the missing cluster, as it should"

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

.PHONY: signoff signoff-build clock-routed fill-margin fill-margin-bad spares spares-bad
