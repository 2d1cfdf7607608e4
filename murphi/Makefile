# Murphi models of the flow-entry rules and the read-modify-write pipeline

RUMUR ?= rumur
CC ?= cc
THREADS := 2
TIME_LIMIT := 300
BUILD := $(abspath $(CURDIR)/../build/murphi)
SUMMARY := $(BUILD)/summary.txt

# Each run is a model, its constant settings and its expected outcome: pass, or
# the message of the error that the run must end with.

# flow entry: main runs
flow_a0 := REVISION=0 ISN_FIRST=1 ISN_LAST=6
flow_a0.expect := pass
flow_b1 :=
flow_b1.expect := pass
flow_a0_no_change_term := REVISION=0 ISN_FIRST=1 ISN_LAST=6 CHANGE_ZERO_TERM=false
flow_a0_no_change_term.expect := pass

# flow entry: planned entry with two boundaries a direction, with two edits in
# flight
flow_planned_a0 := REVISION=0 ISN_FIRST=1 ISN_LAST=6 TWO_BOUNDARIES=true ONE_EDIT_IN_FLIGHT=false
flow_planned_a0.expect := pass
flow_planned_b1 := TWO_BOUNDARIES=true ONE_EDIT_IN_FLIGHT=false
flow_planned_b1.expect := pass

# flow entry: the planned rules in a retransmission record that the flow takes
# at its first record event, kept, lost only while nothing is in flight, or
# lost at any time
flow_record_a0 := REVISION=0 ISN_FIRST=1 ISN_LAST=6 TWO_BOUNDARIES=true ONE_EDIT_IN_FLIGHT=false RECORDS=true
flow_record_a0.expect := pass
flow_record_b1 := TWO_BOUNDARIES=true ONE_EDIT_IN_FLIGHT=false RECORDS=true
flow_record_b1.expect := pass
flow_record_quiet := TWO_BOUNDARIES=true ONE_EDIT_IN_FLIGHT=false RECORDS=true RECORD_EVICTION=true QUIET_EVICTION=true
flow_record_quiet.expect := pass
flow_record_evicted := TWO_BOUNDARIES=true ONE_EDIT_IN_FLIGHT=false RECORDS=true RECORD_EVICTION=true
flow_record_evicted.expect := data: two different bytes sent at one number

# flow entry: counterexamples on record
flow_a0_wrap := REVISION=0 ISN_FIRST=8 ISN_LAST=15
flow_a0_wrap.expect := data: two different bytes sent at one number
flow_case_a := ONE_EDIT_IN_FLIGHT=false CHECK_NUMBERS=false CHECK_ACK_HELD=false CHECK_SYNACK_ACK=false
flow_case_a.expect := data: receiver took a byte the engine did not mean to put there
flow_case_a_ack := ONE_EDIT_IN_FLIGHT=false CHECK_NUMBERS=false CHECK_SYNACK_ACK=false
flow_case_a_ack.expect := ack: acknowledgment of bytes the receiver does not hold
flow_case_b := WHOLE_LINE_RESEND=false GO_BACK_N=true CHECK_NUMBERS=false
flow_case_b.expect := ack: acknowledgment of bytes the receiver does not hold
flow_case_b_selective := WHOLE_LINE_RESEND=false CHECK_NUMBERS=false
flow_case_b_selective.expect := data: receiver took a byte the engine did not mean to put there
flow_case_c := ONE_EDIT_IN_FLIGHT=false STALE_RESEND=false CHECK_PROGRESS=false CHECK_ACK_HELD=false
flow_case_c.expect := ack: late SYN-ACK carries a translated ack other than the SYN's
flow_case_d := CHANGE_ZERO_TERM=false ISN_FIRST=8
flow_case_d.expect := data: two different bytes sent at one number
flow_rescan_off := RESCAN_BEFORE_BOUNDARY=false
flow_rescan_off.expect := data: two different bytes sent at one number
flow_resent_edited := RESENT_AFTER_BOUNDARY_PLAIN=false
flow_resent_edited.expect := data: two different bytes sent at one number
flow_resend_keeps_next := RESEND_MOVES_NEXT_SEQ=false
flow_resend_keeps_next.expect := data: two different bytes sent at one number

# pipeline: main runs
pipe_three :=
pipe_three.expect := pass
pipe_two_reverse := CAPACITY=2 REVERSE_ENTRY=true CHECK_DRAIN=true
pipe_two_reverse.expect := pass

# pipeline: retransmission records in the carry state macros, read in the
# lookup cycle and kept to the finalize
pipe_record_two := CAPACITY=2 RECORDS=true CHECK_DRAIN=true
pipe_record_two.expect := pass
pipe_record_reverse := CAPACITY=2 RECORDS=true REVERSE_ENTRY=true
pipe_record_reverse.expect := pass

