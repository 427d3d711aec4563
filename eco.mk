# ==========================================================================
# eco.mk : metal-only change of the top on a release's layout
# ==========================================================================

# The stages below make a change in metal alone on the final top of the
# release that ECO_BASE_RELEASE names, rebuilt from its commit, into
# build/eco/. They are not part of make all. Release 1.5 was made in this
# way on release 1.4 (specification, section 16); its own commit names 1.4,
# so that make rebuild RELEASE=1.5 still starts from there.
ECO_BASE_RELEASE ?= 1.6
ECO_BASE_DIR     = build/rebuild/$(ECO_BASE_RELEASE)
ECO_BASE_TOP     = $(ECO_BASE_DIR)/build/mte_top
ECO_BASE_FILES   = $(ECO_BASE_TOP)/final.odb $(ECO_BASE_TOP)/final.def $(ECO_BASE_TOP)/final.v \
                   $(ECO_BASE_TOP)/scan_chains.txt $(ECO_BASE_TOP)/spares.txt $(ECO_BASE_TOP)/placed.def
PATCH_DIR        = build/eco/patch
ECO_DIR          = build/eco/change

# The changed nets keep to these metals, so that the change takes the fewest
# masks
ECO_LAYERS       = met1-met3

ECO_LIBS  = $(SLOW_LIB) $(SRAM_LIB) build/mte_lane/views/mte_lane_ss_100C_1v60.lib
ECO_HOLD  = scan_en=0 scan_mode=0
ECO_ENV   = ECO_FOLDER=$(ECO_DIR) ECO_LAYERS=$(ECO_LAYERS) $(TOP_MACROS)

.PHONY: eco-base eco-patch eco-plan eco eco-checks eco-checks-bad check-lane-release

# --------------------------------------------------------------------------
# Base
# --------------------------------------------------------------------------

# The release's commit and the tools that build it; the base is built anew
# only when one of them changes. The thread counts are left out: the
# rebuild pins the release's own, whatever a calling goal sets (the
# hand-off's layout sessions run on four threads), and the rebuild's own
# comparison of tool keys stops on a true difference.
eco-base: $(ECO_BASE_FILES)

build/eco_base.sum: $(RELEASE_TABLE) FORCE
	@mkdir -p $(@D)
	@{ echo "$(ECO_BASE_RELEASE) $(call release_commit,$(ECO_BASE_RELEASE))"; $(TOOL_KEYS) | grep -v '^tools threads '; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BASE_FILES) &: build/eco_base.sum
	$(MAKE) --no-print-directory rebuild RELEASE=$(ECO_BASE_RELEASE)

# The lane of this commit must be the base release's, byte for byte
LANE_RELEASE_DIR ?= build/mte_lane

check-lane-release: $(LANE_RELEASE_DIR)/final.def $(LANE_RELEASE_DIR)/final.gds $(LANE_RELEASE_DIR)/final.v $(ECO_BASE_FILES)
	@status=0; for file in final.def final.gds final.v; do \
	    want=$$(awk -v path=build/mte_lane/$$file '$$1 == "file" && $$2 == path { print $$3 }' $(ECO_BASE_DIR)/$(MANIFEST)); \
	    test -n "$$want" || { echo "lane release: $$file is not in the base's manifest"; status=1; continue; }; \
	    if [ "$$(sha256sum $(LANE_RELEASE_DIR)/$$file | cut -d' ' -f1)" = "$$want" ]; then echo "lane release: $$file equal to release $(ECO_BASE_RELEASE)"; \
	    else echo "lane release: $$file differs from release $(ECO_BASE_RELEASE)"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "lane release: PASS"; else echo "lane release: FAIL"; fi; exit $$status

# --------------------------------------------------------------------------
# Patch netlist
# --------------------------------------------------------------------------

# The new RTL in the spare clusters' cells alone; a register maps to the
# spare flop's scan-less twin, as in the flow's own synthesis
PATCH_CELLS = $(shell awk '/^ *mte_top *\{/ { inside = 1; next } inside && /\}/ { inside = 0 } inside { print $$1 }' \
                  flow/common/spare_plan.tcl) sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__dfxtp_1

eco-patch: $(PATCH_DIR)/synth.v

