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

# The gate list of eco/patch.tcl is applied to the routed base layout, and
# the result is proved equal to the revised RTL. The revised netlist gives
# the new flops their names.
ECO_BASE          ?= eco
ECO_STAGE         ?= eco_parity
ECO_SYNTH_DIR     ?= $(ECO_DIR)/synth
ECO_NETLIST       ?= $(ECO_SYNTH_DIR)/ipsg.synth.v
ECO_PATCH         ?= $(ROOT)/eco/patch.tcl
ECO_REPAIR_ROUNDS ?= 3
# Metal5 holds the grid's stripes over the macros, so the patch's nets are
# routed below it.
ECO_MAX_ROUTING_LAYER ?= Metal4
export ECO_BASE ECO_STAGE ECO_REPAIR_ROUNDS ECO_PATCH ECO_MAX_ROUTING_LAYER

# Synthesis of the revised RTL with the stages that the equivalence proof reads
eco-netlist:
	$(MAKE) --no-print-directory BUILD=$(dir $(ECO_SYNTH_DIR)) DESIGN_JSON=$(ECO_DIR)/design.json synth

eco-layout:
	@mkdir -p $(PNR_DIR)/logs
	cd $(PNR_DIR) && ECO_NETLIST=$(abspath $(ECO_NETLIST)) \
	    $(call pnr_stage,$(PNR_DIR)/logs/$(ECO_STAGE).log,$(ROOT)/eco/layout.tcl) > /dev/null \
	    || { tail -20 $(PNR_DIR)/logs/$(ECO_STAGE).log; exit 1; }
	@grep "^eco:" $(PNR_DIR)/logs/$(ECO_STAGE).log

eco-layout-gds:
	$(MAKE) --no-print-directory LAYOUT_STAGE=$(ECO_STAGE) $(PNR_DIR)/$(ECO_STAGE).gds

# Patched layout against the revised RTL
eco-equiv:
	$(MAKE) --no-print-directory BUILD=$(dir $(ECO_SYNTH_DIR)) DESIGN_JSON=$(ECO_DIR)/design.json \
	    EQUIV_NETLIST=$(PNR_DIR)/$(ECO_STAGE).v EQUIV_NAME=$(ECO_STAGE) equiv

# ----------------------------------------------------------------------------
# Whole run of the revision
# ----------------------------------------------------------------------------

# The revision is built on a copy of the signed-off base layout, after the
# base revision's own build, and each of its checks is one of the project's
# own checks of make signoff.
ECO_PNR_DIR    ?= $(BUILD)/pnr_parity
ECO_LAYOUT_DIR  = $(patsubst $(ROOT)/%,%,$(ECO_PNR_DIR))
ECO_LAYOUT      = $(ECO_PNR_DIR)/$(ECO_STAGE)
ECO_BAD_DIR     = $(BUILD)/eco_bad

eco-build:
	$(MAKE) --no-print-directory eco eco-netlist
	rm -rf $(ECO_PNR_DIR)
	cp -r $(PNR_DIR) $(ECO_PNR_DIR)
	rm -f $(ECO_PNR_DIR)/reports/$(ECO_STAGE)_rerouted.txt
	$(MAKE) --no-print-directory eco-layout eco-layout-gds eco-equiv PNR_DIR=$(ECO_PNR_DIR)

REVISION_BUILDS += eco-build

eco-signoff:
	$(SIGNOFF) run $(ECO_CONFIG) -D layout=$(ECO_LAYOUT_DIR)/$(ECO_STAGE) \
	    -D base=$(ECO_LAYOUT_DIR)/$(ECO_BASE) $(SIGNOFF_FLAGS)

# Floorplan and scan targets, with the macros held to the base layout
eco-floorplan:
	$(CHECK_RUN) --def $(ECO_LAYOUT).def --floorplan-def $(ECO_PNR_DIR)/floorplan.def \
	    --base-def $(ECO_PNR_DIR)/$(ECO_BASE).def --chains $(ECO_LAYOUT)_scan_chains.txt \
	    --plan $(ECO_PNR_DIR)/plan.json

# The grid on every layer as in the base, and the patch's nets off Metal5
ECO_GRID_CHECK = $(PYTHON) $(ROOT)/eco/grid_check.py --patch-prefix eco_parity_ --layers Metal5 Via4

eco-grid:
	$(ECO_GRID_CHECK) --base $(ECO_PNR_DIR)/$(ECO_BASE).def --revised $(ECO_LAYOUT).def

