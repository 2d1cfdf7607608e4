# Revision B1: patched RTL, its synthesis, the metal-only layout patch, its checks and its sign-off

# This file uses the top-level Makefile's BUILD, OUT, ROOT, RTL_FILES,
# SIGNOFF_JOBS and stage_hash, and flow/backend.mk's ROUTE_OPENROAD,
# ROUTE_TIMEOUT and watched_route, so it is included after flow/backend.mk.

B1 := $(BUILD)/eslate_alg_b1
B1_RTL := $(addprefix $(B1)/,$(RTL_FILES))
B1_BENCH := tb/eslate_alg_tb.sv
B1_SYNTH_BUILD := $(BUILD)/b1_synth

B1_SIGNOFF_OUT := $(BUILD)/signoff/eslate_alg_b1

.PHONY: b1 b1-rtl b1-synth check-b1 signoff-b1

# RTL and testbench
# The sources are copied and patched afresh each time, and a file is replaced
# only where its content changes, so that the stages behind it go by content.
b1-rtl:
	@rm -rf $(B1)/patched && mkdir -p $(B1)/patched/rtl $(B1)/patched/tb $(B1)/rtl $(B1)/tb
	@cp $(RTL_FILES) $(B1)/patched/rtl/
	@cp $(B1_BENCH) $(B1)/patched/tb/
	@patch -s -p1 -d $(B1)/patched < eco/b1.patch
	@for file in $(RTL_FILES) $(B1_BENCH); do \
	  cmp -s $(B1)/patched/$$file $(B1)/$$file || cp $(B1)/patched/$$file $(B1)/$$file; \
	done
	@echo "b1-rtl: $(words $(RTL_FILES)) sources and the testbench in $(B1), patched by eco/b1.patch"

# synthesis, in a build of its own with A0's settings
b1-synth: $(B1)/1_synth.v

$(B1)/1_synth.v: b1-rtl
	$(MAKE) --no-print-directory BUILD=$(B1_SYNTH_BUILD) RTL_FILES="$(B1_RTL)" synth
	@cmp -s $(B1_SYNTH_BUILD)/eslate_alg/1_synth.v $@ || cp $(B1_SYNTH_BUILD)/eslate_alg/1_synth.v $@

# layout patch on A0's routed database
$(eval $(call stage_hash,b1_eco,flow/eco_b1.tcl flow/eco_common.tcl $(COMMON_TCL) $(B1)/1_synth.v,finish,\
  $(ROUTE_THREADS) $(ROUTE_END_ITERATION) $(ROUTE_STALL_START) $(ROUTE_STALL_ITERATIONS)))
$(HASH)/b1_eco.sha: $(B1)/1_synth.v

b1: $(B1)/6_final.gds

# The patch also writes the box of each net that it rerouted, for the XOR.
$(B1)/6_final.odb $(B1)/6_final.gds $(B1)/6_final.area &: $(HASH)/b1_eco.sha | $(OUT)/6_final.odb
	@mkdir -p $(LOGS) $(REPORTS)
	$(call watched_route,$(LOGS)/b1_eco.log,ESLATE_INPUT=$(ROOT)/$(OUT)/6_final.odb ESLATE_OUTPUT=$(ROOT)/$(B1)/6_final.odb \
	  timeout $(ROUTE_TIMEOUT) $(ROUTE_OPENROAD) flow/eco_b1.tcl)
	@grep "^b1:" $(LOGS)/b1_eco.log
	@test -s $(B1)/6_final.gds
	@test -s $(B1)/6_final.area

# Post-layout checks
# A0's scripts read B1's layout and RTL, with their logs and reports in B1's
# folder, and the XOR reads both layouts. B1 keeps A0's chains, so the flush
# takes A0's stitch report. Each check goes on after a failure.
B1_CHECKS := check-scan-flush check-reset-x check-layout check-slvt check-spares check-xor
B1_CHECK_SETTINGS := CHECK_LAYOUT=$(B1)/6_final.odb SCAN_FLUSH_DB=$(B1)/6_final.odb \
  SCAN_STITCH_REPORT=$(REPORTS)/scan_chains.txt SCAN_FLUSH_WORK=$(B1)/scan_flush \
  RESET_DESIGN=designs/eslate_alg_b1.json RESET_WORK=$(B1)/reset_x LOGS=$(B1)/logs REPORTS=$(B1)/reports

check-b1: b1
	@status=0; \
	for check in $(B1_CHECKS); do \
	  $(MAKE) --no-print-directory $(B1_CHECK_SETTINGS) $$check || { echo "check-b1: $$check failed"; status=1; }; \
	done; \
	exit $$status

signoff-b1: b1
	signoff run signoff/eslate_alg_b1.toml --out $(B1_SIGNOFF_OUT) -j $(SIGNOFF_JOBS)
