# ============================================================================
# handoff.mk : hand-off views of the revisions and their checks
# ============================================================================

# Needs the layout flow's make include and signoff.mk to be included first.

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# Each revision's views are written from the database that its own sign-off
# run judged. Nothing here rebuilds a layout, so that the views stay those of
# the signed-off databases. The parity and monitor revisions' databases and
# reports are where eco-signoff and monitor-signoff leave them, and those of
# the speed grade and the two derivatives where their whole layouts and their
# own sign-off runs leave them.
HANDOFF_DIR           ?= build/handoff
VIEW_WORK             ?= build/views
HANDOFF_REVISIONS       = base parity monitor grade tall 2k
HANDOFF_LAYOUT_base    ?= $(LAYOUT)
HANDOFF_LAYOUT_parity  ?= build/pnr_parity/eco_parity
HANDOFF_LAYOUT_monitor ?= build/pnr_monitor/monitor
HANDOFF_LAYOUT_grade   ?= build/pnr_156/eco
HANDOFF_LAYOUT_tall    ?= build/pnr_tall/eco
HANDOFF_LAYOUT_2k      ?= build/pnr_2k/eco
HANDOFF_REPORT_base    ?= build/signoff/ipsg/report.json
HANDOFF_REPORT_parity  ?= build/signoff/ipsg_eco/report.json
HANDOFF_REPORT_monitor ?= build/signoff/ipsg_monitor/report.json
HANDOFF_REPORT_grade   ?= build/signoff/ipsg_156/report.json
HANDOFF_REPORT_tall    ?= build/signoff/ipsg_tall/report.json
HANDOFF_REPORT_2k      ?= build/signoff/ipsg_2k/report.json
HANDOFF_SCRIPTS        = $(ROOT)/scripts/handoff

# Constraints of each mode, with % for the mode's name
HANDOFF_SDC_base    ?= constraints/ipsg_%.sdc
HANDOFF_SDC_parity  ?= constraints/ipsg_%.sdc
HANDOFF_SDC_monitor ?= constraints/ipsg_%.sdc
HANDOFF_SDC_grade   ?= constraints/ipsg_156/%.sdc
HANDOFF_SDC_tall    ?= constraints/ipsg_%.sdc
HANDOFF_SDC_2k      ?= constraints/ipsg_%.sdc

# RTL of the grade and the two derivatives as grade-copy, tall-copy and
# 2k-copy write it, which their netlists are synthesized from, the patches
# that give it, and the target and folder variable that write it again
# elsewhere
HANDOFF_RTL_grade   ?= build/grade/rtl
HANDOFF_RTL_tall    ?= build/tall/rtl
HANDOFF_RTL_2k      ?= build/ipsg_2k/rtl
HANDOFF_RTL_PATCHES  = $(filter %/rtl.patch,$(ECO_PATCHES) $(MONITOR_PATCHES))
HANDOFF_PATCHES_2k   = $(filter %/rtl.patch,$(2K_PATCHES))
HANDOFF_COPY_grade   = grade-copy GRADE_DIR
HANDOFF_COPY_tall    = tall-copy TALL_DIR
HANDOFF_COPY_2k      = 2k-copy 2K_DIR

# The tall derivative keeps the base revision's pins but not its outline or
# pin places, so its abstract is held to the slot and its own pin plan.
HANDOFF_PLAN_tall    ?= build/pnr_tall/pin_plan.json
HANDOFF_OUTLINE_tall  = 1292.76 1809.86

# The 2,048-binding derivative keeps the base revision's pins and edges on an
# outline sized from its own netlist, so its abstract is held to the die of
# its floorplan plan and to its pin plan. Its views read the 512x64 macro's
# Liberty, and its GDS holds that macro from its own build.
HANDOFF_PLAN_2k      ?= build/pnr_2k/pin_plan.json
HANDOFF_FLOORPLAN_2k ?= build/pnr_2k/plan.json
HANDOFF_MACRO_2k      = RM_IHPSG13_1P_512x64_c2_bm_bist

# Commit of the checkout, marked when the work tree differs from it
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD 2> /dev/null)$(if $(shell git status --porcelain 2> /dev/null),-dirty)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEW_DIR := $(ROOT)/flow/views

