# Our own sign-off scripts, for what the signoff command does not measure

# This file uses OUT, BUILD, LOGS, REPORTS, ROOT, NUM_CORES, OPENROAD, PYTHON_EXE and
# expect_failure from the top-level Makefile and flow/backend.mk, so it is
# included after them.

.PHONY: check-signoff check-signoff-bad check-scan-flush check-reset-x check-layout check-xor \
        check-scan-flush-bad check-reset-x-bad check-layout-bad check-xor-bad

check-signoff: check-scan-flush check-reset-x check-layout
check-signoff-bad: check-scan-flush-bad check-reset-x-bad check-layout-bad check-xor-bad

# A script check must reject its bad case with every line of the case's
# expect file: name, command, expect file.
define expect_lines
	@mkdir -p $(LOGS)
	@if $(2) > $(LOGS)/$(1).log 2>&1; then \
	  cat $(LOGS)/$(1).log; echo "$(1): the check passed a bad case"; exit 1; fi
	@grep -E "^(PASS|FAIL)" $(LOGS)/$(1).log || true
	@while IFS= read -r line; do \
	  grep -qE "$$line" $(LOGS)/$(1).log || { echo "$(1): no line matches '$$line'"; exit 1; }; \
	done < $(3)
	@echo "$(1): the bad case fails as expected"
endef

# Scan flush
# The chains are shifted in simulation on the netlist of a database. Their
# lengths come from the netlist and must equal the stitch report's.
SCAN_FLUSH_DB ?= $(OUT)/6_final.odb
SCAN_STITCH_REPORT ?= $(REPORTS)/scan_chains.txt
SCAN_FLUSH_WORK ?= $(BUILD)/scan_flush
SCAN_FLUSH_TIMEOUT := 3600

check-scan-flush: $(SCAN_FLUSH_DB)
	@mkdir -p $(LOGS)
	@timeout $(SCAN_FLUSH_TIMEOUT) $(PYTHON_EXE) scripts/check_scan_flush.py --input $(SCAN_FLUSH_DB) \
	  --work $(SCAN_FLUSH_WORK) $(if $(SCAN_STITCH_REPORT),--stitch-report $(SCAN_STITCH_REPORT)) \
	  --openroad "$(OPENROAD)" --jobs $(NUM_CORES) > $(LOGS)/check_scan_flush.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|check_scan_flush)" $(LOGS)/check_scan_flush.log || tail -20 $(LOGS)/check_scan_flush.log; exit 1; }
	@grep -E "^(PASS|FAIL|check_scan_flush)" $(LOGS)/check_scan_flush.log

check-scan-flush-bad:
	$(call expect_lines,check_scan_flush_bad,\
	  timeout 600 $(PYTHON_EXE) scripts/check_scan_flush.py --input tests/cases/scan_flush_bad.v \
	    --work $(BUILD)/scan_flush_bad --openroad "$(OPENROAD)" --jobs $(NUM_CORES),\
	  tests/cases/scan_flush_bad.expect)

# Reset
# Each reset is held for the specification's minimum in cycles of its own clock.
RESET_CLOCKS := rst_n:clk:5 presetn:pclk:4
RESET_DESIGN ?= design.json
RESET_WORK ?= $(BUILD)/reset_x
RESET_TIMEOUT := 1800

check-reset-x:
	@mkdir -p $(LOGS)
	@timeout $(RESET_TIMEOUT) $(PYTHON_EXE) scripts/check_reset_x.py --design $(RESET_DESIGN) --work $(RESET_WORK) \
	  $(addprefix --reset-clock ,$(RESET_CLOCKS)) > $(LOGS)/check_reset_x.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|check_reset_x)" $(LOGS)/check_reset_x.log || tail -20 $(LOGS)/check_reset_x.log; exit 1; }
	@grep -E "^(PASS|FAIL|check_reset_x)" $(LOGS)/check_reset_x.log

check-reset-x-bad:
	$(call expect_lines,check_reset_x_bad,\
	  timeout 600 $(PYTHON_EXE) scripts/check_reset_x.py --design tests/cases/reset_x_bad.json \
	    --work $(BUILD)/reset_x_bad --reset-clock rst_n:clk,\
	  tests/cases/reset_x_bad.expect)

# Layout
# CHECK_LAYOUT is the final database that flow/backend.mk's checks read.
check-layout: $(CHECK_LAYOUT)
	@mkdir -p $(LOGS)
	@ESLATE_INPUT=$(ROOT)/$(CHECK_LAYOUT) timeout 1800 $(OPENROAD) scripts/check_layout.tcl > $(LOGS)/check_layout.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|check_layout)|rror" $(LOGS)/check_layout.log; exit 1; }
	@grep -E "^(PASS|FAIL|check_layout)" $(LOGS)/check_layout.log

check-layout-bad:
	$(call expect_failure,check_layout_bad,scripts/check_layout.tcl,\
	  ^FAIL utilization: 65.6%,\
	  ESLATE_INPUT=$(ROOT)/tests/cases/layout_bad.def)
	@for line in "^FAIL pins: in_valid is on the east edge" "^FAIL keepout: cell stray_inv " \
	  "^FAIL keepout: wire in_valid " "^FAIL keepout: fill M3 "; do \
	  grep -E "$$line" $(LOGS)/check_layout_bad.log \
	    || { echo "check-layout-bad: no line matches '$$line'"; exit 1; }; \
	done
	@echo "check-layout-bad: every rule rejects the bad layout"

# XOR
# B1's layout against A0's. A difference passes only within XOR_MARGIN of the
# box of a net that the layout patch rerouted, which the patch writes. The
# margin allows for detours and for the router's repair of nearby wires, and
# has not been tried on a routed patch yet.
XOR_START ?= $(OUT)/6_final.gds
XOR_PATCHED ?= $(B1)/6_final.gds
XOR_AREA ?= $(B1)/6_final.area
XOR_MARGIN := 2
XOR_TIMEOUT := 3600

check-xor: $(XOR_START) $(XOR_PATCHED)
	@mkdir -p $(LOGS)
	@timeout $(XOR_TIMEOUT) $(PYTHON_EXE) scripts/check_xor.py --start $(XOR_START) --patched $(XOR_PATCHED) \
	  --area $(XOR_AREA) --margin $(XOR_MARGIN) > $(LOGS)/check_xor.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|check_xor)" $(LOGS)/check_xor.log || tail -20 $(LOGS)/check_xor.log; exit 1; }
	@grep -E "^(PASS|FAIL|check_xor)" $(LOGS)/check_xor.log

check-xor-bad:
	$(call expect_lines,check_xor_bad,\
	  timeout 600 $(PYTHON_EXE) scripts/check_xor.py --start tests/cases/xor_start.def \
	    --patched tests/cases/xor_patched_bad.def --area tests/cases/xor_bad.area --margin 0.5 \
	    --lef $(firstword $(LEF_FILES)),\
	  tests/cases/xor_bad.expect)
