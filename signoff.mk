# ==========================================================================
# signoff.mk : own checks beside the sign-off command
# ==========================================================================

include tools/checks.mk

CHECKS_OUT = build/checks
SRAM_MODEL = tb/models/$(SRAM).v

.PHONY: checks check-scan check-x check-flat check-clocks \
        checks-bad check-scan-bad check-x-bad check-flat-bad check-clocks-bad

checks:     check-scan check-x check-flat check-clocks
checks-bad: check-scan-bad check-x-bad check-flat-bad check-clocks-bad

# $(call expect_failure,LOG,PATTERN): the run before it must have failed,
# and its log must show why
define expect_failure
	@grep -qE '$(2)' $(1) || { echo "$(1): the check did not fail as it should"; exit 1; }
	@grep -E '$(2)' $(1) | head -5
endef

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------

# Each level shifts its routed netlist, the top with the lanes' own. The
# record of the stitch stage gives every chain's flops in shift order.
SCAN_LEVELS             = mte_lane mte_top

SCAN_NETLISTS_mte_lane  = build/mte_lane/final.v
SCAN_CHAINS_mte_lane    = build/mte_lane/scan_chains.txt
SCAN_CLOCKS_mte_lane    = clk_core
SCAN_HELD_mte_lane      = rst_n scan_en scan_mode
SCAN_MODELS_mte_lane    =

SCAN_NETLISTS_mte_top   = build/mte_lane/final.v build/mte_top/final.v
SCAN_CHAINS_mte_top     = build/mte_top/scan_chains.txt
SCAN_CLOCKS_mte_top     = clk_core clk_axi
SCAN_HELD_mte_top       = rst_core_n rst_axi_n scan_en scan_mode
SCAN_MODELS_mte_top     = $(SRAM_MODEL)

.PHONY: $(SCAN_LEVELS:%=check-scan-%)

# $(call scan_shift,LEVEL,CHAIN_RECORD,FOLDER)
define scan_shift
	@mkdir -p $(3)
	tclsh scripts/scan_shift/scan_shift.tcl -top $(1) -netlists "$(SCAN_NETLISTS_$(1))" -chains $(2) \
	    -clocks "$(SCAN_CLOCKS_$(1))" -held_high "$(SCAN_HELD_$(1))" -out $(3)/scan_shift_design.svh
	$(call simulate,scan_shift_tb,$(3),$(SCAN_MODELS_$(1)) $(SCAN_NETLISTS_$(1)) \
	    scripts/scan_shift/scan_shift_tb.sv) > $(3)/shift.log 2>&1 || { grep -h '^scan shift\|rror' $(3)/shift.log | head -30; exit 1; }
	@grep -h '^scan shift' $(3)/shift.log
	@grep -q '^scan shift $(1): PASS' $(3)/shift.log
endef

check-scan: $(SCAN_LEVELS:%=check-scan-%)

$(SCAN_LEVELS:%=check-scan-%): check-scan-%: build/%/final.v build/%/scan_chains.txt
	$(call scan_shift,$*,$(SCAN_CHAINS_$*),$(CHECKS_OUT)/scan_shift/$*)

check-scan-mte_top: build/mte_lane/final.v

# The lane's record with two flops of one chain swapped must fail, with
# both flops named. The case file gives the chain and the two positions.
SCAN_BAD_CASE   = tests/cases/scan_shift/swapped_flops.txt
SCAN_BAD_OUT    = $(CHECKS_OUT)/scan_shift/mte_lane_bad

check-scan-bad: build/mte_lane/final.v build/mte_lane/scan_chains.txt $(SCAN_BAD_CASE)
	@rm -rf $(SCAN_BAD_OUT) $(CHECKS_OUT)/bad/scan_shift
	@mkdir -p $(SCAN_BAD_OUT)
	read chain first second < $(SCAN_BAD_CASE) && \
	awk -v chain=$$chain -v first=$$first -v second=$$second \
	    '$$1 == chain { flop = $$(first + 4); $$(first + 4) = $$(second + 4); $$(second + 4) = flop } { print }' \
	    $(SCAN_CHAINS_mte_lane) > $(SCAN_BAD_OUT)/scan_chains.txt
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory SCAN_CHAINS_mte_lane=$(SCAN_BAD_OUT)/scan_chains.txt \
	    CHECKS_OUT=$(CHECKS_OUT)/bad check-scan-mte_lane > $(SCAN_BAD_OUT)/make.log 2>&1
	read chain first second < $(SCAN_BAD_CASE) && \
	grep -q "flop $$first (" $(CHECKS_OUT)/bad/scan_shift/mte_lane/shift.log && \
	grep -q "flop $$second (" $(CHECKS_OUT)/bad/scan_shift/mte_lane/shift.log
	$(call expect_failure,$(CHECKS_OUT)/bad/scan_shift/mte_lane/shift.log,scan shift mte_lane: FAIL)

# --------------------------------------------------------------------------
# Four-state reset check
# --------------------------------------------------------------------------

XCHECK_FILES = $(SRAM_MODEL) $(sort $(TOP_RTL) $(LANE_RTL)) scripts/xcheck/xcheck_tb.sv
XCHECK_OUT   = $(CHECKS_OUT)/xcheck

