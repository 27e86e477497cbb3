# ============================================================================
# flow.mk : placement and routing stages of the block
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT     := $(abspath $(FLOW_DIR)/..)

ifndef PNR
-include $(ROOT)/tools/flow.mk
endif

SHELL  := /bin/bash
PYTHON ?= python3

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

export FLOW_DIR
export DESIGN          = ipsg
export NETLIST        ?= $(ROOT)/build/synth/ipsg.synth.v
# Netlist whose area sizes the die and channels; another build can keep a
# floorplan sized for this one.
PLAN_NETLIST          ?= $(NETLIST)
export SDC_FILE       ?= $(ROOT)/constraints/ipsg_flow.sdc
export PNR_DIR        ?= $(ROOT)/build/pnr
export THREADS         = 8

# The layout reads the views of the IHP SG13G2 platform that sign-off reads,
# whose via rules and TopMetal1 pitch differ from the kit's own LEF.
KIT                    = $(FLOW_HOME)/platforms/ihp-sg13g2
export MACRO_MASTER   ?= RM_IHPSG13_1P_256x64_c2_bm_bist
export TECH_LEF        = $(KIT)/lef/sg13g2_tech.lef
export SC_LEF          = $(KIT)/lef/sg13g2_stdcell.lef
export MACRO_LEF       = $(KIT)/lef/$(MACRO_MASTER).lef
# The macro's Liberty gives A_DOUT a max_capacitance of "6.4e-14", a value in
# farads in a library whose unit is the picofarad. The layout reads a copy
# made at run time with 0.064, as sign-off does, so that repair holds the
# read-data wires to that limit.
MACRO_LIB_DIR          = $(ROOT)/build/macro_liberty
MACRO_LIBS             = $(MACRO_LIB_DIR)/$(MACRO_MASTER)_slow_1p08V_125C.lib \
                         $(MACRO_LIB_DIR)/$(MACRO_MASTER)_fast_1p32V_m55C.lib
