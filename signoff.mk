# ==========================================================================
# signoff.mk : own checks beside the sign-off command
# ==========================================================================

include tools/checks.mk

CHECKS_OUT = build/checks
SRAM_MODEL = tb/models/$(SRAM).v

.PHONY: checks check-scan check-x check-flat check-clocks check-budgets check-budgets-table check-spares \
        checks-bad check-scan-bad check-x-bad check-flat-bad check-clocks-bad check-budgets-bad check-spares-bad

checks:     check-scan check-x check-flat check-clocks check-ports check-budgets check-spares \
            check-register-spares check-inputs check-timers check-em
checks-bad: check-scan-bad check-x-bad check-flat-bad check-clocks-bad check-ports-bad check-budgets-bad \
            check-spares-bad check-register-spares-bad check-inputs-bad check-timers-bad check-em-bad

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
# record of the stitch stage gives every chain's flops in shift order. Each
# reset pin is named with the clock of its domain.
SCAN_LEVELS             = mte_lane mte_top

SCAN_NETLISTS_mte_lane  = build/mte_lane/final.v
SCAN_CHAINS_mte_lane    = build/mte_lane/scan_chains.txt
SCAN_CLOCKS_mte_lane    = clk_core
SCAN_RESETS_mte_lane    = rst_n:clk_core
SCAN_MODELS_mte_lane    =
SCAN_SYNTH_mte_lane     = build/mte_lane/synth.v

SCAN_NETLISTS_mte_top   = build/mte_lane/final.v build/mte_top/final.v
SCAN_CHAINS_mte_top     = build/mte_top/scan_chains.txt
SCAN_CLOCKS_mte_top     = clk_core clk_axi
SCAN_RESETS_mte_top     = rst_core_n:clk_core rst_axi_n:clk_axi
SCAN_MODELS_mte_top     = $(SRAM_MODEL)
SCAN_SYNTH_mte_top      = build/mte_lane/synth.v build/mte_top/synth.v

# After a metal-only change, spare flops stand for the patch netlist's
# registers, one pair a line (eco.mk writes the list)
SCAN_RENAMED_mte_lane   =
SCAN_RENAMED_mte_top    =

scan_reset_pins = $(foreach reset,$(SCAN_RESETS_$(1)),$(firstword $(subst :, ,$(reset))))

.PHONY: $(SCAN_LEVELS:%=check-scan-%)

# $(call scan_shift,LEVEL,CHAIN_RECORD,FOLDER)
# The probe on the synthesized netlists writes the value that each reset
# gives every flop, which the run on the routed netlists then expects.
define scan_shift
	@mkdir -p $(3)
	tclsh scripts/scan_shift/scan_shift.tcl -top $(1) -netlists "$(SCAN_NETLISTS_$(1))" \
	    -synthesized "$(SCAN_SYNTH_$(1))" -chains $(2) \
	    -clocks "$(SCAN_CLOCKS_$(1))" -scan_enable scan_en -held_high scan_mode \
	    -resets "$(SCAN_RESETS_$(1))" -renamed "$(SCAN_RENAMED_$(1))" -out $(3)
	@rm -f $(3)/reset_values.mem
	$(call simulate,reset_probe_tb,$(3),$(SCAN_MODELS_$(1)) $(SCAN_SYNTH_$(1)) \
	    scripts/scan_shift/reset_probe_tb.sv) > $(3)/probe.log 2>&1 || { grep -h '^reset probe\|rror' $(3)/probe.log | head -30; exit 1; }
	@grep -h '^reset probe' $(3)/probe.log
	$(call simulate,scan_shift_tb,$(3),$(SCAN_MODELS_$(1)) $(SCAN_NETLISTS_$(1)) \
	    scripts/scan_shift/scan_shift_tb.sv) > $(3)/shift.log 2>&1 || { grep -h '^scan \|rror' $(3)/shift.log | head -40; exit 1; }
	@grep -h '^scan \(shift\|reset\)' $(3)/shift.log
	@grep -q '^scan shift $(1): PASS' $(3)/shift.log
	@for pin in $(call scan_reset_pins,$(1)); do \
	    grep -q "^scan reset $(1) $$pin: PASS" $(3)/shift.log || { echo "$(3)/shift.log: no pass for $$pin"; exit 1; }; \
	done
endef

check-scan: $(SCAN_LEVELS:%=check-scan-%)

check-scan-mte_lane: $(SCAN_NETLISTS_mte_lane) $(SCAN_SYNTH_mte_lane) $(SCAN_CHAINS_mte_lane)
check-scan-mte_top:  $(SCAN_NETLISTS_mte_top) $(SCAN_SYNTH_mte_top) $(SCAN_CHAINS_mte_top) $(SCAN_RENAMED_mte_top)