export VIEW_TREE_BUILT     ?= 1
export VIEW_PHYSICAL_CELLS  = sg13g2_fill_* sg13g2_decap_*
export VIEW_RCX_RULES       = $(RCX_RULES)
export VIEW_CAP_SCALE       = $(ECO_CAP_SCALE)

# Corners of the timing views, named as the kit's Liberty files end, and the
# parasitics that each one reads
VIEW_CORNERS         = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
LIBS_typ_1p20V_25C   = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/lib/$(MACRO_MASTER)_typ_1p20V_25C.lib
LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)
RC_slow_1p08V_125C   = slow
RC_typ_1p20V_25C     = nominal
RC_fast_1p32V_m40C   = fast

# Views of each revision, under the same names. The nominal parasitics serve
# only the typical Liberty and stay in the work folder.
HANDOFF_VIEWS = ipsg.gds ipsg.lef ipsg.v ipsg_slow.spef ipsg_fast.spef \
                $(foreach corner,$(VIEW_CORNERS),ipsg_$(corner).lib) \
                ipsg_func.sdc ipsg_shift.sdc ipsg_pin_order.txt

# One view a session: log name, script and the script's settings
define view_run
	@mkdir -p $(@D) $(dir $(VIEW_WORK)/$(1))
	@rm -f $@
	$(3) $(call pnr_script,$(VIEW_DIR)/$(2)) > $(VIEW_WORK)/$(1).log 2>&1 \
	    || { tail -n 20 $(VIEW_WORK)/$(1).log; rm -f $@; exit 1; }
endef

# Constraints without set_driving_cell, for the timing views. The clock port's
# driver would otherwise be counted into every arc of the model.
$(VIEW_WORK)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell"; rm -f $@; exit 1; }