export SLOW_LIB_FILES  = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(word 1,$(MACRO_LIBS))
export FAST_LIB_FILES  = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(word 2,$(MACRO_LIBS))
export RC_FILE         = $(KIT)/setRC.tcl
# Wire capacitance that the chip's metal fill adds, in percent. Every stage
# that estimates or extracts wires raises their capacitance by it.
export FILL_CAP_ALLOWANCE = 20
# Files that the SDC sources from other folders
SDC_INCLUDED          ?=
SDC_FILES              = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc) $(SDC_INCLUDED) $(wildcard /opt/signoff/sdc.tcl)
export DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION    = 52
export DIE_ASPECT          = 1.4
export CORE_MARGIN         = 10
export TRACK_PITCH_X       = 0.48
export TRACK_PITCH_Y       = 0.42
export MACRO_NAMES         = way\D*?(?P<way>\d+).*?word\D*?(?P<word>\d+)
export CHANNEL_LAYERS      = 2
# Nets that cross a mouth take at most 45% of the Metal3 and Metal5 tracks.
# The trial route adds 30 to 40% of local wiring, clock and supply vias there.
export CHANNEL_TRACK_SHARE = 0.45
export CHANNEL_SCAN_NETS   = 4
export MACRO_HALO          = 2.0
export MACRO_PIN_HALO      = 7.56
export MACRO_BACK_GAP      = 7.56
export CENTRAL_COLUMN_MIN  = 200
# A fixed outline (width and height) instead of one sized by the netlist,
# the macros in two columns or in one at the east edge, and the width of
# each compare stage's fence at its mouth (empty: half the central column)
DIE_SIZE                  ?=
MACRO_COLUMNS             ?= two
MOUTH_WIDTH               ?=

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PIN_LAYER_VERTICAL   = Metal2
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_PITCH            = 10
export PIN_CORNER_GAP       = 20
# Where the key and verdict groups meet on the south edge (empty: its
# middle), and the register port's end gaps (empty: the corner gap) and
# spacing
PIN_SOUTH_SPLIT            ?=
PIN_SOUTH_ORDER            ?= keys-verdicts
PIN_SOUTH_END              ?=
PIN_REGISTER_GAP           ?=
PIN_REGISTER_ALIGN         ?= center

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_ENABLE_PORT      = scan_en
export SCAN_IN_PORT          = scan_in
export SCAN_OUT_PORT         = scan_out
export SCAN_CORE_CLOCK       = clk
export SCAN_REG_CLOCK        = reg_clk
export SCAN_CORE_CHAINS      = 8
export SCAN_BAND             = 40
export SCAN_SYNC_FIRST_STAGE = *.stage1*
export SCAN_OUT_BUFFER       = sg13g2_buf_2
export TIE_CELLS             = sg13g2_tie*
# Core chains end where the band order leaves them (band) or on the flop
# nearest their scan output pin (pins)
export SCAN_CHAIN_ENDS      ?= band

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_RAIL_WIDTH   = 0.44
export PDN_TOP_WIDTH    = 2.2
export PDN_TOP_PITCH    = 75.6
export PDN_TOP_OFFSET   = 13.6
export PDN_MACRO_WIDTH  = 2.0
export PDN_MACRO_PITCH  = 20.0
export PDN_MACRO_OFFSET = 5.0

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export GRT_LAYER_ADJUSTMENT   = 0.3
export PLACE_DENSITY          = 0.6
export PLACE_SEED             = 1
# Timing-driven placement spreads the read registers away from the macro pins
# and buffers across the mouths, so repair_timing closes setup instead.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export CHANNEL_DENSITY        = 20
export MOUTH_MODULE           = u_compare
export TIE_PORTS              = sg13g2_tielo/L_LO sg13g2_tiehi/L_HI
export TIE_SEPARATION         = 2
export BUFFER_CELLS           = sg13g2_buf_*
export INVERTER_CELLS         = sg13g2_inv_*
export SETUP_SLACK_MARGIN     = 0.0
# Scripts of a configuration's own, run after global placement and ahead of
# setup repair; the base layout has none.
export PLACE_STEPS           ?=
# Unit guides of global placement: name, name prefixes joined by commas and
# box, for each; the base layout has none.
export UNIT_REGIONS          ?=
export REPAIR_STEPS          ?=
# Read registers and drive sizing, for the steps that use them
export READ_REGISTERS         = g_way*.u_way.read_data*
export READ_DATA_PIN          = A_DOUT
export READ_REGISTER_GAP     ?= 0
export DRIVE_CELLS           ?= *
export DRIVE_REACH           ?= 150
export DRIVE_FANOUT          ?= 6

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Cell of each role, each the smallest drive, and the mix of a cluster and
# of the banks beside the compare stage and beside the register and verdict
# outputs
export SPARE_PREFIX         = spare_
export SPARE_CELLS          = flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 \
                              aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 xor sg13g2_xor2_1 inv sg13g2_inv_1 \
                              delay sg13g2_dlygate4sd3_1
export SPARE_CLUSTER_MIX    = flop 1 mux 1 nand 1 nor 1 aoi 1 oai 1 xor 1 inv 2 delay 1
export SPARE_COMPARE_MIX    = flop 13 mux 30 nand 27 nor 20 aoi 12 oai 4 xor 2 inv 45 delay 4
export SPARE_REGISTER_MIX   = flop 2 mux 4 nand 8 nor 8 aoi 10 oai 2 xor 2 inv 16 delay 4
export SPARE_VERDICT_MIX    = flop 2 mux 4 nand 8 nor 8 aoi 6 oai 6 xor 2 inv 16 delay 4
export SPARE_REGISTER_FLOPS = u_registers.read_data*
export SPARE_VERDICT_FLOPS  = u_resolve.verdict_data*
# Longest wire that the weakest spare gate (o21ai) drives into one input
# within 5% of the core period, at the slow corner with the fill allowance
export SPARE_REACH          = 150
# Distance that a cluster may move from its target to free space
export SPARE_MARGIN         = 10
export SPARE_FANOUT         = 8
# Spare area over the area that a group is spread across, and the bins of
# the free-space search
export SPARE_FILL           = 0.25
export SPARE_BANK_FILL      = 0.4
export SPARE_BANK_SEARCH    = 40
export SPARE_BIN            = 5
# Compare bank: share of the column width from its west side, and height
# above the upper pair of mouths
export SPARE_COMPARE_ACROSS = 0.5
export SPARE_COMPARE_ABOVE  = 45

