# ==========================================================================
# ci.mk : checks run on every change
# ==========================================================================

include Makefile
include tools/equiv.mk

CI_OUT = build/ci

.PHONY: ci ci-bench ci-lane-checks ci-lane-checks-bad ci-model ci-model-bad ci-floorplan ci-floorplan-bad ci-early

# --------------------------------------------------------------------------
# Function
# --------------------------------------------------------------------------

# The lane's bench is the top's, run with the lane as an instance
ci-bench:
	signoff run signoff/mte_top.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function
	signoff run signoff/mte_lane.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lane_function

# --------------------------------------------------------------------------
# Lane flow checks
# --------------------------------------------------------------------------

# The lane's flow runs through placement; the floorplan stage stops on a
# constraint that matches nothing, and these checks read the placed lane
CHECK_ENV = $(LANE_MACROS) CHECK_LEVEL=lane CHECK_DB=build/mte_lane/placed.odb \
            CHECK_SDC="constraints/mte_lane.func.sdc" CHECK_REPORT=$(CI_OUT)/lane_setup.rpt

ci-lane-checks: build/mte_lane/placed.odb
	@mkdir -p $(CI_OUT)
	$(CHECK_ENV) $(LAYOUT) flow/common/ci_checks.tcl

# --------------------------------------------------------------------------
# Lane timing model
# --------------------------------------------------------------------------

# The lane's hand-off model at ss, whose checks carry the lane's variation,
# must be no more optimistic than flat timing at any pin, and the model as
# written at nominal delays must be refused
CI_MODEL_CORNER = ss_100C_1v60
CI_MODEL_INPUTS = $(HANDOFF)/netlist/mte_lane.v $(HANDOFF)/spef/mte_lane_$(CI_MODEL_CORNER).spef \
                  $(HANDOFF)/sdc/mte_lane.func.sdc $(HANDOFF)/lib/mte_lane_$(CI_MODEL_CORNER).lib

ci-model ci-model-bad: LAYOUT_THREADS = 4

ci-model: $(CI_MODEL_INPUTS)
	@mkdir -p $(CI_OUT)
	{ $(call model_check,mte_lane,$(CI_MODEL_CORNER),$(HANDOFF)/lib/mte_lane_$(CI_MODEL_CORNER).lib,$(CI_OUT)/model); } \
	    > $(CI_OUT)/model.log 2>&1 || { tail -20 $(CI_OUT)/model.log; exit 1; }
	@grep -E '^model check .*PASS' $(CI_OUT)/model.log

ci-model-bad: $(CI_MODEL_INPUTS)
	@mkdir -p $(CI_OUT)
	! { $(call model_check,mte_lane,$(CI_MODEL_CORNER),$(HANDOFF_WORK)/mte_lane/nominal_$(CI_MODEL_CORNER).lib,$(CI_OUT)/model_bad); } \
	    > $(CI_OUT)/model_bad.log 2>&1
	$(call expect_failure,$(CI_OUT)/model_bad.log,FAIL, [0-9]+ of [0-9]+ checks are more optimistic through the model)

# --------------------------------------------------------------------------
# Floorplan and scan targets
# --------------------------------------------------------------------------

FLOORPLAN_LEFS = --lef $(SRAM_LEF) --lef $(LANE_LEF)

ci-floorplan: build/mte_lane/placed.def build/mte_top/placed.def
	python3 scripts/check_floorplan.py lane build/mte_lane/placed.def --flow flow/mte_lane
	python3 scripts/check_floorplan.py top build/mte_top/placed.def --flow flow/mte_top $(FLOORPLAN_LEFS) \
	    --units flow/mte_top/unit_areas.txt

# The check must reject a lane with a pin off the south edge in an outline
# other than the planned one, and a top whose register block is claimed for
# the west column
ci-floorplan-bad: build/mte_top/placed.def
	! python3 scripts/check_floorplan.py lane tests/cases/floorplan/lane_pin_north.def --flow flow/mte_lane
	! python3 scripts/check_floorplan.py top build/mte_top/placed.def --flow flow/mte_top $(FLOORPLAN_LEFS) \
	    --units tests/cases/floorplan/units_regs_west.txt

# --------------------------------------------------------------------------
# Early sign-off of the constraints
# --------------------------------------------------------------------------

ci-early: build/mte_lane/placed.def build/mte_top/placed.def
	signoff run signoff/mte_lane.toml --early build/mte_lane/placed.def --out $(CI_OUT)/lane_early
	signoff run signoff/mte_top.toml --early build/mte_top/placed.def --out $(CI_OUT)/top_early

# The same checks must reject the lane under a clock with no port budgets
ci-lane-checks-bad: build/mte_lane/placed.odb
	@mkdir -p $(CI_OUT)
	! $(CHECK_ENV) CHECK_SDC=tests/cases/ci_checks/lane_clock_only.sdc CHECK_REPORT=$(CI_OUT)/lane_setup_bad.rpt \
	    $(LAYOUT) flow/common/ci_checks.tcl

# --------------------------------------------------------------------------
# Everything, with a verdict for each
# --------------------------------------------------------------------------

CI_TARGETS = formal formal-bad ci-bench check-timers-rtl check-timers-bad check-em-cases lane-place lane-views top-place ci-lane-checks ci-lane-checks-bad \
             ci-model ci-model-bad ci-equiv ci-equiv-bad ci-early ci-floorplan ci-floorplan-bad

ci:
	scripts/run_checks.sh ci.mk $(CI_TARGETS)
