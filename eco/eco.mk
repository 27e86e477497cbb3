# ============================================================================
# eco.mk : fail-closed parity revision as a patched copy
# ============================================================================

# The base revision's sources stay as they are. The revised revision is the
# patches below applied to a copy in ECO_DIR, with its own design JSON and
# the testbench cases regenerated there by the patched generator.

SIGNOFF     ?= signoff
ECO_DIR     := build/eco
ECO_CONFIG  := signoff/ipsg_eco.toml
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_THREADS ?= 4

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Paths of the copy, the cases folder passed to every run, and the run of
# the revised rule
define ECO_DESIGN_SCRIPT
import json
import sys

folder = sys.argv[1]
with open("design.json") as handle:
    design = json.load(handle)
design["files"] = [folder + "/" + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [folder + "/" + name for name in bench["files"]]
bench["data"] = [folder + "/" + name for name in bench["data"]]
bench["plusargs"].append("+test=fail_closed +seed=11")
bench["plusargs"] = [run + " +cases=" + folder + "/tests/cases" for run in bench["plusargs"]]
design["model"] = folder + "/" + design["model"]
with open(folder + "/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export ECO_DESIGN_SCRIPT

eco-copy:
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)/tests
	cp -r rtl tb model $(ECO_DIR)/
	cp -r tests/cases $(ECO_DIR)/tests/
	cp design.json $(ECO_DIR)/
	rm -rf $(ECO_DIR)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; \
	done
	python3 -c "$$ECO_DESIGN_SCRIPT" $(ECO_DIR)

# The cases of the revised rule replace the copied ones
eco-cases: eco-copy
	python3 $(ECO_DIR)/model/make_cases.py --self-check
	python3 $(ECO_DIR)/model/make_cases.py --seed 1

eco: eco-cases

# ----------------------------------------------------------------------------
# Checks of the revised revision
# ----------------------------------------------------------------------------

# Testbench runs on the patched RTL
eco-bench: eco
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench -j $(ECO_THREADS) --out $(ECO_DIR)/so

# Testbench, coverage and mutants on the patched RTL
eco-function: eco
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench,coverage,mutants -j $(ECO_THREADS) --out $(ECO_DIR)/so

# Synthesis of the patched RTL, for its cell and flop counts
eco-synth: eco
	$(SYNTH) tools/synth.tcl $(ECO_DIR)/design.json $(ECO_DIR)/synth > $(ECO_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout patch
# ----------------------------------------------------------------------------

# The revised netlist is copied into the routed base layout, cone by cone,
# and the result is proved equal to the revised RTL.
ECO_BASE          ?= eco
ECO_STAGE         ?= eco_parity
ECO_SYNTH_DIR     ?= $(ECO_DIR)/synth
ECO_NETLIST       ?= $(ECO_SYNTH_DIR)/ipsg.synth.v
ECO_LIBERTY        = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/lib/$(MACRO_MASTER)_slow_1p08V_125C.lib
ECO_REPAIR_ROUNDS ?= 3
ECO_SPLIT_BUFFER  ?= sg13g2_buf_2
export ECO_BASE ECO_STAGE ECO_REPAIR_ROUNDS ECO_SPLIT_BUFFER

# Synthesis of the revised RTL with the stages that the equivalence proof reads
eco-netlist:
	$(MAKE) --no-print-directory BUILD=$(dir $(ECO_SYNTH_DIR)) DESIGN_JSON=$(ECO_DIR)/design.json synth

eco-layout:
	@mkdir -p $(PNR_DIR)/logs
	cd $(PNR_DIR) && $(call pnr_script,$(ROOT)/eco/base_netlist.tcl) > $(PNR_DIR)/logs/$(ECO_STAGE)_base.log 2>&1
	$(PYTHON) eco/patch.py --base $(PNR_DIR)/$(ECO_BASE)_base.v --revised $(ECO_NETLIST) \
	    --liberty $(ECO_LIBERTY) --tcl $(PNR_DIR)/$(ECO_STAGE)_patch.tcl
	cd $(PNR_DIR) && ECO_PATCH=$(PNR_DIR)/$(ECO_STAGE)_patch.tcl \
	    $(call pnr_stage,$(PNR_DIR)/logs/$(ECO_STAGE).log,$(ROOT)/eco/layout.tcl) > /dev/null \
	    || { tail -20 $(PNR_DIR)/logs/$(ECO_STAGE).log; exit 1; }
	@grep "^eco:" $(PNR_DIR)/logs/$(ECO_STAGE).log

eco-layout-gds:
	$(MAKE) --no-print-directory LAYOUT_STAGE=$(ECO_STAGE) $(PNR_DIR)/$(ECO_STAGE).gds

# Patched layout against the revised RTL
eco-equiv:
	$(MAKE) --no-print-directory BUILD=$(dir $(ECO_SYNTH_DIR)) DESIGN_JSON=$(ECO_DIR)/design.json \
	    EQUIV_NETLIST=$(PNR_DIR)/$(ECO_STAGE).v EQUIV_NAME=$(ECO_STAGE) equiv

# Whole run of the revision on a copy of the signed-off base layout, with its
# scan shift, as one of the project's checks of make signoff
ECO_PNR_DIR    ?= $(BUILD)/pnr_parity
ECO_LAYOUT_DIR  = $(patsubst $(ROOT)/%,%,$(ECO_PNR_DIR))

eco-signoff:
	$(MAKE) --no-print-directory eco eco-netlist
	rm -rf $(ECO_PNR_DIR)
	cp -r $(PNR_DIR) $(ECO_PNR_DIR)
	$(MAKE) --no-print-directory eco-layout eco-layout-gds eco-equiv PNR_DIR=$(ECO_PNR_DIR)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_PNR_DIR)/$(ECO_STAGE).v \
	    SCAN_CHAINS=$(ECO_PNR_DIR)/$(ECO_STAGE)_scan_chains.txt SCAN_BUILD=$(BUILD)/scan_parity
	$(SIGNOFF) run signoff/ipsg_eco.toml -D layout=$(ECO_LAYOUT_DIR)/$(ECO_STAGE) \
	    -D base=$(ECO_LAYOUT_DIR)/$(ECO_BASE) $(SIGNOFF_FLAGS)

OWN_CHECKS += eco-signoff=eco-signoff

.PHONY: eco eco-copy eco-cases eco-bench eco-function eco-synth eco-netlist eco-layout eco-layout-gds eco-equiv \
        eco-signoff
