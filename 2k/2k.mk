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

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The 512x64 wrapper takes the 256x64's place in the file list, the macro
# list names the 512x64, the derivative's own runs join the released ones,
# and every run reads the derivative's cases.
define 2K_DESIGN_SCRIPT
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
export 2K_DESIGN_SCRIPT

2k-copy:
	$(MAKE) --no-print-directory monitor-copy MONITOR_DIR=$(2K_DIR)
	for patch in $(2K_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(2K_DIR) < $$patch || exit 1; \
	done
	rm -rf $(2K_DIR)/tests/cases
	mkdir -p $(2K_DIR)/tests/cases
	cp -r $(2K_CASES)/. $(2K_DIR)/tests/cases/
	python3 -c "$$2K_DESIGN_SCRIPT" $(2K_DIR) $(2K_MACRO) '$(2K_TESTS)'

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
2K_STEPS = PLACE_STEPS=$(FLOW_DIR)/read_registers.tcl REPAIR_STEPS=$(FLOW_DIR)/drive_sizing.tcl \
           SCAN_CHAIN_ENDS=pins $(2K_CLOCK)
2K_CLOCK ?=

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
