# ============================================================================
# analysis.mk : closure analyses of the signed-off layout
# ============================================================================

# Needs the layout flow's make include to be included first. None of these
# targets runs in CI or in make signoff. They read the layout and the sign-off
# reports as they stand and never rebuild them, so a missing input stops the
# target instead of starting the flow.

ANALYSIS_DIR    ?= build/analysis
ANALYSIS_LAYOUT ?= $(PNR_DIR)/$(LAYOUT_STAGE)
ANALYSIS_SPEF   ?= build/signoff/ipsg/parasitics
ANALYSIS_SDC    ?= constraints/ipsg_func.sdc

SPEF_SLOW = $(abspath $(ANALYSIS_SPEF)/slow_1p08V_125C.spef)
SPEF_FAST = $(abspath $(ANALYSIS_SPEF)/fast_1p32V_m40C.spef)

# The named files must exist
define need_files
	@for file in $(1); do \
	    test -s $$file || { echo "analysis: $$file is missing or empty"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Stash position
# ----------------------------------------------------------------------------

STASH_PATTERN    ?= u_stash.*
STASH_PATH_COUNT ?= 5

stash-box:
	$(call need_files,$(ANALYSIS_LAYOUT).odb $(SPEF_SLOW) $(ANALYSIS_SDC))
	@mkdir -p $(ANALYSIS_DIR)
	STASH_DATABASE=$(abspath $(ANALYSIS_LAYOUT).odb) STASH_SPEF=$(SPEF_SLOW) STASH_SDC=$(abspath $(ANALYSIS_SDC)) \
	    STASH_PATTERN='$(STASH_PATTERN)' STASH_PATH_COUNT=$(STASH_PATH_COUNT) \
	    STASH_REPORT=$(abspath $(ANALYSIS_DIR))/stash.rpt \
	    $(call pnr_script,$(ROOT)/scripts/stash_box.tcl) > $(ANALYSIS_DIR)/stash.log 2>&1 \
	    || { tail -n 20 $(ANALYSIS_DIR)/stash.log; exit 1; }
	@cat $(ANALYSIS_DIR)/stash.rpt

# ----------------------------------------------------------------------------
# Hold of the macro inputs
# ----------------------------------------------------------------------------

macro-hold:
	$(call need_files,$(ANALYSIS_LAYOUT).odb $(SPEF_SLOW) $(SPEF_FAST) $(ANALYSIS_SDC))
	@mkdir -p $(ANALYSIS_DIR)
	@for corner in slow fast; do \
	    spef=$(SPEF_SLOW); [ $$corner = fast ] && spef=$(SPEF_FAST); \
	    HOLD_CORNER=$$corner HOLD_DATABASE=$(abspath $(ANALYSIS_LAYOUT).odb) HOLD_SPEF=$$spef \
	        HOLD_SDC=$(abspath $(ANALYSIS_SDC)) HOLD_REPORT=$(abspath $(ANALYSIS_DIR))/macro_hold_$$corner.rpt \
	        $(call pnr_script,$(ROOT)/scripts/macro_hold.tcl) > $(ANALYSIS_DIR)/macro_hold_$$corner.log 2>&1 \
	        || { tail -n 20 $(ANALYSIS_DIR)/macro_hold_$$corner.log; exit 1; }; \
	    cat $(ANALYSIS_DIR)/macro_hold_$$corner.rpt; echo; \
	done

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Wire capacitance added on top of the sign-off extraction, in percent, and
# the highest share that the search for zero slack tries
FILL_SCALES       ?= 0 5 10 15 20 30 50
FILL_SEARCH_LIMIT ?= 200

fill-sweep:
	$(call need_files,$(ANALYSIS_LAYOUT).odb $(SPEF_SLOW) $(SPEF_FAST) $(ANALYSIS_SDC))
	@mkdir -p $(ANALYSIS_DIR)/fill
	FILL_DATABASE=$(abspath $(ANALYSIS_LAYOUT).odb) FILL_SDC=$(abspath $(ANALYSIS_SDC)) \
	    FILL_SLOW_SPEF=$(SPEF_SLOW) FILL_FAST_SPEF=$(SPEF_FAST) \
	    FILL_SCALES='$(FILL_SCALES)' FILL_SEARCH_LIMIT=$(FILL_SEARCH_LIMIT) \
	    FILL_WORK=$(abspath $(ANALYSIS_DIR))/fill FILL_REPORT=$(abspath $(ANALYSIS_DIR))/fill_margin.rpt \
	    $(call pnr_script,$(ROOT)/scripts/fill_margin.tcl) > $(ANALYSIS_DIR)/fill_margin.log 2>&1 \
	    || { tail -n 20 $(ANALYSIS_DIR)/fill_margin.log; exit 1; }
	@cat $(ANALYSIS_DIR)/fill_margin.rpt

# The kit's density rules alone, on the unfilled GDS. The rule run exits 1
# when it finds markers, so its status goes to the log for the summary to judge.
KIT_DRC         = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_DIR     = $(ANALYSIS_DIR)/density
DENSITY_THREADS ?= 4

fill-density:
	$(call need_files,$(ANALYSIS_LAYOUT).gds $(KIT_DRC))
	@rm -rf $(DENSITY_DIR)
	@mkdir -p $(DENSITY_DIR)
	$(KLAYOUT_PYTHON) $(KIT_DRC) --path=$(abspath $(ANALYSIS_LAYOUT).gds) --topcell=$(DESIGN) --density_only \
	    --density_thr=$(DENSITY_THREADS) --run_dir=$(abspath $(DENSITY_DIR)) > $(DENSITY_DIR)/run.log 2>&1; \
	    echo "density run exit status $$?" >> $(DENSITY_DIR)/run.log
	$(PYTHON) $(ROOT)/scripts/density_summary.py --log $(DENSITY_DIR)/run.log --run-dir $(DENSITY_DIR) \
	    --report $(ANALYSIS_DIR)/density.rpt
	@cat $(ANALYSIS_DIR)/density.rpt

# ----------------------------------------------------------------------------
# Fill capacitance
# ----------------------------------------------------------------------------

# The kit's fill generator on a copy of the GDS, the wire capacitance of the
# signal and clock nets extracted without and with that fill, and the func
# mode's slack with each. The parity revision: make fill-measure-parity.
FILL_MEASURE_LAYERS  ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_MEASURE_GROUND  ?= VSS
FILL_MEASURE_PATHS   ?= 1000
FILL_MEASURE_JOBS    ?= 4
# Activ and GatPoly fill are no wires to the extractor and take most of the
# generator's time. With 0 they are left out of the filled GDS and its
# density report.
FILL_MEASURE_ACTIV   ?= 1
# The kit's metal fill macro spaces its squares 1.5 um apart on Metal1 and
# Metal2 and 2 um on Metal3 to Metal5, which leaves Metal2 to Metal5 of this
# block well below their 35% density minimum. The measured fill must meet the
# minimums, as the chip's will, so a copy of that macro in the work folder
# gets the minimum of the filler space rules M1Fil.b to M5Fil.b on all five
# layers. With 0 the kit's own macro runs, for comparison.
FILL_MEASURE_DENSE   ?= 1
FILL_MEASURE_SPACING ?= 0.42
FILL_MEASURE_DIR     ?= $(ANALYSIS_DIR)/fill_measure$(MEASURE_SUFFIX)

PARITY_LAYOUT ?= build/pnr_parity/eco_parity
PARITY_SPEF   ?= build/signoff/ipsg_eco/parasitics

KLAYOUT        ?= klayout
KIT_KLAYOUT     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_GENERATOR  = $(KIT_KLAYOUT)/tech/scripts/filler.py
FILL_MACROS     = $(KIT_KLAYOUT)/tech/macros
FILL_RUN        = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(FILL_GENERATOR)

MEASURE_DENSE   = $(filter 1,$(FILL_MEASURE_DENSE))
MEASURE_SUFFIX  = $(if $(MEASURE_DENSE),,_kit_spacing)
MEASURE_LABEL   = $(if $(MEASURE_DENSE),metal fill spacing $(FILL_MEASURE_SPACING) um,the kit's own metal fill spacing)
MEASURE_WORK    = $(abspath $(FILL_MEASURE_DIR))
MEASURE_CASES   = none all $(FILL_MEASURE_LAYERS)
MEASURE_SPEFS   = $(foreach case,$(MEASURE_CASES),$(MEASURE_WORK)/extract/$(case).spef)
MEASURE_FILLS   = $(MEASURE_WORK)/metal.gds $(if $(filter 1,$(FILL_MEASURE_ACTIV)),$(MEASURE_WORK)/activ.gds)
MEASURE_ALL     = $(FILL_MEASURE_LAYERS) $(if $(filter 1,$(FILL_MEASURE_ACTIV)),Activ GatPoly)
MEASURE_TIMING  = $(foreach case,signoff filled,$(foreach corner,slow fast,$(MEASURE_WORK)/timing/$(case)_$(corner).txt))
MEASURE_NOMINAL = $(abspath $(ANALYSIS_SPEF)/typ_1p20V_25C.spef)

# The generator reads its macros from PDK_ROOT, so the dense fill gets a
# folder of that layout in the work folder, holding the copy of the metal
# macro and links to the kit's other two.
MEASURE_KIT     = $(if $(MEASURE_DENSE),$(MEASURE_WORK)/kit,$(PDK_ROOT))
MEASURE_MACRO   = $(MEASURE_WORK)/kit/ihp-sg13g2/libs.tech/klayout/tech/macros/sg13g2_filler_Metal.lym

fill-measure:
	$(call need_files,$(ANALYSIS_LAYOUT).gds $(ANALYSIS_LAYOUT).def $(ANALYSIS_LAYOUT).odb $(SPEF_SLOW) $(SPEF_FAST) \
	    $(MEASURE_NOMINAL) $(ANALYSIS_SDC) $(FILL_GENERATOR) $(KIT_DRC))
	@rm -rf $(MEASURE_WORK)
	@mkdir -p $(MEASURE_WORK)/extract $(MEASURE_WORK)/timing
	$(MAKE) --no-print-directory -j $(FILL_MEASURE_JOBS) $(MEASURE_WORK)/fill_measure.rpt
	@cat $(MEASURE_WORK)/fill_measure.rpt

fill-measure-parity:
	$(MAKE) --no-print-directory fill-measure ANALYSIS_LAYOUT=$(PARITY_LAYOUT) ANALYSIS_SPEF=$(PARITY_SPEF) \
	    FILL_MEASURE_DIR=$(ANALYSIS_DIR)/fill_measure_parity$(MEASURE_SUFFIX)

# The steps below run only under fill-measure, which clears their folder
# first. None names the layout as a prerequisite, so that make never
# rebuilds it through the flow.
$(MEASURE_WORK)/sealed.gds:
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/fill_gds.py seal --gds $(abspath $(ANALYSIS_LAYOUT).gds) --out $@

$(MEASURE_MACRO):
	@mkdir -p $(@D)
	ln -s $(FILL_MACROS)/sg13g2_filler_ActGatP.lym $(FILL_MACROS)/sg13g2_filler_TopMetal.lym $(@D)
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/fill_gds.py spacing --macro $(FILL_MACROS)/$(@F) \
	    --spacing $(FILL_MEASURE_SPACING) --out $@

# Metal and top metal fill in one run, Activ and GatPoly in another beside it
$(MEASURE_WORK)/metal.gds: $(MEASURE_WORK)/sealed.gds $(if $(MEASURE_DENSE),$(MEASURE_MACRO))
	PDK_ROOT=$(MEASURE_KIT) $(FILL_RUN) -rd output_file=$@ -rd no_activ $< > $(MEASURE_WORK)/metal.log 2>&1 \
	    || { tail -n 20 $(MEASURE_WORK)/metal.log; exit 1; }
	@test -s $@ || { echo "fill-measure: the fill generator wrote no $@"; exit 1; }

$(MEASURE_WORK)/activ.gds: $(MEASURE_WORK)/sealed.gds
	$(FILL_RUN) -rd output_file=$@ -rd no_metal -rd no_topmetal $< > $(MEASURE_WORK)/activ.log 2>&1 \
	    || { tail -n 20 $(MEASURE_WORK)/activ.log; exit 1; }
	@test -s $@ || { echo "fill-measure: the fill generator wrote no $@"; exit 1; }

$(MEASURE_WORK)/boxes.txt: $(MEASURE_WORK)/metal.gds
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/fill_gds.py collect --gds $(abspath $(ANALYSIS_LAYOUT).gds) --filled $< \
	    --layers $(FILL_MEASURE_LAYERS) --boxes $@ --report $(MEASURE_WORK)/metal_fill.rpt > /dev/null

$(MEASURE_WORK)/filled.gds: $(MEASURE_FILLS)
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/fill_gds.py collect --gds $(abspath $(ANALYSIS_LAYOUT).gds) --filled $^ \
	    --layers $(MEASURE_ALL) --out $@ --boxes $(MEASURE_WORK)/filled_boxes.txt \
	    --report $(MEASURE_WORK)/fill.rpt > /dev/null

# Extraction in OpenROAD, whose extractor is sign-off's. The layout tool's own
# extraction of the same layout gives 1.9% more wire capacitance, and it keeps
# no shapes of its segments for the table by layer.
$(MEASURE_WORK)/extract/%.spef: $(MEASURE_WORK)/boxes.txt
	EXTRACT_DEF=$(abspath $(ANALYSIS_LAYOUT).def) EXTRACT_LEF_FILES="$(LEF_FILES)" EXTRACT_RULES=$(RCX_RULES) \
	    EXTRACT_BOXES=$< EXTRACT_GROUND=$(FILL_MEASURE_GROUND) \
	    EXTRACT_FILL_LAYERS="$(if $(filter none,$*),,$(if $(filter all,$*),$(FILL_MEASURE_LAYERS),$*))" \
	    EXTRACT_SPEF=$@ EXTRACT_TABLE=$(@D)/$*.layers EXTRACT_CLASSES=$(if $(filter none,$*),$(@D)/classes.txt) \
	    $(OPENROAD) -exit -no_init -threads 1 $(ROOT)/scripts/fill_extract.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.log; exit 1; }

$(MEASURE_WORK)/path_nets.txt: THREADS = 1
$(MEASURE_WORK)/path_nets.txt: $(MACRO_LIBS)
	PATHS_DATABASE=$(abspath $(ANALYSIS_LAYOUT).odb) PATHS_SPEF=$(SPEF_SLOW) PATHS_SDC=$(abspath $(ANALYSIS_SDC)) \
	    PATHS_COUNT=$(FILL_MEASURE_PATHS) PATHS_NETS=$@ \
	    $(call pnr_script,$(ROOT)/scripts/fill_paths.tcl) > $(MEASURE_WORK)/paths.log 2>&1 \
	    || { tail -n 20 $(MEASURE_WORK)/paths.log; exit 1; }

# Slack without and with fill, as sign-off times it: a session for each
# corner with that corner's Liberty alone, setup and hold at the slow corner
# and hold at the fast one
MEASURE_SPEF_slow = $(SPEF_SLOW)
MEASURE_SPEF_fast = $(SPEF_FAST)

$(MEASURE_WORK)/timing/filled_%.spef: $(MEASURE_WORK)/extract/all.spef
	$(PYTHON) $(ROOT)/scripts/fill_measure.py scale --nominal $< --signoff-corner $(MEASURE_SPEF_$*) \
	    --signoff-nominal $(MEASURE_NOMINAL) --out $@

.SECONDARY: $(MEASURE_WORK)/timing/filled_slow.spef $(MEASURE_WORK)/timing/filled_fast.spef

define measure_timing
	FILL_DATABASE=$(abspath $(ANALYSIS_LAYOUT).odb) FILL_SPEF=$(1) FILL_SDC=$(abspath $(ANALYSIS_SDC)) \
	    FILL_LIB_FILES="$(if $(filter slow,$*),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))" \
	    FILL_SIDES="$(if $(filter slow,$*),max min,min)" FILL_PATH_COUNT=1 FILL_REPORT=$@ \
	    $(call pnr_script,$(ROOT)/scripts/fill_timing.tcl) > $(@:.txt=.log) 2>&1 \
	    || { tail -n 20 $(@:.txt=.log); exit 1; }
endef

$(MEASURE_WORK)/timing/signoff_%.txt: THREADS = 1
$(MEASURE_WORK)/timing/signoff_%.txt: $(MACRO_LIBS)
	$(call measure_timing,$(MEASURE_SPEF_$*))

$(MEASURE_WORK)/timing/filled_%.txt: THREADS = 1
$(MEASURE_WORK)/timing/filled_%.txt: $(MEASURE_WORK)/timing/filled_%.spef $(MACRO_LIBS)
	$(call measure_timing,$<)

# The density rules run last, alone, on every thread that the target has.
$(MEASURE_WORK)/density.rpt: $(MEASURE_WORK)/filled.gds $(MEASURE_SPEFS) $(MEASURE_WORK)/path_nets.txt $(MEASURE_TIMING)
	@mkdir -p $(MEASURE_WORK)/density
	$(KLAYOUT_PYTHON) $(KIT_DRC) --path=$< --topcell=$(DESIGN) --density_only --density_thr=$(FILL_MEASURE_JOBS) \
	    --run_dir=$(MEASURE_WORK)/density > $(MEASURE_WORK)/density/run.log 2>&1; \
	    echo "density run exit status $$?" >> $(MEASURE_WORK)/density/run.log
	$(PYTHON) $(ROOT)/scripts/density_summary.py --log $(MEASURE_WORK)/density/run.log \
	    --run-dir $(MEASURE_WORK)/density --report $@

$(MEASURE_WORK)/fill_measure.rpt: $(MEASURE_WORK)/density.rpt
	$(PYTHON) $(ROOT)/scripts/fill_measure.py report --work $(MEASURE_WORK)/extract --layers $(FILL_MEASURE_LAYERS) \
	    --classes $(MEASURE_WORK)/extract/classes.txt --boxes $(MEASURE_WORK)/boxes.txt \
	    --paths $(MEASURE_WORK)/path_nets.txt --timing $(MEASURE_WORK)/timing \
	    --signoff-nominal $(MEASURE_NOMINAL) --signoff-slow $(SPEF_SLOW) --signoff-fast $(SPEF_FAST) \
	    --fill-report $(MEASURE_WORK)/fill.rpt --density-report $(MEASURE_WORK)/density.rpt \
	    --layout $(ANALYSIS_LAYOUT) --fill-label "$(MEASURE_LABEL)" --allowance $(FILL_CAP_ALLOWANCE) --report $@

.PHONY: fill-measure fill-measure-parity

# ----------------------------------------------------------------------------
# Layout step's timing against sign-off's
# ----------------------------------------------------------------------------

# One endpoint's slow setup path in four sessions: the layout step's own
# parasitics and sign-off's, each raised by the fill allowance, with the
# slow corner alone and with both corners loaded as in the layout steps.
# GAP_STEP_SPEF is the step's file without the corner suffix.
GAP_LAYOUT    ?= $(PARITY_LAYOUT)
GAP_STEP_SPEF ?= $(GAP_LAYOUT)
GAP_SPEF      ?= $(PARITY_SPEF)
GAP_ENDPOINT  ?= u_engine.captured_entry[68]$$_DFFE_PP_/D
GAP_DIR       ?= $(ANALYSIS_DIR)/timing_gap
GAP_RUN        = GAP_DATABASE=$(abspath $(GAP_LAYOUT).odb) GAP_SDC=$(abspath $(ANALYSIS_SDC)) \
                 GAP_ENDPOINT='$(GAP_ENDPOINT)' $(call pnr_script,$(ROOT)/scripts/timing_gap.tcl)

timing-gap:
	$(call need_files,$(GAP_LAYOUT).odb $(GAP_STEP_SPEF)_slow.spef $(GAP_STEP_SPEF)_fast.spef \
	    $(abspath $(GAP_SPEF))/slow_1p08V_125C.spef $(abspath $(GAP_SPEF))/fast_1p32V_m40C.spef)
	@rm -rf $(GAP_DIR)
	@mkdir -p $(GAP_DIR)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    awk -v allowance=$(FILL_CAP_ALLOWANCE) '/^\*C_UNIT/ && !done { \
	        printf "*C_UNIT %.6g PF\n", $$2 * (1 + allowance / 100); done = 1; next } { print }' \
	        $(abspath $(GAP_SPEF))/$$corner.spef > $(GAP_DIR)/$${corner%%_*}.spef; \
	done
	GAP_SLOW_SPEF=$(abspath $(GAP_STEP_SPEF))_slow.spef $(GAP_RUN) > $(GAP_DIR)/step_alone.log 2>&1
	GAP_SLOW_SPEF=$(abspath $(GAP_STEP_SPEF))_slow.spef GAP_FAST_SPEF=$(abspath $(GAP_STEP_SPEF))_fast.spef \
	    $(GAP_RUN) > $(GAP_DIR)/step_both.log 2>&1
	GAP_SLOW_SPEF=$(abspath $(GAP_DIR))/slow.spef $(GAP_RUN) > $(GAP_DIR)/signoff_alone.log 2>&1
	GAP_SLOW_SPEF=$(abspath $(GAP_DIR))/slow.spef GAP_FAST_SPEF=$(abspath $(GAP_DIR))/fast.spef \
	    $(GAP_RUN) > $(GAP_DIR)/signoff_both.log 2>&1
	@grep -H "^timing_gap:" $(GAP_DIR)/*.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The viewer's PNG of a routed layout is several times the size that a
# document can carry, so pngquant cuts it to a palette of 64 colors.
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -exit -no_init $(ROOT)/scripts/layout_picture.tcl
PICTURE_COLORS = 64
ROUTED_PICTURE ?= doc/pictures/routed.png

define small_picture
	@command -v pngquant > /dev/null || { echo "analysis: pngquant (Debian package pngquant) is not installed"; exit 1; }
	pngquant $(PICTURE_COLORS) --speed 1 --force --output $(2) $(1)
	@ls -l $(2)
endef

# The routed layout as a whole
routed-picture:
	$(call need_files,$(ANALYSIS_LAYOUT).def)
	@mkdir -p $(ANALYSIS_DIR)
	DEF_FILE=$(ANALYSIS_LAYOUT).def PNG_FILE=$(ANALYSIS_DIR)/routed_full.png PICTURE_WIDTH=800 PICTURE_ROUTED=1 \
	    LEF_FILES="$(LEF_FILES)" $(PICTURE_RUN) > $(ANALYSIS_DIR)/routed_picture.log 2>&1 \
	    || { tail -n 5 $(ANALYSIS_DIR)/routed_picture.log; exit 1; }
	$(call small_picture,$(ANALYSIS_DIR)/routed_full.png,$(ROUTED_PICTURE))

# A window of a layout with instances highlighted:
# make window-picture WINDOW_DEF=FILE WINDOW_AREA="x0 y0 x1 y1" WINDOW_CELLS="PATTERN ..."
WINDOW_DEF     ?= $(ANALYSIS_LAYOUT).def
WINDOW_AREA    ?=
WINDOW_CELLS   ?=
WINDOW_PICTURE ?= $(ANALYSIS_DIR)/window.png
# Wires hide the highlighted cells, so the window shows the cells alone
# unless this is 1.
WINDOW_ROUTED  ?= 0

window-picture:
	$(call need_files,$(WINDOW_DEF))
	@test -n "$(WINDOW_AREA)" || { echo "analysis: WINDOW_AREA is not set"; exit 1; }
	@mkdir -p $(ANALYSIS_DIR)
	DEF_FILE=$(WINDOW_DEF) PNG_FILE=$(ANALYSIS_DIR)/window_full.png PICTURE_WIDTH=800 \
	    PICTURE_ROUTED=$(WINDOW_ROUTED) PICTURE_AREA="$(WINDOW_AREA)" PICTURE_HIGHLIGHT="$(WINDOW_CELLS)" \
	    LEF_FILES="$(LEF_FILES)" $(PICTURE_RUN) > $(ANALYSIS_DIR)/window_picture.log 2>&1 \
	    || { tail -n 5 $(ANALYSIS_DIR)/window_picture.log; exit 1; }
	$(call small_picture,$(ANALYSIS_DIR)/window_full.png,$(WINDOW_PICTURE))

.PHONY: stash-box macro-hold timing-gap fill-sweep fill-density routed-picture window-picture