$(PATCH_DIR)/dont_use.txt: $(SLOW_LIB) flow/common/spare_plan.tcl FORCE
	@mkdir -p $(@D)
	@grep -o 'cell *( *"\?sky130_fd_sc_hd__[a-z0-9_]*' $(SLOW_LIB) | grep -o 'sky130_fd_sc_hd__[a-z0-9_]*' | sort -u | \
	    grep -vxF -f <(printf '%s\n' $(PATCH_CELLS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

PATCH_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLOW_LIB) $(SRAM_LIB) $(PATCH_DIR)/dont_use.txt

$(PATCH_DIR)/synth.sum: $(PATCH_SYNTH_INPUTS) FORCE
	$(call stamp,$(PATCH_SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_SETTINGS))

$(PATCH_DIR)/synth.v: $(PATCH_DIR)/synth.sum
	$(call run,$(PATCH_DIR)/synth.log, \
	    SYNTH_TOP=mte_top SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/mte_top.func.sdc \
	    SYNTH_BLACKBOXES="mte_lane" SYNTH_NETLIST=$@ SYNTH_OUT=$(PATCH_DIR)/synth \
	    DONT_USE_CELLS="$$(cat $(PATCH_DIR)/dont_use.txt)" MACRO_LEFS="$(SRAM_LEF)" MACRO_LIBS="$(SRAM_LIB)" \
	    $(SYNTHESIZE))

# --------------------------------------------------------------------------
# Cones and plan
# --------------------------------------------------------------------------

ECO_CONES_INPUTS = scripts/eco/cones.py scripts/eco/netlist.py scripts/eco/plan.py $(PATCH_DIR)/synth.v \
                   $(ECO_BASE_TOP)/final.v $(ECO_BASE_TOP)/final.def $(ECO_LIBS) $(CELL_LEF)

$(ECO_DIR)/cones.sum: $(ECO_CONES_INPUTS) FORCE
	$(call stamp,$(ECO_CONES_INPUTS),$(ECO_HOLD))
$(ECO_DIR)/cones.json: $(ECO_DIR)/cones.sum
	python3 scripts/eco/cones.py --base $(ECO_BASE_TOP)/final.v --patch $(PATCH_DIR)/synth.v \
	    --liberty $(ECO_LIBS) --hold $(ECO_HOLD) --def $(ECO_BASE_TOP)/final.def --lef $(CELL_LEF) --out $@

# Setup slack of the changed registers in the release, which the plan may
# spend on its one-term patches
ECO_SLACK_INPUTS = flow/mte_top/eco_slack.tcl $(FLOW_SETUP) $(ECO_DIR)/cones.json $(ECO_BASE_TOP)/final.odb \
                   constraints/mte_top.func.sdc $(TOP_LEFS) $(TOP_LIBS) $(RCX_SLOW_RULES)

$(ECO_DIR)/slack.sum: $(ECO_SLACK_INPUTS) FORCE
	$(call stamp,$(ECO_SLACK_INPUTS),$(LAYOUT_VERSION))
$(ECO_DIR)/slack.txt: $(ECO_DIR)/slack.sum
	python3 -c "import json; print('\n'.join(json.load(open('$(ECO_DIR)/cones.json'))['changed']))" \
	    > $(ECO_DIR)/changed_registers.txt
	$(call run,$(ECO_DIR)/logs/slack.log,$(ECO_ENV) ECO_BASE=$(ECO_BASE_TOP)/final.odb \
	    ECO_REGISTERS=$(ECO_DIR)/changed_registers.txt $(LAYOUT) flow/mte_top/eco_slack.tcl)

ECO_PLAN_INPUTS = scripts/eco/plan.py scripts/eco/netlist.py $(ECO_DIR)/cones.json $(ECO_DIR)/slack.txt \
                  $(ECO_BASE_TOP)/final.v $(ECO_BASE_TOP)/final.def $(ECO_BASE_TOP)/scan_chains.txt $(ECO_LIBS) $(CELL_LEF)

# $(call eco_pass,FOLDER)
define eco_pass
$(1)/plan.sum: $(ECO_PLAN_INPUTS) FORCE
	$$(call stamp,$(ECO_PLAN_INPUTS),)
$(1)/plan.json $(1)/edits.txt $(1)/scan_chains.txt &: $(1)/plan.sum
	python3 scripts/eco/plan.py --cones $(ECO_DIR)/cones.json --netlist $(ECO_BASE_TOP)/final.v \
	    --def $(ECO_BASE_TOP)/final.def --lef $(CELL_LEF) --liberty $(ECO_LIBS) \
	    --chains $(ECO_BASE_TOP)/scan_chains.txt --edits $(1)/edits.txt --table $(1)/plan.json \
	    --chains-out $(1)/scan_chains.txt --slack $(ECO_DIR)/slack.txt --cell-moves | tee $(1)/plan.log

$(1)/edit.sum: flow/mte_top/metal_eco.tcl $(FLOW_SETUP) $(1)/edits.txt $(ECO_BASE_TOP)/final.odb $(TOP_LEFS) $(TOP_LIBS) FORCE
	$$(call stamp,flow/mte_top/metal_eco.tcl $(FLOW_SETUP) $(1)/edits.txt $(ECO_BASE_TOP)/final.odb $(TOP_LEFS) $(TOP_LIBS),$$(LAYOUT_VERSION))
$(1)/patched.odb $(1)/patched.def $(1)/changed_nets.txt $(1)/attributes.txt &: $(1)/edit.sum
	$$(call run,$(1)/logs/edit.log,$(ECO_ENV) ECO_FOLDER=$(1) ECO_BASE=$(ECO_BASE_TOP)/final.odb \
	    ECO_EDITS=$(1)/edits.txt $$(LAYOUT) flow/mte_top/metal_eco.tcl)

$(1)/route.sum: flow/mte_top/held_route.tcl $(1)/patched.def $(1)/changed_nets.txt $(TECH_LEF) $(CELL_LEF) $(TOP_LEFS) FORCE
	$$(call stamp,flow/mte_top/held_route.tcl $(1)/patched.def $(1)/changed_nets.txt $(TECH_LEF) $(CELL_LEF) $(TOP_LEFS),$$(LAYOUT_VERSION) $(ECO_LAYERS))
$(1)/routed_changed.def: $(1)/route.sum
	$$(call run,$(1)/logs/route.log,$(ECO_ENV) ECO_FOLDER=$(1) $$(LAYOUT) flow/mte_top/held_route.tcl)

$(1)/splice.sum: scripts/eco/splice.py $(1)/patched.def $(1)/routed_changed.def $(1)/changed_nets.txt FORCE
	$$(call stamp,scripts/eco/splice.py $(1)/patched.def $(1)/routed_changed.def $(1)/changed_nets.txt,)
$(1)/spliced.def: $(1)/splice.sum
	python3 scripts/eco/splice.py $(1)/patched.def $(1)/routed_changed.def $(1)/changed_nets.txt $$@

$(1)/finish.sum: flow/mte_top/eco_finish.tcl $(FLOW_SETUP) $(1)/attributes.txt $(1)/spliced.def $(TOP_LEFS) $(TOP_LIBS) FORCE
	$$(call stamp,flow/mte_top/eco_finish.tcl $(FLOW_SETUP) $(1)/attributes.txt $(1)/spliced.def $(TOP_LEFS) $(TOP_LIBS),$$(LAYOUT_VERSION))
$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/changed_routes.txt &: $(1)/finish.sum
	$$(call run,$(1)/logs/finish.log,$(ECO_ENV) ECO_FOLDER=$(1) $$(LAYOUT) flow/mte_top/eco_finish.tcl)

$(1)/measure.sum: flow/mte_top/eco_measure.tcl $(FLOW_SETUP) $(1)/final.odb constraints/mte_top.func.sdc $(RCX_SLOW_RULES) FORCE
	$$(call stamp,flow/mte_top/eco_measure.tcl $(FLOW_SETUP) $(1)/final.odb constraints/mte_top.func.sdc $(RCX_SLOW_RULES),$$(LAYOUT_VERSION))
$(1)/measured.txt: $(1)/measure.sum
	$$(call run,$(1)/logs/measure.log,$(ECO_ENV) ECO_FOLDER=$(1) ECO_REGISTERS=$(ECO_DIR)/changed_registers.txt \
	    $$(LAYOUT) flow/mte_top/eco_measure.tcl)
endef

$(eval $(call eco_pass,$(ECO_DIR)))

eco-plan: $(ECO_DIR)/plan.json

# Used spares for the spare check, one name a line, and the spare flops
# that stand for registers of the patch netlist, for the shift check
$(ECO_DIR)/used_spares.txt $(ECO_DIR)/renamed_flops.txt &: $(ECO_DIR)/plan.json
	python3 -c "import json; print('\n'.join(row['spare'] for row in json.load(open('$<'))['used']))" > $(ECO_DIR)/used_spares.txt
	python3 -c "import json; registers = json.load(open('$<'))['registers']; \
	    print('\n'.join(value['spare'] + ' ' + name for name, value in sorted(registers.items())))" > $(ECO_DIR)/renamed_flops.txt

# The layout of the change, with its routes measured for the run record
eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/measured.txt

# --------------------------------------------------------------------------
# Change table
# --------------------------------------------------------------------------

.PHONY: eco-table
eco-table: runs/eco_changes.txt

runs/eco_changes.txt: scripts/eco/table.py $(ECO_DIR)/plan.json $(ECO_DIR)/changed_routes.txt
	python3 scripts/eco/table.py $(ECO_DIR)/plan.json $(ECO_DIR)/changed_routes.txt $@

# --------------------------------------------------------------------------
# Own checks of the change
# --------------------------------------------------------------------------

eco-checks:     check-lane-release check-held
eco-checks-bad: check-lane-release-bad check-held-bad

.PHONY: check-lane-release-bad

# A lane DEF with one changed byte must not pass as the base release's
check-lane-release-bad: build/mte_lane/final.def build/mte_lane/final.gds build/mte_lane/final.v $(ECO_BASE_FILES)
	@rm -rf $(CHECKS_OUT)/bad/lane_release && mkdir -p $(CHECKS_OUT)/bad/lane_release/build/mte_lane
	cp build/mte_lane/final.gds build/mte_lane/final.v $(CHECKS_OUT)/bad/lane_release/build/mte_lane/
	sed '0,/^DESIGN /s/^DESIGN /DESIGN  /' build/mte_lane/final.def > $(CHECKS_OUT)/bad/lane_release/build/mte_lane/final.def
	! $(MAKE) --no-print-directory LANE_RELEASE_DIR=$(CHECKS_OUT)/bad/lane_release/build/mte_lane \
	    $(foreach file,$(ECO_BASE_FILES),-o $(file)) check-lane-release > $(CHECKS_OUT)/bad/lane_release/make.log 2>&1
	grep -q 'lane release: final.def differs from release' $(CHECKS_OUT)/bad/lane_release/make.log
	@echo "check-lane-release-bad: the changed lane was found, as it should be"

.PHONY: check-held check-held-bad

# Every net that the change does not route keeps the release's wiring
check-held: $(ECO_DIR)/final.def $(ECO_BASE_TOP)/final.def $(ECO_DIR)/changed_nets.txt scripts/eco/check_held.py
	python3 scripts/eco/check_held.py $(ECO_BASE_TOP)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/changed_nets.txt

# A held net with one routing point moved must fail
check-held-bad: $(ECO_DIR)/final.def $(ECO_BASE_TOP)/final.def $(ECO_DIR)/changed_nets.txt scripts/eco/check_held.py
	@mkdir -p $(CHECKS_OUT)/bad/held
	awk '!done && /^    - / && !/eco15_/ { named = 1 } named && !done && /ROUTED met[0-9] \( [0-9]+ / { \
	    sub(/\( [0-9]+ /, "( 0 "); done = 1 } { print }' $(ECO_DIR)/final.def > $(CHECKS_OUT)/bad/held/final.def
	! python3 scripts/eco/check_held.py $(ECO_BASE_TOP)/final.def $(CHECKS_OUT)/bad/held/final.def \
	    $(ECO_DIR)/changed_nets.txt > $(CHECKS_OUT)/bad/held/check.log
	grep -q '^held: .* changed$$' $(CHECKS_OUT)/bad/held/check.log
	@echo "check-held-bad: the moved wire was found, as it should be"