# ----------------------------------------------------------------------------
# Clock tree and global route
# ----------------------------------------------------------------------------

# Trunk of buf_16 from the port to the foot of the central column, and
# non-leaf clock nets on Metal4 and Metal5
export CTS_TRUNK_BUFFER       = sg13g2_buf_16
export CTS_TRUNK_SPACING      = 700
export CTS_TRUNK_LAYERS       = Metal4-Metal5
export CTS_SPINE_STAGES       = 1
export CTS_EDGE_GAP           = 10
export CTS_MACRO_CLOCK_PIN    = A_CLK
export CTS_PIN_REACH          = 10
export CTS_SECOND_CLOCK       = reg_clk
# Leaves in the central column and the channels drive at most six sinks, so
# that later flops can join them within the fanout limit of eight.
export CTS_CLUSTER_SIZE       = 6
export CTS_BAND_CLUSTER_SIZE  = 8
export CTS_MAX_FANOUT         = 8
# Balance between the taps, and the lead of the macro clock pins
export CTS_MACRO_LEAD         = 0.2
export CTS_PAD_BUFFER         = sg13g2_buf_2
export CTS_PAD_DELAY          = 0.105
export CTS_SHARED_PAD_BUFFER  = sg13g2_buf_4
export CTS_SHARED_PAD_DELAY   = 0.15
export CTS_BALANCE_ROUNDS     = 20
# Hold into the SRAM inputs needs 0.1 ns in hand at sign-off.
export HOLD_SLACK_MARGIN      = 0.1
# Cells of setup and hold repair, by name
export REPAIR_CHAIN_PREFIX    = rebuffer
export REPAIR_CHAIN_LIMIT     = 6
export REPAIR_HOLD_PREFIX     = hold

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

# Routing starts from the database of the last stage before it
export ROUTE_FROM     ?= cts
# No capacity is held back on any layer. The central column below the lower
# channels needs 94% of its Metal2 and Metal4 tracks, and the gcells at the
# channel mouths that straddle a macro edge overflow under any cut of Metal3
# or Metal5. Without a cut, fewer than 2% of the lower band's gcells pass 80%.
export GRT_ADJUSTMENTS = Metal2 0 Metal3 0 Metal4 0 Metal5 0
export ANTENNA_DIODE   = sg13g2_antennanp
export ANTENNA_MARGIN  = 30
export ANTENNA_ROUNDS  = 3
# Fill without decap cells, whose Metal1 breaks rule M1.b beside the rails
export FILL_CELLS      = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Timing ECO on the routed layout
# ----------------------------------------------------------------------------

# Extraction by the kit's rules, with the capacitance of each corner scaled
# by the spread of the kit's other rule sets
export RCX_RULES        = $(KIT)/rcx_patterns.rules
export ECO_CAP_SCALE    = slow 1.12 fast 0.88
# Setup slack kept in hand for the nets that the repair adds or changes,
# which are timed from the placement until they are routed
export ECO_SETUP_MARGIN = 0.1
# On extracted wires the flow's hold agrees with sign-off's, so the repair
# pads only ends that miss and keeps no placement margin.
export ECO_HOLD_MARGIN  = 0.0
# Lowest final setup figure on the layout tool's extraction that a layout
# step only warns of. That extraction cost the parity revision's worst path
# 0.049 ns against sign-off's (specification, section 10.6).
export STEP_SETUP_FLOOR = -0.05

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# A stage reruns when the sum of its inputs changes: scripts, the previous
# database and its own settings. Dates play no part.

STAGES = floorplan pins scan power place spares stitch detail repair cts route groute droute final eco

