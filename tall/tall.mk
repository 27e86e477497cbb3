# ============================================================================
# tall.mk : tall derivative for a 1 wide to 1.4 tall slot
# ============================================================================

# The derivative carries the monitor revision's function at 7.14 ns. Its
# copy is the monitor revision's patched sources, synthesized whole and laid
# out on a floorplan of its own: the eight macros in one column at the east
# edge, the logic column west of them and the lower band below.

TALL_DIR      := build/tall
TALL_CONFIG   := signoff/ipsg_tall.toml
TALL_SDC_DIR  := constraints/ipsg_tall
TALL_PNR_DIR  ?= $(BUILD)/pnr_tall
TALL_THREADS  ?= 8
# Last stage of a trial: the planned clock tree and its repair
TALL_STAGE    ?= cts

# ----------------------------------------------------------------------------
# Patched copy and netlist
# ----------------------------------------------------------------------------

tall-copy:
	$(MAKE) --no-print-directory monitor MONITOR_DIR=$(TALL_DIR)

tall-netlist:
	$(MAKE) --no-print-directory BUILD=$(TALL_DIR) DESIGN_JSON=$(TALL_DIR)/design.json synth

# ----------------------------------------------------------------------------
# Floorplan, pins and layout steps
# ----------------------------------------------------------------------------

# The slot's outline; macros in one column flush with the north and east
# core edges; each compare stage fenced beside its mouth at the base's fence
# width; verdict pins west of the key pins on the south edge, at the base's
# pitches, so that the resolve's run ends at the column's foot; the register
# port spread over the lower band's stretch of the east edge; the engine
# guided into the column's west part at the middle height of the mouths,
# away from the vertical runs along the mouths; rows kept 2.5 um from the
# macros, so that no cell's N-well comes within the well rules' 1.8 um of a
# macro's (specification, section 19)
TALL_PLAN = DIE_SIZE="1292.76 1809.86" MACRO_COLUMNS=east MOUTH_WIDTH=110.24 MACRO_HALO=$(TALL_MACRO_HALO) \
            PIN_SOUTH_SPLIT=$(TALL_SOUTH_SPLIT) PIN_SOUTH_ORDER=$(TALL_SOUTH_ORDER) PIN_SOUTH_END=1164.96 \
            PIN_REGISTER_GAP=5 PIN_REGISTER_ALIGN=spread \
            UNIT_REGIONS="$(TALL_GUIDES)" PLACE_DENSITY=$(TALL_DENSITY)
TALL_MACRO_HALO  ?= 2.5
TALL_SOUTH_SPLIT ?= 300
TALL_SOUTH_ORDER ?= verdicts-keys
TALL_GUIDES      ?= engine u_engine. 10.08 850 250 1250
TALL_DENSITY     ?= 0.6

# The grade's steps from the first placement: read registers beside their
# macro pins, drive 2 on long runs and wide fanouts, core chains ending at
# their pins
TALL_STEPS = PLACE_STEPS=$(FLOW_DIR)/read_registers.tcl REPAIR_STEPS=$(FLOW_DIR)/drive_sizing.tcl \
             SCAN_CHAIN_ENDS=pins

TALL_SDC_INCLUDED = $(abspath constraints/ipsg_flow.sdc constraints/ipsg_func_clocks.sdc \
                    constraints/ipsg_func_budgets.sdc constraints/ipsg_layout_modes.sdc)

TALL_LAYOUT = $(MAKE) --no-print-directory PNR_DIR=$(TALL_PNR_DIR) \
              NETLIST=$(abspath $(TALL_DIR)/synth/ipsg.synth.v) \
              SDC_FILE=$(abspath $(TALL_SDC_DIR)/flow.sdc) SDC_INCLUDED="$(TALL_SDC_INCLUDED)" \
              THREADS=$(TALL_THREADS) $(TALL_PLAN) $(TALL_STEPS)

tall-layout:
	$(TALL_LAYOUT) $(TALL_PNR_DIR)/$(TALL_STAGE).odb

tall-gds:
	$(TALL_LAYOUT) LAYOUT_STAGE=$(TALL_STAGE) pnr-gds pnr-pin-order

tall-build: tall-copy tall-netlist tall-layout

# Constraints and taps of the placed layout against the derivative's limits
tall-early: tall-build
	$(SIGNOFF) run $(TALL_CONFIG) --early $(patsubst $(ROOT)/%,%,$(TALL_PNR_DIR))/$(TALL_STAGE).def \
	    --out build/signoff/tall_early

.PHONY: tall-copy tall-netlist tall-layout tall-gds tall-build tall-early

# ----------------------------------------------------------------------------
# Paths by class, congestion and pictures
# ----------------------------------------------------------------------------

TALL_CLASS_RPT ?= $(TALL_PNR_DIR)/reports/classes_$(TALL_STAGE).rpt

