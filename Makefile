# eslate_alg build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
DESIGN := eslate_alg
BUILD := build
OUT := $(BUILD)/$(DESIGN)
HASH := $(OUT)/hash
LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports

# Every tool run gets exactly this many threads.
NUM_CORES := 4
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
STAGE_TIMEOUT := 10800

include flow/settings.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export ESLATE_ROOT := $(ROOT)
export ESLATE_REPORTS := $(ROOT)/$(REPORTS)
export ESLATE_SETTINGS := $(ROOT)/flow/settings.mk
export NUM_CORES

.PHONY: all synth floorplan place ci-flow ci-place ci-checks ci-scripts check check-flow check-floorplan \
        check-floorplan-bad model signoff clean FORCE

all: place

# Input hashes
# A stage runs again when the content of its inputs changes, never on file
# dates, because a fresh checkout gives every source a new date. Each hash
# takes in the hash of the stage before it, and a hash file is only rewritten
# when its value changes.
# name, files, previous stage, words that also count
define stage_hash
$(HASH)/$(1).sha: $(if $(3),$(HASH)/$(3).sha) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(strip $(4))'; $(if $(3),cat $(HASH)/$(3).sha;) sha256sum $(2); } | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis (ORFS)
ORFS_WORK := $(ROOT)/$(OUT)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base

# The netlist depends on the SDC only through the clock period, which
# config.mk pins, so the SDC is not an input of synthesis.
$(eval $(call stage_hash,yosys,$(RTL_FILES) flow/config.mk flow/fsm_codes.tcl,,\
  $(RTL_FILES) $(SYNTH_CORNER) $(SYNTH_DONT_USE) $(ESLATE_SYNTH_ARGS) $(NUM_CORES)))

synth: $(OUT)/1_synth.v

# ORFS's own rules go by dates, so its work area is cleared first.
$(OUT)/1_2_yosys.v: $(HASH)/yosys.sha
	rm -rf $(ORFS_WORK)
	@mkdir -p $(LOGS)
	@start=$$(date +%s); env -u MAKEFLAGS -u MFLAGS timeout $(STAGE_TIMEOUT) \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(NUM_CORES) CORNER=$(SYNTH_CORNER) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  ESLATE_RTL="$(addprefix $(ROOT)/,$(RTL_FILES))" synth > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(LOGS)/1_synth.log; exit 1; }; \
	  echo "synth: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/1_synth.time
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(OUT)/1_synth_stat.txt

# Array names
# Synthesis with --no-implicit-memories names the flops of an unpacked array
# by flat index, and the rtl check names them by element, so they are renamed
# here. The sizes come from the RTL read with implicit memories. Only names
# change, and every later stage reads the renamed netlist.
$(eval $(call stage_hash,synth,flow/array_sizes.tcl flow/array_names.py,yosys,))

$(OUT)/1_synth.v: $(HASH)/synth.sha $(OUT)/1_2_yosys.v
	@mkdir -p $(LOGS)
	ESLATE_PLATFORM=$(FLOW_HOME)/platforms/asap7 ESLATE_RTL="$(RTL_FILES)" ESLATE_OUTPUT=$(OUT)/1_synth_arrays.il \
	  timeout 600 yosys -q -c flow/array_sizes.tcl > $(LOGS)/1_synth_arrays.log 2>&1 \
	  || { tail -20 $(LOGS)/1_synth_arrays.log; exit 1; }
	$(PYTHON_EXE) flow/array_names.py $(OUT)/1_synth_arrays.il $(OUT)/1_2_yosys.v $@ | tee -a $(LOGS)/1_synth_arrays.log | tail -2

# Floorplan and placement stages
# Each reads the previous stage's database and writes its own.
# name:previous stage:output
STAGES := \
  floorplan:synth:2_1_floorplan.odb \
  macros:floorplan:2_2_macros.odb \
  pins:macros:2_3_pins.odb \
  taps:pins:2_4_taps.odb \
  pdn:taps:3_pdn.odb \
  scan_swap:pdn:4_1_scan_swap.odb \
  global_place:scan_swap:4_2_global_place.odb \
  spares:global_place:4_3_spares.odb \
  scan_stitch:spares:4_4_scan_stitch.odb \
  repair:scan_stitch:4_5_repair.odb \
  detail_place:repair:4_place.odb

