# ============================================================================
# checks.mk : floorplan and scan checks of the tall derivative
# ============================================================================

# The slot's outline, and the bar on the placed density of the lower band
# and of the logic column in percent: the global placement's target density
# (specification, section 19.2)
TALL_DIE_SIZE       = 1292.76 1809.86
TALL_DENSITY_LIMIT ?= 60

TALL_CHECK = $(CHECK_RUN) --arrangement tall --die-size $(TALL_DIE_SIZE) --set MACRO_HALO=$(TALL_MACRO_HALO) \
             --floorplan-def $(TALL_PNR_DIR)/floorplan.def --chains $(TALL_PNR_DIR)/scan_chains.txt \
             --plan $(TALL_PNR_DIR)/plan.json

tall-floorplan:
	$(call need_files,$(TALL_FINAL).def $(TALL_PNR_DIR)/floorplan.def $(TALL_PNR_DIR)/scan_chains.txt \
	    $(TALL_PNR_DIR)/plan.json)
	$(TALL_CHECK) --def $(TALL_FINAL).def --density-limit $(TALL_DENSITY_LIMIT)

# ----------------------------------------------------------------------------
# Check on broken layouts
# ----------------------------------------------------------------------------

# The check must fail on a key pin moved to the north edge, on a macro moved
# 100 um west out of the column, on core chain 0 ending 200 um east of its
# place and on a density bar of 10%.
TALL_BAD_DIR ?= $(BUILD)/tall_bad

define TALL_BREAK_SCRIPT
import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
place = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
if kind == "pin":
    top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))
    start = text.index("\n    - key_valid ", text.index("\nPINS "))
    shape = re.compile(r"LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)").search(text, start)
    match = place.search(text, start)
    text = text[:match.start(2)] + str(top - int(shape.group(1))) + text[match.end(2):]
else:
    if kind == "macro":
        name, shift = "g_way\\[1\\].u_way.u_word0.u_macro", -100
    else:
        ends = [line.split() for line in open(sys.argv[4]) if line.split()[:1] == ["0"]]
        name, shift = max(ends, key=lambda fields: int(fields[2]))[3], 200
    match = place.search(text, text.index("\n    - " + name + " ", text.index("\nCOMPONENTS ")))
    text = text[:match.start(1)] + str(int(match.group(1)) + shift * units) + text[match.end(1):]
open(target, "w").write(text)
endef
export TALL_BREAK_SCRIPT

TALL_BREAK = python3 -c "$$TALL_BREAK_SCRIPT"

tall-floorplan-bad:
	@mkdir -p $(TALL_BAD_DIR)
	$(TALL_BREAK) pin $(TALL_FINAL).def $(TALL_BAD_DIR)/moved_pin.def
	$(TALL_BREAK) macro $(TALL_FINAL).def $(TALL_BAD_DIR)/moved_macro.def
	$(TALL_BREAK) chain $(TALL_FINAL).def $(TALL_BAD_DIR)/moved_end.def $(TALL_PNR_DIR)/scan_chains.txt
	@! $(TALL_CHECK) --def $(TALL_BAD_DIR)/moved_pin.def --density-limit $(TALL_DENSITY_LIMIT) \
	    > $(TALL_BAD_DIR)/pin.log
	@grep "^FAIL" $(TALL_BAD_DIR)/pin.log | sed "s/^/moved pin: /"
	@grep -q "^FAIL  pin sides .*key_valid lies on the north edge" $(TALL_BAD_DIR)/pin.log \
	    || { echo "no failure on the moved pin"; exit 1; }
	@! $(TALL_CHECK) --def $(TALL_BAD_DIR)/moved_macro.def --density-limit $(TALL_DENSITY_LIMIT) \
	    > $(TALL_BAD_DIR)/macro.log
	@grep "^FAIL" $(TALL_BAD_DIR)/macro.log | sed "s/^/moved macro: /"
	@grep -q "^FAIL  macro column .*way 1 word 0 is off the east edge" $(TALL_BAD_DIR)/macro.log \
	    || { echo "no failure on the moved macro"; exit 1; }
	@! $(TALL_CHECK) --def $(TALL_BAD_DIR)/moved_end.def --density-limit $(TALL_DENSITY_LIMIT) \
	    > $(TALL_BAD_DIR)/chain.log
	@grep "^FAIL" $(TALL_BAD_DIR)/chain.log | sed "s/^/moved chain end: /"
	@grep -q "^FAIL  chain ends .*chain 0 ends" $(TALL_BAD_DIR)/chain.log \
	    || { echo "no failure on the moved chain end"; exit 1; }
	@! $(TALL_CHECK) --def $(TALL_FINAL).def --density-limit 10 > $(TALL_BAD_DIR)/density.log
	@grep "^FAIL" $(TALL_BAD_DIR)/density.log | sed "s/^/density bar of 10%: /"
	@grep -q "^FAIL  lower band density" $(TALL_BAD_DIR)/density.log \
	    && grep -q "^FAIL  logic column density" $(TALL_BAD_DIR)/density.log \
	    || { echo "no failure on the density bar"; exit 1; }
	@echo "the check failed on the moved pin, macro and chain end and on the low density bar, as it should"