$(SCAN_LEVELS:%=check-scan-%): check-scan-%:
	$(call scan_shift,$*,$(SCAN_CHAINS_$*),$(CHECKS_OUT)/scan_shift/$*)

# Each bad case runs one level again in a make of its own, which must fail.
# That make is told that the layouts are up to date, because this one has
# just made them and -o does not pass down.
SCAN_LAYOUTS = $(foreach file,$(sort $(foreach level,$(SCAN_LEVELS),$(SCAN_NETLISTS_$(level)) $(SCAN_SYNTH_$(level)) \
                   $(SCAN_CHAINS_$(level)) $(SCAN_RENAMED_$(level)))),-o $(file))

# The lane's record with two flops of one chain swapped must fail, with
# both flops named. The case file gives the chain and the two positions.
SCAN_BAD_CASE   = tests/cases/scan_shift/swapped_flops.txt
SCAN_BAD_OUT    = $(CHECKS_OUT)/scan_shift/mte_lane_bad

# The top with the scan bypass of rst_axi_n cut must fail on that reset
# alone, while the chains and rst_core_n still pass
SCAN_BYPASS_CASE = tests/cases/scan_shift/break_reset_bypass.tcl
SCAN_BYPASS_OUT  = $(CHECKS_OUT)/scan_shift/mte_top_bad

check-scan-bad: check-scan-bad-chains check-scan-bad-bypass check-scan-bad-renamed

.PHONY: check-scan-bad-chains check-scan-bad-bypass check-scan-bad-renamed

check-scan-bad-chains: build/mte_lane/final.v build/mte_lane/synth.v build/mte_lane/scan_chains.txt $(SCAN_BAD_CASE)
	@rm -rf $(SCAN_BAD_OUT) $(CHECKS_OUT)/bad/scan_shift/mte_lane
	@mkdir -p $(SCAN_BAD_OUT)
	read chain first second < $(SCAN_BAD_CASE) && \
	awk -v chain=$$chain -v first=$$first -v second=$$second \
	    '$$1 == chain { flop = $$(first + 4); $$(first + 4) = $$(second + 4); $$(second + 4) = flop } { print }' \
	    $(SCAN_CHAINS_mte_lane) > $(SCAN_BAD_OUT)/scan_chains.txt
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(SCAN_LAYOUTS) \
	    SCAN_CHAINS_mte_lane=$(SCAN_BAD_OUT)/scan_chains.txt \
	    CHECKS_OUT=$(CHECKS_OUT)/bad check-scan-mte_lane > $(SCAN_BAD_OUT)/make.log 2>&1
	read chain first second < $(SCAN_BAD_CASE) && \
	grep -q "flop $$first (" $(CHECKS_OUT)/bad/scan_shift/mte_lane/shift.log && \
	grep -q "flop $$second (" $(CHECKS_OUT)/bad/scan_shift/mte_lane/shift.log
	$(call expect_failure,$(CHECKS_OUT)/bad/scan_shift/mte_lane/shift.log,scan shift mte_lane: FAIL)

check-scan-bad-bypass: $(SCAN_NETLISTS_mte_top) $(SCAN_SYNTH_mte_top) $(SCAN_CHAINS_mte_top) $(SCAN_BYPASS_CASE)
	@rm -rf $(SCAN_BYPASS_OUT) $(CHECKS_OUT)/bad/scan_shift/mte_top
	@mkdir -p $(SCAN_BYPASS_OUT)
	tclsh $(SCAN_BYPASS_CASE) $(lastword $(SCAN_NETLISTS_mte_top)) rst_axi_n u_rst_axi_sync > $(SCAN_BYPASS_OUT)/mte_top.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(SCAN_LAYOUTS) \
	    SCAN_NETLISTS_mte_top="$(firstword $(SCAN_NETLISTS_mte_top)) $(SCAN_BYPASS_OUT)/mte_top.v" \
	    CHECKS_OUT=$(CHECKS_OUT)/bad check-scan-mte_top > $(SCAN_BYPASS_OUT)/make.log 2>&1
	grep -q '^scan shift mte_top: PASS' $(CHECKS_OUT)/bad/scan_shift/mte_top/shift.log
	grep -q '^scan reset mte_top rst_core_n: PASS' $(CHECKS_OUT)/bad/scan_shift/mte_top/shift.log
	$(call expect_failure,$(CHECKS_OUT)/bad/scan_shift/mte_top/shift.log,scan reset mte_top rst_axi_n: FAIL)

# A spare flop taken for a register under a name that the netlists lack
# must stop the check
SCAN_RENAMED_BAD = $(CHECKS_OUT)/bad/scan_shift/renamed_flops.txt

