# ============================================================================
# monitor.mk : monitor revision as a patched copy of the parity revision
# ============================================================================

# The monitor revision's patches apply on top of the parity revision's, to a
# copy of the base revision's sources in MONITOR_DIR. Neither the base
# sources nor the parity patches change.

MONITOR_DIR     := build/monitor
MONITOR_CONFIG  := signoff/ipsg_monitor.toml
MONITOR_PATCHES := eco/monitor/rtl.patch eco/monitor/tb.patch eco/monitor/model.patch
# Runs added to the base revision's, separated by commas
MONITOR_TESTS   := +test=fail_closed +seed=11, +test=monitor +seed=12
MONITOR_THREADS ?= 4

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Paths of the copy, the cases folder passed to every run, and the runs of
# the revised and monitor rules
define MONITOR_DESIGN_SCRIPT
import json
import sys

folder = sys.argv[1]
tests = [run.strip() for run in sys.argv[2].split(",") if run.strip()]
with open("design.json") as handle:
    design = json.load(handle)
design["files"] = [folder + "/" + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [folder + "/" + name for name in bench["files"]]
bench["data"] = [folder + "/" + name for name in bench["data"]]
bench["plusargs"].extend(tests)
bench["plusargs"] = [run + " +cases=" + folder + "/tests/cases" for run in bench["plusargs"]]
design["model"] = folder + "/" + design["model"]
with open(folder + "/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export MONITOR_DESIGN_SCRIPT

monitor-copy:
	rm -rf $(MONITOR_DIR)
	mkdir -p $(MONITOR_DIR)/tests
	cp -r rtl tb model $(MONITOR_DIR)/
	cp -r tests/cases $(MONITOR_DIR)/tests/
	rm -rf $(MONITOR_DIR)/model/__pycache__
	for patch in $(ECO_PATCHES) $(MONITOR_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(MONITOR_DIR) < $$patch || exit 1; \
	done
	python3 -c "$$MONITOR_DESIGN_SCRIPT" $(MONITOR_DIR) '$(MONITOR_TESTS)'

# The cases of the patched generator replace the copied ones
monitor-cases: monitor-copy
	python3 $(MONITOR_DIR)/model/make_cases.py --self-check
	python3 $(MONITOR_DIR)/model/make_cases.py --seed 1

monitor: monitor-cases

# ----------------------------------------------------------------------------
# Checks of the monitor revision's RTL
# ----------------------------------------------------------------------------

monitor-bench: monitor
	$(SIGNOFF) run $(MONITOR_CONFIG) -D copy=$(MONITOR_DIR) --only design,bench -j $(MONITOR_THREADS) --out $(MONITOR_DIR)/so

monitor-function: monitor
	$(SIGNOFF) run $(MONITOR_CONFIG) -D copy=$(MONITOR_DIR) --only design,bench,coverage,mutants -j $(MONITOR_THREADS) \
	    --out $(MONITOR_DIR)/so

# Synthesis of the patched RTL, which the equivalence proofs read
MONITOR_SYNTH_DIR ?= $(MONITOR_DIR)/synth

monitor-netlist:
	$(MAKE) --no-print-directory BUILD=$(dir $(MONITOR_SYNTH_DIR)) DESIGN_JSON=$(MONITOR_DIR)/design.json synth

.PHONY: monitor monitor-copy monitor-cases monitor-bench monitor-function monitor-netlist

# ----------------------------------------------------------------------------
# Metal-only layout change
# ----------------------------------------------------------------------------

# The gate list of eco/monitor/gates.tcl is built from spare cells of the
# parity layout, and the result is proved equal to the patched RTL.
MONITOR_BASE      ?= eco_parity
MONITOR_STAGE     ?= monitor
MONITOR_NETLIST   ?= $(MONITOR_SYNTH_DIR)/ipsg.synth.v
MONITOR_PNR_DIR   ?= $(BUILD)/pnr_monitor
MONITOR_LAYOUT_DIR = $(patsubst $(ROOT)/%,%,$(MONITOR_PNR_DIR))
MONITOR_LAYOUT     = $(MONITOR_PNR_DIR)/$(MONITOR_STAGE)

# A spare is sought within this many microns of the one that a cell has
# while the mapping is improved.
MONITOR_SPARE_SEARCH ?= 400
export MONITOR_SPARE_SEARCH

# The layout script routes the change with make held-route, with Metal5 and
# above held, and times it with the routed parasitics.
monitor-layout: THREADS = $(MONITOR_THREADS)
monitor-layout:
	@mkdir -p $(MONITOR_PNR_DIR)/logs
	cd $(MONITOR_PNR_DIR) && PNR_DIR=$(MONITOR_PNR_DIR) ECO_BASE=$(MONITOR_BASE) ECO_STAGE=$(MONITOR_STAGE) \
	    ECO_NETLIST=$(abspath $(MONITOR_NETLIST)) ECO_PATCH=$(ROOT)/eco/monitor/gates.tcl \
	    $(call pnr_stage,$(MONITOR_PNR_DIR)/logs/$(MONITOR_STAGE).log,$(ROOT)/eco/monitor/layout.tcl) > /dev/null \
	    || { tail -20 $(MONITOR_PNR_DIR)/logs/$(MONITOR_STAGE).log; exit 1; }
	@grep "^monitor:" $(MONITOR_PNR_DIR)/logs/$(MONITOR_STAGE).log

monitor-layout-gds:
	$(MAKE) --no-print-directory PNR_DIR=$(MONITOR_PNR_DIR) LAYOUT_STAGE=$(MONITOR_STAGE) \
	    $(MONITOR_PNR_DIR)/$(MONITOR_STAGE).gds

monitor-equiv:
	$(MAKE) --no-print-directory BUILD=$(dir $(MONITOR_SYNTH_DIR)) DESIGN_JSON=$(MONITOR_DIR)/design.json \
	    EQUIV_NETLIST=$(MONITOR_LAYOUT).v EQUIV_NAME=$(MONITOR_STAGE) equiv

# ----------------------------------------------------------------------------
# Whole run of the revision
# ----------------------------------------------------------------------------

# Built on a copy of the parity revision's layout folder, after its build
monitor-build:
	$(MAKE) --no-print-directory monitor monitor-netlist
	rm -rf $(MONITOR_PNR_DIR)
	cp -r $(ECO_PNR_DIR) $(MONITOR_PNR_DIR)
	$(MAKE) --no-print-directory monitor-layout monitor-layout-gds monitor-equiv

REVISION_BUILDS += monitor-build

monitor-signoff:
	$(SIGNOFF) run $(MONITOR_CONFIG) -D layout=$(MONITOR_LAYOUT_DIR)/$(MONITOR_STAGE) \
	    -D base=$(MONITOR_LAYOUT_DIR)/$(MONITOR_BASE) $(SIGNOFF_FLAGS)

monitor-floorplan:
	$(CHECK_RUN) --def $(MONITOR_LAYOUT).def --floorplan-def $(MONITOR_PNR_DIR)/floorplan.def \
	    --base-def $(MONITOR_PNR_DIR)/$(MONITOR_BASE).def --chains $(MONITOR_LAYOUT)_scan_chains.txt \
	    --plan $(MONITOR_PNR_DIR)/plan.json

monitor-grid:
	$(PYTHON) $(ROOT)/eco/grid_check.py --patch-prefix monitor_ --layers Metal5 Via4 \
	    --base $(MONITOR_PNR_DIR)/$(MONITOR_BASE).def --revised $(MONITOR_LAYOUT).def

MONITOR_PARASITICS ?= build/signoff/ipsg_monitor/parasitics

monitor-clock:
	$(MAKE) --no-print-directory pnr-clock PNR_DIR=$(MONITOR_PNR_DIR) CLOCK_STAGE=$(MONITOR_STAGE) \
	    CLOCK_SPEF_DIR=$(abspath $(MONITOR_PARASITICS))

monitor-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(MONITOR_LAYOUT).v \
	    SCAN_CHAINS=$(MONITOR_LAYOUT)_scan_chains.txt SCAN_BUILD=$(BUILD)/scan_monitor

monitor-four-state:
	$(MAKE) --no-print-directory four-state-placed FOUR_STATE_NETLIST=$(MONITOR_LAYOUT).v \
	    FOUR_STATE_BUILD=$(BUILD)/four_state_monitor

MONITOR_FILL_CHECK_DIR ?= build/fill_margin_monitor

monitor-fill-margin:
	$(MAKE) --no-print-directory fill-margin FILL_LAYOUT=$(MONITOR_LAYOUT) FILL_PARASITICS=$(MONITOR_PARASITICS) \
	    FILL_CHECK_DIR=$(MONITOR_FILL_CHECK_DIR)

OWN_CHECKS += monitor-signoff=monitor-signoff monitor-clock=monitor-clock monitor-floorplan=monitor-floorplan \
              monitor-grid=monitor-grid monitor-scan-shift=monitor-scan-shift \
              monitor-four-state=monitor-four-state monitor-fill-margin=monitor-fill-margin \
              monitor-masks=monitor-masks

# The mask check must fail on a pair that differs below the metal: the
# parity revision's GDS against the base revision's, which lacks the
# parity patch's cells.
MONITOR_BAD_DIR ?= $(BUILD)/monitor_bad

monitor-masks-bad:
	@mkdir -p $(MONITOR_BAD_DIR)
	@! $(MAKE) --no-print-directory monitor-masks MASKS_FIRST=$(ECO_PNR_DIR)/$(ECO_BASE).gds \
	    MASKS_SECOND=$(ECO_LAYOUT).gds > $(MONITOR_BAD_DIR)/masks.log 2>&1
	@grep "^FAIL" $(MONITOR_BAD_DIR)/masks.log | sed "s/^/base against parity: /"
	@grep -q "^FAIL.*Activ" $(MONITOR_BAD_DIR)/masks.log \
	    || { echo "the mask check did not fail on Activ"; exit 1; }
	@echo "the mask check failed on the parity revision's new cells, as it should"

.PHONY: monitor-layout monitor-layout-gds monitor-equiv monitor-build monitor-signoff monitor-floorplan \
        monitor-grid monitor-clock monitor-scan-shift monitor-four-state monitor-fill-margin \
        monitor-masks-bad
