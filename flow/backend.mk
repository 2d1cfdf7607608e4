# Back-end stages after detailed placement, the hand-off views and the post-layout checks

# This file uses the top-level Makefile's OUT, HASH, LOGS, REPORTS, ROOT,
# OPENROAD, STAGE_TIMEOUT, COMMON_TCL and stage_hash, so it is included after them.

# threads
# Routing gets fourteen of the machine's fifteen threads, since at full size
# the detailed router needs the machine to itself for memory; the other stages
# get the flow's four. Its memory (about 46 GB) does not grow with the thread
# count, only its time falls (run probe14).
ROUTE_THREADS := 14
ROUTE_OPENROAD := openroad -no_init -exit -threads $(ROUTE_THREADS)
ROUTE_TIMEOUT := 21600

# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAGS := L R SL
export FLOW_HOME
export LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export GDS_FILES := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export ESLATE_SCRATCH := $(ROOT)/$(BUILD)/backend

# clock tree
# The tree is built of BUFx12 in the flops' Vt, with its wires estimated on M5.
export ESLATE_SDC := $(ROOT)/constraints/func.sdc
export ESLATE_DONT_USE := $(SYNTH_DONT_USE)
export CTS_MAX_SLEW := 60
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER := 40
# A clock gate whose registers lie in groups more than 50 um apart gets a copy
# for each group, ahead of the tree (0 leaves the gates alone).
export CTS_GATE_GAP := 50
export CTS_SETUP_MARGIN := 10
export CTS_HOLD_MARGIN := 10
export CTS_HOLD_BUFFER_PERCENT := 20
# Clock nets whose loads see more than 50 ps at the slow corner on placement
# estimates are mended, which leaves room below the 60 ps limit for the routed
# wires (route-round11d read up to 255 ps on routed wires where the tree stage
# had estimated 96.9 ps). One round only: on cts-round12a four rounds strung up
# to five new buffers in a row on the re-serializer's merge_clk branches and
# made them 100 ps late.
export CTS_SLEW_LIMIT := 50
export CTS_SLEW_ROUNDS := 1
# scan_en reaches every clock gate and second-level enable buffer, 270 loads
# across the die from its port. Its tree and scan_mode's are built after the
# clock tree with at most eight loads a buffer.
export SCAN_CONTROL_FANOUT := 8
# Scan inputs get their own hold buffers after the tree, ahead of the timer's
# hold repair, a string at each pin, for up to six rounds.
export SCAN_HOLD_BUFFER := BUFx2_ASAP7_75t_R
export SCAN_HOLD_ROUNDS := 6
# The tree is balanced again from the timer's arrivals, with BUFx4 pads, to
# the 97% point of the register arrivals, and the SRAM clock pins are padded to
# the same point. Groups of registers on a trunk net get a BUFx12 of their own.
# The pads measured 20 to 41 ps each at the slow corner on cts-phys15's worst
# path, about 30 on average, and a step of 20 overshot where a chain was needed.
export CTS_BALANCE_BUFFER := BUFx4_ASAP7_75t_L
export CTS_BALANCE_PERCENTILE := 97
export CTS_BALANCE_STEP := 30
export CTS_BALANCE_TOLERANCE := 15
export CTS_BALANCE_ROUNDS := 5
# Port registers are held within 30 ps of the mean arrival at the slow corner,
# 14.5 ps inside sign-off's rule of 5% of the period, for the drift that repair
# and routing bring.
export PORT_SKEW_LIMIT := 30
export PORT_SKEW_ROUNDS := 4
# Setup repair after the tree is capped by passes, as at placement: on the
# first full pass it levelled off at -278 ps within 600 moves and then ran for
# over 40 minutes more, gaining 0.3 ps.
export CTS_REPAIR_PASSES := 50

# routing
export ROUTE_CLOCK_BOTTOM_LAYER := M4
# The global router runs short on the horizontal layers over the re-serializer
# while the vertical ones stay under half full, so M4 and M6, which carry no
# cell pins, give the detailed router's reserve back to the global router. M2
# keeps half for pin access (runs gr0 and adjC50).
export ROUTE_LAYER_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.1 M5 0.2 M6 0.0 M7 0.15
export ROUTE_SETUP_MARGIN := 0
export ROUTE_HOLD_MARGIN := 5
# On the first full pass, setup repair on global-route parasitics took over an
# hour at 100% of the violating endpoints, and hold repair added about two
# buffers a minute for 90 minutes on one scan input: both are capped here, and
# the hold misses that are left go to the ECO stage.
export ROUTE_REPAIR_DESIGN := 1
export ROUTE_REPAIR_PASSES := 20
export ROUTE_REPAIR_TNS := 20
# On route-main18 setup repair had worked 865 endpoints from -97.3 ps to
# -82.0 ps in about 750 moves and 55 minutes, most of the gain in the first
# few hundred, so it is capped by moves as well.
export ROUTE_SETUP_ITERATIONS := 300
export ROUTE_HOLD_BUFFER_PERCENT := 2
# On route-round11 the hold repair's TNS stopped improving near iteration
# 1,100, and it then spent 40 minutes on one scan input that no move mended.
export ROUTE_HOLD_ITERATIONS := 1200
# The router runs to its own limit of 64 iterations, so that it can end
# clean. It stops earlier at no violations, and the stall watch below stops a
# route that no longer improves. Each iteration at full size takes up to an
# hour and most of the machine's 47 GB.
export ROUTE_END_ITERATION := 64