check-scan-bad-renamed: $(SCAN_NETLISTS_mte_top) $(SCAN_SYNTH_mte_top) $(SCAN_CHAINS_mte_top)
	@mkdir -p $(dir $(SCAN_RENAMED_BAD))
	echo "spare_x2_sdfxtp_1_0 u_regs.irq" > $(SCAN_RENAMED_BAD)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(SCAN_LAYOUTS) \
	    SCAN_RENAMED_mte_top=$(SCAN_RENAMED_BAD) CHECKS_OUT=$(CHECKS_OUT)/bad check-scan-mte_top \
	    > $(CHECKS_OUT)/bad/scan_shift/renamed.log 2>&1
	$(call expect_failure,$(CHECKS_OUT)/bad/scan_shift/renamed.log,renamed flop spare_x.* is not a flop of the netlists)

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

# --------------------------------------------------------------------------
# Interface and SRAM read slack
# --------------------------------------------------------------------------

# Worst setup (ss) and hold (ff) at each interface's pins, and the SRAMs'
# half-cycle read paths at both corners, from the flat sessions' views
PORTS_SETUP_REPORT = $(FLAT_OUT)/ports_ss_100C_1v60.rpt
PORTS_HOLD_REPORT  = $(FLAT_OUT)/ports_ff_n40C_1v95.rpt
SRAM_CELL          = $(SRAM)

check-ports:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	    run=$(FLAT_OUT)/ports_$${corner}; \
	    $(call flat_env,func,$$corner,constraints/mte_top.func.sdc,$$run.rpt) \
	        $(TIME_FLAT) scripts/port_slack.tcl > $$run.log 2>&1 || status=1; \
	    grep -hE '^(ports|flat).*(PASS|FAIL)' $$run.log || { echo "$$run.log: no verdict"; status=1; }; \
	    run=$(FLAT_OUT)/sram_reads_$${corner}; \
	    $(call flat_env,func,$$corner,constraints/mte_top.func.sdc,$$run.rpt) SRAM_CELL=$(SRAM_CELL) \
	        $(TIME_FLAT) scripts/sram_read_paths.tcl > $$run.log 2>&1 || status=1; \
	    grep -hE '^(sram paths|flat).*(PASS|FAIL)' $$run.log || { echo "$$run.log: no verdict"; status=1; }; \
	done; \
	exit $$status

# A 5.4 ns clk_core must leave negative setup at the stream pins,
# and a 6 ns clk_core must break the SRAMs' half-cycle reads
check-ports-bad:
	@mkdir -p $(FLAT_BAD_OUT)
	! $(call flat_env,func,ss_100C_1v60,tests/cases/port_slack/core_period_5ns.sdc,$(FLAT_BAD_OUT)/ports.rpt) \
	    $(TIME_FLAT) scripts/port_slack.tcl > $(FLAT_BAD_OUT)/ports.log 2>&1
	$(call expect_failure,$(FLAT_BAD_OUT)/ports.log,^ports func ss_100C_1v60: worst slack -.*FAIL)
	grep -q '^Stream inputs  *from  *-' $(FLAT_BAD_OUT)/ports.rpt
	! $(call flat_env,func,ss_100C_1v60,tests/cases/sram_reads/core_period_6ns.sdc,$(FLAT_BAD_OUT)/sram_reads.rpt) \
	    SRAM_CELL=$(SRAM_CELL) $(TIME_FLAT) scripts/sram_read_paths.tcl > $(FLAT_BAD_OUT)/sram_reads.log 2>&1
	$(call expect_failure,$(FLAT_BAD_OUT)/sram_reads.log,^sram paths func ss_100C_1v60: worst slack -.*FAIL)
	grep -qE ' dout[01] +[0-9.]+ +[0-9.]+ +-' $(FLAT_BAD_OUT)/sram_reads.rpt

# --------------------------------------------------------------------------
# Lane port budgets in place
# --------------------------------------------------------------------------

# Every lane's ports in the flat sessions above, against the budgets that
# the lane was signed off with. Each session writes its figures, and the
# table then takes the worst of each lane and budget.
LANE_BUDGETS  = signoff/mte_lane.toml
BUDGETS_OUT   = $(CHECKS_OUT)/budgets
BUDGETS_TABLE = $(BUDGETS_OUT)/lane_budgets.txt
BUDGETS_ROWS  = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(BUDGETS_OUT)/$(mode)_$(corner).rows))

