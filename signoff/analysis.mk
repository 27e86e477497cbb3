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

.PHONY: stash-box macro-hold fill-margin fill-density routed-picture window-picture
