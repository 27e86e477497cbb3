# ============================================================================
# checks.mk : floorplan and scan checks of the 2,048-binding derivative
# ============================================================================

# The check holds the outline to the plan, which sizes it from the netlist.
# The bar on the placed density of the lower band and of the central column,
# in percent, is the global placement's target density, as for the tall
# derivative (specification, section 20.5).
2K_FINAL_DEF      ?= $(2K_PNR_DIR)/eco.def
2K_DENSITY_LIMIT  ?= 60

2K_CHECK = $(CHECK_RUN) --arrangement 2k --set MACRO_HALO=$(2K_MACRO_HALO) --set MACRO_MASTER=$(2K_MACRO) \
           --floorplan-def $(2K_PNR_DIR)/floorplan.def --chains $(2K_PNR_DIR)/scan_chains.txt \
           --plan $(2K_PNR_DIR)/plan.json

2k-floorplan 2k-floorplan-bad: MACRO_MASTER = $(2K_MACRO)

2k-floorplan:
	$(call need_files,$(2K_FINAL_DEF) $(2K_PNR_DIR)/floorplan.def $(2K_PNR_DIR)/scan_chains.txt \
	    $(2K_PNR_DIR)/plan.json)
	$(2K_CHECK) --def $(2K_FINAL_DEF) --density-limit $(2K_DENSITY_LIMIT)

# ----------------------------------------------------------------------------
# Check on broken layouts
# ----------------------------------------------------------------------------

# The check must fail on a key pin moved to the north edge, on a register
# pin moved to the west edge, on a verdict pin moved west of the key pins,
# on a macro moved 100 um east out of its column, on a macro moved 10 um
# south of its place in the column and on a density bar of 10%.
2K_BAD_DIR ?= $(BUILD)/2k_bad

# The shell cannot read a variable whose name begins with a digit, so the
# exported script goes without the 2K_ prefix.
define BREAK_2K_SCRIPT
import re
import sys

source, target, kind, name = sys.argv[1:5]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = "\nCOMPONENTS " if kind == "macro" else "\nPINS "
start = text.index("\n    - " + name + " ", text.index(section))
match = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)").search(text, start)
x, y = int(match.group(1)), int(match.group(2))
if kind == "macro":
    x += round(float(sys.argv[5]) * units)
    y += round(float(sys.argv[6]) * units)
else:
    shape = re.compile(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)").search(text, start)
    if kind == "north":
        y = die[3] - int(shape.group(4))
    elif kind == "west":
        x = die[0] - int(shape.group(1))
    else:
        x = round(float(sys.argv[5]) * units)
text = text[:match.start(1)] + f"{x} {y}" + text[match.end(2):]
open(target, "w").write(text)
endef
export BREAK_2K_SCRIPT

2K_BREAK = python3 -c "$$BREAK_2K_SCRIPT" $(2K_FINAL_DEF)
2K_MOVED_MACRO = 'g_way\[1\].u_way.u_word0.u_macro'

2k-floorplan-bad:
	$(call need_files,$(2K_FINAL_DEF) $(2K_PNR_DIR)/floorplan.def $(2K_PNR_DIR)/scan_chains.txt \
	    $(2K_PNR_DIR)/plan.json)
	@mkdir -p $(2K_BAD_DIR)
	$(2K_BREAK) $(2K_BAD_DIR)/key_north.def north key_valid
	$(2K_BREAK) $(2K_BAD_DIR)/register_west.def west reg_ack
	$(2K_BREAK) $(2K_BAD_DIR)/verdict_west.def along verdict_valid 30
	$(2K_BREAK) $(2K_BAD_DIR)/macro_east.def macro $(2K_MOVED_MACRO) 100 0
	$(2K_BREAK) $(2K_BAD_DIR)/macro_south.def macro $(2K_MOVED_MACRO) 0 -10
	@! $(2K_CHECK) --def $(2K_BAD_DIR)/key_north.def --density-limit $(2K_DENSITY_LIMIT) \
	    > $(2K_BAD_DIR)/key_north.log
	@grep "^FAIL" $(2K_BAD_DIR)/key_north.log | sed "s/^/key pin on the north edge: /"
	@grep -q "^FAIL  pin sides .*key_valid lies on the north edge" $(2K_BAD_DIR)/key_north.log \
	    && grep -q "^FAIL  north edge .*key_valid" $(2K_BAD_DIR)/key_north.log \
	    || { echo "no failure on the key pin on the north edge"; exit 1; }
	@! $(2K_CHECK) --def $(2K_BAD_DIR)/register_west.def --density-limit $(2K_DENSITY_LIMIT) \
	    > $(2K_BAD_DIR)/register_west.log
	@grep "^FAIL" $(2K_BAD_DIR)/register_west.log | sed "s/^/register pin on the west edge: /"
	@grep -q "^FAIL  pin sides .*reg_ack lies on the west edge" $(2K_BAD_DIR)/register_west.log \
	    || { echo "no failure on the register pin on the west edge"; exit 1; }
	@! $(2K_CHECK) --def $(2K_BAD_DIR)/verdict_west.def --density-limit $(2K_DENSITY_LIMIT) \
	    > $(2K_BAD_DIR)/verdict_west.log
	@grep "^FAIL" $(2K_BAD_DIR)/verdict_west.log | sed "s/^/verdict pin west of the keys: /"
	@grep -q "^FAIL  pin sides .*key pins reach .*verdict_valid at x = 30.0 um, outside the central column" \
	    $(2K_BAD_DIR)/verdict_west.log || { echo "no failure on the verdict pin west of the keys"; exit 1; }
	@! $(2K_CHECK) --def $(2K_BAD_DIR)/macro_east.def --density-limit $(2K_DENSITY_LIMIT) \
	    > $(2K_BAD_DIR)/macro_east.log
	@grep "^FAIL" $(2K_BAD_DIR)/macro_east.log | sed "s/^/macro out of its column: /"
	@grep -q "^FAIL  macro columns .*way 1 word 0 is off the west edge" $(2K_BAD_DIR)/macro_east.log \
	    && grep -q "^FAIL  regions" $(2K_BAD_DIR)/macro_east.log \
	    || { echo "no failure on the macro out of its column"; exit 1; }
	@! $(2K_CHECK) --def $(2K_BAD_DIR)/macro_south.def --density-limit $(2K_DENSITY_LIMIT) \
	    > $(2K_BAD_DIR)/macro_south.log
	@grep "^FAIL" $(2K_BAD_DIR)/macro_south.log | sed "s/^/macro south of its place: /"
	@grep -q "^FAIL  macro order .*ways 0 and 1 stand 17.56 um apart" $(2K_BAD_DIR)/macro_south.log \
	    || { echo "no failure on the macro south of its place"; exit 1; }
	@! $(2K_CHECK) --def $(2K_FINAL_DEF) --density-limit 10 > $(2K_BAD_DIR)/density.log
	@grep "^FAIL" $(2K_BAD_DIR)/density.log | sed "s/^/density bar of 10%: /"
	@grep -q "^FAIL  lower band density" $(2K_BAD_DIR)/density.log \
	    && grep -q "^FAIL  central column density" $(2K_BAD_DIR)/density.log \
	    || { echo "no failure on the density bar"; exit 1; }
	@echo "the check failed on the moved pins and macros and on the low density bar, as it should"

.PHONY: 2k-floorplan 2k-floorplan-bad
