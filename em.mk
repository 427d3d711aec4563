# ==========================================================================
# em.mk : electromigration check of both levels
# ==========================================================================

.PHONY: check-em check-em-grid check-em-nets check-em-bad check-em-cases

EM_OUT      = build/checks/em
EM_JUDGE    = python3 scripts/em/em_check.py
EM_TIMEOUT  = scripts/em/in_time.sh 1800
EM_TABLE    = runs/em_margins.txt
EM_STRAPS   = runs/em_straps.txt

# The kit's own technology LEF holds the figures that the judge types in
EM_KIT_LEF  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# Supply of each corner; the fast corner is solved
EM_VOLTS_ss_100C_1v60 = 1.60
EM_VOLTS_tt_025C_1v80 = 1.80
EM_VOLTS_ff_n40C_1v95 = 1.95
EM_CORNER             = ff_n40C_1v95

# Signal charge comes from the maximum-capacitance extraction
EM_CAPACITANCE_CORNER = ss_100C_1v60
EM_SHIFT_PERIOD       = 50

EM_DEF_mte_lane      = build/mte_lane/final.def
EM_DEF_mte_top       = build/mte_top/final.def
EM_MACRO_LEFS_mte_lane =
EM_MACRO_LEFS_mte_top  = $(SRAM_ANTENNA_LEF) $(LANE_LEF)
EM_LIBS_mte_lane     = $(call CORNER_LIB,$(1))
EM_LIBS_mte_top      = $(call CORNER_LIB,$(1)) build/mte_lane/views/mte_lane_$(1).lib $(SRAM_LIB)

# $(call em_env,LEVEL,CORNER,FOLDER): the settings of one tool session
em_env = EM_OUT=$(3) EM_VOLTS=$(EM_VOLTS_$(2)) EM_DEF=$(EM_DEF_$(1)) \
         EM_MACRO_LEFS="$(EM_MACRO_LEFS_$(1))" EM_LIBS="$(call EM_LIBS_$(1),$(2))" \
         EM_SPEF=build/signoff/$(1)/parasitics/$(2).spef \
         EM_ACTIVITY=build/signoff/$(1)/activity/activity.tcl EM_SHIFT_PERIOD=$(EM_SHIFT_PERIOD)

# $(call em_sdc,LEVEL,MODE)
em_sdc = constraints/$(1).$(2).sdc constraints/$(1).common.sdc

EM_INPUTS = $(EM_DEF_mte_lane) $(EM_DEF_mte_top) $(LANE_LEF) \
            $(foreach level,mte_lane mte_top,build/signoff/$(level)/activity/activity.tcl \
                $(foreach corner,$(CORNERS),build/signoff/$(level)/parasitics/$(corner).spef))

# Every part runs, and the summary writes the table of worst margins before
# the verdict
check-em: $(EM_INPUTS)
	@status=0; \
	$(MAKE) --no-print-directory $(EM_KEEP) check-em-grid || status=1; \
	$(MAKE) --no-print-directory $(EM_KEEP) check-em-nets || status=1; \
	$(EM_JUDGE) summary --out $(EM_TABLE) \
	    mte_lane=$(EM_OUT)/mte_lane/grid.rpt mte_lane=$(EM_OUT)/mte_lane/nets.rpt \
	    mte_top=$(EM_OUT)/mte_top/grid.rpt mte_top=$(EM_OUT)/mte_top/nets.rpt || status=1; \
	$(EM_JUDGE) straps --report $(EM_OUT)/mte_top/grid.rpt --out $(EM_STRAPS) || status=1; \
	exit $$status

# Sub-makes take the layouts and sign-off results as they are
EM_KEEP = $(foreach file,$(EM_INPUTS),-o $(file))

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

