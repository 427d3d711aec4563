# ==========================================================================
# formal.mk : queue bound proof of the segment former
# ==========================================================================

FORMAL_OUT   = build/formal
FORMAL_JOB   = formal/former_queue.sby
FORMAL_RTL   = rtl/mte_clock_gate.v rtl/mte_segment_former.v rtl/mte_dispatcher.v
FORMAL_PATCH = tests/cases/formal/late_dispatch_ready.patch
FORMAL_WALL  = 600

# The job's bad task reads its RTL from this folder by name
FORMAL_BAD   = build/formal/bad_rtl

.PHONY: formal formal-bad formal-prove formal-cover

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
formal-prove: $(FORMAL_JOB) formal/former_queue.sv formal/sdlclkp_model.v $(FORMAL_RTL)
	$(call formal_run,prove)
	@test "$$(cat $(FORMAL_OUT)/prove.status)" = 0 || { echo "formal-prove: sby exit status $$(cat $(FORMAL_OUT)/prove.status)"; exit 1; }
	@grep -q '\] DONE (PASS, rc=0)' $(FORMAL_OUT)/prove.log || { echo "formal-prove: no PASS line"; exit 1; }
	@grep -q 'successful proof by k-induction' $(FORMAL_OUT)/prove.log || { echo "formal-prove: induction did not close"; exit 1; }
	@grep -h "Trying induction in step" $(FORMAL_OUT)/prove/engine_0/logfile_induction.txt | tail -1

# Every cover statement must be reached, so that no assumption hides the
# queue's full state, all four lanes or a finished replay
formal-cover: $(FORMAL_JOB) formal/former_queue.sv formal/sdlclkp_model.v $(FORMAL_RTL)
	$(call formal_run,cover)
	@test "$$(cat $(FORMAL_OUT)/cover.status)" = 0 || { echo "formal-cover: sby exit status $$(cat $(FORMAL_OUT)/cover.status)"; exit 1; }
	@grep -q '\] DONE (PASS, rc=0)' $(FORMAL_OUT)/cover.log || { echo "formal-cover: no PASS line"; exit 1; }
	@! grep -q 'unreached cover statement' $(FORMAL_OUT)/cover.log || { echo "formal-cover: a cover statement was not reached"; exit 1; }

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------

# The dispatcher with its lanes' ready taken one cycle later must fail the
# base case on a queue assertion, and on no other. Failures that the
# induction reports from unreachable states are not counted.
formal-bad: $(FORMAL_JOB) formal/former_queue.sv formal/sdlclkp_model.v $(FORMAL_RTL) $(FORMAL_PATCH)
	rm -rf $(FORMAL_BAD)
	mkdir -p $(FORMAL_BAD)/rtl
	cp $(FORMAL_RTL) $(FORMAL_BAD)/rtl/
	patch -p1 --batch --forward -d $(FORMAL_BAD) < $(FORMAL_PATCH)
	$(call formal_run,bad)
	@test "$$(cat $(FORMAL_OUT)/bad.status)" = 2 || { echo "formal-bad: sby exit status $$(cat $(FORMAL_OUT)/bad.status), not 2"; exit 1; }
	@grep -q '\] DONE (FAIL, rc=2)' $(FORMAL_OUT)/bad.log || { echo "formal-bad: no FAIL line"; exit 1; }
	@grep -q 'counterexample trace \[basecase\]' $(FORMAL_OUT)/bad.log || { echo "formal-bad: no base case trace"; exit 1; }
	@awk '/counterexample trace/ { base = /\[basecase\]/ } base && /failed assertion/' $(FORMAL_OUT)/bad.log > $(FORMAL_OUT)/bad.failed
	@cat $(FORMAL_OUT)/bad.failed
	@test -s $(FORMAL_OUT)/bad.failed || { echo "formal-bad: no failed assertion listed"; exit 1; }
	@! grep -v 'former_queue\.queue_\(bound\|room\) ' $(FORMAL_OUT)/bad.failed || { echo "formal-bad: another assertion failed"; exit 1; }
