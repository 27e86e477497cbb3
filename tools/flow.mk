# ============================================================================
# flow.mk : tool commands of the flow
# ============================================================================

BUILD       ?= build
DESIGN_JSON ?= design.json

# Tools
SYNTH  = gatesyn
PNR    = laypnr
SIM    = poppy
EQUIV  = eqcheck

# Layout runs: a stage script with its log, or a script alone
pnr_stage  = $(PNR) -exit -no_init -threads $(THREADS) -log $(1) $(2)
pnr_script = $(PNR) -exit -no_init -threads $(THREADS) $(1)

# Commands of the layout tool that OpenROAD lacks, behind procedures that
# the layout scripts call
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)

# Kit views read by synthesis, the macro's named by the design description
SYNTH_MACRO := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["macros"][0])')
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SYNTH_MACRO)_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SYNTH_MACRO).lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ipsg.synth.v
SYNTH_INPUTS  := $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*.sdc constraints/*/*.sdc) tools/synth.tcl \
                 /opt/signoff/sdc.tcl $(KIT_VIEWS)

# The stamp is rewritten only when the content of an input or the tool's
# version changes, so a checkout or touch that keeps the content reruns nothing.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version && sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $@
	$(SYNTH) tools/synth.tcl $(DESIGN_JSON) $(SYNTH_DIR) $(SYNTH_DIR)/stages > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_RUN = python3 tools/equiv.py --design $(DESIGN_JSON) --gatesyn "$(SYNTH)" --eqcheck "$(EQUIV)"

# Synthesized netlist against the RTL
equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_RUN) $(BUILD)/eqcheck/synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages

# A later netlist against the RTL, by default the placed one after scan
# insertion: make equiv EQUIV_NETLIST=FILE EQUIV_NAME=NAME [EQUIV_SCAN=]
EQUIV_NETLIST ?= $(BUILD)/pnr/ipsg.placed.v
EQUIV_NAME    ?= placed
EQUIV_SCAN    ?= --scan

equiv: $(SYNTH_NETLIST) $(EQUIV_NETLIST)
	$(EQUIV_RUN) $(BUILD)/eqcheck/$(EQUIV_NAME) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_SCAN)

# ----------------------------------------------------------------------------
# Tools on this machine
# ----------------------------------------------------------------------------

TOOLS_NEEDED = $(SYNTH) $(PNR) $(SIM) $(EQUIV) verilator openroad signoff python3

tools-check:
	@missing=""; for tool in $(TOOLS_NEEDED); do \
	    command -v $$tool > /dev/null 2>&1 || missing="$$missing $$tool"; done; \
	test -z "$$missing" || { echo "missing tools:$$missing"; exit 1; }
	@$(SYNTH) --version | head -1
	@$(PNR) -version | head -1
	@$(EQUIV) --version | head -1

FORCE:

.PHONY: synth equiv-synth equiv tools-check FORCE