floorplan_after = $(PNR_DIR)/plan.json $(PNR_DIR)/plan.tcl $(NETLIST)
pins_after      = $(PNR_DIR)/floorplan.odb $(PNR_DIR)/pin_plan.json $(PNR_DIR)/pin_plan.tcl
scan_after      = $(PNR_DIR)/pins.odb
power_after     = $(PNR_DIR)/scan.odb
place_after     = $(PNR_DIR)/power.odb $(PNR_DIR)/plan.tcl $(PLACE_STEPS)
spares_after    = $(PNR_DIR)/place.odb $(PNR_DIR)/plan.tcl
stitch_after    = $(PNR_DIR)/spares.odb
detail_after    = $(PNR_DIR)/stitch.odb
repair_after    = $(PNR_DIR)/detail.odb $(REPAIR_STEPS)
cts_after       = $(PNR_DIR)/repair.odb $(PNR_DIR)/plan.tcl $(FLOW_DIR)/clock_trunk.tcl $(FLOW_DIR)/clock_balance.tcl \
                  $(FLOW_DIR)/clock_reports.tcl
route_after     = $(PNR_DIR)/cts.odb
groute_after    = $(PNR_DIR)/$(ROUTE_FROM).odb
droute_after    = $(PNR_DIR)/groute.odb
final_after     = $(PNR_DIR)/droute.odb $(LAYOUT_HOOKS)
eco_after       = $(PNR_DIR)/final.odb

plan_settings      = CORE_UTILIZATION DIE_ASPECT CORE_MARGIN TRACK_PITCH_X TRACK_PITCH_Y MACRO_NAMES \
                     CHANNEL_LAYERS CHANNEL_TRACK_SHARE CHANNEL_SCAN_NETS MACRO_HALO MACRO_PIN_HALO \
                     MACRO_BACK_GAP CENTRAL_COLUMN_MIN MACRO_MASTER DIE_SIZE MACRO_COLUMNS MOUTH_WIDTH
pin_plan_settings  = PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL PIN_PITCH PIN_CORNER_GAP PIN_SOUTH_SPLIT \
                     PIN_SOUTH_ORDER PIN_SOUTH_END \
                     PIN_REGISTER_GAP PIN_REGISTER_ALIGN
floorplan_settings = TRACK_PITCH_X TRACK_PITCH_Y
pins_settings      =
scan_settings      = SCAN_ENABLE_PORT
power_settings     = PDN_RAIL_WIDTH PDN_TOP_WIDTH PDN_TOP_PITCH PDN_TOP_OFFSET PDN_MACRO_WIDTH \
                     PDN_MACRO_PITCH PDN_MACRO_OFFSET
place_settings     = MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENT PLACE_DENSITY PLACE_SEED \
                     GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CHANNEL_DENSITY MOUTH_MODULE TIE_PORTS \
                     TIE_SEPARATION PLACE_STEPS UNIT_REGIONS READ_REGISTERS READ_DATA_PIN READ_REGISTER_GAP MACRO_PIN_HALO
spares_settings    = SPARE_PREFIX SPARE_CELLS SPARE_CLUSTER_MIX SPARE_COMPARE_MIX SPARE_REGISTER_MIX SPARE_VERDICT_MIX \
                     SPARE_REGISTER_FLOPS SPARE_VERDICT_FLOPS SPARE_REACH SPARE_MARGIN SPARE_FANOUT SPARE_FILL \
                     SPARE_BANK_FILL SPARE_BANK_SEARCH SPARE_BIN SPARE_COMPARE_ACROSS SPARE_COMPARE_ABOVE \
                     TIE_PORTS SCAN_CORE_CLOCK SCAN_ENABLE_PORT
stitch_settings    = SCAN_IN_PORT SCAN_OUT_PORT SCAN_CORE_CLOCK SCAN_REG_CLOCK SCAN_CORE_CHAINS SCAN_BAND \
                     SCAN_SYNC_FIRST_STAGE SCAN_OUT_BUFFER SCAN_CHAIN_ENDS SPARE_PREFIX
detail_settings    = SPARE_PREFIX
repair_settings    = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN REPAIR_STEPS READ_REGISTERS DRIVE_CELLS \
                     DRIVE_REACH DRIVE_FANOUT