tall-classes:
	$(call need_files,$(TALL_PNR_DIR)/$(TALL_STAGE).odb)
	cd $(TALL_PNR_DIR) && PNR_DIR=$(TALL_PNR_DIR) SDC_FILE=$(abspath constraints/ipsg_func.sdc) \
	    CLASS_STAGE=$(TALL_STAGE) CLASS_SHARE=0.05 CLASS_PATHS=3 \
	    CLASS_REPORT=$(abspath $(TALL_CLASS_RPT)) THREADS=$(TALL_THREADS) \
	    $(call pnr_script,$(ROOT)/scripts/path_classes.tcl) > $(TALL_PNR_DIR)/logs/classes_$(TALL_STAGE).log 2>&1 \
	    || { tail -n 20 $(TALL_PNR_DIR)/logs/classes_$(TALL_STAGE).log; exit 1; }
	@sed -n '1,/^near:/p' $(TALL_CLASS_RPT)

tall-pictures:
	$(TALL_LAYOUT) \
	    pnr-pictures pnr-groute

.PHONY: tall-classes tall-pictures

# ----------------------------------------------------------------------------
# Whole build
# ----------------------------------------------------------------------------

TALL_LAYOUT_DIR = $(patsubst $(ROOT)/%,%,$(TALL_PNR_DIR))
TALL_FINAL      = $(TALL_PNR_DIR)/eco

# The router writes each net's paths by layer. On the layout with rows
# 2.0 um from the macros the sign-off extraction left a branch of this spare
# tie net apart although its metal touches, and its paths were written again
# in a joined order (scripts/def_wire_order.py). The extraction joins the
# net of the released layout either way, and the step stays so that the
# DEF stays as released.
TALL_WIRE_ORDER ?= spare_cluster56_low1

tall-build-all: tall-copy tall-netlist
	$(TALL_LAYOUT) $(TALL_FINAL).odb
	$(PYTHON) scripts/def_wire_order.py --def $(TALL_FINAL).def --nets $(TALL_WIRE_ORDER)
	$(MAKE) --no-print-directory tall-gds TALL_STAGE=eco

REVISION_BUILDS += tall-build-all

tall-signoff:
	$(SIGNOFF) run $(TALL_CONFIG) -D layout=$(TALL_LAYOUT_DIR)/eco $(SIGNOFF_FLAGS)

.PHONY: tall-build-all tall-signoff

# ----------------------------------------------------------------------------
# Own checks of the derivative
# ----------------------------------------------------------------------------

TALL_PARASITICS ?= build/signoff/ipsg_tall/parasitics

# The -o keeps make from rebuilding the final stage with the base layout's
# settings.
tall-clock:
	$(MAKE) --no-print-directory -o $(TALL_FINAL).odb pnr-clock PNR_DIR=$(TALL_PNR_DIR) CLOCK_STAGE=eco \
	    CLOCK_SPEF_DIR=$(abspath $(TALL_PARASITICS))

tall-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(TALL_PNR_DIR)/ipsg.placed.v \
	    SCAN_CHAINS=$(TALL_PNR_DIR)/scan_chains.txt SCAN_BUILD=$(BUILD)/scan_tall

tall-four-state:
	$(MAKE) --no-print-directory four-state-placed FOUR_STATE_NETLIST=$(TALL_PNR_DIR)/ipsg.placed.v \
	    FOUR_STATE_BUILD=$(BUILD)/four_state_tall

# Spare cells with the 150 um reach at 7.14 ns and the cluster count that
# the derivative's floorplan gives (specification, section 19.7)
TALL_SPARE_CLUSTERS = 83
TALL_SPARE_PLAN = $(subst --clusters 70,--clusters $(TALL_SPARE_CLUSTERS),$(SPARE_PLAN))

tall-spares:
	$(PYTHON) $(ROOT)/scripts/spare_check.py --lef $(LEF_FILES) $(TALL_SPARE_PLAN) \
	    --def $(TALL_FINAL).def --chains $(TALL_PNR_DIR)/scan_chains.txt

TALL_FILL_CHECK_DIR ?= build/fill_margin_tall

tall-fill-margin:
	$(MAKE) --no-print-directory fill-margin PNR_DIR=$(TALL_PNR_DIR) FILL_LAYOUT=$(TALL_FINAL) \
	    FILL_PARASITICS=$(TALL_PARASITICS) FILL_CHECK_DIR=$(TALL_FILL_CHECK_DIR) \
	    SDC_FILE=$(abspath $(TALL_SDC_DIR)/flow.sdc)

include tall/checks.mk

OWN_CHECKS += tall-signoff=tall-signoff tall-floorplan=tall-floorplan tall-clock=tall-clock tall-scan-shift=tall-scan-shift \
              tall-four-state=tall-four-state tall-spares=tall-spares tall-fill-margin=tall-fill-margin

.PHONY: tall-clock tall-scan-shift tall-four-state tall-spares tall-fill-margin
