# ============================================================================
# grade.mk : 156.25 MHz speed grade on the released floorplan
# ============================================================================

# The grade carries the monitor revision's function. Its copy is the monitor
# revision's patched sources with the design description's core period and
# constraints set to the grade's, synthesized whole and placed on the
# floorplan that the base netlist sizes.

GRADE_DIR      := build/grade
GRADE_CONFIG   := signoff/ipsg_156.toml
GRADE_SDC_DIR  := constraints/ipsg_156
GRADE_PERIOD    = $(shell awk '/^set core_period/ {print $$3}' $(GRADE_SDC_DIR)/period.sdc)
GRADE_PNR_DIR  ?= $(BUILD)/pnr_156
GRADE_THREADS  ?= 8
# Last stage of the feasibility pass: the trial clock tree and its repair
GRADE_STAGE    ?= cts

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

define GRADE_DESIGN_SCRIPT
import json
import sys

folder, period, sdc = sys.argv[1:4]
with open(folder + "/design.json") as handle:
    design = json.load(handle)
design["clocks"][0]["period_ns"] = float(period)
design["clocks"][0]["target_ns"] = float(period)
design["flow"]["sdc"] = [sdc]
with open(folder + "/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export GRADE_DESIGN_SCRIPT

grade-copy:
	@test -n "$(GRADE_PERIOD)" || { echo "$(GRADE_SDC_DIR)/period.sdc sets no core_period"; exit 1; }
	$(MAKE) --no-print-directory monitor MONITOR_DIR=$(GRADE_DIR)
	python3 -c "$$GRADE_DESIGN_SCRIPT" $(GRADE_DIR) $(GRADE_PERIOD) $(GRADE_SDC_DIR)/func.sdc

grade-netlist:
	$(MAKE) --no-print-directory BUILD=$(GRADE_DIR) DESIGN_JSON=$(GRADE_DIR)/design.json synth

grade-bench: grade-copy
	$(SIGNOFF) run $(GRADE_CONFIG) -D copy=$(GRADE_DIR) --only design,bench -j 4 --out $(GRADE_DIR)/so

# ----------------------------------------------------------------------------
# Layout on the released floorplan
# ----------------------------------------------------------------------------

# Cures of the feasibility pass (R29), each a step of the grade's layout:
# read registers beside their macro pins, drive 2 on the read registers and
# on every drive-1 cell of a long run or a wide fanout, and each core scan
# chain ending at its output pin (specification, section 18.5)
GRADE_CURES = PLACE_STEPS=$(FLOW_DIR)/read_registers.tcl REPAIR_STEPS=$(FLOW_DIR)/drive_sizing.tcl \
              SCAN_CHAIN_ENDS=pins

# Reach of the weakest spare gate within 5% of the grade's period
# (specification, section 18.6)
GRADE_SPARE_REACH = 133

# The die, macro places, channels and pins come from the base netlist, as
# released, and the grade's netlist is placed into them.
GRADE_LAYOUT = $(MAKE) --no-print-directory PNR_DIR=$(GRADE_PNR_DIR) \
               NETLIST=$(abspath $(GRADE_DIR)/synth/ipsg.synth.v) PLAN_NETLIST=$(abspath $(SYNTH_NETLIST)) \
               SDC_FILE=$(abspath $(GRADE_SDC_DIR)/flow.sdc) THREADS=$(GRADE_THREADS) $(GRADE_CURES) \
               SPARE_REACH=$(GRADE_SPARE_REACH)

grade-layout:
	$(MAKE) --no-print-directory synth
	$(GRADE_LAYOUT) $(GRADE_PNR_DIR)/$(GRADE_STAGE).odb

grade-gds:
	$(GRADE_LAYOUT) LAYOUT_STAGE=$(GRADE_STAGE) pnr-gds pnr-pin-order

grade-build: grade-copy grade-netlist grade-layout

# Constraints and taps of the grade's placed layout against its limits
grade-early: grade-build
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(patsubst $(ROOT)/%,%,$(GRADE_PNR_DIR))/$(GRADE_STAGE).def \
	    --out build/signoff/grade_early

.PHONY: grade-copy grade-netlist grade-bench grade-layout grade-gds grade-build grade-early

# ----------------------------------------------------------------------------
# Paths by class
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at both, in the functional mode, on the
# stage's own parasitic estimate with the fill allowance. The near band is
# 5% of the core period.
GRADE_CLASS_SHARE ?= 0.05
GRADE_CLASS_PATHS ?= 3
GRADE_CLASS_SDC   ?= $(GRADE_SDC_DIR)/func.sdc
GRADE_CLASS_RPT   ?= $(GRADE_PNR_DIR)/reports/classes_$(GRADE_STAGE).rpt

grade-classes:
	$(call need_files,$(GRADE_PNR_DIR)/$(GRADE_STAGE).odb)
	cd $(GRADE_PNR_DIR) && PNR_DIR=$(GRADE_PNR_DIR) SDC_FILE=$(abspath $(GRADE_CLASS_SDC)) \
	    CLASS_STAGE=$(GRADE_STAGE) CLASS_SHARE=$(GRADE_CLASS_SHARE) CLASS_PATHS=$(GRADE_CLASS_PATHS) \
	    CLASS_REPORT=$(abspath $(GRADE_CLASS_RPT)) THREADS=$(GRADE_THREADS) \
	    $(call pnr_script,$(ROOT)/scripts/path_classes.tcl) > $(GRADE_PNR_DIR)/logs/classes_$(GRADE_STAGE).log 2>&1 \
	    || { tail -n 20 $(GRADE_PNR_DIR)/logs/classes_$(GRADE_STAGE).log; exit 1; }
	@sed -n '1,/^near:/p' $(GRADE_CLASS_RPT)

.PHONY: grade-classes

# ----------------------------------------------------------------------------
# Trial route
# ----------------------------------------------------------------------------

# The flow's remaining stages on the grade's placement, with the timing ECO,
# timed by sign-off's slack, clock, electrical, power and drop checks, and
# by the fill check with sign-off's parasitics. None of this is a sign-off
# of the grade.
GRADE_TRIAL_OUT ?= build/signoff/grade_trial

grade-trial:
	$(MAKE) --no-print-directory grade-layout GRADE_STAGE=eco
	$(SIGNOFF) run $(GRADE_CONFIG) -D layout=$(patsubst $(ROOT)/%,%,$(GRADE_PNR_DIR))/eco \
	    --only slack,clocks,electrical,parasitics,corners,power,ir -j 6 --out $(GRADE_TRIAL_OUT)

grade-trial-fill:
	$(MAKE) --no-print-directory fill-margin PNR_DIR=$(GRADE_PNR_DIR) FILL_LAYOUT=$(GRADE_PNR_DIR)/eco \
	    FILL_PARASITICS=$(GRADE_TRIAL_OUT)/parasitics FILL_CHECK_DIR=build/grade_fill \
	    SDC_FILE=$(abspath $(GRADE_SDC_DIR)/flow.sdc) \
	    FILL_SDC_ARGS="--sdc func $(ROOT)/$(GRADE_SDC_DIR)/func.sdc --sdc shift $(ROOT)/$(GRADE_SDC_DIR)/shift.sdc"

.PHONY: grade-trial grade-trial-fill

# ----------------------------------------------------------------------------
# Whole build and own checks of the grade
# ----------------------------------------------------------------------------

# The grade is built after the base revision, whose netlist sizes its
# floorplan and whose routed layout its footprint is held to.
GRADE_LAYOUT_DIR  = $(patsubst $(ROOT)/%,%,$(GRADE_PNR_DIR))
GRADE_FINAL       = $(GRADE_PNR_DIR)/eco
GRADE_BASE_DEF   ?= $(PNR_DIR)/eco.def
GRADE_PARASITICS ?= build/signoff/ipsg_156/parasitics

grade-build-all: grade-copy grade-netlist
	$(GRADE_LAYOUT) $(GRADE_FINAL).odb
	$(MAKE) --no-print-directory grade-gds GRADE_STAGE=eco

REVISION_BUILDS += grade-build-all

grade-signoff:
	$(SIGNOFF) run $(GRADE_CONFIG) -D layout=$(GRADE_LAYOUT_DIR)/eco $(SIGNOFF_FLAGS)

# Floorplan and scan targets, and the footprint of the base layout: outline,
# rows, pins, macros and grid
GRADE_CHECK = $(CHECK_RUN) --floorplan-def $(GRADE_PNR_DIR)/floorplan.def --chains $(GRADE_PNR_DIR)/scan_chains.txt \
              --plan $(GRADE_PNR_DIR)/plan.json --footprint

grade-floorplan:
	$(GRADE_CHECK) --def $(GRADE_FINAL).def --base-def $(GRADE_BASE_DEF)

# The -o keeps make from rebuilding the final stage with the base layout's
# settings.
grade-clock:
	$(MAKE) --no-print-directory -o $(GRADE_FINAL).odb pnr-clock PNR_DIR=$(GRADE_PNR_DIR) CLOCK_STAGE=eco \
	    CLOCK_SPEF_DIR=$(abspath $(GRADE_PARASITICS))

grade-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(GRADE_PNR_DIR)/ipsg.placed.v \
	    SCAN_CHAINS=$(GRADE_PNR_DIR)/scan_chains.txt SCAN_BUILD=$(BUILD)/scan_grade

grade-four-state:
	$(MAKE) --no-print-directory four-state-placed FOUR_STATE_NETLIST=$(GRADE_PNR_DIR)/ipsg.placed.v \
	    FOUR_STATE_BUILD=$(BUILD)/four_state_grade

# Spare cells with the reach at 6.4 ns and the cluster count that it gives
# (specification, section 18.6)
GRADE_SPARE_PLAN = $(subst --clusters 70,--clusters 92,$(subst --reach 150,--reach $(GRADE_SPARE_REACH),$(SPARE_PLAN)))

grade-spares:
	$(PYTHON) $(ROOT)/scripts/spare_check.py --lef $(LEF_FILES) $(GRADE_SPARE_PLAN) \
	    --def $(GRADE_FINAL).def --chains $(GRADE_PNR_DIR)/scan_chains.txt

GRADE_FILL_CHECK_DIR ?= build/fill_margin_grade

grade-fill-margin:
	$(MAKE) --no-print-directory fill-margin PNR_DIR=$(GRADE_PNR_DIR) FILL_LAYOUT=$(GRADE_FINAL) \
	    FILL_PARASITICS=$(GRADE_PARASITICS) FILL_CHECK_DIR=$(GRADE_FILL_CHECK_DIR) \
	    SDC_FILE=$(abspath $(GRADE_SDC_DIR)/flow.sdc) \
	    FILL_SDC_ARGS="--sdc func $(ROOT)/$(GRADE_SDC_DIR)/func.sdc --sdc shift $(ROOT)/$(GRADE_SDC_DIR)/shift.sdc"

# The netlists, DEF and GDS of the 140 MHz revisions, the grade and the
# tall derivative against release 1.4, whose other files are release 1.3's
RELEASED_SUMS ?= signoff/release_1_4.sha256
RELEASED_CHECK = $(PYTHON) $(ROOT)/scripts/release_sums.py check --label "release 1.4"

released-layouts:
	$(RELEASED_CHECK) --sums $(RELEASED_SUMS)

OWN_CHECKS += grade-signoff=grade-signoff grade-floorplan=grade-floorplan grade-clock=grade-clock \
              grade-scan-shift=grade-scan-shift grade-four-state=grade-four-state grade-spares=grade-spares \
              grade-fill-margin=grade-fill-margin released-layouts=released-layouts

# The footprint check must fail on a pin moved by one pitch and on a macro
# moved by one site, and the sum check on a grade DEF with one changed line.
GRADE_BAD_DIR ?= $(BUILD)/grade_bad

define GRADE_BREAK_SCRIPT
import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()
if kind == "pin":
    start = text.index("\n    - clk ", text.index("\nPINS "))
    match = re.compile(r"\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)").search(text, start)
    text = text[:match.start(1)] + str(int(match.group(1)) + 10000) + text[match.end(1):]
elif kind == "macro":
    match = re.compile(r"u_macro \S+ \+ FIXED \( (\d+) ").search(text, text.index("COMPONENTS"))
    text = text[:match.start(1)] + str(int(match.group(1)) + 480) + text[match.end(1):]
else:
    text = text.replace("\nEND DESIGN", "\n# changed\nEND DESIGN", 1)
open(target, "w").write(text)
endef
export GRADE_BREAK_SCRIPT

grade-checks-bad:
	@mkdir -p $(GRADE_BAD_DIR)
	python3 -c "$$GRADE_BREAK_SCRIPT" pin $(GRADE_FINAL).def $(GRADE_BAD_DIR)/moved_pin.def
	python3 -c "$$GRADE_BREAK_SCRIPT" macro $(GRADE_FINAL).def $(GRADE_BAD_DIR)/moved_macro.def
	@! $(GRADE_CHECK) --def $(GRADE_BAD_DIR)/moved_pin.def --base-def $(GRADE_BASE_DEF) > $(GRADE_BAD_DIR)/pin.log
	@grep "^FAIL" $(GRADE_BAD_DIR)/pin.log | sed "s/^/moved pin: /"
	@grep -q "^FAIL  pins as in base" $(GRADE_BAD_DIR)/pin.log || { echo "no failure on the moved pin"; exit 1; }
	@! $(GRADE_CHECK) --def $(GRADE_BAD_DIR)/moved_macro.def --base-def $(GRADE_BASE_DEF) > $(GRADE_BAD_DIR)/macro.log
	@grep "^FAIL" $(GRADE_BAD_DIR)/macro.log | sed "s/^/moved macro: /"
	@grep -q "^FAIL  macros as in base" $(GRADE_BAD_DIR)/macro.log || { echo "no failure on the moved macro"; exit 1; }
	@mkdir -p $(GRADE_BAD_DIR)/released
	python3 -c "$$GRADE_BREAK_SCRIPT" line $(GRADE_FINAL).def $(GRADE_BAD_DIR)/released/eco.def
	sed "s|  $(GRADE_LAYOUT_DIR)/eco.def$$|  $(patsubst $(ROOT)/%,%,$(GRADE_BAD_DIR))/released/eco.def|" \
	    $(RELEASED_SUMS) > $(GRADE_BAD_DIR)/released/sums.sha256
	@grep -q "$(patsubst $(ROOT)/%,%,$(GRADE_BAD_DIR))/released/eco.def" $(GRADE_BAD_DIR)/released/sums.sha256 \
	    || { echo "the sum list names no grade DEF"; exit 1; }
	@! $(RELEASED_CHECK) --sums $(GRADE_BAD_DIR)/released/sums.sha256 > $(GRADE_BAD_DIR)/released.log
	@grep "^FAIL" $(GRADE_BAD_DIR)/released.log | sed "s/^/changed DEF: /"
	@grep -q "^FAIL  .*released/eco.def differs from release 1.4" $(GRADE_BAD_DIR)/released.log \
	    || { echo "no failure on the changed DEF"; exit 1; }
	@echo "the footprint check failed on the moved pin and macro, and the sum check on the changed DEF, as they should"

.PHONY: grade-build-all grade-signoff grade-floorplan grade-clock grade-scan-shift grade-four-state grade-spares \
        grade-fill-margin released-layouts grade-checks-bad