# Clock over every clk sink, the new flops included, with the parasitics of
# the revision's sign-off run
ECO_PARASITICS ?= build/signoff/ipsg_eco/parasitics

eco-clock:
	$(MAKE) --no-print-directory pnr-clock PNR_DIR=$(ECO_PNR_DIR) CLOCK_STAGE=$(ECO_STAGE) \
	    CLOCK_SPEF_DIR=$(abspath $(ECO_PARASITICS))

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_LAYOUT).v \
	    SCAN_CHAINS=$(ECO_LAYOUT)_scan_chains.txt SCAN_BUILD=$(BUILD)/scan_parity

eco-four-state:
	$(MAKE) --no-print-directory four-state-placed FOUR_STATE_NETLIST=$(ECO_LAYOUT).v \
	    FOUR_STATE_BUILD=$(BUILD)/four_state_parity

# Timing and clock limits with the fill allowance, on the revision's layout
# and the parasitics of its sign-off run
ECO_FILL_CHECK_DIR ?= build/fill_margin_parity

eco-fill-margin:
	$(MAKE) --no-print-directory fill-margin FILL_LAYOUT=$(ECO_LAYOUT) FILL_PARASITICS=$(ECO_PARASITICS) \
	    FILL_CHECK_DIR=$(ECO_FILL_CHECK_DIR)

OWN_CHECKS += eco-signoff=eco-signoff eco-clock=eco-clock eco-floorplan=eco-floorplan eco-grid=eco-grid \
              eco-scan-shift=eco-scan-shift eco-four-state=eco-four-state eco-fill-margin=eco-fill-margin

# Both own checks of the revision must fail on a broken copy of a layout:
# a macro moved by one site in the base, and a grid stripe cut short in the
# revision.
eco-checks-bad:
	@mkdir -p $(ECO_BAD_DIR)
	python3 -c 'import re, sys; t = open(sys.argv[1]).read(); \
	    m = re.compile(r"u_macro \S+ \+ FIXED \( (\d+) ").search(t, t.index("COMPONENTS")); \
	    sys.stdout.write(t[:m.start(1)] + str(int(m.group(1)) + 480) + t[m.end(1):])' \
	    $(ECO_PNR_DIR)/$(ECO_BASE).def > $(ECO_BAD_DIR)/moved_macro.def
	python3 -c 'import re, sys; t = open(sys.argv[1]).read(); \
	    m = re.compile(r"STRIPE \( (\d+) (\d+) \) \( (\d+) \2 \)").search(t, t.index("SPECIALNETS")); \
	    sys.stdout.write(t[:m.start(3)] + str(int(m.group(3)) - 2000) + t[m.end(3):])' \
	    $(ECO_LAYOUT).def > $(ECO_BAD_DIR)/short_stripe.def
	@! $(CHECK_RUN) --def $(ECO_LAYOUT).def --floorplan-def $(ECO_PNR_DIR)/floorplan.def \
	    --base-def $(ECO_BAD_DIR)/moved_macro.def --chains $(ECO_LAYOUT)_scan_chains.txt \
	    > $(ECO_BAD_DIR)/floorplan.log
	@grep "^FAIL" $(ECO_BAD_DIR)/floorplan.log
	@grep -q "^FAIL  macros as in base" $(ECO_BAD_DIR)/floorplan.log
	@! $(ECO_GRID_CHECK) --base $(ECO_PNR_DIR)/$(ECO_BASE).def --revised $(ECO_BAD_DIR)/short_stripe.def \
	    > $(ECO_BAD_DIR)/grid.log
	@grep "^FAIL" $(ECO_BAD_DIR)/grid.log
	@grep -q "^FAIL  power grid" $(ECO_BAD_DIR)/grid.log
	@echo "eco: the floorplan and grid checks failed on the broken layouts, as they should"

# ----------------------------------------------------------------------------
# Route with held layers
# ----------------------------------------------------------------------------

# A metal-only change is routed in a session of its own, read from DEF, with
# the wiring of every signal net on the held layers kept out of the router's
# reach, and the new wiring is spliced into the patched DEF. HELD_PATCHED_DEF
# is the patched layout before routing, without fill; HELD_BASE_DEF the layout
# that it was patched from.
HELD_DIR          ?= $(BUILD)/held
HELD_BASE_DEF     ?= $(PNR_DIR)/$(ECO_BASE).def
HELD_PATCHED_DEF  ?= $(HELD_DIR)/patched.def
HELD_LAYERS       ?= Metal5 Via4 TopVia1 TopMetal1
HELD_BOTTOM_LAYER ?= $(MIN_ROUTING_LAYER)
HELD_TOP_LAYER    ?= Metal4
HELD_STAGE        ?= held
HELD_THREADS      ?= 4
# A metal-only change keeps the fill of its base (0). HELD_SPEF, if given,
# gets the routed layout's parasitics.
HELD_FILL         ?= 1
HELD_SPEF         ?=
HELD_SPLICE        = $(PYTHON) $(ROOT)/eco/splice_def.py