# Constraint files that the modes of a revision read: its own folder and the
# common files above it. The copies keep the folders, so that each file
# still sources its neighbours beside it.
handoff_sdc_files = $(sort $(wildcard $(dir $(HANDOFF_SDC_$(1)))*.sdc constraints/*.sdc))
view_sdc_copies   = $(patsubst constraints/%,$(VIEW_WORK)/constraints/%,$(call handoff_sdc_files,$(1)))
view_sdc          = $(patsubst constraints/%,$(VIEW_WORK)/constraints/%,$(subst %,$(2),$(HANDOFF_SDC_$(1))))

# The commit file changes only when the commit does, and every stamped view
# follows it.
$(VIEW_WORK)/%/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(HANDOFF_COMMIT)" | grep -Eq '^[0-9a-f]{7,}(-dirty)?$$' \
	    || { echo "the commit of the checkout can't be read ($(HANDOFF_COMMIT))"; exit 1; }
	@echo "$(HANDOFF_COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Views of one revision, first written into the work folder and then copied
# into the hand-off folder with a line that names the revision and commit
define revision_views
$(VIEW_WORK)/$(1)/ipsg.lef: $(HANDOFF_LAYOUT_$(1)).odb $(VIEW_DIR)/abstract.tcl
	$$(call view_run,$(1)/lef,abstract.tcl,VIEW_DATABASE=$$(abspath $$<) VIEW_LEF=$$(abspath $$@))

$(VIEW_WORK)/$(1)/ipsg.v: $(HANDOFF_LAYOUT_$(1)).odb $(VIEW_DIR)/netlist.tcl
	$$(call view_run,$(1)/netlist,netlist.tcl,VIEW_DATABASE=$$(abspath $$<) VIEW_NETLIST=$$(abspath $$@))

$(VIEW_WORK)/$(1)/ipsg_nominal.spef $(VIEW_WORK)/$(1)/ipsg_slow.spef $(VIEW_WORK)/$(1)/ipsg_fast.spef &: \
        $(HANDOFF_LAYOUT_$(1)).odb $(VIEW_DIR)/spef.tcl
	@rm -f $(foreach rc,nominal slow fast,$(VIEW_WORK)/$(1)/ipsg_$(rc).spef)
	$$(call view_run,$(1)/spef,spef.tcl,VIEW_DATABASE=$$(abspath $$<) \
	    VIEW_SPEF_PREFIX=$$(abspath $(VIEW_WORK)/$(1)/ipsg))

$(VIEW_WORK)/$(1)/ipsg_%.sdc: $(HANDOFF_LAYOUT_$(1)).odb $(call handoff_sdc_files,$(1)) $(VIEW_DIR)/mode_sdc.tcl
	$$(call view_run,$(1)/sdc_$$*,mode_sdc.tcl,VIEW_DATABASE=$$(abspath $$<) VIEW_LIB_FILES="$$(SLOW_LIB_FILES)" \
	    VIEW_MODE_SDC=$$(abspath $$(subst %,$$*,$(HANDOFF_SDC_$(1)))) VIEW_SDC_OUT=$$(abspath $$@))

$(VIEW_WORK)/$(1)/ipsg_pin_order.txt: $(HANDOFF_LAYOUT_$(1)).def $(ROOT)/scripts/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) $(ROOT)/scripts/pin_order.py --def $$< --out $$@

$(HANDOFF_DIR)/$(1)/ipsg.gds: $(HANDOFF_LAYOUT_$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/%: $(VIEW_WORK)/$(1)/% $(VIEW_WORK)/$(1)/commit.txt $(HANDOFF_SCRIPTS)/views.py
	@mkdir -p $$(@D)
	$(PYTHON) $(HANDOFF_SCRIPTS)/views.py stamp --revision $(1) --commit-file $(VIEW_WORK)/$(1)/commit.txt \
	    --layout $(HANDOFF_LAYOUT_$(1)) --out $$@ $$<

$(HANDOFF_DIR)/$(1)/manifest.txt: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_VIEWS)) \
        $(VIEW_WORK)/$(1)/commit.txt $(wildcard $(HANDOFF_REPORT_$(1))) $(HANDOFF_SCRIPTS)/views.py \
        $(call handoff_rtl_files,$(1))
	$(PYTHON) $(HANDOFF_SCRIPTS)/views.py manifest --revision $(1) --commit-file $(VIEW_WORK)/$(1)/commit.txt \
	    --layout $(HANDOFF_LAYOUT_$(1)) --report $(HANDOFF_REPORT_$(1)) \
	    $(if $(HANDOFF_RTL_$(1)),--rtl $(HANDOFF_DIR)/$(1)/rtl --rtl-from $(HANDOFF_RTL_$(1)) \
	        --patches $$(strip $$(HANDOFF_RTL_PATCHES) $$(HANDOFF_PATCHES_$(1)))) --out $$@ $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_VIEWS))
endef

# RTL of a revision built from patched sources, copied as it is, since its
# manifest gives the sha256 of each file
handoff_rtl_files = $(if $(HANDOFF_RTL_$(1)),\
    $(patsubst $(HANDOFF_RTL_$(1))/%,$(HANDOFF_DIR)/$(1)/rtl/%,$(wildcard $(HANDOFF_RTL_$(1))/*.sv)))

define revision_rtl
$(HANDOFF_DIR)/$(1)/rtl/%.sv: $(HANDOFF_RTL_$(1))/%.sv
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Liberty of one revision at one corner, from the parasitics of that corner
define revision_liberty
$(VIEW_WORK)/$(1)/ipsg_$(2).lib: $(HANDOFF_LAYOUT_$(1)).odb $(VIEW_WORK)/$(1)/ipsg_$(RC_$(2)).spef \
        $(call view_sdc_copies,$(1)) $(VIEW_DIR)/timing_model.tcl
	$$(call view_run,$(1)/liberty_$(2),timing_model.tcl,VIEW_DATABASE=$$(abspath $$<) VIEW_CORNER=$(2) \
	    VIEW_LIB_FILES="$$(LIBS_$(2))" VIEW_SDC=$$(abspath $(call view_sdc,$(1),func)) \
	    VIEW_SPEF=$$(abspath $(VIEW_WORK)/$(1)/ipsg_$(RC_$(2)).spef) VIEW_LIBERTY=$$(abspath $$@))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call revision_views,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(if $(HANDOFF_RTL_$(revision)),$(eval $(call revision_rtl,$(revision)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call revision_liberty,$(revision),$(corner)))))

# Macro views of the 2,048-binding derivative
# Its Liberty and SDC sessions take the 512x64's Liberty in place of the
# 256x64's, through the macro master that the library lists follow. The
# run-time copies with the mended A_DOUT limit are made on demand here, since
# the released flow makes only the 256x64's.
$(VIEW_WORK)/2k/%: MACRO_MASTER = $(HANDOFF_MACRO_2k)
$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/2k/ipsg_$(corner).lib) $(VIEW_WORK)/2k/ipsg_func.sdc \
        $(VIEW_WORK)/2k/ipsg_shift.sdc: $(MACRO_LIB_DIR)/$(HANDOFF_MACRO_2k)_slow_1p08V_125C.lib \
        $(MACRO_LIB_DIR)/$(HANDOFF_MACRO_2k)_fast_1p32V_m55C.lib

HANDOFF_MANIFESTS = $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/manifest.txt)

# The constraints of each mode are kept in the work folder with the rest.
.SECONDARY: $(foreach revision,$(HANDOFF_REVISIONS),$(VIEW_WORK)/$(revision)/ipsg_func.sdc \
                $(VIEW_WORK)/$(revision)/ipsg_shift.sdc)

handoff-views: $(HANDOFF_MANIFESTS)

.PHONY: handoff-views

# ----------------------------------------------------------------------------
# Checks on the views
# ----------------------------------------------------------------------------

# Largest difference allowed between a port slack of the test top and the
# sign-off figure that it is compared with, in ns, as derived in
# Arabis-IPSG integration notes, section 3.3
HANDOFF_TOLERANCE = 0.15
HANDOFF_MAP       = $(KIT)/sg13g2.map
HANDOFF_CHECKS    = $(VIEW_WORK)/checks
OPENROAD         ?= openroad

# One check: command, log and title. It fails on a non-zero exit and on a log
# without a PASS line, and its result lines are shown.
define check_step
	{ $(1) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL|  )' $(2); \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(2); then failed=1; \
	      grep -q '^FAIL' $(2) || { echo "FAIL  $(3): no result (exit $$status), see $(2)"; tail -n 5 $(2); }; \
	  fi; };
endef

# The same check on a broken view must fail, with the given words in its log.
define check_bad_step
	{ $(1) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL|  )' $(2) | sed 's/^/$(3): /'; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL' $(2) || ! grep -Eq '$(4)' $(2); then failed=1; \
	      echo "$(3): the check did not fail with '$(4)', see $(2)"; fi; };
endef

# Test top of one revision at one corner, with its Liberty and LEF
handoff_timing = CHECK_LABEL="$(1) $(2)" CHECK_CORNER=$(2) CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
    CHECK_LEF_FILES="$(TECH_LEF) $(SC_LEF)" CHECK_LIB_FILES="$(firstword $(LIBS_$(2)))" \
    CHECK_VIEW_LIB=$(strip $(3)) CHECK_VIEW_LEF=$(strip $(4)) CHECK_SDC=$(HANDOFF_DIR)/$(1)/ipsg_func.sdc \
    CHECK_REPORT=$(HANDOFF_REPORT_$(1)) CHECK_WORK=$(HANDOFF_CHECKS)/$(1)_$(2) \
    timeout 600 $(OPENROAD) -exit -no_init -threads $(THREADS) $(HANDOFF_SCRIPTS)/port_timing.tcl

handoff_gds  = $(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/gds_pins.py --label $(1) --gds $(2) \
    --lef $(HANDOFF_DIR)/$(1)/ipsg.lef --map $(HANDOFF_MAP)

handoff_spef = $(PYTHON) $(HANDOFF_SCRIPTS)/spef_nets.py --label $(1) --netlist $(HANDOFF_DIR)/$(1)/ipsg.v \
    --spef $(2)

handoff_abstract = $(PYTHON) $(HANDOFF_SCRIPTS)/abstract_compare.py --label $(1) --lef $(2) \
    --reference $(HANDOFF_DIR)/base/ipsg.lef --reference-label base \
    $(if $(HANDOFF_PLAN_$(1)),--plan $(HANDOFF_PLAN_$(1)) \
        $(if $(HANDOFF_FLOORPLAN_$(1)),--floorplan $(HANDOFF_FLOORPLAN_$(1)),--outline $(HANDOFF_OUTLINE_$(1))))

# A revision's RTL is written again by its copy target into a folder of its
# own and compared file by file.
HANDOFF_RTL_REVISIONS = $(foreach revision,$(HANDOFF_REVISIONS),$(if $(HANDOFF_RTL_$(revision)),$(revision)))
handoff_rtl_copy = $(HANDOFF_CHECKS)/$(1)_copy
handoff_rtl = { rm -rf $(call handoff_rtl_copy,$(1)); \
    { $(MAKE) --no-print-directory $(HANDOFF_COPY_$(1))=$(call handoff_rtl_copy,$(1)) \
          > $(call handoff_rtl_copy,$(1)).log 2>&1 \
      || { echo "  $(firstword $(HANDOFF_COPY_$(1))) failed, see $(call handoff_rtl_copy,$(1)).log"; false; }; } && \
    $(PYTHON) $(HANDOFF_SCRIPTS)/rtl_compare.py --label $(1) --rtl $(2) --written $(call handoff_rtl_copy,$(1))/rtl; }

# Liberty and LEF in a test top, at every corner, against sign-off's port slacks
handoff-timing: $(HANDOFF_MANIFESTS)
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(VIEW_CORNERS),\
	    $(call check_step,$(call handoff_timing,$(revision),$(corner),$(HANDOFF_DIR)/$(revision)/ipsg_$(corner).lib,\
	        $(HANDOFF_DIR)/$(revision)/ipsg.lef),\
	        $(HANDOFF_CHECKS)/timing_$(revision)_$(corner).log,timing $(revision) $(corner)))) \
	exit $$failed

# Top cell, size and pin labels of the GDS against the LEF
handoff-gds: $(HANDOFF_MANIFESTS)
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	$(foreach revision,$(HANDOFF_REVISIONS),\
	    $(call check_step,$(call handoff_gds,$(revision),$(HANDOFF_DIR)/$(revision)/ipsg.gds),\
	        $(HANDOFF_CHECKS)/gds_$(revision).log,gds $(revision))) \
	exit $$failed

# Nets of both parasitics files against the netlist
handoff-spef: $(HANDOFF_MANIFESTS)
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	$(foreach revision,$(HANDOFF_REVISIONS),\
	    $(call check_step,$(call handoff_spef,$(revision),$(HANDOFF_DIR)/$(revision)/ipsg_slow.spef \
	        $(HANDOFF_DIR)/$(revision)/ipsg_fast.spef),$(HANDOFF_CHECKS)/spef_$(revision).log,spef $(revision))) \
	exit $$failed

# Outline, pins and obstructions of every later revision against the base
# revision's, since a chip takes any of them in the same place. The tall
# derivative's outline and pin edges are held to its slot and pin plan, the
# 2,048-binding derivative's to its floorplan plan and pin plan, and the pin
# names, directions and layers of both to the base revision's.
handoff-abstract: $(HANDOFF_MANIFESTS)
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	$(foreach revision,$(filter-out base,$(HANDOFF_REVISIONS)),\
	    $(call check_step,$(call handoff_abstract,$(revision),$(HANDOFF_DIR)/$(revision)/ipsg.lef),\
	        $(HANDOFF_CHECKS)/abstract_$(revision).log,abstract $(revision))) \
	exit $$failed

# RTL of the grade and the two derivatives against the patches of the checkout
handoff-rtl: $(foreach revision,$(HANDOFF_RTL_REVISIONS),$(HANDOFF_DIR)/$(revision)/manifest.txt)
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	$(foreach revision,$(HANDOFF_RTL_REVISIONS),\
	    $(call check_step,$(call handoff_rtl,$(revision),$(HANDOFF_DIR)/$(revision)/rtl),\
	        $(HANDOFF_CHECKS)/rtl_$(revision).log,rtl $(revision))) \
	exit $$failed

# Each check once more on a broken copy of a view: of the base revision, a
# clock to output arc 0.5 ns late or a LEF pin renamed for the test top, a
# GDS label renamed, a net's parasitics left out; of the grade, a LEF pin
# moved along its edge and a line added to an RTL file; of the tall
# derivative, a LEF pin mirrored onto the opposite edge; of the 2,048-binding
# derivative, a register port pin mirrored from the east edge to the west
BAD_VIEWS  = $(HANDOFF_CHECKS)/bad
BAD_CORNER = slow_1p08V_125C
BAD_PIN_2k = reg_ack

handoff-bad: $(HANDOFF_DIR)/base/manifest.txt $(HANDOFF_DIR)/grade/manifest.txt $(HANDOFF_DIR)/tall/manifest.txt \
        $(HANDOFF_DIR)/2k/manifest.txt
	@mkdir -p $(BAD_VIEWS)
	@$(PYTHON) $(HANDOFF_SCRIPTS)/bad_views.py liberty --report $(HANDOFF_REPORT_base) --corner $(BAD_CORNER) \
	    --out $(BAD_VIEWS)/ipsg_$(BAD_CORNER).lib $(HANDOFF_DIR)/base/ipsg_$(BAD_CORNER).lib
	@$(PYTHON) $(HANDOFF_SCRIPTS)/bad_views.py lef --out $(BAD_VIEWS)/ipsg.lef $(HANDOFF_DIR)/base/ipsg.lef
	@$(KLAYOUT_PYTHON) $(HANDOFF_SCRIPTS)/bad_views.py gds --out $(BAD_VIEWS)/ipsg.gds $(HANDOFF_DIR)/base/ipsg.gds
	@$(PYTHON) $(HANDOFF_SCRIPTS)/bad_views.py spef --out $(BAD_VIEWS)/ipsg_slow.spef $(HANDOFF_DIR)/base/ipsg_slow.spef
	@$(PYTHON) $(HANDOFF_SCRIPTS)/bad_views.py move --out $(BAD_VIEWS)/ipsg_grade.lef $(HANDOFF_DIR)/grade/ipsg.lef
	@$(PYTHON) $(HANDOFF_SCRIPTS)/bad_views.py rtl --out $(BAD_VIEWS)/rtl $(HANDOFF_DIR)/grade/rtl
	@$(PYTHON) $(HANDOFF_SCRIPTS)/bad_views.py edge --out $(BAD_VIEWS)/ipsg_tall.lef $(HANDOFF_DIR)/tall/ipsg.lef
	@$(PYTHON) $(HANDOFF_SCRIPTS)/bad_views.py edge --pin $(BAD_PIN_2k) --out $(BAD_VIEWS)/ipsg_2k.lef \
	    $(HANDOFF_DIR)/2k/ipsg.lef
	@failed=0; \
	$(call check_bad_step,$(call handoff_timing,base,$(BAD_CORNER),$(BAD_VIEWS)/ipsg_$(BAD_CORNER).lib,\
	    $(HANDOFF_DIR)/base/ipsg.lef),$(HANDOFF_CHECKS)/timing_bad_liberty.log,bad Liberty,output setup .* MISS) \
	$(call check_bad_step,$(call handoff_timing,base,$(BAD_CORNER),$(HANDOFF_DIR)/base/ipsg_$(BAD_CORNER).lib,\
	    $(BAD_VIEWS)/ipsg.lef),\
	    $(HANDOFF_CHECKS)/timing_bad_lef.log,bad LEF,pins differ between the LEF and the Liberty) \
	$(call check_bad_step,$(call handoff_gds,base,$(BAD_VIEWS)/ipsg.gds),\
	    $(HANDOFF_CHECKS)/gds_bad.log,bad GDS,GDS labels name no LEF pin) \
	$(call check_bad_step,$(call handoff_spef,base,$(BAD_VIEWS)/ipsg_slow.spef),\
	    $(HANDOFF_CHECKS)/spef_bad.log,bad SPEF,have no parasitics) \
	$(call check_bad_step,$(call handoff_abstract,grade,$(BAD_VIEWS)/ipsg_grade.lef),\
	    $(HANDOFF_CHECKS)/abstract_bad.log,bad abstract,pins differ in layer or place) \
	$(call check_bad_step,$(call handoff_rtl,grade,$(BAD_VIEWS)/rtl),\
	    $(HANDOFF_CHECKS)/rtl_bad.log,bad RTL,files differ from the fresh copy) \
	$(call check_bad_step,$(call handoff_abstract,tall,$(BAD_VIEWS)/ipsg_tall.lef),\
	    $(HANDOFF_CHECKS)/abstract_bad_edge.log,bad edge,pins lie on another edge than the plan gives) \
	$(call check_bad_step,$(call handoff_abstract,2k,$(BAD_VIEWS)/ipsg_2k.lef),\
	    $(HANDOFF_CHECKS)/abstract_bad_edge_2k.log,bad edge 2k,pins lie on another edge than the plan gives) \
	[ $$failed -eq 0 ] && echo "each check failed on its broken view, as it should"; exit $$failed

# The checks run one after another, so that their lines stay together.
handoff-checks: handoff-timing handoff-gds handoff-spef handoff-abstract handoff-rtl

.NOTPARALLEL: handoff-checks

# Views of every revision from its signed-off database, and their checks
handoff: handoff-views handoff-checks

.PHONY: handoff handoff-checks handoff-timing handoff-gds handoff-spef handoff-abstract handoff-rtl handoff-bad