# timing ECO
# Repair on extracted parasitics of the routed design, capped as at global
# route, with an incremental route of the nets it touched. It runs by default
# to mend the setup and hold misses that extraction finds after detailed
# routing. ECO_TIMING = 0 passes the routed database on unchanged.
export ECO_TIMING := 1
export ECO_HOLD_MARGIN := 5
export ECO_HOLD_BUFFER_PERCENT := 1
export ECO_REPAIR_PASSES := 10

# Detailed routing is stopped once its violation count has not reached a new
# low for ROUTE_STALL_ITERATIONS iterations after the first ROUTE_STALL_START.
ROUTE_STALL_START := 20
ROUTE_STALL_ITERATIONS := 10
define ROUTE_WATCH
{ print; fflush() }
/Number of violations =/ {
  count = $$NF + 0
  iteration++
  if (iteration == 1 || count < best) { best = count; since = 0 } else { since++ }
  if (!stopped && count > 0 && iteration > start && since >= stall) {
    printf "route watch: %d violations after %d iterations, none below %d in the last %d, detailed routing stopped\n", count, iteration, best, since
    system("kill " pid)
    stopped = 1
  }
}
END { exit stopped }
endef
export ROUTE_WATCH

# A route in the background under the watch: log, command.
define watched_route
	: > $(1)
	$(2) > $(1) 2>&1 & \
	pid=$$!; \
	tail --pid=$$pid -n +1 -f $(1) | \
	  gawk -v pid=$$pid -v start=$(ROUTE_STALL_START) -v stall=$(ROUTE_STALL_ITERATIONS) "$$ROUTE_WATCH"; \
	wait $$pid
endef

# finish
export FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export IMAGE_RESOLUTION := 0.15