cts_settings       = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MACRO_MASTER \
                     CLOCK_NAME CTS_TRUNK_BUFFER CTS_TRUNK_SPACING CTS_TRUNK_LAYERS \
                     CTS_SPINE_STAGES CTS_EDGE_GAP CTS_MACRO_CLOCK_PIN CTS_PIN_REACH CTS_SECOND_CLOCK \
                     CTS_CLUSTER_SIZE CTS_BAND_CLUSTER_SIZE CTS_MAX_FANOUT CTS_MACRO_LEAD CTS_PAD_BUFFER CTS_PAD_DELAY \
                     CTS_SHARED_PAD_BUFFER CTS_SHARED_PAD_DELAY CTS_BALANCE_ROUNDS REPAIR_CHAIN_PREFIX \
                     REPAIR_CHAIN_LIMIT REPAIR_HOLD_PREFIX
route_settings     = MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENT
groute_settings    = ROUTE_FROM MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN
droute_settings    = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ROUNDS
final_settings     = FILL_CELLS
eco_settings       = RCX_RULES ECO_CAP_SCALE ECO_SETUP_MARGIN ECO_HOLD_MARGIN STEP_SETUP_FLOOR MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     GRT_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ROUNDS FILL_CELLS
common_settings    = DESIGN THREADS TECH_LEF SC_LEF MACRO_LEF SLOW_LIB_FILES FAST_LIB_FILES RC_FILE FILL_CAP_ALLOWANCE \
                     DONT_USE_CELLS \
                     TIE_CELLS BUFFER_CELLS \
                     INVERTER_CELLS

# Sum of files and settings, rewritten only when it changes
define sum_of
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   printf '%s\n' $(foreach name,$($(1)) $(common_settings),'$(name)=$($(name))') '$(PNR)'; } \
	   | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

$(MACRO_LIB_DIR)/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  *: "6.4e-14" ;/max_capacitance : 0.064 ;/' $< > $@.new
	@test "$$(grep -c 'max_capacitance : 0.064 ;' $@.new)" = 1 || { rm -f $@.new; echo "$<: no A_DOUT limit to mend"; exit 1; }
	@mv $@.new $@