COMMON := flow/common.tcl flow/settings.mk constraints/func.sdc

field = $(word $(2),$(subst :, ,$(1)))
output_of = $(if $(filter synth,$(1)),$(OUT)/1_synth.v,$(OUT)/$(call field,$(filter $(1):%,$(STAGES)),3))

define stage_rule
$(eval name := $(call field,$(1),1))
$(eval previous := $(call field,$(1),2))
$(eval output := $(call field,$(1),3))
$(call stage_hash,$(name),flow/$(name).tcl $(COMMON),$(previous),$(NUM_CORES) $(PLACE_TIMING_DRIVEN))

$(OUT)/$(output): $(HASH)/$(name).sha $(call output_of,$(previous))
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(name): $(call output_of,$(previous)) -> $$@"
	@start=$$$$(date +%s); ESLATE_INPUT=$(ROOT)/$(call output_of,$(previous)) ESLATE_OUTPUT=$(ROOT)/$$@ \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/$(name).tcl > $(LOGS)/$(basename $(output)).log 2>&1 \
	  || { tail -20 $(LOGS)/$(basename $(output)).log; exit 1; }; \
	  echo "$(name): $$$$(( $$$$(date +%s) - start )) s" | tee $(LOGS)/$(basename $(output)).time
	@test -s $$@
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

floorplan: $(OUT)/3_pdn.odb
place: $(REPORTS)/place.png

# The picture is drawn from the box list that the placement stage writes.
$(eval $(call stage_hash,picture,flow/picture.py,detail_place,))

$(REPORTS)/place.png: $(HASH)/picture.sha $(OUT)/4_place.odb
	klayout -zz -r flow/picture.py -rd source=$(OUT)/4_place.boxes -rd target=$@ -rd width=1600 -rd height=840

# Failing paths by unit, a report for the RTL owners
UNIT_PATHS_DB ?= $(OUT)/4_place.odb

.PHONY: unit-paths
unit-paths: $(UNIT_PATHS_DB)
	@mkdir -p $(LOGS) $(REPORTS)
	ESLATE_INPUT=$(ROOT)/$(UNIT_PATHS_DB) timeout 1800 $(OPENROAD) flow/unit_paths.tcl > $(LOGS)/unit_paths.log 2>&1 \
	  || { tail -20 $(LOGS)/unit_paths.log; exit 1; }
	@grep -E "^(==|[0-9]+ endpoints)" $(REPORTS)/unit_paths.txt

# Checks
# check-flow holds the database to its constraints in both modes, its macros
# and its supplies; check-floorplan holds it and the settings to the
# floorplan and scan targets.
CHECK_DB ?= $(OUT)/4_place.odb
CHECK_LEGAL ?= 1

check: check-flow check-floorplan

check-flow: $(CHECK_DB)
	@mkdir -p $(LOGS) $(REPORTS)
	@for mode in func shift; do \
	  ESLATE_INPUT=$(ROOT)/$(CHECK_DB) ESLATE_MODE=$$mode ESLATE_LEGAL=$(CHECK_LEGAL) \
	    timeout 1800 $(OPENROAD) flow/check.tcl > $(LOGS)/check_flow_$$mode.log 2>&1 \
	    || { grep -E "^(FAIL|check:)|rror" $(LOGS)/check_flow_$$mode.log; exit 1; }; \
	  grep -E "^(FAIL|check:)" $(LOGS)/check_flow_$$mode.log; \
	done