# The top's layout gives the lanes' feed points, and the lane's current at
# each corner and activity gives the top's load in each lane
check-em-grid: $(EM_INPUTS)
	@rm -rf $(EM_OUT)/mte_lane $(EM_OUT)/mte_top $(EM_OUT)/feeds
	@mkdir -p $(EM_OUT)/mte_lane $(EM_OUT)/mte_top
	$(EM_JUDGE) kit $(EM_KIT_LEF)
	$(call em_env,mte_top,$(EM_CORNER),$(EM_OUT)/mte_top) EM_STEP=shapes \
	    $(EM_TIMEOUT) $(LAYOUT) scripts/em/grid.tcl > $(EM_OUT)/mte_top/shapes.log 2>&1 || \
	    { tail -20 $(EM_OUT)/mte_top/shapes.log; exit 1; }
	$(EM_JUDGE) feeds --config signoff/mte_top.toml --shapes $(EM_OUT)/mte_top --out $(EM_OUT)/feeds
	$(foreach corner,$(CORNERS), \
	    $(call em_env,mte_lane,$(corner),$(EM_OUT)/mte_lane/$(corner)) EM_STEP=power EM_CASE=workload \
	        EM_SDC="$(call em_sdc,mte_lane,func)" $(EM_TIMEOUT) $(LAYOUT) scripts/em/grid.tcl \
	        > $(EM_OUT)/mte_lane/power_$(corner).log 2>&1 || { tail -20 $(EM_OUT)/mte_lane/power_$(corner).log; exit 1; };)
	$(EM_JUDGE) corners --expect $(EM_CORNER) \
	    $(foreach corner,$(CORNERS),$(corner):$(EM_VOLTS_$(corner)):$(EM_OUT)/mte_lane/$(corner)/power_workload.tsv)
	@status=0; \
	while IFS="	" read set instances vccd1 vssd1; do \
	    folder=$(EM_OUT)/mte_lane/$$set; \
	    echo "em grid mte_lane: feed set $$set of $$instances, $$vccd1 vccd1 and $$vssd1 vssd1 points"; \
	    $(call em_env,mte_lane,$(EM_CORNER),$$folder) EM_STEP=shapes $(EM_TIMEOUT) $(LAYOUT) scripts/em/grid.tcl \
	        > $$folder.shapes.log 2>&1 || { tail -20 $$folder.shapes.log; exit 1; }; \
	    rm -f $$folder/solve.log; \
	    for case in workload shift; do \
	        mode=func; [ $$case = shift ] && mode=shift; \
	        $(call em_env,mte_lane,$(EM_CORNER),$$folder) EM_STEP=solve EM_CASE=$$case \
	            EM_SDC="constraints/mte_lane.$$mode.sdc constraints/mte_lane.common.sdc" \
	            EM_FEEDS=$(EM_OUT)/feeds/$$set $(EM_TIMEOUT) $(LAYOUT) scripts/em/grid.tcl >> $$folder/solve.log 2>&1 || \
	            { tail -20 $$folder/solve.log; exit 1; }; \
	    done; \
	    $(EM_JUDGE) grid --level mte_lane --run $$folder --log $$folder/solve.log --feeds $(EM_OUT)/feeds/$$set \
	        --report $$folder/grid.rpt || status=1; \
	done < $(EM_OUT)/feeds/lane_sets.txt; \
	exit $$status
	cp $(EM_OUT)/mte_lane/lane1/grid.rpt $(EM_OUT)/mte_lane/grid.rpt
	cp $(EM_OUT)/mte_lane/lane1/grid.rpt.json $(EM_OUT)/mte_lane/grid.rpt.json
	@test $$(wc -l < $(EM_OUT)/feeds/lane_sets.txt) -eq 1 || \
	    { echo "$(EM_OUT)/feeds/lane_sets.txt: the placements feed the lane differently; each set has its report"; exit 1; }
	$(foreach corner,$(CORNERS), \
	    $(call em_env,mte_top,$(corner),$(EM_OUT)/mte_top/$(corner)) EM_STEP=power EM_CASE=workload \
	        EM_SDC="$(call em_sdc,mte_top,func)" \
	        EM_MACRO_POWER="$$($(EM_JUDGE) macro-power --macros $(EM_OUT)/mte_top/macros.tsv \
	            --lane-power $(EM_OUT)/mte_lane/$(corner)/power_workload.tsv --volts $(EM_VOLTS_$(corner)))" \
	        $(EM_TIMEOUT) $(LAYOUT) scripts/em/grid.tcl \
	        > $(EM_OUT)/mte_top/power_$(corner).log 2>&1 || { tail -20 $(EM_OUT)/mte_top/power_$(corner).log; exit 1; };)
	$(EM_JUDGE) corners --expect $(EM_CORNER) \
	    $(foreach corner,$(CORNERS),$(corner):$(EM_VOLTS_$(corner)):$(EM_OUT)/mte_top/$(corner)/power_workload.tsv)
	@rm -f $(EM_OUT)/mte_top/solve.log
	$(foreach case,workload shift, \
	    $(call em_env,mte_top,$(EM_CORNER),$(EM_OUT)/mte_top) EM_STEP=solve EM_CASE=$(case) \
	        EM_SDC="$(call em_sdc,mte_top,$(if $(filter shift,$(case)),shift,func))" EM_FEEDS=$(EM_OUT)/feeds/top \
	        EM_MACRO_POWER="$$($(EM_JUDGE) macro-power --macros $(EM_OUT)/mte_top/macros.tsv \
	            --lane-power $(EM_OUT)/mte_lane/lane1/power_$(case).tsv)" \
	        $(EM_TIMEOUT) $(LAYOUT) scripts/em/grid.tcl >> $(EM_OUT)/mte_top/solve.log 2>&1 || \
	        { tail -20 $(EM_OUT)/mte_top/solve.log; exit 1; };)
	$(EM_JUDGE) grid --level mte_top --run $(EM_OUT)/mte_top --log $(EM_OUT)/mte_top/solve.log \
	    --feeds $(EM_OUT)/feeds/top --report $(EM_OUT)/mte_top/grid.rpt