# views
VIEWS := $(OUT)/views
VIEW_CORNERS := slow typical fast
export ESLATE_VIEWS := $(ROOT)/$(VIEWS)
export ESLATE_LEF := $(ROOT)/$(VIEWS)/$(DESIGN).lef
export ESLATE_HANDOFF_SDC := $(addprefix $(ROOT)/,$(wildcard constraints/*.sdc))

# checks
export SLVT_LIMIT_PCT := 25
# The spare area is held to the specification's 2%, below the spare stage's
# own target, which leaves room for the cells that the back end adds.
export SPARE_AREA_LIMIT_PCT := 2
export SPARE_KINDS := NAND2 NOR2 INV XOR2 XNOR2 AO22 AOI22 flop
export SPARE_PATTERN := spare*
export SPARE_GROUP_LINK := 10
CLOCK_SLEW_MODES := func shift

# Input hashes
BACKEND_TCL := flow/eco_common.tcl $(COMMON_TCL)

$(eval $(call stage_hash,cts,flow/cts.tcl $(BACKEND_TCL),detail_place,\
  $(NUM_CORES) $(ESLATE_DONT_USE) $(CTS_MAX_SLEW) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) \
  $(CTS_CLUSTER_DIAMETER) $(CTS_GATE_GAP) $(CTS_SLEW_LIMIT) $(CTS_SLEW_ROUNDS) $(PORT_SKEW_LIMIT) $(PORT_SKEW_ROUNDS) \
  $(CTS_BALANCE_BUFFER) $(CTS_BALANCE_PERCENTILE) $(CTS_BALANCE_STEP) $(CTS_BALANCE_TOLERANCE) $(CTS_BALANCE_ROUNDS)))
$(eval $(call stage_hash,cts_repair,flow/cts_repair.tcl $(BACKEND_TCL),cts,\
  $(NUM_CORES) $(ESLATE_DONT_USE) $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN) $(CTS_HOLD_BUFFER_PERCENT) \
  $(CTS_REPAIR_PASSES) $(SCAN_CONTROL_FANOUT) $(SCAN_HOLD_BUFFER) $(SCAN_HOLD_ROUNDS)))
$(eval $(call stage_hash,route,flow/route.tcl $(BACKEND_TCL),cts_repair,\
  $(ROUTE_THREADS) $(ROUTE_CLOCK_BOTTOM_LAYER) $(ROUTE_LAYER_ADJUSTMENTS) $(ROUTE_SETUP_MARGIN) \
  $(ROUTE_HOLD_MARGIN) $(PORT_SKEW_LIMIT) $(PORT_SKEW_ROUNDS) $(ROUTE_REPAIR_DESIGN) $(ROUTE_REPAIR_PASSES) \
  $(ROUTE_REPAIR_TNS) $(ROUTE_SETUP_ITERATIONS) $(ROUTE_HOLD_BUFFER_PERCENT) $(ROUTE_HOLD_ITERATIONS)))
$(eval $(call stage_hash,droute,flow/droute.tcl $(BACKEND_TCL),route,\
  $(ROUTE_THREADS) $(ROUTE_END_ITERATION) $(ROUTE_STALL_START) $(ROUTE_STALL_ITERATIONS)))
$(eval $(call stage_hash,eco,flow/eco_timing.tcl $(BACKEND_TCL),droute,\
  $(ECO_TIMING) $(NUM_CORES) $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER_PERCENT) $(ECO_REPAIR_PASSES) $(ROUTE_REPAIR_TNS) \
  $(ROUTE_CLOCK_BOTTOM_LAYER) $(ROUTE_LAYER_ADJUSTMENTS) $(ROUTE_END_ITERATION) $(ROUTE_STALL_START) \
  $(ROUTE_STALL_ITERATIONS)))
$(eval $(call stage_hash,finish,flow/finish.tcl $(BACKEND_TCL),eco,\
  $(NUM_CORES) $(FILL_CELLS) $(LEF_FILES) $(GDS_FILES) $(IMAGE_RESOLUTION)))
$(eval $(call stage_hash,views,flow/views.tcl $(BACKEND_TCL) $(ESLATE_HANDOFF_SDC),finish,\
  $(NUM_CORES) $(VIEW_CORNERS)))

.PHONY: cts groute route eco finish views check-backend check-clock-slew check-slvt check-spares \
        check-backend-bad check-clock-slew-bad check-slvt-bad check-spares-bad

# Clock tree
cts: $(OUT)/5_cts.odb

$(OUT)/5_1_cts_tree.odb: $(HASH)/cts.sha | $(OUT)/4_place.odb
	@mkdir -p $(LOGS) $(REPORTS)
	ESLATE_INPUT=$(ROOT)/$(OUT)/4_place.odb ESLATE_OUTPUT=$(ROOT)/$@ \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_1_cts_tree.log
	@test -s $@

$(OUT)/5_cts.odb: $(HASH)/cts_repair.sha | $(OUT)/5_1_cts_tree.odb
	@mkdir -p $(LOGS) $(REPORTS)
	ESLATE_INPUT=$(ROOT)/$(OUT)/5_1_cts_tree.odb ESLATE_OUTPUT=$(ROOT)/$@ \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/5_cts.log
	@test -s $@

# Routing
# The watch reads the log as it grows and ends the run, by its process id, when
# detailed routing stalls.
groute: $(OUT)/6_1_groute.odb

route: $(OUT)/6_2_droute.odb

$(OUT)/6_1_groute.odb: $(HASH)/route.sha | $(OUT)/5_cts.odb
	@mkdir -p $(LOGS) $(REPORTS)
	ESLATE_INPUT=$(ROOT)/$(OUT)/5_cts.odb ESLATE_OUTPUT=$(ROOT)/$@ \
	  timeout $(ROUTE_TIMEOUT) $(ROUTE_OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_groute.log
	@test -s $@

$(OUT)/6_2_droute.odb: $(HASH)/droute.sha | $(OUT)/6_1_groute.odb
	@mkdir -p $(LOGS) $(REPORTS)
	: > $(LOGS)/6_droute.log
	ESLATE_INPUT=$(ROOT)/$(OUT)/6_1_groute.odb ESLATE_OUTPUT=$(ROOT)/$@ \
	  timeout $(ROUTE_TIMEOUT) $(ROUTE_OPENROAD) flow/droute.tcl > $(LOGS)/6_droute.log 2>&1 & \
	pid=$$!; \
	tail --pid=$$pid -n +1 -f $(LOGS)/6_droute.log | \
	  gawk -v pid=$$pid -v start=$(ROUTE_STALL_START) -v stall=$(ROUTE_STALL_ITERATIONS) "$$ROUTE_WATCH"; \
	wait $$pid
	@test -s $@

# Timing ECO
eco: $(OUT)/6_3_eco.odb

$(OUT)/6_3_eco.odb: $(HASH)/eco.sha | $(OUT)/6_2_droute.odb
	@mkdir -p $(LOGS) $(REPORTS)
ifeq ($(ECO_TIMING),0)
	cp $(OUT)/6_2_droute.odb $@
	@echo "eco: skipped (ECO_TIMING = 0), $@ is the routed database" | tee $(LOGS)/6_eco.log
else
	$(call watched_route,$(LOGS)/6_eco.log,ESLATE_INPUT=$(ROOT)/$(OUT)/6_2_droute.odb ESLATE_OUTPUT=$(ROOT)/$@ \
	  timeout $(ROUTE_TIMEOUT) $(ROUTE_OPENROAD) flow/eco_timing.tcl)
endif
	@test -s $@

# Fill, final database and GDS
finish: $(OUT)/6_final.gds

$(OUT)/6_final.odb $(OUT)/6_final.gds &: $(HASH)/finish.sha | $(OUT)/6_3_eco.odb
	@mkdir -p $(LOGS) $(REPORTS)
	ESLATE_INPUT=$(ROOT)/$(OUT)/6_3_eco.odb ESLATE_OUTPUT=$(ROOT)/$(OUT)/6_final.odb \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log
	@test -s $(OUT)/6_final.odb
	@test -s $(OUT)/6_final.gds

# Hand-off views
# Each corner is written in a session of its own.
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)

views: $(VIEW_FILES)

$(VIEW_FILES) &: $(HASH)/views.sha | $(OUT)/6_final.odb
	@mkdir -p $(LOGS) $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  ESLATE_CORNER=$$corner ESLATE_INPUT=$(ROOT)/$(OUT)/6_final.odb \
	    timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$$corner.log; \
	done
	@for file in $(VIEW_FILES); do test -s $$file; done

# Post-layout checks
# They run every time and read the final layout, the clock-slew check with the
# views' parasitics. Each one goes on through every case before it fails.
CHECK_LAYOUT ?= $(OUT)/6_final.odb

check-backend: check-clock-slew check-slvt check-spares

check-clock-slew: $(VIEW_FILES)
	@mkdir -p $(LOGS)
	status=0; \
	for mode in $(CLOCK_SLEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    ESLATE_INPUT=$(ROOT)/$(CHECK_LAYOUT) ESLATE_SDC=$(ROOT)/constraints/$$mode.sdc \
	      ESLATE_CORNER=$$corner ESLATE_PARASITICS=$(ROOT)/$(VIEWS)/$(DESIGN)_$$corner.spef \
	      timeout 1800 $(OPENROAD) scripts/check_clock_slew.tcl > $(LOGS)/check_clock_slew_$${mode}_$$corner.log 2>&1 \
	      || status=1; \
	    grep -E "^(PASS|FAIL|Error)" $(LOGS)/check_clock_slew_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

check-slvt: $(CHECK_LAYOUT)
	@mkdir -p $(LOGS)
	ESLATE_INPUT=$(ROOT)/$(CHECK_LAYOUT) timeout 1800 $(OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(LOGS)/check_slvt.log

check-spares: $(CHECK_LAYOUT)
	@mkdir -p $(LOGS)
	ESLATE_INPUT=$(ROOT)/$(CHECK_LAYOUT) timeout 1800 $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares.log

# Each check must reject its bad case, with the reason that the case was
# written for: name, script, expected line, environment.
define expect_failure
	@mkdir -p $(LOGS)
	@if $(4) timeout 600 $(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1; then \
	  cat $(LOGS)/$(1).log; echo "$(1): the check passed a bad case"; exit 1; fi
	@grep -E '$(strip $(3))' $(LOGS)/$(1).log || { cat $(LOGS)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; }
endef

check-backend-bad: check-clock-slew-bad check-slvt-bad check-spares-bad

check-clock-slew-bad:
	$(call expect_failure,check_clock_slew_bad,scripts/check_clock_slew.tcl,\
	  ^FAIL clock slew clock_slew_bad typical: [0-9]+ clock pins. [1-9][0-9]* over,\
	  ESLATE_INPUT=$(ROOT)/tests/cases/clock_slew_bad.def ESLATE_SDC=$(ROOT)/tests/cases/clock_slew_bad.sdc \
	  ESLATE_CORNER=typical ESLATE_PARASITICS=placement)

check-slvt-bad:
	$(call expect_failure,check_slvt_bad,scripts/check_slvt.tcl,\
	  ^FAIL slvt: 3 of 5 standard cells are SLVT,\
	  ESLATE_INPUT=$(ROOT)/tests/cases/slvt_bad.def)

check-spares-bad:
	$(call expect_failure,check_spares_bad,scripts/check_spares.tcl,\
	  ^[ ]+core point [0-9.]+ [0-9.]+ is [0-9.]+ um from the nearest complete group,\
	  ESLATE_INPUT=$(ROOT)/tests/cases/spares_bad.def)
