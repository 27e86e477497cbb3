# ============================================================================
# 2k.mk : 2,048-binding derivative in eight 512x64 macros
# ============================================================================

# The derivative carries the monitor revision's function with four ways of
# 512 buckets. Its copy is the monitor revision's patched sources with the
# derivative's own patches on top; the released sources stay as they are.

2K_DIR      := build/ipsg_2k
2K_CONFIG   := signoff/ipsg_2k.toml
2K_PATCHES  := 2k/rtl.patch 2k/tb.patch 2k/model.patch
2K_MACRO    := RM_IHPSG13_1P_512x64_c2_bm_bist
2K_CASES    := tests/cases/ipsg_2k
2K_THREADS  ?= 8

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The 512x64 wrapper takes the 256x64's place in the file list, the macro
# list names the 512x64, the derivative's own runs join the released ones,
# and every run reads the derivative's cases.
define 2K_DESIGN_SCRIPT
import json
import sys

folder, macro, tests = sys.argv[1], sys.argv[2], sys.argv[3]
with open(folder + "/design.json") as handle:
    design = json.load(handle)
design["files"] = [name.replace("ipsg_sram_256x64.sv", "ipsg_sram_512x64.sv") for name in design["files"]]
design["macros"] = [macro]
bench = design["bench"]
cases = " +cases=" + folder + "/tests/cases"
bench["plusargs"].extend(run.strip() + cases for run in tests.split(",") if run.strip())
with open(folder + "/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export 2K_DESIGN_SCRIPT

2k-copy:
	$(MAKE) --no-print-directory monitor-copy MONITOR_DIR=$(2K_DIR)
	for patch in $(2K_PATCHES); do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(2K_DIR) < $$patch || exit 1; \
	done
	rm -rf $(2K_DIR)/tests/cases
	mkdir -p $(2K_DIR)/tests/cases
	cp -r $(2K_CASES)/. $(2K_DIR)/tests/cases/
	python3 -c "$$2K_DESIGN_SCRIPT" $(2K_DIR) $(2K_MACRO) '$(2K_TESTS)'

2k-netlist:
	$(MAKE) --no-print-directory BUILD=$(2K_DIR) DESIGN_JSON=$(2K_DIR)/design.json synth

.PHONY: 2k-copy 2k-netlist
