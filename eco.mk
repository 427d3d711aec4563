# ==========================================================================
# eco.mk : metal-only change of the top on a release's layout
# ==========================================================================

# The top of release 1.5 is release 1.4's final layout, rebuilt from its
# commit, with the overflow interrupt made from spare cells in metal alone
# (specification, section 16). The lane is built from this commit's files,
# which are release 1.4's.
ECO_BASE_RELEASE = 1.4
ECO_BASE_DIR     = build/rebuild/$(ECO_BASE_RELEASE)
ECO_BASE_TOP     = $(ECO_BASE_DIR)/build/mte_top
ECO_BASE_FILES   = $(ECO_BASE_TOP)/final.odb $(ECO_BASE_TOP)/final.def $(ECO_BASE_TOP)/final.v \
                   $(ECO_BASE_TOP)/scan_chains.txt $(ECO_BASE_TOP)/spares.txt $(ECO_BASE_TOP)/placed.def
PATCH_DIR        = build/mte_top/patch
ECO_DIR          = build/mte_top/eco

# The changed nets keep to these metals, so that the change takes the fewest
# masks
ECO_LAYERS       = met1-met3

ECO_LIBS  = $(SLOW_LIB) $(SRAM_LIB) build/mte_lane/views/mte_lane_ss_100C_1v60.lib
ECO_HOLD  = scan_en=0 scan_mode=0
ECO_ENV   = ECO_FOLDER=$(ECO_DIR) ECO_LAYERS=$(ECO_LAYERS) $(TOP_MACROS)

.PHONY: eco-base eco-patch eco-plan eco check-lane-release

# --------------------------------------------------------------------------
# Base
# --------------------------------------------------------------------------

# The release's commit and the tools that build it; the base is built anew
# only when one of them changes
eco-base: $(ECO_BASE_FILES)

