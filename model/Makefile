SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16

MODELS := protocol pipeline
REACH := victim_on_active_line_1 victim_on_active_line_2 victim_on_active_line_3
CASES := copy_back_shared owner_presence_parity stash_target_busy dispatch_stopped \
  sweep_in_flight flush_before_ack tracking_grant victim_behind_compack memory_read_after_write \
  broadcast_read_before_ack victim_presence_parity stash_second_pass_deadlock bank_hole_a1 \
  bank_hole_a3 bank_forwarding victim_reservation same_cycle_victim compack_tracker_wait

.PHONY: all $(MODELS) traces $(CASES) $(REACH)
all: $(MODELS) traces
traces: $(CASES) $(REACH)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run that times out or finds an error fails
$(MODELS): %: $(BUILD)/%
	/usr/bin/time -f "$* %e s" -o $(BUILD)/$*.time timeout $(TIME_LIMIT) $< >$(BUILD)/$*.log 2>&1 || \
	  { tail -n 60 $(BUILD)/$*.log; echo "$* failed, trace in $(BUILD)/$*.log"; exit 1; }
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -n 1 | sed 's/^\s*/$*: /'
	cat $(BUILD)/$*.time

# Each case sets the switches of one rule to the values that break it, or adds a
# property that fails where the scenario is reached, and passes only when the
# verifier stops on the expected property. One thread keeps the trace the shortest
# and the same from run to run.
setting = -e 's/^\(  $(word 1,$(subst =, ,$1))\) : .*;/\1 : $(word 2,$(subst =, ,$1));/'

$(CASES) $(REACH): %: | $(BUILD)
	sed -e '' $(foreach s,$(SET),$(call setting,$s)) $(MODEL).m >$(BUILD)/$@.m
	printf '%s\n' '$(ADD)' >>$(BUILD)/$@.m
	$(RUMUR) --threads 1 --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	! timeout $(TIME_LIMIT) $(BUILD)/$@ >$(BUILD)/$@.log 2>&1
	grep -q '$(EXPECT)' $(BUILD)/$@.log || { echo "$@: expected '$(EXPECT)'"; exit 1; }
	echo "$@: $$(grep -c '^Rule' $(BUILD)/$@.log) steps to '$(EXPECT)'"

# protocol, rules added to the specification
copy_back_shared: MODEL = protocol
copy_back_shared: SET = RULE_COPY_BACK_SC=0
copy_back_shared: EXPECT = CopyBackWrData with Resp SC is not defined

owner_presence_parity: MODEL = protocol
owner_presence_parity: SET = RULE_OWNER_SET=0
owner_presence_parity: EXPECT = owner of an E or M entry with several presence bits

stash_target_busy: MODEL = protocol
stash_target_busy: SET = RULE_TARGET_BUSY=0
stash_target_busy: EXPECT = read returned a stale version

dispatch_stopped: MODEL = protocol
dispatch_stopped: SET = RULE_FALL_BACK=0
dispatch_stopped: EXPECT = no transaction waits for a bank pass while the banks are off

sweep_in_flight: MODEL = protocol
sweep_in_flight: SET = RULE_SWEEP_SKIPS=0
sweep_in_flight: EXPECT = filter covers every copy when filtered and quiet

flush_before_ack: MODEL = protocol
flush_before_ack: SET = RULE_FLUSH_AFTER_ACK=0
flush_before_ack: ADD = assume "a read started in broadcast mode" !(pm_req & trk.valid);
flush_before_ack: EXPECT = filter covers every copy when filtered and quiet

tracking_grant: MODEL = protocol
tracking_grant: SET = RULE_TRACK_GRANT=0
tracking_grant: EXPECT = filter marks a unique copy E or M when filtered and quiet

# protocol, rules the specification already has
victim_behind_compack: MODEL = protocol
victim_behind_compack: SET = SPEC_VICTIM_WAITS_COMPACK=0
victim_behind_compack: EXPECT = filter covers every copy when filtered and quiet

memory_read_after_write: MODEL = protocol
memory_read_after_write: SET = SPEC_WRITE_ACK_FIRST=0
memory_read_after_write: EXPECT = memory read while a write of the line is in flight

broadcast_read_before_ack: MODEL = protocol
broadcast_read_before_ack: SET = SPEC_ACK_WAITS_SKIPPED=0
broadcast_read_before_ack: ADD = assume "a read started in broadcast mode" !(pm_req & trk.valid);
broadcast_read_before_ack: EXPECT = filter covers every copy when filtered and quiet

victim_presence_parity: MODEL = protocol
victim_presence_parity: SET = SPEC_PARITY_ALL_ONES=0
victim_presence_parity: EXPECT = filter covers every copy when filtered and quiet

# pipeline, rule added to the specification, shown with one victim entry
stash_second_pass_deadlock: MODEL = pipeline
stash_second_pass_deadlock: SET = RULE_PASS2_FREE=0 VICTIM_ENTRIES=1
stash_second_pass_deadlock: EXPECT = deadlock

# pipeline, rules the specification already has
bank_hole_a1: MODEL = pipeline
bank_hole_a1: SET = SPEC_HOLE_A1=0
bank_hole_a1: EXPECT = entries and plru equal the sequential execution

bank_hole_a3: MODEL = pipeline
bank_hole_a3: SET = SPEC_HOLE_A3=0
bank_hole_a3: EXPECT = sram read and write on one edge

bank_forwarding: MODEL = pipeline
bank_forwarding: SET = SPEC_FORWARD=0
bank_forwarding: EXPECT = entries and plru equal the sequential execution

victim_reservation: MODEL = pipeline
victim_reservation: SET = SPEC_RESERVE=0
victim_reservation: EXPECT = victim lost

same_cycle_victim: MODEL = pipeline
same_cycle_victim: SET = SPEC_SAME_CYCLE=0
same_cycle_victim: EXPECT = at most one active transaction per line

compack_tracker_wait: MODEL = pipeline
compack_tracker_wait: SET = SPEC_TRACKER_WAIT=0
compack_tracker_wait: EXPECT = a line in the compack tracker has no active transaction

# pipeline, the three places of a victim on an active line, reached
victim_on_active_line_1: MODEL = pipeline
victim_on_active_line_1: ADD = invariant "scenario reached" forall e : id_t do !(tt[e].used & tt[e].stale) endforall;
victim_on_active_line_1: EXPECT = scenario reached

victim_on_active_line_2: MODEL = pipeline
victim_on_active_line_2: ADD = invariant "scenario reached" forall l : line_t do !(lq[l].n >= 2 & tt[lq[l].ids[0]].kind != K_BI & tt[lq[l].ids[1]].kind = K_BI) endforall;
victim_on_active_line_2: EXPECT = scenario reached

victim_on_active_line_3: MODEL = pipeline
victim_on_active_line_3: ADD = invariant "scenario reached" !(rsp.v & rsp.vic) | forall l : line_t do !(rsp.vent.line = l & lq[l].n > 0 & tt[lq[l].ids[0]].st = T_NEED) endforall;
victim_on_active_line_3: EXPECT = scenario reached