define stage_rule
$(PNR_DIR)/$(1).sum: $(FLOW_DIR)/$(1).tcl $(FLOW_DIR)/common.tcl $($(1)_after) $(SDC_FILES) $(MACRO_LIBS) FORCE
	$$(call sum_of,$(1)_settings)

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sum
	@test -n "$(PNR)" || { echo "PNR, the place and route command, is not defined"; exit 1; }
	@rm -f $$@
	@mkdir -p $(PNR_DIR)/logs
	cd $(PNR_DIR) && $$(call pnr_stage,$(PNR_DIR)/logs/$(1).log,$(FLOW_DIR)/$(1).tcl) \
	    > /dev/null || { tail -20 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

# Floorplan and pin plans
$(PNR_DIR)/plan.sum: $(FLOW_DIR)/floorplan.py $(PLAN_NETLIST) FORCE
	$(call sum_of,plan_settings)

$(PNR_DIR)/plan.json $(PNR_DIR)/plan.tcl &: $(PNR_DIR)/plan.sum
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(PLAN_NETLIST) --top $(DESIGN) \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --macro-master $(MACRO_MASTER) --macro-names '$(MACRO_NAMES)' \
	    --utilization $(CORE_UTILIZATION) --die-aspect $(DIE_ASPECT) --core-margin $(CORE_MARGIN) \
	    --track-pitch-x $(TRACK_PITCH_X) --track-pitch-y $(TRACK_PITCH_Y) \
	    --channel-layers $(CHANNEL_LAYERS) --channel-track-share $(CHANNEL_TRACK_SHARE) \
	    --channel-scan-nets $(CHANNEL_SCAN_NETS) --pin-halo $(MACRO_PIN_HALO) --macro-halo $(MACRO_HALO) \
	    --back-gap $(MACRO_BACK_GAP) --central-min $(CENTRAL_COLUMN_MIN) \
	    $(if $(DIE_SIZE),--die-size $(DIE_SIZE)) --macro-columns $(MACRO_COLUMNS) \
	    $(if $(MOUTH_WIDTH),--mouth-width $(MOUTH_WIDTH)) \
	    --json $(PNR_DIR)/plan.json --tcl $(PNR_DIR)/plan.tcl

$(PNR_DIR)/pin_plan.sum: $(FLOW_DIR)/pins.py $(PNR_DIR)/plan.json FORCE
	$(call sum_of,pin_plan_settings)

$(PNR_DIR)/pin_plan.json $(PNR_DIR)/pin_plan.tcl &: $(PNR_DIR)/pin_plan.sum
	$(PYTHON) $(FLOW_DIR)/pins.py --plan $(PNR_DIR)/plan.json \
	    --vertical-layer $(PIN_LAYER_VERTICAL) --horizontal-layer $(PIN_LAYER_HORIZONTAL) \
	    --pitch $(PIN_PITCH) --corner-gap $(PIN_CORNER_GAP) \
	    $(if $(PIN_SOUTH_SPLIT),--south-split $(PIN_SOUTH_SPLIT)) --south-order $(PIN_SOUTH_ORDER) \
	    $(if $(PIN_SOUTH_END),--south-end $(PIN_SOUTH_END)) \
	    $(if $(PIN_REGISTER_GAP),--register-gap $(PIN_REGISTER_GAP)) --register-align $(PIN_REGISTER_ALIGN) --json $(PNR_DIR)/pin_plan.json --tcl $(PNR_DIR)/pin_plan.tcl

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

OPENROAD  ?= openroad
LEF_FILES  = $(TECH_LEF) $(SC_LEF) $(MACRO_LEF)
CHECK_RUN  = $(PYTHON) $(ROOT)/scripts/check_floorplan.py --settings $(FLOW_DIR)/flow.mk --lef $(LEF_FILES)
BAD_CASE   = $(ROOT)/tests/cases/floorplan_bad

# Placed layout against the floorplan and scan targets
pnr-check: $(PNR_DIR)/detail.odb
	$(CHECK_RUN) --def $(PNR_DIR)/detail.def --floorplan-def $(PNR_DIR)/floorplan.def \
	    --chains $(PNR_DIR)/scan_chains.txt --plan $(PNR_DIR)/plan.json

# The same check must fail on a layout that breaks the targets
pnr-check-bad:
	@mkdir -p $(PNR_DIR)
	@$(CHECK_RUN) --def $(BAD_CASE)/layout.def --floorplan-def $(BAD_CASE)/layout.def \
	    --chains $(BAD_CASE)/scan_chains.txt > $(PNR_DIR)/check_bad.log; \
	status=$$?; sed "s/^/bad layout: /" $(PNR_DIR)/check_bad.log; \
	test $$status -eq 1 || { echo "the check passed a bad layout"; exit 1; }; \
	for name in "die aspect" "macro orientation" "macro keep-outs" "pin sides" "power layers" \
	            "scan flops" "scan chains"; do \
	    grep -q "^FAIL  $$name" $(PNR_DIR)/check_bad.log || { echo "no failure on $$name"; exit 1; }; \
	done; echo "the check failed on the bad layout, as it should"

# Insertion delay and skew of clk over every sink at both corners
export CLOCK_NAME            = clk
export CLOCK_STAGE           = cts
export CLOCK_CORNERS         = slow fast
export CLOCK_INSERTION_LIMIT = 2.7
export CLOCK_SKEW_LIMIT      = 0.6
export CLOCK_LIST_LENGTH     = 5
# Sign-off's parasitics of a routed layout, one file a corner; empty for
# estimates
export CLOCK_SPEF_DIR       ?=
CLOCK_SCRIPT = $(ROOT)/scripts/clock_report.tcl

pnr-clock: $(PNR_DIR)/$(CLOCK_STAGE).odb $(CLOCK_SCRIPT)
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@rm -f $(PNR_DIR)/reports/clock.rpt
	cd $(PNR_DIR) && CLOCK_REPORT=$(PNR_DIR)/reports/clock.rpt $(call pnr_script,$(CLOCK_SCRIPT)) \
	    > $(PNR_DIR)/logs/clock.log 2>&1; status=$$?; \
	if [ -f $(PNR_DIR)/reports/clock.rpt ]; then grep -v "^CLOCK " $(PNR_DIR)/reports/clock.rpt; \
	else tail -20 $(PNR_DIR)/logs/clock.log; fi; \
	grep "^FAIL" $(PNR_DIR)/logs/clock.log; exit $$status

# The same report must fail on a limit that the tree breaks and on a layout
# without a tree
pnr-clock-bad: $(PNR_DIR)/cts.odb $(PNR_DIR)/repair.odb $(CLOCK_SCRIPT)
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@cd $(PNR_DIR) && CLOCK_INSERTION_LIMIT=1.0 CLOCK_REPORT=$(PNR_DIR)/reports/clock_bad_limit.rpt \
	    $(call pnr_script,$(CLOCK_SCRIPT)) > $(PNR_DIR)/logs/clock_bad_limit.log 2>&1; \
	test $$? -ne 0 || { echo "the clock report passed an insertion limit of 1.0 ns"; exit 1; }; \
	grep "^FAIL" $(PNR_DIR)/logs/clock_bad_limit.log; \
	grep -q "^FAIL  slow insertion delay .* over the limit of 1.000 ns" $(PNR_DIR)/logs/clock_bad_limit.log \
	    || { echo "no failure on the insertion limit"; exit 1; }
	@cd $(PNR_DIR) && CLOCK_STAGE=repair CLOCK_REPORT=$(PNR_DIR)/reports/clock_bad_tree.rpt \
	    $(call pnr_script,$(CLOCK_SCRIPT)) > $(PNR_DIR)/logs/clock_bad_tree.log 2>&1; \
	test $$? -ne 0 || { echo "the clock report passed a layout without a tree"; exit 1; }; \
	grep "^FAIL" $(PNR_DIR)/logs/clock_bad_tree.log; \
	grep -q "^FAIL  tree: " $(PNR_DIR)/logs/clock_bad_tree.log || { echo "no failure on the missing tree"; exit 1; }
	@echo "the clock report failed on the low limit and on the layout without a tree, as it should"

# Placed layout as a picture
$(PNR_DIR)/pictures/placed.png: $(PNR_DIR)/detail.odb $(ROOT)/scripts/layout_picture.tcl
	@mkdir -p $(@D)
	DEF_FILE=$(PNR_DIR)/detail.def PNG_FILE=$@ PICTURE_WIDTH=1600 LEF_FILES="$(LEF_FILES)" \
	    QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -exit -no_init $(ROOT)/scripts/layout_picture.tcl \
	    > $(PNR_DIR)/logs/picture.log 2>&1 || { tail -5 $(PNR_DIR)/logs/picture.log; exit 1; }

# Congestion at the channel mouths after the trial global route
MOUTH_LENGTH = 21.6

$(PNR_DIR)/reports/mouths.rpt: $(PNR_DIR)/route.odb $(PNR_DIR)/plan.json $(ROOT)/scripts/congestion_pictures.py
	@mkdir -p $(PNR_DIR)/pictures
	$(PYTHON) $(ROOT)/scripts/congestion_pictures.py --plan $(PNR_DIR)/plan.json \
	    --congestion $(PNR_DIR)/reports/congestion.csv --mouth-width $(MOUTH_LENGTH) \
	    --adjustment $(GRT_LAYER_ADJUSTMENT) \
	    --report $@ --pictures $(PNR_DIR)/pictures

# Congestion at the channel mouths after the global route of the routing
# stages. The map's usage already counts the tracks held back from the router,
# so the report adds no adjustment of its own.
$(PNR_DIR)/reports/mouths_groute.rpt: $(PNR_DIR)/groute.odb $(PNR_DIR)/plan.json $(ROOT)/scripts/congestion_pictures.py
	@mkdir -p $(PNR_DIR)/pictures/groute
	$(PYTHON) $(ROOT)/scripts/congestion_pictures.py --plan $(PNR_DIR)/plan.json \
	    --congestion $(PNR_DIR)/reports/groute_congestion.csv --mouth-width $(MOUTH_LENGTH) --adjustment 0 \
	    --report $@ --pictures $(PNR_DIR)/pictures/groute

# ----------------------------------------------------------------------------
# GDS and pin order
# ----------------------------------------------------------------------------

# Last stage of the layout, which the GDS and the pin order are taken from
LAYOUT_STAGE       ?= eco
KLAYOUT_PYTHON     ?= $(or $(PYTHON_EXE),$(PYTHON))
KLAYOUT_TECH        = $(KIT)/sg13g2.lyt
GDS_LIBRARIES       = $(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/$(MACRO_MASTER).gds
# The SRAM library holds empty placeholder cells of its bit array
GDS_ALLOW_EMPTY     = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
# Pins of the layer map on datatype 2, drawn metal on datatype 0
GDS_PIN_DATATYPE    = 2
GDS_METAL_DATATYPE  = 0
# The layer map has no purpose for placement blockages and regions
GDS_KNOWN_WARNINGS  = purpose 'BLOCKAGE'|purpose 'REGION'
gds_settings        = KLAYOUT_TECH GDS_LIBRARIES GDS_ALLOW_EMPTY GDS_PIN_DATATYPE GDS_METAL_DATATYPE \
                      GDS_KNOWN_WARNINGS
pin_order_settings  =

$(PNR_DIR)/gds.sum: $(ROOT)/scripts/merge_gds.py $(PNR_DIR)/$(LAYOUT_STAGE).odb $(KLAYOUT_TECH) $(GDS_LIBRARIES) FORCE
	$(call sum_of,gds_settings)

$(PNR_DIR)/$(LAYOUT_STAGE).gds: $(PNR_DIR)/gds.sum
	@rm -f $@
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/merge_gds.py --def $(PNR_DIR)/$(LAYOUT_STAGE).def --tech $(KLAYOUT_TECH) \
	    --lef $(LEF_FILES) --gds $(GDS_LIBRARIES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --pin-datatype $(GDS_PIN_DATATYPE) --metal-datatype $(GDS_METAL_DATATYPE) --out $@ \
	    > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -5 $(PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@if grep -i "warning\|error" $(PNR_DIR)/logs/gds.log | grep -Ev "$(GDS_KNOWN_WARNINGS)"; then \
	    rm -f $@; echo "the GDS merge gave the messages above"; exit 1; fi
	@grep "^merge_gds:" $(PNR_DIR)/logs/gds.log

$(PNR_DIR)/pin_order.sum: $(ROOT)/scripts/pin_order.py $(PNR_DIR)/$(LAYOUT_STAGE).odb FORCE
	$(call sum_of,pin_order_settings)

$(PNR_DIR)/$(DESIGN)_pin_order.txt: $(PNR_DIR)/pin_order.sum
	$(PYTHON) $(ROOT)/scripts/pin_order.py --def $(PNR_DIR)/$(LAYOUT_STAGE).def --out $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# One target a stage, each with the stages before it: make pnr-detail
$(foreach stage,$(STAGES),$(eval pnr-$(stage): $(PNR_DIR)/$(stage).odb))
pnr-route: $(PNR_DIR)/reports/mouths.rpt
pnr-pictures: $(PNR_DIR)/pictures/placed.png $(PNR_DIR)/reports/mouths.rpt
pnr-groute: $(PNR_DIR)/reports/mouths_groute.rpt
pnr-gds: $(PNR_DIR)/$(LAYOUT_STAGE).gds
pnr-pin-order: $(PNR_DIR)/$(DESIGN)_pin_order.txt

.PHONY: pnr-gds pnr-pin-order

.PHONY: $(addprefix pnr-,$(STAGES)) pnr-pictures pnr-check pnr-check-bad pnr-clock pnr-clock-bad pnr-clean \
        pnr-script FORCE

pnr-clean:
	rm -rf $(PNR_DIR)

# A script of one's own in the flow's settings: make pnr-script SCRIPT=FILE
pnr-script:
	$(call pnr_script,$(SCRIPT))

FORCE:
