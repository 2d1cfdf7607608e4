# Property checks of the RTL, run outside CI

# This file uses the top-level Makefile's ROOT and BUILD, so it is included
# after they are set. SymbiYosys reads the file list relative to formal/.

PROVE := $(BUILD)/formal
PROVE_TIMEOUT := 1800
DELTA_TASKS := single pair gap triple late retransmission retransmission_inside quiet pair_reach gap_reach \
  triple_reach late_reach retransmission_inside_reach
DELTA_EARLY := $(PROVE)/delta_early

# The early compare flags a new delta_after of 524,287, one below the limit.
DELTA_EARLY_EDIT := s/stage3_overflow_after <= (stage2_new_after\[20\] != stage2_new_after\[19\])/stage3_overflow_after <= (stage2_new_after > 21'sd524286) || (stage2_new_after < -21'sd524288)/

.PHONY: prove-delta

# Delta overflow rule of the delta unit, one solver process at a time. Every
# task must end in PASS. A failed, undecided or timed-out task, or one that left
# no status, fails the target. The single task then runs again on a copy of the
# RTL with the early compare, and there it must end in FAIL.
prove-delta:
	@mkdir -p $(PROVE)
	@status=0; \
	( cd formal && timeout $(PROVE_TIMEOUT) sby -f --sequential -j 1 --prefix $(ROOT)/$(PROVE)/delta_overflow \
	  delta_overflow.sby $(DELTA_TASKS) ) > $(PROVE)/delta_overflow.log 2>&1 || status=1; \
	grep -E "summary: (engine|  failed|  unreached|Elapsed clock)" $(PROVE)/delta_overflow.log || true; \
	for task in $(DELTA_TASKS); do \
	  result=$$(cat $(PROVE)/delta_overflow_$$task/status 2>/dev/null || true); \
	  echo "prove-delta: $$task $${result:-no status}"; \
	  case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	rm -rf $(DELTA_EARLY) && mkdir -p $(DELTA_EARLY) && cp -r formal rtl $(DELTA_EARLY)/; \
	sed -i "$(DELTA_EARLY_EDIT)" $(DELTA_EARLY)/rtl/alg_delta.sv; \
	if cmp -s rtl/alg_delta.sv $(DELTA_EARLY)/rtl/alg_delta.sv; then \
	  echo "prove-delta: the early compare could not be made in rtl/alg_delta.sv"; \
	  status=1; \
	else \
	  ( cd $(DELTA_EARLY)/formal && timeout $(PROVE_TIMEOUT) sby -f --prefix $(ROOT)/$(DELTA_EARLY)/run \
	    delta_overflow.sby single ) > $(DELTA_EARLY)/run.log 2>&1 || true; \
	  result=$$(cat $(DELTA_EARLY)/run_single/status 2>/dev/null || true); \
	  grep -E "summary: (  failed|Elapsed clock)" $(DELTA_EARLY)/run.log || true; \
	  echo "prove-delta: single with the early compare $${result:-no status} (FAIL expected)"; \
	  case "$$result" in FAIL*) ;; *) status=1 ;; esac; \
	fi; \
	exit $$status