# --------------------------------------------------------------------------
# Signal nets
# --------------------------------------------------------------------------

# Mode shift is timed with scan_en and scan_mode free, for the slews of the
# trees that both modes hold at one level
EM_FREE_PORTS = scan_en scan_mode

check-em-nets: $(EM_INPUTS)
	@mkdir -p $(EM_OUT)/mte_lane $(EM_OUT)/mte_top
	$(foreach level,mte_lane mte_top,$(foreach mode,func shift, \
	    $(call em_env,$(level),$(EM_CORNER),$(EM_OUT)/$(level)) EM_MODE=$(mode) \
	        EM_FREE_PORTS="$(if $(filter shift,$(mode)),$(EM_FREE_PORTS))" EM_SDC="$(call em_sdc,$(level),$(mode))" \
	        $(EM_TIMEOUT) $(LAYOUT) scripts/em/nets.tcl > $(EM_OUT)/$(level)/nets_$(mode).log 2>&1 || \
	        { tail -20 $(EM_OUT)/$(level)/nets_$(mode).log; exit 1; };))
	@status=0; \
	$(foreach level,mte_lane mte_top, \
	    $(EM_JUDGE) nets --level $(level) --tech-lef $(TECH_LEF) --def $(EM_DEF_$(level)) \
	        --spef build/signoff/$(level)/parasitics/$(EM_CAPACITANCE_CORNER).spef \
	        --activity build/signoff/$(level)/activity/activity.tcl \
	        --func $(EM_OUT)/$(level)/nets_func.tsv --shift $(EM_OUT)/$(level)/nets_shift.tsv \
	        $(if $(filter mte_lane,$(level)),--port-slews $(EM_OUT)/mte_top/nets_func.tsv \
	            --port-loads $(EM_OUT)/mte_top/nets_func.tsv build/signoff/mte_top/parasitics/$(EM_CAPACITANCE_CORNER).spef) \
	        --report $(EM_OUT)/$(level)/nets.rpt $(EM_NETS_FLAGS) || status=1;) \
	exit $$status

# --------------------------------------------------------------------------
# Small cases
# --------------------------------------------------------------------------