check-x:
	@mkdir -p $(XCHECK_OUT)
	$(call simulate,xcheck_tb,,$(XCHECK_FILES)) > $(XCHECK_OUT)/xcheck.log 2>&1 || \
	    { grep -h '^xcheck\|rror' $(XCHECK_OUT)/xcheck.log | head -30; exit 1; }
	@grep -h '^xcheck' $(XCHECK_OUT)/xcheck.log
	@grep -q '^xcheck: PASS' $(XCHECK_OUT)/xcheck.log

# The same check with rst_axi_n never asserted must find the AXI slave's
# outputs unknown
check-x-bad:
	@mkdir -p $(XCHECK_OUT)
	! $(call simulate,axi_reset_released,,$(XCHECK_FILES) tests/cases/xcheck/axi_reset_released.sv) \
	    > $(XCHECK_OUT)/axi_reset_released.log 2>&1
	$(call expect_failure,$(XCHECK_OUT)/axi_reset_released.log,^xcheck: axi_)

# --------------------------------------------------------------------------
# Flat timing and clocks
# --------------------------------------------------------------------------

# Both read each level's netlist and parasitics as its sign-off run wrote
# them, the lane's once for each copy
FLAT_TOP_OUT  = build/signoff/mte_top
FLAT_LANE_OUT = build/signoff/mte_lane
FLAT_MODES    = func shift
FLAT_CORNERS  = ss_100C_1v60 ff_n40C_1v95
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FLAT_OUT      = $(CHECKS_OUT)/flat

# Insertion delay and skew limits of the specification, section 13
CLOCK_INSERTION_LIMIT = 6.0
CLOCK_SKEW_LIMIT      = 0.8

# $(call flat_env,MODE,CORNER,SDC,REPORT)
flat_env = FLAT_TOP=mte_top FLAT_LANE=mte_lane FLAT_MODE=$(1) FLAT_CORNER=$(2) \
           FLAT_LIBS="$(call CORNER_LIB,$(2)) $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib" \
           FLAT_NETLISTS="$(FLAT_LANE_OUT)/layout/final.v $(FLAT_TOP_OUT)/layout/final.v" \
           FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(2).spef \
           FLAT_LANE_SPEF=$(FLAT_LANE_OUT)/parasitics/$(2).spef \
           FLAT_SDC=$(3) FLAT_REPORT=$(4) \
           CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)

# One session for each mode and corner. Every session runs, and any
# failure fails the target at the end.
check-flat:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        run=$(FLAT_OUT)/timing_$${mode}_$${corner}; \
	        $(call flat_env,$$mode,$$corner,constraints/mte_top.$$mode.sdc,$$run.rpt) \
	            $(TIME_FLAT) scripts/flat_timing.tcl > $$run.log 2>&1 || status=1; \
	        grep -hE '^flat.*(PASS|FAIL)' $$run.log || { echo "$$run.log: no verdict"; status=1; }; \
	    done; \
	done; \
	exit $$status

# The SDC sets no clock-path slew limit (only the design-wide transition
# limit, which sign-off judges), so no clock slew is measured here
check-clocks:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    run=$(FLAT_OUT)/clocks_$${corner}; \
	    $(call flat_env,func,$$corner,constraints/mte_top.func.sdc,$$run.rpt) \
	        $(TIME_FLAT) scripts/clock_report.tcl > $$run.log 2>&1 || status=1; \
	    grep -hE '^(clocks|flat).*(PASS|FAIL)' $$run.log || { echo "$$run.log: no verdict"; status=1; }; \
	done; \
	exit $$status

# A clk_core period of 8 ns must leave negative setup slack, a missing
# parasitics file must stop the run, and clk_axi arriving 1 ns late at its
# port must break the skew limit
FLAT_BAD_OUT = $(CHECKS_OUT)/bad/flat

check-flat-bad:
	@mkdir -p $(FLAT_BAD_OUT)
	! $(call flat_env,func,ss_100C_1v60,tests/cases/flat_timing/core_period_8ns.sdc,$(FLAT_BAD_OUT)/period.rpt) \
	    $(TIME_FLAT) scripts/flat_timing.tcl > $(FLAT_BAD_OUT)/period.log 2>&1
	$(call expect_failure,$(FLAT_BAD_OUT)/period.log,^flat func ss_100C_1v60: setup -.*FAIL)
	! $(call flat_env,func,ss_100C_1v60,constraints/mte_top.func.sdc,$(FLAT_BAD_OUT)/missing.rpt) \
	    FLAT_LANE_SPEF=$(FLAT_BAD_OUT)/missing.spef \
	    $(TIME_FLAT) scripts/flat_timing.tcl > $(FLAT_BAD_OUT)/missing.log 2>&1
	$(call expect_failure,$(FLAT_BAD_OUT)/missing.log,^flat: FAIL. cannot read)

check-clocks-bad:
	@mkdir -p $(FLAT_BAD_OUT)
	! $(call flat_env,func,ss_100C_1v60,tests/cases/clock_report/late_axi_clock.sdc,$(FLAT_BAD_OUT)/clocks.rpt) \
	    $(TIME_FLAT) scripts/clock_report.tcl > $(FLAT_BAD_OUT)/clocks.log 2>&1
	$(call expect_failure,$(FLAT_BAD_OUT)/clocks.log,^clocks func ss_100C_1v60: .*FAIL)
