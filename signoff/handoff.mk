# ============================================================================
# handoff.mk : hand-off views of the signed-off layout
# ============================================================================

# Needs the layout flow's make include and signoff.mk to be included first.

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR ?= build/handoff
VIEW_WORK   ?= build/views
VIEW_DIR    := $(ROOT)/flow/views

export VIEW_TREE_BUILT     ?= 1
export VIEW_PHYSICAL_CELLS  = sg13g2_fill_* sg13g2_decap_*
export VIEW_RCX_RULES       = $(KIT)/rcx_patterns.rules

# Corners of the timing views, named as the kit's Liberty files end
VIEW_CORNERS         = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
LIBS_typ_1p20V_25C   = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/lib/$(MACRO_MASTER)_typ_1p20V_25C.lib
LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

# The timing views read the extracted parasitics. With HANDOFF_SPEF empty they
# estimate them from the placement instead, which serves a placed database.
HANDOFF_SPEF ?= $(HANDOFF_DIR)/ipsg.spef
HANDOFF_VIEWS = $(HANDOFF_DIR)/ipsg.gds $(HANDOFF_DIR)/ipsg.lef $(HANDOFF_DIR)/ipsg.v $(HANDOFF_SPEF) \
                $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/ipsg_$(corner).lib) \
                $(HANDOFF_DIR)/ipsg_func.sdc $(HANDOFF_DIR)/ipsg_shift.sdc $(HANDOFF_DIR)/ipsg_pin_order.txt

# One view a session: name, script and the script's settings
define view_run
	@mkdir -p $(@D) $(VIEW_WORK)
	$(3) $(call pnr_script,$(VIEW_DIR)/$(2)) > $(VIEW_WORK)/$(1).log 2>&1 \
	    || { tail -n 20 $(VIEW_WORK)/$(1).log; exit 1; }
endef

# Constraints without set_driving_cell, for the timing views. The clock port's
# driver would otherwise be counted into every arc of the model.
$(VIEW_WORK)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell"; rm -f $@; exit 1; }

VIEW_SDC_COPIES = $(patsubst constraints/%,$(VIEW_WORK)/constraints/%,$(wildcard constraints/*.sdc))

$(HANDOFF_DIR)/ipsg.gds: $(LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ipsg.lef: $(LAYOUT).odb $(VIEW_DIR)/abstract.tcl
	$(call view_run,lef,abstract.tcl,VIEW_DATABASE=$(abspath $<) VIEW_LEF=$(abspath $@))

$(HANDOFF_DIR)/ipsg.v: $(LAYOUT).odb $(VIEW_DIR)/netlist.tcl
	$(call view_run,netlist,netlist.tcl,VIEW_DATABASE=$(abspath $<) VIEW_NETLIST=$(abspath $@))

$(HANDOFF_DIR)/ipsg.spef: $(LAYOUT).odb $(VIEW_DIR)/spef.tcl
	$(call view_run,spef,spef.tcl,VIEW_DATABASE=$(abspath $<) VIEW_SPEF=$(abspath $@))

$(HANDOFF_DIR)/ipsg_%.lib: $(LAYOUT).odb $(HANDOFF_SPEF) $(VIEW_SDC_COPIES) $(VIEW_DIR)/timing_model.tcl
	$(call view_run,liberty_$*,timing_model.tcl,VIEW_DATABASE=$(abspath $<) VIEW_CORNER=$* \
	    VIEW_LIB_FILES="$(LIBS_$*)" VIEW_SDC=$(abspath $(VIEW_WORK)/constraints/ipsg_func.sdc) \
	    VIEW_SPEF=$(if $(HANDOFF_SPEF),$(abspath $(HANDOFF_SPEF))) VIEW_LIBERTY=$(abspath $@))

$(HANDOFF_DIR)/ipsg_%.sdc: $(LAYOUT).odb $(wildcard constraints/*.sdc) $(VIEW_DIR)/mode_sdc.tcl
	$(call view_run,sdc_$*,mode_sdc.tcl,VIEW_DATABASE=$(abspath $<) VIEW_LIB_FILES="$(SLOW_LIB_FILES)" \
	    VIEW_MODE_SDC=$(abspath constraints/ipsg_$*.sdc) VIEW_SDC_OUT=$(abspath $@))

$(HANDOFF_DIR)/ipsg_pin_order.txt: $(PNR_DIR)/$(DESIGN)_pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# The layout is brought up to date first, then every view that is older
handoff:
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_VIEWS)

.PHONY: handoff handoff-views