build/eco_base.sum: $(RELEASE_TABLE) FORCE
	@mkdir -p $(@D)
	@{ echo "$(ECO_BASE_RELEASE) $(call release_commit,$(ECO_BASE_RELEASE))"; $(TOOL_KEYS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BASE_FILES) &: build/eco_base.sum
	$(MAKE) --no-print-directory rebuild RELEASE=$(ECO_BASE_RELEASE)

# The lane of this commit must be release 1.4's, byte for byte
check-lane-release: build/mte_lane/final.def build/mte_lane/final.gds build/mte_lane/final.v $(ECO_BASE_FILES)
	@status=0; for file in final.def final.gds final.v; do \
	    want=$$(awk -v path=build/mte_lane/$$file '$$1 == "file" && $$2 == path { print $$3 }' $(ECO_BASE_DIR)/$(MANIFEST)); \
	    test -n "$$want" || { echo "lane release: $$file is not in the base's manifest"; status=1; continue; }; \
	    if [ "$$(sha256sum build/mte_lane/$$file | cut -d' ' -f1)" = "$$want" ]; then echo "lane release: $$file equal to release $(ECO_BASE_RELEASE)"; \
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

ECO_PLAN_INPUTS = scripts/eco/plan.py scripts/eco/netlist.py $(ECO_DIR)/cones.json $(ECO_BASE_TOP)/final.v \
                  $(ECO_BASE_TOP)/final.def $(ECO_BASE_TOP)/scan_chains.txt $(ECO_LIBS) $(CELL_LEF)

eco-plan: $(ECO_DIR)/plan.json

$(ECO_DIR)/plan.sum: $(ECO_PLAN_INPUTS) FORCE
	$(call stamp,$(ECO_PLAN_INPUTS),)
$(ECO_DIR)/plan.json $(ECO_DIR)/edits.txt $(ECO_DIR)/scan_chains.txt &: $(ECO_DIR)/plan.sum
	python3 scripts/eco/plan.py --cones $(ECO_DIR)/cones.json --netlist $(ECO_BASE_TOP)/final.v \
	    --def $(ECO_BASE_TOP)/final.def --lef $(CELL_LEF) --liberty $(ECO_LIBS) \
	    --chains $(ECO_BASE_TOP)/scan_chains.txt --edits $(ECO_DIR)/edits.txt --table $(ECO_DIR)/plan.json \
	    --chains-out $(ECO_DIR)/scan_chains.txt | tee $(ECO_DIR)/plan.log

# Used spares for the spare check, one name a line, and the spare flops
# that stand for registers of the patch netlist, for the shift check
$(ECO_DIR)/used_spares.txt $(ECO_DIR)/renamed_flops.txt &: $(ECO_DIR)/plan.json
	python3 -c "import json; print('\n'.join(row['spare'] for row in json.load(open('$<'))['used']))" > $(ECO_DIR)/used_spares.txt
	python3 -c "import json; registers = json.load(open('$<'))['registers']; \
	    print('\n'.join(value['spare'] + ' ' + name for name, value in sorted(registers.items())))" > $(ECO_DIR)/renamed_flops.txt

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

ECO_EDIT_INPUTS   = flow/mte_top/metal_eco.tcl $(FLOW_SETUP) $(ECO_DIR)/edits.txt $(ECO_BASE_TOP)/final.odb $(TOP_LEFS) $(TOP_LIBS)
ECO_ROUTE_INPUTS  = flow/mte_top/held_route.tcl $(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt $(TECH_LEF) $(CELL_LEF) $(TOP_LEFS)
ECO_FINISH_INPUTS = flow/mte_top/eco_finish.tcl $(FLOW_SETUP) $(ECO_DIR)/attributes.txt $(ECO_DIR)/spliced.def $(TOP_LEFS) $(TOP_LIBS)

eco: build/mte_top/final.odb

$(ECO_DIR)/edit.sum: $(ECO_EDIT_INPUTS) FORCE
	$(call stamp,$(ECO_EDIT_INPUTS),$(LAYOUT_VERSION))
$(ECO_DIR)/patched.odb $(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/attributes.txt &: $(ECO_DIR)/edit.sum
	$(call run,$(ECO_DIR)/logs/edit.log,$(ECO_ENV) ECO_BASE=$(ECO_BASE_TOP)/final.odb ECO_EDITS=$(ECO_DIR)/edits.txt \
	    $(LAYOUT) flow/mte_top/metal_eco.tcl)

$(ECO_DIR)/route.sum: $(ECO_ROUTE_INPUTS) FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS),$(LAYOUT_VERSION) $(ECO_LAYERS))
$(ECO_DIR)/routed_changed.def: $(ECO_DIR)/route.sum
	$(call run,$(ECO_DIR)/logs/route.log,$(ECO_ENV) $(LAYOUT) flow/mte_top/held_route.tcl)

ECO_SPLICE_INPUTS = scripts/eco/splice.py $(ECO_DIR)/patched.def $(ECO_DIR)/routed_changed.def $(ECO_DIR)/changed_nets.txt

$(ECO_DIR)/splice.sum: $(ECO_SPLICE_INPUTS) FORCE
	$(call stamp,$(ECO_SPLICE_INPUTS),)
$(ECO_DIR)/spliced.def: $(ECO_DIR)/splice.sum
	python3 scripts/eco/splice.py $(ECO_DIR)/patched.def $(ECO_DIR)/routed_changed.def $(ECO_DIR)/changed_nets.txt $@

$(ECO_DIR)/finish.sum: $(ECO_FINISH_INPUTS) FORCE
	$(call stamp,$(ECO_FINISH_INPUTS),$(LAYOUT_VERSION))
build/mte_top/final.odb build/mte_top/final.def build/mte_top/final.v &: $(ECO_DIR)/finish.sum
	$(call run,$(ECO_DIR)/logs/finish.log,$(ECO_ENV) $(LAYOUT) flow/mte_top/eco_finish.tcl)

# --------------------------------------------------------------------------
# Change table
# --------------------------------------------------------------------------

.PHONY: eco-table
eco-table: runs/eco_changes.txt

runs/eco_changes.txt: scripts/eco/table.py $(ECO_DIR)/plan.json build/mte_top/final.odb
	python3 scripts/eco/table.py $(ECO_DIR)/plan.json $(ECO_DIR)/changed_routes.txt $@