check-floorplan: $(CHECK_DB)
	@mkdir -p $(LOGS) $(REPORTS)
	@ESLATE_INPUT=$(ROOT)/$(CHECK_DB) timeout 1800 $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan.log 2>&1 || { grep -E "^(FAIL|PASS|check_floorplan)|rror" $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(FAIL|PASS|check_floorplan)" $(LOGS)/check_floorplan.log

# The floorplan check must reject a broken floorplan under every rule that
# the expect file lists.
BAD_FACTS := tests/cases/floorplan_bad.facts
BAD_SETTINGS := tests/cases/settings_bad.mk
BAD_RULES := tests/cases/floorplan_bad.expect

check-floorplan-bad:
	@mkdir -p $(LOGS)
	@if ESLATE_FACTS=$(ROOT)/$(BAD_FACTS) ESLATE_SETTINGS=$(ROOT)/$(BAD_SETTINGS) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  cat $(LOGS)/check_floorplan_bad.log; echo "check-floorplan-bad: a broken floorplan passed"; exit 1; fi
	@grep -E "^(FAIL|PASS)" $(LOGS)/check_floorplan_bad.log
	@for rule in $$(cat $(BAD_RULES)); do \
	  grep -q "^FAIL $$rule:" $(LOGS)/check_floorplan_bad.log \
	    || { echo "check-floorplan-bad: rule $$rule passed a broken floorplan"; exit 1; }; \
	done
	@echo "check-floorplan-bad: every rule rejects the broken floorplan"

# CI: through global placement, with spares placed and chains stitched, then
# the checks on that database. Both place without the timing-driven passes,
# which the checks do not judge, so the value is part of the stages' inputs.
ci-flow: ci-place ci-checks

ci-place:
	$(MAKE) --no-print-directory $(OUT)/4_4_scan_stitch.odb PLACE_TIMING_DRIVEN=0

ci-checks:
	$(MAKE) --no-print-directory check CHECK_DB=$(OUT)/4_4_scan_stitch.odb CHECK_LEGAL=0 PLACE_TIMING_DRIVEN=0
	$(MAKE) --no-print-directory check-floorplan-bad

# CI: the project's post-layout scripts on their bad cases, and the
# four-state reset check on the RTL.
ci-scripts:
	$(MAKE) --no-print-directory check-backend-bad
	$(MAKE) --no-print-directory check-signoff-bad
	$(MAKE) --no-print-directory check-reset-x

# Later stages
# Clock tree, routing, finishing, the hand-off views and the post-layout
# checks start from $(OUT)/4_place.odb.
COMMON_TCL := $(COMMON)
include flow/backend.mk
include flow/b1.mk
include flow/signoff.mk
include flow/prove.mk

model:
	$(MAKE) -C murphi

# Sign-off
# The feed points for the drop analysis follow the final layout's M9 straps, so
# they are written again from it, into the file that the configuration
# includes. B1 keeps A0's straps and reads the same file. A0's checks and
# sign-off run, then B1's layout, checks and sign-off. Each goes on after a
# failure, and the target fails if any failed.
POWER_SOURCES := signoff/power_sources.toml
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)
SIGNOFF_JOBS := $(NUM_CORES)
PROJECT_CHECKS := check-backend check-signoff

.PHONY: power-sources
power-sources: $(OUT)/6_final.odb
	ESLATE_INPUT=$(ROOT)/$(OUT)/6_final.odb ESLATE_SOURCES=$(ROOT)/$(POWER_SOURCES) \
	  timeout 600 $(OPENROAD) flow/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 \
	  || { tail -20 $(LOGS)/power_sources.log; exit 1; }
	@grep "^power_sources:" $(LOGS)/power_sources.log

signoff:
	$(MAKE) --no-print-directory finish views
	$(MAKE) --no-print-directory power-sources
	@status=0; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || status=1; \
	if $(MAKE) --no-print-directory b1; then \
	  $(MAKE) --no-print-directory check-b1 || { echo "signoff: check-b1 failed"; status=1; }; \
	  $(MAKE) --no-print-directory signoff-b1 || status=1; \
	else \
	  echo "signoff: B1's layout failed, so its checks and sign-off did not run"; status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(OUT)

FORCE:
