# Murphi models of the link protocol and the lookup pipeline (rumur)

BUILD ?= ../build/formal
THREADS := 4
LIMIT := 300
RUMUR := rumur --threads $(THREADS) --deadlock-detection stuck
CC_CHECKER := cc -O2 -mcx16

# Every checker uses four threads, so the runs go one after another.
.NOTPARALLEL:
.PHONY: model link pipeline pipeline-live pipeline-live-sets pipeline-sets pipeline-fallback pipeline-credits pipeline-queue pipeline-flush faults survivors

model: link pipeline pipeline-live pipeline-live-sets pipeline-sets pipeline-fallback pipeline-credits pipeline-queue pipeline-flush faults

# $(call settings,NAME=VALUE ...): sed arguments that set constants of a model
settings = $(foreach setting,$(1),-e 's/^  $(word 1,$(subst =, ,$(setting))): [^;]*;/  $(subst =,: ,$(setting));/')

# $(call check,NAME,SOURCE): the run passes only if the checker completes
# within the limit and reports no error
define check
	mkdir -p $(BUILD)
	$(RUMUR) --output $(BUILD)/$(1).c $(2)
	$(CC_CHECKER) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1).log; exit 1; }
	grep -q 'No error found' $(BUILD)/$(1).log
	grep -A3 'State Space Explored' $(BUILD)/$(1).log
endef

# $(call fault,NAME,SOURCE,SED,EXPECTED): the changed model must fail with
# the expected message
define fault
	mkdir -p $(BUILD)/faults
	sed $(3) $(2) > $(BUILD)/faults/$(1).m
	! cmp -s $(2) $(BUILD)/faults/$(1).m
	$(RUMUR) --quiet --output $(BUILD)/faults/$(1).c $(BUILD)/faults/$(1).m
	$(CC_CHECKER) -o $(BUILD)/faults/$(1) $(BUILD)/faults/$(1).c -lpthread
	! timeout $(LIMIT) $(BUILD)/faults/$(1) > $(BUILD)/faults/$(1).log 2>&1
	grep -qE '$(4)' $(BUILD)/faults/$(1).log
	@echo "$(1): error found as expected"
endef

link:
	$(call check,link,link.m)

# $(call variant,NAME,NAME=VALUE ...): pipeline.m with other constants, each
# of which must be found and set
define variant
	mkdir -p $(BUILD)
	sed $(call settings,$(2)) pipeline.m > $(BUILD)/$(1).m
	$(foreach setting,$(2),grep -q '^  $(subst =,: ,$(setting));$$' $(BUILD)/$(1).m &&) true
	$(call check,$(1),$(BUILD)/$(1).m)
endef

pipeline:
	$(call check,pipeline,pipeline.m)

# Liveness is proved with two lines, in both shapes of the two entries
pipeline-live:
	$(call variant,pipeline-live,LINES=2 CHECK_LIVENESS=true)

pipeline-live-sets:
	$(call variant,pipeline-live-sets,LINES=2 SETS=2 WAYS=1 CHECK_LIVENESS=true)

# Two sets of one way with three lines fit the limit only with one snoop at a time
pipeline-sets:
	$(call variant,pipeline-sets,SETS=2 WAYS=1 HOLDS=2 SNOOPS=1)

pipeline-fallback:
	$(call variant,pipeline-fallback,SETS=2 WAYS=1 HOLDS=1 SNOOPS=1)

pipeline-credits:
	$(call variant,pipeline-credits,LINES=2 RSP_CREDITS=2 CHECK_LIVENESS=true)

# No hold entry, which is the queue fallback of a full hold table, so a line
# waits in the queue and the line behind it is cancelled
pipeline-queue:
	$(call variant,pipeline-queue,LINES=3 SETS=2 WAYS=1 HOLDS=0 SNOOPS=1)

pipeline-flush:
	$(call variant,pipeline-flush,LINES=2 FLUSH=true)