# pipeline: rules taken out one at a time
pipe_no_bypass := CAPACITY=2 FLOW_BYPASS=false
pipe_no_bypass.expect := flow: read misses an earlier segment's update
pipe_gap_one := CAPACITY=2 ISSUE_GAP=1
pipe_gap_one.expect := flow: read misses an earlier segment's update
pipe_overtake := CAPACITY=2 IN_ORDER_ISSUE=false
pipe_overtake.expect := order: finalize out of segment order
pipe_no_capture_merge := CAPACITY=2 MERGE_AT_CAPTURE=false
pipe_no_capture_merge.expect := context: row write loses another entry's update
pipe_no_merge := CAPACITY=2 MERGE_LATER_WRITES=false
pipe_no_merge.expect := context: row write loses another entry's update
pipe_no_forward := CAPACITY=2 SAME_ENTRY_FORWARD=false
pipe_no_forward.expect := context: scanner starts from a stale state
pipe_no_syn_forward := CAPACITY=2 REVERSE_ENTRY=true SYN_FORWARD=false
pipe_no_syn_forward.expect := context: scanner starts from a stale state
pipe_record_no_capture_merge := CAPACITY=2 RECORDS=true RECORD_MERGE_AT_CAPTURE=false
pipe_record_no_capture_merge.expect := record: finalize uses a stale record
pipe_record_no_merge := CAPACITY=2 RECORDS=true RECORD_MERGE_LATER=false
pipe_record_no_merge.expect := record: finalize uses a stale record

FLOW_RUNS := flow_a0 flow_b1 flow_a0_no_change_term flow_planned_a0 flow_planned_b1 flow_record_a0 flow_record_b1 \
  flow_record_quiet flow_record_evicted flow_a0_wrap flow_case_a \
  flow_case_a_ack flow_case_b flow_case_b_selective flow_case_c flow_case_d \
  flow_rescan_off flow_resent_edited flow_resend_keeps_next
PIPE_RUNS := pipe_three pipe_two_reverse pipe_record_two pipe_record_reverse pipe_no_bypass pipe_gap_one \
  pipe_overtake pipe_no_capture_merge pipe_no_merge pipe_no_forward pipe_no_syn_forward \
  pipe_record_no_capture_merge pipe_record_no_merge

# Each verifier runs two threads, so the runs go one after another.
.NOTPARALLEL:
.PHONY: model tools clean $(FLOW_RUNS) $(PIPE_RUNS)

model: tools $(FLOW_RUNS) $(PIPE_RUNS)
	@echo
	@cat $(SUMMARY)
	@echo "murphi: every run ended as expected"

tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "murphi: $(RUMUR) not found; it comes in the Debian package rumur" >&2; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "murphi: C compiler $(CC) not found" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "murphi: timeout not found" >&2; exit 1; }
	@mkdir -p $(BUILD)
	@printf '%-24s %-8s %12s %12s %8s\n' run outcome states rules seconds > $(SUMMARY)

$(FLOW_RUNS): tools
	@$(call run,$@,flow_entry.m)

$(PIPE_RUNS): tools
	@$(call run,$@,rmw_pipeline.m)

# A run fails on a missing constant, a generator or compiler error, a time-out,
# a missing summary, or an outcome other than the expected one.
define run
set -e; \
name=$(1); \
source=$(BUILD)/$$name.m; \
log=$(BUILD)/$$name.log; \
cp $(2) $$source; \
for setting in $($(1)); do \
  key=$${setting%%=*}; \
  value=$${setting#*=}; \
  if [ "$$(grep -c "^  $$key: .*;$$" $$source)" != 1 ]; then \
    echo "murphi: $$name: constant $$key not found once in $(2)" >&2; exit 1; \
  fi; \
  sed -i "s/^  $$key: .*;$$/  $$key: $$value;/" $$source; \
done; \
echo "murphi: $$name"; \
$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $(BUILD)/$$name.c $$source; \
$(CC) -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; \
begin=$$(date +%s.%N); \
status=0; \
timeout $(TIME_LIMIT) $(BUILD)/$$name > $$log 2>&1 || status=$$?; \
finish=$$(date +%s.%N); \
seconds=$$(awk -v b=$$begin -v f=$$finish 'BEGIN { printf "%.1f", f - b }'); \
if [ $$status = 124 ]; then \
  echo "murphi: $$name: time-out after $(TIME_LIMIT) s, see $$log" >&2; exit 1; \
fi; \
summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -1); \
if [ -z "$$summary" ]; then \
  echo "murphi: $$name: no state count in $$log (exit status $$status)" >&2; exit 1; \
fi; \
states=$$(echo $$summary | awk '{ print $$1 }'); \
rules=$$(echo $$summary | awk '{ print $$3 }'); \
error=$$(awk '/error trace for the error/ { found = 1; next } found && NF { print; exit }' $$log); \
expect='$(subst ','\'',$($(1).expect))'; \
if [ "$$expect" = pass ]; then \
  if [ $$status != 0 ] || ! grep -q 'No error found' $$log || [ "$$states" = 0 ]; then \
    echo "murphi: $$name: expected to pass, exit status $$status, $${error:-see $$log}" >&2; exit 1; \
  fi; \
  outcome=pass; \
else \
  if [ $$status = 0 ] || ! echo "$$error" | grep -qF -- "$$expect"; then \
    echo "murphi: $$name: expected the error \"$$expect\", exit status $$status, $${error:-no error}" >&2; exit 1; \
  fi; \
  outcome=error; \
fi; \
printf '%-24s %-8s %12s %12s %8s\n' $$name $$outcome $$states $$rules $$seconds >> $(SUMMARY)
endef

clean:
	rm -rf $(BUILD)