# ----------------------------------------------------------------------------
# Sum check on a changed DEF
# ----------------------------------------------------------------------------

# The release sum check must fail on a tall DEF with one line added.
tall-released-bad:
	@mkdir -p $(TALL_BAD_DIR)/released
	sed 's/^END DESIGN$$/# changed\nEND DESIGN/' $(TALL_FINAL).def > $(TALL_BAD_DIR)/released/eco.def
	sed "s|  $(TALL_LAYOUT_DIR)/eco.def$$|  $(patsubst $(ROOT)/%,%,$(TALL_BAD_DIR))/released/eco.def|" \
	    $(RELEASED_SUMS) > $(TALL_BAD_DIR)/released/sums.sha256
	@grep -q "$(patsubst $(ROOT)/%,%,$(TALL_BAD_DIR))/released/eco.def" $(TALL_BAD_DIR)/released/sums.sha256 \
	    || { echo "the sum list names no tall DEF"; exit 1; }
	@! $(RELEASED_CHECK) --sums $(TALL_BAD_DIR)/released/sums.sha256 > $(TALL_BAD_DIR)/released.log
	@grep "^FAIL" $(TALL_BAD_DIR)/released.log | sed "s/^/changed tall DEF: /"
	@grep -q "^FAIL  .*released/eco.def differs from release 1.4" $(TALL_BAD_DIR)/released.log \
	    || { echo "no failure on the changed tall DEF"; exit 1; }
	@echo "the sum check failed on the changed tall DEF, as it should"

.PHONY: tall-floorplan tall-floorplan-bad tall-released-bad

# ----------------------------------------------------------------------------
# Wire order step on small cases
# ----------------------------------------------------------------------------

# The step must rewrite the net whose dogleg to the driver is written before
# its corner, keep the joined net as written, and stop on a net whose
# branches do not touch.
WIRE_ORDER_DIR ?= $(BUILD)/wire_order

wire-order-bad:
	@mkdir -p $(WIRE_ORDER_DIR)
	cp tests/cases/wire_order/layout.def $(WIRE_ORDER_DIR)/joined.def
	cp tests/cases/wire_order_bad/layout.def $(WIRE_ORDER_DIR)/open.def
	$(PYTHON) scripts/def_wire_order.py --def $(WIRE_ORDER_DIR)/joined.def --nets tie_low joined \
	    > $(WIRE_ORDER_DIR)/joined.log
	@grep -q "^def_wire_order: 1 of 2 nets written in a joined order" $(WIRE_ORDER_DIR)/joined.log \
	    && grep -q "NEW Metal2 ( 150240 131320 ) ( 149760 131320 )" $(WIRE_ORDER_DIR)/joined.def \
	    || { echo "tie_low was not rewritten, or joined was"; exit 1; }
	@! $(PYTHON) scripts/def_wire_order.py --def $(WIRE_ORDER_DIR)/open.def --nets split \
	    2> $(WIRE_ORDER_DIR)/open.log
	@cat $(WIRE_ORDER_DIR)/open.log
	@grep -q "^def_wire_order: split is open" $(WIRE_ORDER_DIR)/open.log \
	    || { echo "no failure on the open net"; exit 1; }
	@echo "the step rewrote the dogleg and stopped on the open net, as it should"

.PHONY: wire-order-bad