# A miss listed in signoff/pending under the key lane_budgets leaves the
# check open rather than failed, and a listed row with no miss fails it
check-budgets:
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-budgets-table; then \
	    if awk '$$1 == "lane_budgets"' signoff/pending | grep -q .; then \
	        echo "lane budgets: FAIL, nothing misses but signoff/pending lists lane_budgets"; exit 1; \
	    fi; \
	elif awk '$$1 == "lane_budgets"' signoff/pending | grep -q .; then \
	    echo "lane budgets: OPEN, the misses above are listed in signoff/pending"; \
	else \
	    exit 1; \
	fi

check-budgets-table:
	@rm -rf $(BUDGETS_OUT)
	@mkdir -p $(BUDGETS_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        run=$(BUDGETS_OUT)/$${mode}_$${corner}; \
	        $(call flat_env,$$mode,$$corner,constraints/mte_top.$$mode.sdc,$$run.rows) LANE_BUDGETS=$(LANE_BUDGETS) \
	            $(TIME_FLAT) scripts/lane_budgets.tcl > $$run.log 2>&1 || status=1; \
	        grep -hE '^(lane budgets |flat: FAIL)' $$run.log || { echo "$$run.log: no verdict"; status=1; }; \
	    done; \
	done; \
	if [ $$status -ne 0 ]; then echo "lane budgets: FAIL, a flat session did not finish"; exit 1; fi
	tclsh scripts/lane_budget_table.tcl $(BUDGETS_TABLE) $(BUDGETS_ROWS)

# Budgets cut to 1.0 ns must fail on the segment and vertex inputs, which
# meet their own budget of 6.5 ns
BUDGETS_BAD_CASE = tests/cases/lane_budgets/budgets_1ns.toml
BUDGETS_BAD_OUT  = $(CHECKS_OUT)/bad/budgets

check-budgets-bad: $(BUDGETS_BAD_CASE)
	@mkdir -p $(BUDGETS_BAD_OUT)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory LANE_BUDGETS=$(BUDGETS_BAD_CASE) \
	    BUDGETS_OUT=$(BUDGETS_BAD_OUT)/run FLAT_MODES=func FLAT_CORNERS=ss_100C_1v60 check-budgets-table \
	    > $(BUDGETS_BAD_OUT)/make.log 2>&1
	$(call expect_failure,$(BUDGETS_BAD_OUT)/make.log,^lane budgets: FAIL u_lane[0-9]+ (seg|vtx)_.* in max)

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Each level's final layout against the record of its spare insertion and
# its scan chains. The top's revision is the value set in the RTL's
# revision wrapper. SPARE_USED_<level> may name the list of spares that a
# metal-only change has used.
SPARE_LEVELS          = mte_lane mte_top
SPARE_ODB_mte_lane    = build/mte_lane/final.odb
SPARE_ODB_mte_top     = build/mte_top/final.odb
SPARE_RECORD_mte_lane = build/mte_lane/spares.txt
SPARE_RECORD_mte_top  = build/mte_top/spares.txt
SPARE_CHAINS_mte_lane = build/mte_lane/scan_chains.txt
SPARE_CHAINS_mte_top  = build/mte_top/scan_chains.txt
SPARE_USED_mte_lane   =
SPARE_USED_mte_top    =
SPARE_REVISION        = $(shell sed -n "s/.*\.VALUE *(8'h\([0-9A-Fa-f]*\)).*/0x\1/p" rtl/mte_regs.v)
SPARE_LIB             = $(call CORNER_LIB,tt_025C_1v80)
SPARES_OUT            = $(CHECKS_OUT)/spares

# $(call spare_env,LEVEL,DATABASE,TABLE[,CHAINS])
spare_env = SPARE_LEVEL=$(1) SPARE_DB=$(2) SPARE_RECORD=$(SPARE_RECORD_$(1)) \
            SPARE_CHAINS=$(if $(4),$(4),$(SPARE_CHAINS_$(1))) SPARE_USED=$(SPARE_USED_$(1)) \
            SPARE_LIB=$(SPARE_LIB) SPARE_REVISION=$(SPARE_REVISION) SPARE_TABLE=$(3)

.PHONY: $(SPARE_LEVELS:%=check-spares-%)

check-spares: $(SPARE_LEVELS:%=check-spares-%)

check-spares-mte_lane: $(SPARE_ODB_mte_lane) $(SPARE_RECORD_mte_lane) $(SPARE_CHAINS_mte_lane) $(SPARE_USED_mte_lane)
check-spares-mte_top:  $(SPARE_ODB_mte_top) $(SPARE_RECORD_mte_top) $(SPARE_CHAINS_mte_top) $(SPARE_USED_mte_top)

$(SPARE_LEVELS:%=check-spares-%): check-spares-%: scripts/check_spares.tcl flow/common/spare_plan.tcl
	@mkdir -p $(SPARES_OUT)
	@rm -f $(SPARES_OUT)/$*.txt
	$(call spare_env,$*,$(SPARE_ODB_$*),$(SPARES_OUT)/$*.txt) $(LAYOUT) scripts/check_spares.tcl \
	    > $(SPARES_OUT)/$*.log 2>&1 || { grep -h '^spares ' $(SPARES_OUT)/$*.log || tail -5 $(SPARES_OUT)/$*.log; exit 1; }
	@grep -h '^spares ' $(SPARES_OUT)/$*.log
	@grep -q '^spares $*: .*PASS$$' $(SPARES_OUT)/$*.log

# The lane's final layout with each fault below must fail, each for its own
# reason: cluster 0 removed, a spare input cut from its tie, a spare flop on
# a gated clock, a spare flop added to the first scan chain, and a spare
# left free to move
SPARES_BAD_OUT    = $(SPARES_OUT)/bad
SPARE_FAULTS      = no_cluster untied gated_clock unfixed
SPARE_FAULT_CHECK = $(call spare_env,mte_lane,$(2),$(SPARES_BAD_OUT)/$(1).txt,$(3)) \
                    $(LAYOUT) scripts/check_spares.tcl > $(SPARES_BAD_OUT)/$(1).log 2>&1

check-spares-bad: $(SPARE_ODB_mte_lane) $(SPARE_RECORD_mte_lane) $(SPARE_CHAINS_mte_lane) \
                  scripts/check_spares.tcl scripts/spare_faults.tcl flow/common/spare_plan.tcl
	@mkdir -p $(SPARES_BAD_OUT)
	for fault in $(SPARE_FAULTS); do \
	    FAULT=$$fault SPARE_DB=$(SPARE_ODB_mte_lane) SPARE_FAULT_DB=$(SPARES_BAD_OUT)/$$fault.odb \
	        $(LAYOUT) scripts/spare_faults.tcl > $(SPARES_BAD_OUT)/$${fault}_fault.log 2>&1 \
	        || { tail -5 $(SPARES_BAD_OUT)/$${fault}_fault.log; exit 1; }; \
	done
	! $(call SPARE_FAULT_CHECK,no_cluster,$(SPARES_BAD_OUT)/no_cluster.odb)
	$(call expect_failure,$(SPARES_BAD_OUT)/no_cluster.log,^spares mte_lane: cluster 0 of .* has no cells in the layout: FAIL)
	! $(call SPARE_FAULT_CHECK,untied,$(SPARES_BAD_OUT)/untied.odb)
	$(call expect_failure,$(SPARES_BAD_OUT)/untied.log,^spares mte_lane: spare_0_nand2_2_0/A is on no net.*: FAIL)
	! $(call SPARE_FAULT_CHECK,gated_clock,$(SPARES_BAD_OUT)/gated_clock.odb)
	$(call expect_failure,$(SPARES_BAD_OUT)/gated_clock.log,^spares mte_lane: spare_0_sdfxtp_1_0/CLK does not reach clock port .* through the clock gate .*: FAIL)
	! $(call SPARE_FAULT_CHECK,unfixed,$(SPARES_BAD_OUT)/unfixed.odb)
	$(call expect_failure,$(SPARES_BAD_OUT)/unfixed.log,^spares mte_lane: spare_0_nand2_2_0 is PLACED.+not FIRM: FAIL)
	awk 'done || /^[[:space:]]*(#|$$)/ { print; next } { print $$0 " spare_0_sdfxtp_1_0"; done = 1 }' \
	    $(SPARE_CHAINS_mte_lane) > $(SPARES_BAD_OUT)/chained_chains.txt
	! $(call SPARE_FAULT_CHECK,chained,$(SPARE_ODB_mte_lane),$(SPARES_BAD_OUT)/chained_chains.txt)
	$(call expect_failure,$(SPARES_BAD_OUT)/chained.log,^spares mte_lane: spare_0_sdfxtp_1_0 is in scan chain .*: FAIL)

# --------------------------------------------------------------------------
# Spares at the register block
# --------------------------------------------------------------------------

.PHONY: check-register-spares check-register-spares-bad

# A full spare cluster within 100 um of the middle of the register block's
# read data and irq registers on the final layout, whose clusters the spare
# check holds to the record
check-register-spares: build/mte_top/final.def build/mte_top/spares.txt scripts/check_register_spares.py
	python3 scripts/check_register_spares.py build/mte_top/spares.txt build/mte_top/final.def -- $(CELL_LEF)

# The record without the clusters within 100 um of the registers' middle
# at placement, the one that the plan placed for them among them, must fail
check-register-spares-bad: build/mte_top/final.def build/mte_top/spares.txt scripts/check_register_spares.py
	@mkdir -p $(CHECKS_OUT)/bad/register_spares
	awk '/^# read data and irq registers/ { for (i = 1; i < NF; i++) if ($$i == "middle") { x = $$(i + 1) + 0; y = $$(i + 2) + 0 } } \
	    /^cluster / && x != "" && ($$3 > x ? $$3 - x : x - $$3) + ($$4 > y ? $$4 - y : y - $$4) <= 100 { next } { print }' \
	    build/mte_top/spares.txt > $(CHECKS_OUT)/bad/register_spares/spares.txt
	! cmp -s build/mte_top/spares.txt $(CHECKS_OUT)/bad/register_spares/spares.txt
	! python3 scripts/check_register_spares.py $(CHECKS_OUT)/bad/register_spares/spares.txt build/mte_top/final.def \
	    -- $(CELL_LEF) > $(CHECKS_OUT)/bad/register_spares/check.log
	$(call expect_failure,$(CHECKS_OUT)/bad/register_spares/check.log,register spares: .* FAIL)

# --------------------------------------------------------------------------
# Cell inputs
# --------------------------------------------------------------------------

.PHONY: check-inputs check-inputs-bad

# Every input of every cell of the final top on a driven net
check-inputs: build/mte_top/final.odb scripts/check_inputs.tcl
	@mkdir -p $(CHECKS_OUT)/inputs
	INPUTS_DB=build/mte_top/final.odb INPUTS_LEVEL=mte_top $(TOP_MACROS) $(LAYOUT) scripts/check_inputs.tcl \
	    > $(CHECKS_OUT)/inputs/mte_top.log 2>&1 || { grep '^inputs' $(CHECKS_OUT)/inputs/mte_top.log; exit 1; }
	@grep '^inputs' $(CHECKS_OUT)/inputs/mte_top.log

# The same layout with one input of a spare gate taken off its tie must fail
check-inputs-bad: build/mte_top/final.odb build/mte_top/final.def scripts/check_inputs.tcl flow/mte_top/float_input.tcl
	@mkdir -p $(CHECKS_OUT)/bad/inputs
	grep -o -m1 'spare_[0-9]*_nand2_2_0' build/mte_top/final.def > $(CHECKS_OUT)/bad/inputs/spare.txt
	INPUTS_DB=build/mte_top/final.odb INPUTS_BAD_DB=$(CHECKS_OUT)/bad/inputs/floating.odb \
	    INPUTS_SPARES=$(CHECKS_OUT)/bad/inputs/spare.txt $(TOP_MACROS) $(LAYOUT) flow/mte_top/float_input.tcl \
	    > $(CHECKS_OUT)/bad/inputs/make.log 2>&1
	! INPUTS_DB=$(CHECKS_OUT)/bad/inputs/floating.odb INPUTS_LEVEL=mte_top $(TOP_MACROS) $(LAYOUT) \
	    scripts/check_inputs.tcl > $(CHECKS_OUT)/bad/inputs/mte_top.log 2>&1
	grep -q '^inputs: .* is on no net$$' $(CHECKS_OUT)/bad/inputs/mte_top.log
	@echo "check-inputs-bad: the floating input was found, as it should be"

# --------------------------------------------------------------------------
# Lane checks' latency timers
# --------------------------------------------------------------------------

# The checkers' bench (the testbench with its checkers bound, the sign-off
# configurations' extra bench) runs every test on the RTL and on the top's
# synthesized and final netlists, the lanes' own with them. Its overdue
# timers run at every rising edge of clk_core. A run passes when it exits
# 0, ends with BENCH PASS and printed its lane port latencies, which only
# bound lane checkers do. In the netlists the segment former and the hit
# merge are gone, and with them their checkers; the lane and macro checks
# stay.
TIMER_OUT      = $(CHECKS_OUT)/timers
TIMER_PERIOD   = 10.0
TIMER_TESTS    = workload:1 geometry:1 counters:1 framing:1 registers:1 reset_core:1 reset_axi:1 \
                 reset_sweep:1 random:1 random:2 edges:1 closing:1
DESIGN_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKER_BENCH  = tb/mte_model_pkg.sv tb/mte_stimulus_pkg.sv tb/mte_check_pkg.sv tb/mte_sram_checker.sv \
                 tb/mte_bench_pkg.sv tb/mte_bench_if.sv tb/mte_tb.sv tb/mte_lane_checker.sv \
                 tb/mte_former_checker.sv tb/mte_merge_checker.sv tb/mte_binds.sv
TIMER_DESIGN_rtl   = $(DESIGN_RTL)
TIMER_DESIGN_synth = build/mte_lane/synth.v build/mte_top/synth.v
TIMER_DESIGN_final = build/mte_lane/final.v build/mte_top/final.v

# $(call timer_run,DESIGN FILES,PLUSARGS,LOG): one run of the checkers' bench
# (seed 1 is the bench's default)
timer_run = $(call simulate,mte_tb,tb rtl,-DMTE_MACRO_EVENTS $(1) $(SRAM_MODEL) $(CHECKER_BENCH)) \
            $(2) +period_ns=$(TIMER_PERIOD) > $(3) 2>&1

# $(call timer_verdict,LOG,NAME): pass or fail one run, printing its failures
define timer_verdict
if grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|%Error\|^ERROR\|rror:\|ssertion' $(1) && \
   grep -q 'lane port latencies over' $(1); then \
    echo "timers $(2): PASS"; \
else \
    grep -h '^FAIL\|%Error\|^ERROR\|rror:\|ssertion\|checkers:\|^BENCH' $(1) | head -8; \
    echo "timers $(2): FAIL, see $(1)"; exit 1; \
fi
endef

.PHONY: check-timers check-timers-run check-timers-bad $(foreach d,rtl synth final,check-timers-$(d))

check-timers: check-timers-rtl check-timers-synth check-timers-final

check-timers-rtl:   $(TIMER_DESIGN_rtl) $(CHECKER_BENCH) $(SRAM_MODEL)
check-timers-synth: $(TIMER_DESIGN_synth) $(CHECKER_BENCH) $(SRAM_MODEL)
check-timers-final: $(TIMER_DESIGN_final) $(CHECKER_BENCH) $(SRAM_MODEL)

check-timers-rtl check-timers-synth check-timers-final: check-timers-%:
	@mkdir -p $(TIMER_OUT)/$*
	@failed=0; for test in $(TIMER_TESTS); do \
	    log=$(TIMER_OUT)/$*/$$test.log; \
	    $(call timer_run,$(TIMER_DESIGN_$*),+test=$${test%%:*} +seed=$${test##*:},$$log) || true; \
	    ( $(call timer_verdict,$$log,$*/$$test) ) || failed=1; \
	done; \
	test $$failed -eq 0

# One run on the RTL, for the planted faults: make check-timers-run TIMER_TEST=geometry
TIMER_TEST ?= workload
check-timers-run: $(TIMER_DESIGN_rtl) $(CHECKER_BENCH) $(SRAM_MODEL)
	@mkdir -p $(TIMER_OUT)/one
	@$(call timer_run,$(TIMER_DESIGN_rtl),+test=$(TIMER_TEST),$(TIMER_OUT)/one/$(TIMER_TEST).log) || true
	@$(call timer_verdict,$(TIMER_OUT)/one/$(TIMER_TEST).log,rtl/$(TIMER_TEST))

# Each planted fault of the timers (tests/cases/faults) on a copy of the RTL
# must fail its run with the timer's own message
TIMER_FAULTS = dropped_bin_15_writes:workload dropped_record_end_writes:geometry

check-timers-bad: $(DESIGN_RTL) $(CHECKER_BENCH) $(SRAM_MODEL)
	@for fault in $(TIMER_FAULTS); do \
	    name=$${fault%%:*}; test=$${fault##*:}; folder=$(CHECKS_OUT)/bad/timers/$$name; \
	    rm -rf $$folder; mkdir -p $$folder/rtl; cp $(DESIGN_RTL) $$folder/rtl/; \
	    patch -s -d $$folder -p1 < tests/cases/faults/$$name.patch; \
	    $(call timer_run,$(addprefix $$folder/,$(DESIGN_RTL)),+test=$$test,$$folder/$$test.log) && \
	        { echo "$$name: run $$test passed with the fault"; exit 1; }; \
	    grep -m1 'not written within [0-9]* edges of a result' $$folder/$$test.log || \
	        { echo "$$name: run $$test failed without the timer's message"; exit 1; }; \
	done
	@echo "check-timers-bad: both faults failed on the timers, as they should"
	@folder=$(CHECKS_OUT)/bad/timers/end_of_run; rm -rf $$folder; mkdir -p $$folder/tb; \
	    cp $(CHECKER_BENCH) $$folder/tb/; \
	    sed -i 's/^ *mte_check_pkg::core_edge();/    ;/' $$folder/tb/mte_tb.sv; \
	    ! grep -q core_edge $$folder/tb/mte_tb.sv || { echo "end_of_run: the timers' call was not taken out"; exit 1; }; \
	    faulty=$(CHECKS_OUT)/bad/timers/dropped_record_end_writes; \
	    $(SIMULATE) --top mte_tb -I$$folder/tb -Irtl -DMTE_MACRO_EVENTS $(addprefix $$faulty/,$(DESIGN_RTL)) $(SRAM_MODEL) \
	        $(addprefix $$folder/,$(CHECKER_BENCH)) +test=geometry +period_ns=$(TIMER_PERIOD) > $$folder/geometry.log 2>&1 && \
	        { echo "end_of_run: geometry passed with the writes lost and no timers"; exit 1; }; \
	    grep -m1 'not written by the end of the run' $$folder/geometry.log || \
	        { echo "end_of_run: geometry failed without the end-of-run message"; exit 1; }
	@echo "check-timers-bad: with the timers taken out, the lost writes failed at the end of the run"

# --------------------------------------------------------------------------
# Records
# --------------------------------------------------------------------------

# The worst flat paths and the budget table of the last check-flat and
# check-budgets, copied into runs/
FLAT_SETUP_PATHS = $(FLAT_OUT)/timing_func_ss_100C_1v60.setup.txt
FLAT_HOLD_PATHS  = $(FLAT_OUT)/timing_func_ff_n40C_1v95.hold.txt

.PHONY: flat-records path-records spare-records

# The five worst setup paths at ss and hold paths at ff of each level's last
# sign-off run, in short form
path-records:
	{ for level in mte_lane mte_top; do \
	      python3 scripts/path_summary.py --title "$$level, sign-off run, func" \
	          build/signoff/$$level/timing/func/ss_100C_1v60/setup.rpt \
	          build/signoff/$$level/timing/func/ff_n40C_1v95/hold.rpt || exit 1; \
	      echo; \
	  done; } > build/worst_paths.txt
	{ echo "Worst paths of the sign-off runs"; \
	  echo "Generated by scripts/path_summary.py from the sign-off command's reports (make path-records). Do not edit."; \
	  echo; cat build/worst_paths.txt; } > runs/worst_paths.txt

flat-records:
	@for file in $(FLAT_SETUP_PATHS) $(FLAT_HOLD_PATHS) $(BUDGETS_TABLE); do \
	    test -f $$file || { echo "$$file is missing: run make check-flat check-budgets first"; exit 1; }; \
	done
	{ echo "Worst flat paths"; \
	  echo "Generated by scripts/flat_timing.tcl (make check-flat, then make flat-records). Do not edit."; \
	  echo; cat $(FLAT_SETUP_PATHS); echo; cat $(FLAT_HOLD_PATHS); } > runs/flat_paths.txt
	cp $(BUDGETS_TABLE) runs/lane_budgets.txt
	@for corner in $(FLAT_CORNERS); do \
	    for kind in ports sram_reads; do \
	        test -f $(FLAT_OUT)/$${kind}_$$corner.rpt || { echo "$(FLAT_OUT)/$${kind}_$$corner.rpt is missing: run make check-ports first"; exit 1; }; \
	    done; \
	done
	{ echo "Slack at the interfaces and on the SRAMs' read paths, flat, mode func"; \
	  echo "Generated by scripts/port_slack.tcl and scripts/sram_read_paths.tcl (make check-ports, then make flat-records). Do not edit."; \
	  for corner in $(FLAT_CORNERS); do \
	      echo; echo "Interfaces, $$corner"; cat $(FLAT_OUT)/ports_$$corner.rpt; \
	      echo; echo "SRAM read and write paths, $$corner"; cat $(FLAT_OUT)/sram_reads_$$corner.rpt; \
	  done; } > runs/interface_slack.txt
	@for corner in $(CLOCK_CORNERS); do \
	    test -f $(FLAT_OUT)/clocks_$$corner.rpt || { echo "$(FLAT_OUT)/clocks_$$corner.rpt is missing: run make check-clocks first"; exit 1; }; \
	done
	{ echo "Flat timing of the assembled block"; \
	  echo "Generated by scripts/flat_timing.tcl and scripts/clock_report.tcl (make check-flat check-clocks, then make flat-records). Do not edit."; \
	  echo; grep -h '^flat .*: setup' $(FLAT_OUT)/timing_*.log; \
	  for corner in $(CLOCK_CORNERS); do echo; cat $(FLAT_OUT)/clocks_$$corner.rpt; done; } > runs/flat_timing.txt

# The spare tables of the last check-spares, one for each level
spare-records:
	@for level in $(SPARE_LEVELS); do \
	    test -f $(SPARES_OUT)/$$level.txt || { echo "$(SPARES_OUT)/$$level.txt is missing: run make check-spares first"; exit 1; }; \
	done
	cp $(SPARES_OUT)/mte_lane.txt runs/spares_lane.txt
	cp $(SPARES_OUT)/mte_top.txt runs/spares_top.txt