# Each case folder gives the judge's arguments and the verdict it must
# reach: pass, or fail with the given words in its reason
EM_CASES = $(sort $(wildcard tests/cases/em/*/command))

check-em-cases:
	@test -n "$(EM_CASES)" || { echo "check-em-cases: no cases"; exit 1; }
	@status=0; \
	for command in $(EM_CASES); do \
	    folder=$$(dirname $$command); name=$$(basename $$folder); \
	    out=$(EM_OUT)/cases/$$name; rm -rf $$out; mkdir -p $$out; \
	    expect=$$(cat $$folder/expect); \
	    $(EM_JUDGE) $$(sed "s|\$$OUT|$$out|g" $$command) > $$out/judge.log 2>&1 && result=pass || result=fail; \
	    if [ "$$expect" = pass ] && [ $$result = pass ]; then verdict=ok; \
	    elif [ "$$expect" != pass ] && [ $$result = fail ] && \
	         grep '^em check FAIL: ' $$out/judge.log | grep -qF -- "$${expect#fail: }"; then verdict=ok; \
	    else verdict=WRONG; status=1; fi; \
	    printf 'em case %-26s %-4s expected %-52s %s\n' $$name $$result "$$expect" $$verdict; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Bad inputs on the final layouts
# --------------------------------------------------------------------------

EM_BAD = $(EM_OUT)/bad

# $(call em_expect_failure,LOG,PATTERN)
define em_expect_failure
	@grep -qE -- '$(2)' $(1) || { echo "$(1): the check did not fail as it should"; exit 1; }
	@grep -hE -- '$(2)' $(1) | head -3
endef

.PHONY: check-em-bad-strap check-em-bad-rate check-em-bad-spef check-em-bad-section check-em-bad-line \
        check-em-bad-timeout

check-em-bad: check-em-cases check-em-bad-strap check-em-bad-rate check-em-bad-spef check-em-bad-section \
              check-em-bad-line check-em-bad-timeout

# The most loaded met5 strap of the top, narrowed over its last stretch to
# its feed, must fail at that stretch
EM_STRAP_CASE = tests/cases/em/bad/narrow_strap.sed
EM_STRAP_WIDTH = 0.20

check-em-bad-strap: $(EM_INPUTS) $(EM_STRAP_CASE)
	@rm -rf $(EM_BAD)/strap; mkdir -p $(EM_BAD)/strap
	sed -f $(EM_STRAP_CASE) $(EM_DEF_mte_top) > $(EM_BAD)/strap/mte_top.def
	test $$(wc -l < $(EM_BAD)/strap/mte_top.def) -eq $$(( $$(wc -l < $(EM_DEF_mte_top)) + 1 ))
	! $(MAKE) --no-print-directory $(EM_KEEP) EM_DEF_mte_top=$(EM_BAD)/strap/mte_top.def EM_OUT=$(EM_BAD)/strap \
	    check-em-grid > $(EM_BAD)/strap/make.log 2>&1
	$(call em_expect_failure,$(EM_BAD)/strap/make.log,^over   grid wire .* met5 $(EM_STRAP_WIDTH) um wide)

# Clock edges scaled until clock nets that pass at 10^8 a second fail: the
# scaled run must find more clock segments over their limits
EM_RATE_SCALE = 2.0

check-em-bad-rate: $(EM_INPUTS)
	@test -f $(EM_OUT)/mte_top/nets.rpt || { echo "check-em-bad-rate: run make check-em first"; exit 1; }
	@rm -rf $(EM_BAD)/rate; mkdir -p $(EM_BAD)/rate
	! $(EM_JUDGE) nets --level mte_top --tech-lef $(TECH_LEF) --def $(EM_DEF_mte_top) \
	    --spef build/signoff/mte_top/parasitics/$(EM_CAPACITANCE_CORNER).spef \
	    --activity build/signoff/mte_top/activity/activity.tcl \
	    --func $(EM_OUT)/mte_top/nets_func.tsv --shift $(EM_OUT)/mte_top/nets_shift.tsv \
	    --clock-rate-scale $(EM_RATE_SCALE) --report $(EM_BAD)/rate/nets.rpt > $(EM_BAD)/rate/judge.log 2>&1
	@before=$$(grep -c '^over   clock net' $(EM_OUT)/mte_top/nets.rpt || true); \
	after=$$(grep -c '^over   clock net' $(EM_BAD)/rate/nets.rpt || true); \
	echo "check-em-bad-rate: clock segments over their limits $$before at the clock rate, $$after at $(EM_RATE_SCALE) times it"; \
	test $$after -gt $$before

# The top's parasitics without one routed net
EM_SPEF_CASE = tests/cases/em/bad/dropped_net.txt

check-em-bad-spef: $(EM_INPUTS) $(EM_SPEF_CASE)
	@test -f $(EM_OUT)/mte_top/nets_func.tsv || { echo "check-em-bad-spef: run make check-em first"; exit 1; }
	@rm -rf $(EM_BAD)/spef; mkdir -p $(EM_BAD)/spef
	net=$$(cat $(EM_SPEF_CASE)); spef=build/signoff/mte_top/parasitics/$(EM_CAPACITANCE_CORNER).spef; \
	code=$$(awk -v net="$$net" '$$2 == net && $$1 ~ /^\*[0-9]+$$/ { print $$1; exit }' $$spef); \
	test -n "$$code" || { echo "$(EM_SPEF_CASE): $$net is not in $$spef"; exit 1; }; \
	awk -v code="$$code" '$$1 == "*D_NET" && $$2 == code { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	    $$spef > $(EM_BAD)/spef/mte_top.spef
	! $(EM_JUDGE) nets --level mte_top --tech-lef $(TECH_LEF) --def $(EM_DEF_mte_top) \
	    --spef $(EM_BAD)/spef/mte_top.spef --activity build/signoff/mte_top/activity/activity.tcl \
	    --func $(EM_OUT)/mte_top/nets_func.tsv --shift $(EM_OUT)/mte_top/nets_shift.tsv \
	    --report $(EM_BAD)/spef/nets.rpt > $(EM_BAD)/spef/judge.log 2>&1
	$(call em_expect_failure,$(EM_BAD)/spef/judge.log,is routed but has no parasitics)

# The top's solve log without its last EM section, and a current file with
# a line cut short
check-em-bad-section: $(EM_INPUTS)
	@test -f $(EM_OUT)/mte_top/solve.log || { echo "check-em-bad-section: run make check-em first"; exit 1; }
	@rm -rf $(EM_BAD)/section; mkdir -p $(EM_BAD)/section
	cp $(EM_OUT)/mte_top/*.tsv $(EM_OUT)/mte_top/*.em.csv $(EM_BAD)/section/
	awk '/#+ EM analysis #+/ { count++ } { lines[NR] = $$0; section[NR] = count } \
	    END { for (i = 1; i <= NR; i++) if (section[i] < count || lines[i] ~ /^em grid solve/) print lines[i] }' \
	    $(EM_OUT)/mte_top/solve.log > $(EM_BAD)/section/solve.log
	! $(EM_JUDGE) grid --level mte_top --run $(EM_BAD)/section --log $(EM_BAD)/section/solve.log \
	    --feeds $(EM_OUT)/feeds/top --report $(EM_BAD)/section/grid.rpt > $(EM_BAD)/section/judge.log 2>&1
	$(call em_expect_failure,$(EM_BAD)/section/judge.log,EM sections for vssd1)

check-em-bad-line: $(EM_INPUTS)
	@test -f $(EM_OUT)/mte_top/solve.log || { echo "check-em-bad-line: run make check-em first"; exit 1; }
	@rm -rf $(EM_BAD)/line; mkdir -p $(EM_BAD)/line
	cp $(EM_OUT)/mte_top/*.tsv $(EM_OUT)/mte_top/*.em.csv $(EM_OUT)/mte_top/solve.log $(EM_BAD)/line/
	sed -i '100s/,[^,]*$$/,1.2e-0x/' $(EM_BAD)/line/shift_vssd1.em.csv
	! $(EM_JUDGE) grid --level mte_top --run $(EM_BAD)/line --log $(EM_BAD)/line/solve.log \
	    --feeds $(EM_OUT)/feeds/top --report $(EM_BAD)/line/grid.rpt > $(EM_BAD)/line/judge.log 2>&1
	$(call em_expect_failure,$(EM_BAD)/line/judge.log,shift_vssd1.em.csv:100: can.t read)

# A solve that runs out of time fails the check
check-em-bad-timeout: $(EM_INPUTS)
	@rm -rf $(EM_BAD)/timeout; mkdir -p $(EM_BAD)/timeout
	! $(MAKE) --no-print-directory $(EM_KEEP) EM_OUT=$(EM_BAD)/timeout EM_TIMEOUT="scripts/em/in_time.sh 1" \
	    check-em-grid > $(EM_BAD)/timeout/make.log 2>&1
	$(call em_expect_failure,$(EM_BAD)/timeout/make.log,^em: .* timed out after 1 s)
