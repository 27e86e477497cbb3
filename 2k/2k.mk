# ============================================================================
# 2k.mk : 2,048-binding derivative in eight 512x64 macros
# ============================================================================

# The derivative carries the monitor revision's function with four ways of
# 512 buckets. Its copy is the monitor revision's patched sources with the
# derivative's own patches on top; the released sources stay as they are.

2K_DIR      := build/ipsg_2k
2K_CONFIG   := signoff/ipsg_2k.toml
2K_PATCHES  := 2k/rtl.patch 2k/tb.patch 2k/model.patch
2K_MACRO    := RM_IHPSG13_1P_512x64_c2_bm_bist
2K_CASES    := tests/cases/ipsg_2k
2K_THREADS  ?= 8

include 2k/function.mk

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The 512x64 wrapper takes the 256x64's place in the file list, the macro
# list names the 512x64, the derivative's own runs join the released ones,
# and every run reads the derivative's cases.
define DESIGN_SCRIPT_2K
import json
import sys

folder, macro, tests = sys.argv[1], sys.argv[2], sys.argv[3]
with open(folder + "/design.json") as handle:
    design = json.load(handle)
design["files"] = [name.replace("ipsg_sram_256x64.sv", "ipsg_sram_512x64.sv") for name in design["files"]]
design["macros"] = [macro]
bench = design["bench"]
cases = " +cases=" + folder + "/tests/cases"
bench["plusargs"].extend(run.strip() + cases for run in tests.split(",") if run.strip())
with open(folder + "/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export DESIGN_SCRIPT_2K

2k-copy:
	$(MAKE) --no-print-directory monitor-copy MONITOR_DIR=$(2K_DIR)
	for patch in $(2K_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(2K_DIR) < $$patch || exit 1; \
	done
	rm -rf $(2K_DIR)/tests/cases
	mkdir -p $(2K_DIR)/tests/cases
	cp -r $(2K_CASES)/. $(2K_DIR)/tests/cases/
	python3 -c "$$DESIGN_SCRIPT_2K" $(2K_DIR) $(2K_MACRO) '$(2K_TESTS)'

2k-netlist:
	$(MAKE) --no-print-directory BUILD=$(2K_DIR) DESIGN_JSON=$(2K_DIR)/design.json synth

.PHONY: 2k-copy 2k-netlist

# ----------------------------------------------------------------------------
# Floorplan, pins and layout steps
# ----------------------------------------------------------------------------

2K_SDC_DIR   := constraints/ipsg_2k
2K_PNR_DIR   ?= $(BUILD)/pnr_2k
2K_NETLIST   ?= $(2K_DIR)/synth/ipsg.synth.v
# Last stage of a trial: the planned clock tree and its repair
2K_STAGE     ?= cts

# The base arrangement with the 512x64 macros: two columns flush with the
# north and side edges, the outline sized from the netlist at 52% in a 1.4:1
# die; rows kept 2.5 um from the macros, as in the tall derivative
2K_PLAN = MACRO_MASTER=$(2K_MACRO) MACRO_HALO=$(2K_MACRO_HALO) $(2K_PINS) \
          UNIT_REGIONS="$(2K_GUIDES)" PLACE_DENSITY=$(2K_DENSITY)
2K_MACRO_HALO ?= 2.5
2K_PINS       ?=
2K_GUIDES     ?=
2K_DENSITY    ?= 0.6

# The speed grade's and the tall derivative's steps from the first placement
# The 512x64's read arc is 1.27 ns longer than the 256x64's, so the macro
# clock pins are planned 0.35 ns ahead of the registers of their channel.
# A lead of 0.4 ns left the skew 0.011 ns inside its limit with the fill
# allowance (specification, section 20.8).
2K_STEPS = PLACE_STEPS=$(FLOW_DIR)/read_registers.tcl REPAIR_STEPS=$(FLOW_DIR)/drive_sizing.tcl \
           SCAN_CHAIN_ENDS=pins CTS_MACRO_LEAD=$(2K_MACRO_LEAD)
2K_MACRO_LEAD ?= 0.35

2K_SDC_INCLUDED = $(abspath constraints/ipsg_flow.sdc constraints/ipsg_func_clocks.sdc \
                  constraints/ipsg_func_budgets.sdc constraints/ipsg_layout_modes.sdc)

2K_LAYOUT = $(MAKE) --no-print-directory PNR_DIR=$(2K_PNR_DIR) NETLIST=$(abspath $(2K_NETLIST)) \
            SDC_FILE=$(abspath $(2K_SDC_DIR)/flow.sdc) SDC_INCLUDED="$(2K_SDC_INCLUDED)" \
            THREADS=$(2K_THREADS) $(2K_PLAN) $(2K_STEPS)

2k-layout:
	$(2K_LAYOUT) $(2K_PNR_DIR)/$(2K_STAGE).odb

2k-gds:
	$(2K_LAYOUT) LAYOUT_STAGE=$(2K_STAGE) pnr-gds pnr-pin-order

.PHONY: 2k-layout 2k-gds

# ----------------------------------------------------------------------------
# Paths by class and pictures
# ----------------------------------------------------------------------------

2K_CLASS_RPT ?= $(2K_PNR_DIR)/reports/classes_$(2K_STAGE).rpt

2k-classes: MACRO_MASTER = $(2K_MACRO)
2k-classes:
	$(call need_files,$(2K_PNR_DIR)/$(2K_STAGE).odb)
	cd $(2K_PNR_DIR) && PNR_DIR=$(2K_PNR_DIR) SDC_FILE=$(abspath constraints/ipsg_func.sdc) \
	    CLASS_STAGE=$(2K_STAGE) CLASS_SHARE=0.05 CLASS_PATHS=3 \
	    CLASS_REPORT=$(abspath $(2K_CLASS_RPT)) THREADS=$(2K_THREADS) \
	    $(call pnr_script,$(ROOT)/scripts/path_classes.tcl) > $(2K_PNR_DIR)/logs/classes_$(2K_STAGE).log 2>&1 \
	    || { tail -n 20 $(2K_PNR_DIR)/logs/classes_$(2K_STAGE).log; exit 1; }
	@sed -n '1,/^near:/p' $(2K_CLASS_RPT)

2k-pictures:
	$(2K_LAYOUT) pnr-pictures pnr-groute

.PHONY: 2k-classes 2k-pictures

# ----------------------------------------------------------------------------
# Whole build
# ----------------------------------------------------------------------------

2K_LAYOUT_DIR = $(patsubst $(ROOT)/%,%,$(2K_PNR_DIR))
2K_FINAL      = $(2K_PNR_DIR)/eco

2k-build: 2k-copy 2k-netlist
	$(2K_LAYOUT) $(2K_PNR_DIR)/$(2K_STAGE).odb

# Constraints and taps of the placed layout against the derivative's limits
2k-early: 2k-build
	$(SIGNOFF) run $(2K_CONFIG) --early $(2K_LAYOUT_DIR)/$(2K_STAGE).def --out build/signoff/2k_early

# The sign-off extraction joins every net of this layout as the router
# writes it, so no net's paths are written again (design review, finding 37).
2k-build-all: 2k-copy 2k-netlist
	$(2K_LAYOUT) $(2K_FINAL).odb
	$(MAKE) --no-print-directory 2k-gds 2K_STAGE=eco

REVISION_BUILDS += 2k-build-all

2k-signoff:
	$(SIGNOFF) run $(2K_CONFIG) -D layout=$(2K_LAYOUT_DIR)/eco $(SIGNOFF_FLAGS)

.PHONY: 2k-build 2k-early 2k-build-all 2k-signoff

# ----------------------------------------------------------------------------
# Own checks of the derivative
# ----------------------------------------------------------------------------

2K_PARASITICS ?= build/signoff/ipsg_2k/parasitics

# The -o keeps make from rebuilding the final stage with the base layout's
# settings.
2k-clock:
	$(MAKE) --no-print-directory -o $(2K_FINAL).odb pnr-clock PNR_DIR=$(2K_PNR_DIR) CLOCK_STAGE=eco \
	    MACRO_MASTER=$(2K_MACRO) CLOCK_SPEF_DIR=$(abspath $(2K_PARASITICS))

2k-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(2K_PNR_DIR)/ipsg.placed.v \
	    SCAN_CHAINS=$(2K_PNR_DIR)/scan_chains.txt SCAN_BUILD=$(BUILD)/scan_2k SIM_MACRO=$(2K_MACRO)

2k-four-state:
	$(MAKE) --no-print-directory four-state-placed FOUR_STATE_NETLIST=$(2K_PNR_DIR)/ipsg.placed.v \
	    FOUR_STATE_BUILD=$(BUILD)/four_state_2k SIM_MACRO=$(2K_MACRO)

# Spare cells with the 150 um reach at 7.14 ns and the cluster count that
# the derivative's floorplan gives
2K_SPARE_CLUSTERS = 93
2K_SPARE_PLAN = $(subst --clusters 70,--clusters $(2K_SPARE_CLUSTERS),$(SPARE_PLAN))

2k-spares:
	$(PYTHON) $(ROOT)/scripts/spare_check.py --lef $(TECH_LEF) $(SC_LEF) $(KIT)/lef/$(2K_MACRO).lef \
	    $(2K_SPARE_PLAN) --def $(2K_FINAL).def --chains $(2K_PNR_DIR)/scan_chains.txt

2K_FILL_CHECK_DIR ?= build/fill_margin_2k

2k-fill-margin:
	$(MAKE) --no-print-directory fill-margin PNR_DIR=$(2K_PNR_DIR) FILL_LAYOUT=$(2K_FINAL) \
	    FILL_PARASITICS=$(2K_PARASITICS) FILL_CHECK_DIR=$(2K_FILL_CHECK_DIR) MACRO_MASTER=$(2K_MACRO) \
	    SDC_FILE=$(abspath $(2K_SDC_DIR)/flow.sdc)

OWN_CHECKS += 2k-signoff=2k-signoff 2k-floorplan=2k-floorplan 2k-clock=2k-clock 2k-scan-shift=2k-scan-shift \
              2k-four-state=2k-four-state 2k-spares=2k-spares 2k-fill-margin=2k-fill-margin

.PHONY: 2k-clock 2k-scan-shift 2k-four-state 2k-spares 2k-fill-margin

include 2k/checks.mk
