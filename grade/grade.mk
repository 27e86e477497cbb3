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

# The die, macro places, channels and pins come from the base netlist, as
# released, and the grade's netlist is placed into them.
GRADE_LAYOUT = $(MAKE) --no-print-directory PNR_DIR=$(GRADE_PNR_DIR) \
               NETLIST=$(abspath $(GRADE_DIR)/synth/ipsg.synth.v) PLAN_NETLIST=$(abspath $(SYNTH_NETLIST)) \
               SDC_FILE=$(abspath $(GRADE_SDC_DIR)/flow.sdc) THREADS=$(GRADE_THREADS)

grade-layout:
	$(MAKE) --no-print-directory synth
	$(GRADE_LAYOUT) $(GRADE_PNR_DIR)/$(GRADE_STAGE).odb

grade-build: grade-copy grade-netlist grade-layout

# Constraints and taps of the grade's placed layout against its limits
grade-early: grade-build
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(patsubst $(ROOT)/%,%,$(GRADE_PNR_DIR))/$(GRADE_STAGE).def \
	    --out build/signoff/grade_early

.PHONY: grade-copy grade-netlist grade-bench grade-layout grade-build grade-early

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