held-route: THREADS = $(HELD_THREADS)
held-route:
	@mkdir -p $(HELD_DIR)/logs
	$(HELD_SPLICE) changes --base $(HELD_BASE_DEF) --patched $(HELD_PATCHED_DEF) --out $(HELD_DIR)/changes.txt
	$(HELD_SPLICE) hold --patched $(HELD_PATCHED_DEF) --tech-lef $(TECH_LEF) --lef $(SC_LEF) $(MACRO_LEF) \
	    --layers $(HELD_LAYERS) --out $(HELD_DIR)/held.def --list $(HELD_DIR)/held_nets.txt
	HELD_DEF=$(HELD_DIR)/held.def HELD_CHANGES=$(HELD_DIR)/changes.txt HELD_BOTTOM_LAYER=$(HELD_BOTTOM_LAYER) \
	    HELD_TOP_LAYER=$(HELD_TOP_LAYER) HELD_OUT=$(HELD_DIR)/route \
	    $(call pnr_script,$(ROOT)/eco/held_route.tcl) > $(HELD_DIR)/logs/route.log 2>&1 \
	    || { tail -20 $(HELD_DIR)/logs/route.log; exit 1; }
	@grep "^held_route:" $(HELD_DIR)/logs/route.log
	$(HELD_SPLICE) splice --patched $(HELD_PATCHED_DEF) --routed $(HELD_DIR)/route/routed.def \
	    --held $(HELD_DIR)/held_nets.txt --tech-lef $(TECH_LEF) --layers $(HELD_LAYERS) --out $(HELD_DIR)/spliced.def
	FINISH_DEF=$(HELD_DIR)/spliced.def FINISH_OUT=$(HELD_DIR) FINISH_STAGE=$(HELD_STAGE) FINISH_FILL=$(HELD_FILL) \
	    FINISH_CHANGES=$(HELD_DIR)/changes.txt FINISH_SPEF=$(HELD_SPEF) \
	    $(call pnr_script,$(ROOT)/eco/held_finish.tcl) > $(HELD_DIR)/logs/finish.log 2>&1 \
	    || { tail -20 $(HELD_DIR)/logs/finish.log; exit 1; }
	@grep "^held_finish:" $(HELD_DIR)/logs/finish.log

held-gds:
	$(MAKE) --no-print-directory PNR_DIR=$(HELD_DIR) LAYOUT_STAGE=$(HELD_STAGE) $(HELD_DIR)/$(HELD_STAGE).gds

# The held layers shape by shape against the base, and the existing nets
# whose wiring moved below them
held-compare:
	$(HELD_SPLICE) compare --base $(HELD_BASE_DEF) --revised $(HELD_DIR)/$(HELD_STAGE).def --tech-lef $(TECH_LEF) \
	    --layers $(HELD_LAYERS) --changes $(HELD_DIR)/changes.txt

# ----------------------------------------------------------------------------
# Masks of a metal-only revision
# ----------------------------------------------------------------------------

# The monitor revision may differ from the parity revision only in the
# drawing, pin and label layers of Metal1 to Metal4 and their vias.
MASKS_LYP    ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_FIRST  ?= $(ECO_LAYOUT).gds
MASKS_SECOND ?= $(MONITOR_LAYOUT).gds
MASKS_ALLOW  ?= Metal[1-4].drawing Metal[1-4].pin Metal[1-4].label Via[1-3].drawing

monitor-masks:
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/mask_diff.py $(MASKS_FIRST) $(MASKS_SECOND) --lyp $(MASKS_LYP) \
	    --allow $(MASKS_ALLOW) --threads $(HELD_THREADS)

.PHONY: eco eco-copy eco-cases eco-bench eco-function eco-synth eco-netlist eco-layout eco-layout-gds eco-equiv \
        eco-build eco-signoff eco-clock eco-floorplan eco-grid eco-scan-shift eco-four-state eco-fill-margin \
        eco-checks-bad held-route held-gds held-compare monitor-masks
