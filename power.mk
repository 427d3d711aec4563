# ==========================================================================
# power.mk : power counts of the workload run
# ==========================================================================

.PHONY: power-counts power-counts-bad

# Each level's last sign-off run and final netlist
POWER_RUN_mte_lane      = build/signoff/mte_lane
POWER_RUN_mte_top       = build/signoff/mte_top
POWER_ACTIVITY_mte_lane = $(POWER_RUN_mte_lane)/activity/activity.tcl
POWER_ACTIVITY_mte_top  = $(POWER_RUN_mte_top)/activity/activity.tcl
POWER_TABLE             = runs/power_counts.txt

# $(call power_inputs,LEVEL,ACTIVITY)
power_inputs = $(POWER_RUN_$(1))/report.json $(POWER_RUN_$(1))/power/instances.tsv $(2) build/$(1)/final.v

# $(call power_counts,LANE_ACTIVITY,TOP_ACTIVITY,TABLE)
power_counts = python3 scripts/power_counts.py --lane $(call power_inputs,mte_lane,$(1)) \
               --top $(call power_inputs,mte_top,$(2)) --out $(3)

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

power-counts:
	$(call power_counts,$(POWER_ACTIVITY_mte_lane),$(POWER_ACTIVITY_mte_top),$(POWER_TABLE))

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------

# The case file names a level and a clock port, whose line is taken out of
# that level's activity. The script must then stop, name the port and
# write no table.
POWER_BAD_CASE     = tests/cases/power/dropped_activity.txt
POWER_BAD_OUT      = build/power_bad
POWER_BAD_LEVEL    = $(word 1,$(file < $(POWER_BAD_CASE)))
POWER_BAD_PORT     = $(word 2,$(file < $(POWER_BAD_CASE)))
POWER_BAD_ACTIVITY = $(POWER_BAD_OUT)/activity.tcl

power_bad_activity = $(if $(filter $(1),$(POWER_BAD_LEVEL)),$(POWER_BAD_ACTIVITY),$(POWER_ACTIVITY_$(1)))

power-counts-bad: $(POWER_BAD_CASE)
	@test -f "$(POWER_ACTIVITY_$(POWER_BAD_LEVEL))" || { echo "$(POWER_BAD_CASE): no activity of level '$(POWER_BAD_LEVEL)'"; exit 1; }
	@rm -rf $(POWER_BAD_OUT)
	@mkdir -p $(POWER_BAD_OUT)
	grep -v '^set "::so::activity($(POWER_BAD_PORT))" ' $(POWER_ACTIVITY_$(POWER_BAD_LEVEL)) > $(POWER_BAD_ACTIVITY)
	test $$(wc -l < $(POWER_BAD_ACTIVITY)) -eq $$(( $$(wc -l < $(POWER_ACTIVITY_$(POWER_BAD_LEVEL))) - 1 ))
	! $(call power_counts,$(call power_bad_activity,mte_lane),$(call power_bad_activity,mte_top),$(POWER_BAD_OUT)/power_counts.txt) \
	    > $(POWER_BAD_OUT)/power_counts.log 2>&1
	test ! -e $(POWER_BAD_OUT)/power_counts.txt
	@grep -q 'no activity for the clock port $(POWER_BAD_PORT)$$' $(POWER_BAD_OUT)/power_counts.log || \
	    { echo "$(POWER_BAD_OUT)/power_counts.log: the script did not fail as it should"; exit 1; }
	@cat $(POWER_BAD_OUT)/power_counts.log
