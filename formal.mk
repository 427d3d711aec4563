# ==========================================================================
# formal.mk : queue proofs of the segment former
# ==========================================================================

FORMAL_OUT   = build/formal
FORMAL_JOB   = formal/former_queue.sby
FORMAL_RTL   = rtl/mte_clock_gate.v rtl/mte_segment_former.v rtl/mte_dispatcher.v
FORMAL_DEPS  = $(FORMAL_JOB) formal/former_queue.sv formal/sdlclkp_model.v $(FORMAL_RTL)
FORMAL_WALL  = 600

.PHONY: formal formal-bad formal-prove formal-cover formal-bad-late-ready formal-bad-queue-write

formal: formal-prove formal-cover

# $(call formal_run,TASK): runs one task of the job into its own folder and
# leaves its exit status in TASK.status beside the log
define formal_run
	@mkdir -p $(FORMAL_OUT)
	@rm -f $(FORMAL_OUT)/$(1).status
	status=0; \
	    timeout $(FORMAL_WALL) sby -f -d $(FORMAL_OUT)/$(1) $(FORMAL_JOB) $(1) > $(FORMAL_OUT)/$(1).log 2>&1 || status=$$?; \
	    echo $$status > $(FORMAL_OUT)/$(1).status
	@grep -E '\] (summary|DONE)' $(FORMAL_OUT)/$(1).log | grep -v 'Elapsed' | sed 's/^SBY [0-9:]* //' || true
endef

# --------------------------------------------------------------------------
# Proof and reachable cases
# --------------------------------------------------------------------------

# A pass needs exit status 0, the DONE line and an induction that closed.
# A time-out, an undecided induction or an error leaves one of them out.
formal-prove: $(FORMAL_DEPS)
	$(call formal_run,prove)
	@test "$$(cat $(FORMAL_OUT)/prove.status)" = 0 || { echo "formal-prove: sby exit status $$(cat $(FORMAL_OUT)/prove.status)"; exit 1; }
	@grep -q '\] DONE (PASS, rc=0)' $(FORMAL_OUT)/prove.log || { echo "formal-prove: no PASS line"; exit 1; }
	@grep -q 'successful proof by k-induction' $(FORMAL_OUT)/prove.log || { echo "formal-prove: induction did not close"; exit 1; }
	@grep -h "Trying induction in step" $(FORMAL_OUT)/prove/engine_0/logfile_induction.txt | tail -1

# Every cover statement must be reached, so that no assumption hides the
# queue's full state, all four lanes or a finished replay
formal-cover: $(FORMAL_DEPS)
	$(call formal_run,cover)
	@test "$$(cat $(FORMAL_OUT)/cover.status)" = 0 || { echo "formal-cover: sby exit status $$(cat $(FORMAL_OUT)/cover.status)"; exit 1; }
	@grep -q '\] DONE (PASS, rc=0)' $(FORMAL_OUT)/cover.log || { echo "formal-cover: no PASS line"; exit 1; }
	@! grep -q 'unreached cover statement' $(FORMAL_OUT)/cover.log || { echo "formal-cover: a cover statement was not reached"; exit 1; }

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

formal-bad: formal-bad-late-ready formal-bad-queue-write

# $(call formal_patch,TASK,PATCH): copies the RTL into the folder that TASK
# reads, and applies PATCH to it
define formal_patch
	rm -rf $(FORMAL_OUT)/$(1)_rtl
	mkdir -p $(FORMAL_OUT)/$(1)_rtl/rtl
	cp $(FORMAL_RTL) $(FORMAL_OUT)/$(1)_rtl/rtl/
	patch -p1 --batch --forward -d $(FORMAL_OUT)/$(1)_rtl < $(2)
endef

# $(call formal_judge,TARGET,TASK,NAMES): TASK must fail its base case on
# the assertions in NAMES, an alternation, and on no other. Failures that
# the induction reports from unreachable states are not counted.
define formal_judge
	@test "$$(cat $(FORMAL_OUT)/$(2).status)" = 2 || { echo "$(1): sby exit status $$(cat $(FORMAL_OUT)/$(2).status), not 2"; exit 1; }
	@grep -q '\] DONE (FAIL, rc=2)' $(FORMAL_OUT)/$(2).log || { echo "$(1): no FAIL line"; exit 1; }
	@grep -q 'counterexample trace \[basecase\]' $(FORMAL_OUT)/$(2).log || { echo "$(1): no base case trace"; exit 1; }
	@awk '/counterexample trace/ { base = /\[basecase\]/ } base && /failed assertion/' $(FORMAL_OUT)/$(2).log > $(FORMAL_OUT)/$(2).failed
	@cat $(FORMAL_OUT)/$(2).failed
	@test -s $(FORMAL_OUT)/$(2).failed || { echo "$(1): no failed assertion listed"; exit 1; }
	@! grep -v 'former_queue\.\($(3)\) ' $(FORMAL_OUT)/$(2).failed || { echo "$(1): another assertion failed"; exit 1; }
endef

# The dispatcher with its lanes' ready taken one cycle later overflows the
# queue
formal-bad-late-ready: $(FORMAL_DEPS) tests/cases/formal/late_dispatch_ready.patch
	$(call formal_patch,late_ready,tests/cases/formal/late_dispatch_ready.patch)
	$(call formal_run,late_ready)
	$(call formal_judge,$@,late_ready,queue_bound\|queue_room\|queue_taken)

# A push written into the head slot overwrites the oldest queued sample
formal-bad-queue-write: $(FORMAL_DEPS) tests/cases/formal/queue_write_head.patch
	$(call formal_patch,queue_write,tests/cases/formal/queue_write_head.patch)
	$(call formal_run,queue_write)
	$(call formal_judge,$@,queue_write,queue_order\|queue_second\|segment_sample)