faults:
	$(call fault,link-fallback,link.m,'s/^  FALLBACK: true;/  FALLBACK: false;/',third conflict on one line)
	$(call fault,link-drain,link.m,'s/^  DRAIN_STALE: true;/  DRAIN_STALE: false;/',TXID reused while a message for it can still arrive)
	$(call fault,link-flush,link.m,'s/^  FLUSH_ANSWERS: true;/  FLUSH_ANSWERS: false;/',deadlock)
	$(call fault,link-late-grant,link.m,'s/^  GIVE_BACK_LATE_GRANT: true;/  GIVE_BACK_LATE_GRANT: false;/',ownership request for a line the block holds)
	$(call fault,link-response,link.m,'s/^  RESPONSE_AFTER_WB: true;/  RESPONSE_AFTER_WB: false;/',RSP_I_WB seen ahead of its WB)
	$(call fault,link-stale,link.m,'s/^  LATE_GRANT_STALE: true;/  LATE_GRANT_STALE: false;/',owns only under the host)
	$(call fault,link-cancel,link.m,'s/^  CANCEL_GIVE_BACK: true;/  CANCEL_GIVE_BACK: false;/',EVICT of a grant that a snoop answer gave up)
	$(call fault,link-flush-credit,link.m,'s/^  GIVE_UP_WITHOUT_CREDIT: true;/  GIVE_UP_WITHOUT_CREDIT: false;/',deadlock|every line and snoop can finish" violated)
	$(call fault,pipeline-inflight,pipeline.m,'s/^  INFLIGHT_COMPARE: true;/  INFLIGHT_COMPARE: false;/',lookup missed a line in flight)
	$(call fault,pipeline-window,pipeline.m,'s/^  FULL_WINDOW: true;/  FULL_WINDOW: false;/',lookup missed a line in flight)
	$(call fault,pipeline-spacing,pipeline.m,'s/^  SAME_SET_SPACING: true;/  SAME_SET_SPACING: false;/',lookup (missed a line in flight|allocated a busy way))
	$(call fault,pipeline-forward,pipeline.m,'s/^  FLAGS_FORWARD: true;/  FLAGS_FORWARD: false;/',lookup (missed a line in flight|allocated a busy way))
	$(call fault,pipeline-conflict-hold,pipeline.m,'s/^  CONFLICT_HOLDS_LINE: true;/  CONFLICT_HOLDS_LINE: false;/',write after the line was given up)
	$(call fault,pipeline-freed,pipeline.m,$(call settings,FREED_LINE_MISSES=false LINES=2 CHECK_LIVENESS=true),deadlock|entry can be freed" violated)
	$(call fault,pipeline-answered,pipeline.m,$(call settings,ANSWERED_LINE_MISSES=false LINES=2 CHECK_LIVENESS=true),deadlock|entry can be freed" violated|unexpected state)
	$(call fault,pipeline-answer-order,pipeline.m,$(call settings,ANSWER_BEFORE_REQUEST=false LINES=2),request beside the parked answer)
	$(call fault,pipeline-grant-wins,pipeline.m,'s/^  MEET_RULE: 0;/  MEET_RULE: 1;/',write after the line was given up)
	$(call fault,pipeline-grant-lost,pipeline.m,$(call settings,MEET_RULE=2 LINES=2 CHECK_LIVENESS=true),entry can be freed" violated)
	$(call fault,pipeline-cancel,pipeline.m,$(call settings,CANCEL_BEHIND_FULL_SET=false LINES=4 HOLDS=0),beat paired with another line)
	$(call fault,pipeline-park,pipeline.m,'s/^  PARK_WAITS_FOR_SNOOP: true;/  PARK_WAITS_FOR_SNOOP: false;/',two snoop answers in one cycle)
	$(call fault,pipeline-credit,pipeline.m,'s/^  PARK_KEEPS_CREDIT: true;/  PARK_KEEPS_CREDIT: false;/',ltx_rsp written without a credit)
	$(call fault,pipeline-hold-behind,pipeline.m,$(call settings,HOLD_BEHIND=false SETS=2 WAYS=1 HOLDS=2),data ahead of an older line)
	$(call fault,pipeline-hold-late,pipeline.m,$(call settings,HOLD_LATE_COMMIT=false),every beat is kept for its own line)
	$(call fault,pipeline-hold-busy,pipeline.m,$(call settings,HOLD_KEEPS_BUSY=false SETS=2 WAYS=1),beat paired with another line)
	$(call fault,pipeline-hold-wake,pipeline.m,$(call settings,HOLD_SEES_FREE=false LINES=2 SETS=2 WAYS=1 CHECK_LIVENESS=true),queued line can be looked up" violated)
	$(call fault,pipeline-flush-take,pipeline.m,$(call settings,FLUSH_CLOSES_TAKE=false FLUSH=true LINES=2),write after the line was given up)

# Changes of line_entry.v compared by SymbiYosys in what the tracker reads. wait_grant
# must be proved to change nothing. ready_guard, which the bench's flush_give_back
# catches, and no_grant_wait must fail, and so must two copies of decide's view of the
# entry with one rule broken. entry_compare.sby reads the generated files from SURVIVORS.
SURVIVORS := ../build/formal/survivors
ENTRY := ../rtl/line_entry.v
SBY_JOBS := 2

# $(call entry_change,NAME,SED ARGUMENTS): line_entry.v renamed, with one more line changed
define entry_change
	sed $(2) -e 's/^module line_entry /module line_entry_changed /' $(ENTRY) > $(SURVIVORS)/$(1).v
	test "$$(diff $(ENTRY) $(SURVIVORS)/$(1).v | grep -c '^>')" = 2
endef

# $(call decide_change,FILE,NAME,SED ARGUMENTS): a generated file with one line changed
define decide_change
	sed $(3) $(SURVIVORS)/$(1).vh > $(SURVIVORS)/$(1)_$(2).vh
	test "$$(diff $(SURVIVORS)/$(1).vh $(SURVIVORS)/$(1)_$(2).vh | grep -c '^>')" = 1
endef

# $(call failed,TASK,ASSERTION): the task failed, and on that assertion
define failed
	grep -q 'DONE (FAIL' $(SURVIVORS)/run_$(1)/logfile.txt
	grep -q 'failed assertion entry_compare.*$(2)' $(SURVIVORS)/run_$(1)/logfile.txt
endef

survivors:
	mkdir -p $(SURVIVORS)
	sed -n -e '/^    localparam \(FULL\|PART\|PUSH\|FREE\|WAIT\|ISSUE\|REQ\|READY\|SEND\|STALE\|EVICTING\|FLAGS\) /p' \
	    -e '/^    function \[9:0\] after_cycle;/,/^    endfunction/p' ../rtl/line_tracker.v > $(SURVIVORS)/after_cycle.vh
	test "$$(grep -c '^    localparam' $(SURVIVORS)/after_cycle.vh)" = 12
	grep -q '^    endfunction' $(SURVIVORS)/after_cycle.vh
	sed -n -e '/^            wire \[2:0\] gathered_phase = /,/ gathered_phase == SEND));$$/p' ../rtl/line_tracker.v > $(SURVIVORS)/way_live.vh
	test "$$(grep -c 'assign way_live\[w\]' $(SURVIVORS)/way_live.vh)" = 1
	$(call entry_change,ready_guard,-e 's/if (serviced && phase != READY) begin/if (serviced \&\& phase != FREE) begin/')
	$(call entry_change,wait_grant,-e "s/next_grant_wait = !alloc_wait && alloc_kind != PUSH;/next_grant_wait = 1'b1 \&\& alloc_kind != PUSH;/")
	$(call entry_change,no_grant_wait,-f ../tests/cases/line_entry_no_grant_wait.sed)
	sed -e 's/^module line_entry /module line_entry_changed /' $(ENTRY) > $(SURVIVORS)/unchanged.v
	$(call decide_change,after_cycle,cancel,-e '/^            if (cancel) begin/{n;s/next_lost = grant_wait || grant_met;/next_lost = grant_met;/}')
	$(call decide_change,way_live,service,-e 's/(gathered_phase == READY && gathered_parked)/(gathered_phase == READY)/')
	sby -f -j $(SBY_JOBS) --prefix $(SURVIVORS)/run entry_compare.sby > $(SURVIVORS)/sby.log 2>&1 || { grep -E 'DONE|summary' $(SURVIVORS)/sby.log; exit 1; }
	grep -E 'DONE' $(SURVIVORS)/sby.log
	$(call failed,ready_guard,same_after)
	$(call failed,decide_cancel,decide_flags)
	$(call failed,decide_service,decide_live)

