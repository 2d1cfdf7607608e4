# Property checks of the RTL, run outside CI

# This file uses the top-level Makefile's ROOT and BUILD, so it is included
# after they are set. SymbiYosys reads the file list relative to formal/.

PROVE := $(BUILD)/formal
PROVE_TIMEOUT := 600
DELTA_TASKS := decisions entry numbers messages retransmission

.PHONY: prove-delta

# Delta overflow rule of the delta unit, bounded from reset, one solver process
# at a time. Every task must end in PASS. A failed, undecided or timed-out task,
# or one that left no status, fails the target.
prove-delta:
	@mkdir -p $(PROVE)
	@status=0; \
	( cd formal && timeout $(PROVE_TIMEOUT) sby -f --sequential -j 1 --prefix $(ROOT)/$(PROVE)/delta_overflow \
	  delta_overflow.sby ) > $(PROVE)/delta_overflow.log 2>&1 || status=1; \
	grep -E "summary: (engine|  failed|Elapsed clock)" $(PROVE)/delta_overflow.log || true; \
	for task in $(DELTA_TASKS); do \
	  result=$$(cat $(PROVE)/delta_overflow_$$task/status 2>/dev/null || true); \
	  echo "prove-delta: $$task $${result:-no status}"; \
	  case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status
