# ==========================================================================
# handoff.mk : views for chip integration and pin tables
# ==========================================================================

HANDOFF        = build/handoff
HANDOFF_WORK   = $(HANDOFF)/work
HANDOFF_LEVELS = mte_lane mte_top
HANDOFF_MODES  = func shift

# Database of each level that the views come from: the ECO stage's
FINAL_DB_mte_lane ?= final.odb
FINAL_DB_mte_top  ?= final.odb

LANE_FINAL_DB = build/mte_lane/$(FINAL_DB_mte_lane)
TOP_FINAL_DB  = build/mte_top/$(FINAL_DB_mte_top)

.PHONY: handoff handoff-views handoff-bad pin-tables

# Views are short sessions, kept to 4 threads beside other runs
handoff handoff-views handoff-bad pin-tables: LAYOUT_THREADS = 4

# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------

handoff_spefs = $(foreach corner,$(CORNERS),$(HANDOFF)/spef/$(1)_$(corner).spef)
handoff_libs  = $(foreach corner,$(CORNERS),$(HANDOFF)/lib/$(1)_$(corner).lib)
handoff_sdcs  = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(1).$(mode).sdc)

handoff_files = $(HANDOFF)/gds/$(1).gds $(HANDOFF)/lef/$(1).lef \
                $(HANDOFF)/netlist/$(1).v $(HANDOFF)/netlist/$(1).pg.v \
                $(call handoff_spefs,$(1)) $(call handoff_libs,$(1)) $(call handoff_sdcs,$(1))

# The EM check's reports of both levels, with the tables of worst margins
# and of the top's strap currents
HANDOFF_EM    = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/em/$(level)_grid.rpt $(HANDOFF)/em/$(level)_nets.rpt) \
                $(HANDOFF)/em/em_margins.txt $(HANDOFF)/em/em_straps.txt

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) $(HANDOFF_EM)

$(HANDOFF)/em/%_grid.rpt: $(EM_OUT)/%/grid.rpt
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/em/%_nets.rpt: $(EM_OUT)/%/nets.rpt
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/em/em_%.txt: runs/em_%.txt
	@mkdir -p $(@D)
	cp $< $@

# Port delays are placed by the routed tree at both timing corners
HANDOFF_SDC_CORNERS = ss_100C_1v60 ff_n40C_1v95

# $(call handoff_sdc_spefs,LEVEL): corner and file pairs for the session
handoff_sdc_spefs = $(foreach corner,$(HANDOFF_SDC_CORNERS),$(corner) $(HANDOFF)/spef/$(1)_$(corner).spef)

# The timing models are written from the hand-off constraints without port
# drivers, which a model would count into every arc, and without derates,
# which the level above applies to the model's delay arcs. Those derates
# leave the model's setup and hold checks alone, so each check is then
# shifted by what the level's own derates take from its slack
# (flow/common/model_variation.tcl).
$(HANDOFF_WORK)/%/model.sdc: $(HANDOFF)/sdc/%.func.sdc
	@mkdir -p $(@D)
	@sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' $< > $@
$(HANDOFF_WORK)/%/derates.sdc: $(HANDOFF)/sdc/%.func.sdc
	@mkdir -p $(@D)
	@sed -n '/^set_timing_derate/p' $< > $@

# --------------------------------------------------------------------------
# mte_lane
# --------------------------------------------------------------------------

LANE_HANDOFF_LAYOUT = $(HANDOFF)/netlist/mte_lane.v $(HANDOFF)/netlist/mte_lane.pg.v \
                      $(HANDOFF)/lef/mte_lane.lef $(HANDOFF_WORK)/mte_lane.def

LANE_HANDOFF_LAYOUT_INPUTS = flow/common/handoff_layout.tcl $(FLOW_SETUP) $(LANE_FINAL_DB)
LANE_HANDOFF_RC_INPUTS     = flow/common/handoff_parasitics.tcl $(FLOW_SETUP) $(LANE_FINAL_DB) \
                             $(foreach corner,$(CORNERS),$(RCX_RULES_$(corner)))
LANE_HANDOFF_SDC_INPUTS    = flow/common/handoff_sdc.tcl $(FLOW_SETUP) $(LANE_FINAL_DB) $(LANE_SDC) \
                             constraints/mte_lane.shift.sdc $(call handoff_spefs,mte_lane) $(SLOW_LIB) $(FAST_LIB)
LANE_HANDOFF_MODEL_INPUTS  = flow/common/handoff_model.tcl $(FLOW_SETUP) $(LANE_FINAL_DB) \
                             $(HANDOFF_WORK)/mte_lane/model.sdc $(HANDOFF_WORK)/mte_lane/derates.sdc \
                             flow/common/model_variation.tcl $(call handoff_spefs,mte_lane) \
                             $(foreach corner,$(CORNERS),$(call CORNER_LIB,$(corner)))
LANE_HANDOFF_GDS_INPUTS    = flow/common/stream.py $(HANDOFF_WORK)/mte_lane.def $(TECH_LEF) $(CELL_LEF) $(CELL_GDS)

# Netlists, abstract and DEF
$(HANDOFF_WORK)/mte_lane/layout.sum: $(LANE_HANDOFF_LAYOUT_INPUTS) FORCE
	$(call stamp,$(LANE_HANDOFF_LAYOUT_INPUTS),$(LAYOUT_VERSION))
$(LANE_HANDOFF_LAYOUT) &: $(HANDOFF_WORK)/mte_lane/layout.sum
	@mkdir -p $(HANDOFF)/netlist $(HANDOFF)/lef
	$(call run,$(HANDOFF_WORK)/mte_lane/layout.log, \
	    HANDOFF_LEVEL=mte_lane HANDOFF_DB=$(LANE_FINAL_DB) HANDOFF_OUT=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(LANE_MACROS) $(LAYOUT) flow/common/handoff_layout.tcl)

# Parasitics
$(HANDOFF_WORK)/mte_lane/parasitics.sum: $(LANE_HANDOFF_RC_INPUTS) FORCE
	$(call stamp,$(LANE_HANDOFF_RC_INPUTS),$(LAYOUT_VERSION))
$(HANDOFF)/spef/mte_lane_%.spef: $(HANDOFF_WORK)/mte_lane/parasitics.sum
	@mkdir -p $(@D)
	$(call run,$(HANDOFF_WORK)/mte_lane/parasitics_$*.log, \
	    HANDOFF_DB=$(LANE_FINAL_DB) HANDOFF_SPEF=$@ RCX_RULES=$(RCX_RULES_$*) \
	    $(LANE_MACROS) $(LAYOUT) flow/common/handoff_parasitics.tcl)

# Constraints
$(HANDOFF_WORK)/mte_lane/sdc.sum: $(LANE_HANDOFF_SDC_INPUTS) FORCE
	$(call stamp,$(LANE_HANDOFF_SDC_INPUTS),$(LAYOUT_VERSION))
$(HANDOFF)/sdc/mte_lane.%.sdc: $(HANDOFF_WORK)/mte_lane/sdc.sum
	@mkdir -p $(@D)
	$(call run,$(HANDOFF_WORK)/mte_lane/sdc_$*.log, \
	    HANDOFF_DB=$(LANE_FINAL_DB) HANDOFF_SPEFS="$(call handoff_sdc_spefs,mte_lane)" \
	    HANDOFF_CONSTRAINTS=constraints/mte_lane.$*.sdc HANDOFF_SDC=$@ \
	    $(LANE_MACROS) FAST_LIBS="$(FAST_LIB)" $(LAYOUT) flow/common/handoff_sdc.tcl)

# Timing models, one corner to a session
$(HANDOFF_WORK)/mte_lane/model.sum: $(LANE_HANDOFF_MODEL_INPUTS) FORCE
	$(call stamp,$(LANE_HANDOFF_MODEL_INPUTS),$(LAYOUT_VERSION))
$(HANDOFF)/lib/mte_lane_%.lib $(HANDOFF_WORK)/mte_lane/nominal_%.lib &: $(HANDOFF_WORK)/mte_lane/model.sum
	@mkdir -p $(@D)
	$(call run,$(HANDOFF_WORK)/mte_lane/model_$*.log, \
	    HANDOFF_LEVEL=mte_lane HANDOFF_DB=$(LANE_FINAL_DB) CORNER=$* CELL_LIB=$(call CORNER_LIB,$*) \
	    HANDOFF_SDC=$(HANDOFF_WORK)/mte_lane/model.sdc HANDOFF_SPEF=$(HANDOFF)/spef/mte_lane_$*.spef \
	    HANDOFF_DERATES=$(HANDOFF_WORK)/mte_lane/derates.sdc HANDOFF_NOMINAL=$(HANDOFF_WORK)/mte_lane/nominal_$*.lib \
	    HANDOFF_LIB=$(HANDOFF)/lib/mte_lane_$*.lib $(LANE_MACROS) $(LAYOUT) flow/common/handoff_model.tcl)

# GDS
$(HANDOFF_WORK)/mte_lane/stream.sum: $(LANE_HANDOFF_GDS_INPUTS) FORCE
	$(call stamp,$(LANE_HANDOFF_GDS_INPUTS),)
$(HANDOFF)/gds/mte_lane.gds: $(HANDOFF_WORK)/mte_lane/stream.sum
	@mkdir -p $(@D)
	$(call run,$(HANDOFF_WORK)/mte_lane/stream.log, \
	    $(STREAM) -rd routed=$(HANDOFF_WORK)/mte_lane.def -rd lefs="$(TECH_LEF) $(CELL_LEF)" \
	    -rd gds="$(CELL_GDS)" -rd vias=mte_lane_ -rd out=$@)

# --------------------------------------------------------------------------
# mte_top
# --------------------------------------------------------------------------

# The top reads the lane's hand-off timing models, and the abstracts that
# its layout was built with
top_handoff_libs = MACRO_LEFS="$(TOP_LEFS)" MACRO_LIBS="$(SRAM_LIB) $(HANDOFF)/lib/mte_lane_$(1).lib"

TOP_HANDOFF_LAYOUT = $(HANDOFF)/netlist/mte_top.v $(HANDOFF)/netlist/mte_top.pg.v \
                     $(HANDOFF)/lef/mte_top.lef $(HANDOFF_WORK)/mte_top.def

TOP_HANDOFF_LAYOUT_INPUTS = flow/common/handoff_layout.tcl $(FLOW_SETUP) $(TOP_FINAL_DB) $(TOP_LEFS) $(TOP_LIBS)
TOP_HANDOFF_RC_INPUTS     = flow/common/handoff_parasitics.tcl $(FLOW_SETUP) $(TOP_FINAL_DB) $(TOP_LEFS) $(TOP_LIBS) \
                            $(foreach corner,$(CORNERS),$(RCX_RULES_$(corner)))
TOP_HANDOFF_SDC_INPUTS    = flow/common/handoff_sdc.tcl $(FLOW_SETUP) $(TOP_FINAL_DB) $(TOP_LEFS) $(SRAM_LIB) \
                            $(TOP_SDC) constraints/mte_top.shift.sdc $(call handoff_spefs,mte_top) \
                            $(call handoff_libs,mte_lane) $(SLOW_LIB) $(FAST_LIB)
TOP_HANDOFF_MODEL_INPUTS  = flow/common/handoff_model.tcl $(FLOW_SETUP) $(TOP_FINAL_DB) $(TOP_LEFS) $(SRAM_LIB) \
                            $(HANDOFF_WORK)/mte_top/model.sdc $(HANDOFF_WORK)/mte_top/derates.sdc \
                            flow/common/model_variation.tcl $(call handoff_spefs,mte_top) \
                            $(call handoff_libs,mte_lane) $(foreach corner,$(CORNERS),$(call CORNER_LIB,$(corner)))
TOP_HANDOFF_GDS_INPUTS    = flow/common/stream.py $(HANDOFF_WORK)/mte_top.def $(TECH_LEF) $(CELL_LEF) $(TOP_LEFS) \
                            $(CELL_GDS) $(SRAM_GDS) $(HANDOFF)/gds/mte_lane.gds

# Netlists, abstract and DEF
$(HANDOFF_WORK)/mte_top/layout.sum: $(TOP_HANDOFF_LAYOUT_INPUTS) FORCE
	$(call stamp,$(TOP_HANDOFF_LAYOUT_INPUTS),$(LAYOUT_VERSION))
$(TOP_HANDOFF_LAYOUT) &: $(HANDOFF_WORK)/mte_top/layout.sum
	@mkdir -p $(HANDOFF)/netlist $(HANDOFF)/lef
	$(call run,$(HANDOFF_WORK)/mte_top/layout.log, \
	    HANDOFF_LEVEL=mte_top HANDOFF_DB=$(TOP_FINAL_DB) HANDOFF_OUT=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(TOP_MACROS) $(LAYOUT) flow/common/handoff_layout.tcl)

# Parasitics
$(HANDOFF_WORK)/mte_top/parasitics.sum: $(TOP_HANDOFF_RC_INPUTS) FORCE
	$(call stamp,$(TOP_HANDOFF_RC_INPUTS),$(LAYOUT_VERSION))
$(HANDOFF)/spef/mte_top_%.spef: $(HANDOFF_WORK)/mte_top/parasitics.sum
	@mkdir -p $(@D)
	$(call run,$(HANDOFF_WORK)/mte_top/parasitics_$*.log, \
	    HANDOFF_DB=$(TOP_FINAL_DB) HANDOFF_SPEF=$@ RCX_RULES=$(RCX_RULES_$*) \
	    $(TOP_MACROS) $(LAYOUT) flow/common/handoff_parasitics.tcl)

# Constraints
$(HANDOFF_WORK)/mte_top/sdc.sum: $(TOP_HANDOFF_SDC_INPUTS) FORCE
	$(call stamp,$(TOP_HANDOFF_SDC_INPUTS),$(LAYOUT_VERSION))
$(HANDOFF)/sdc/mte_top.%.sdc: $(HANDOFF_WORK)/mte_top/sdc.sum
	@mkdir -p $(@D)
	$(call run,$(HANDOFF_WORK)/mte_top/sdc_$*.log, \
	    HANDOFF_DB=$(TOP_FINAL_DB) HANDOFF_SPEFS="$(call handoff_sdc_spefs,mte_top)" \
	    HANDOFF_CONSTRAINTS=constraints/mte_top.$*.sdc HANDOFF_SDC=$@ \
	    $(call top_handoff_libs,ss_100C_1v60) \
	    FAST_LIBS="$(FAST_LIB) $(SRAM_LIB) $(HANDOFF)/lib/mte_lane_ff_n40C_1v95.lib" \
	    $(LAYOUT) flow/common/handoff_sdc.tcl)

# Timing models, one corner to a session
$(HANDOFF_WORK)/mte_top/model.sum: $(TOP_HANDOFF_MODEL_INPUTS) FORCE
	$(call stamp,$(TOP_HANDOFF_MODEL_INPUTS),$(LAYOUT_VERSION))
$(HANDOFF)/lib/mte_top_%.lib $(HANDOFF_WORK)/mte_top/nominal_%.lib &: $(HANDOFF_WORK)/mte_top/model.sum
	@mkdir -p $(@D)
	$(call run,$(HANDOFF_WORK)/mte_top/model_$*.log, \
	    HANDOFF_LEVEL=mte_top HANDOFF_DB=$(TOP_FINAL_DB) CORNER=$* CELL_LIB=$(call CORNER_LIB,$*) \
	    HANDOFF_SDC=$(HANDOFF_WORK)/mte_top/model.sdc HANDOFF_SPEF=$(HANDOFF)/spef/mte_top_$*.spef \
	    HANDOFF_DERATES=$(HANDOFF_WORK)/mte_top/derates.sdc HANDOFF_NOMINAL=$(HANDOFF_WORK)/mte_top/nominal_$*.lib \
	    HANDOFF_LIB=$(HANDOFF)/lib/mte_top_$*.lib $(call top_handoff_libs,$*) $(LAYOUT) flow/common/handoff_model.tcl)

# GDS, with the lane's own from the hand-off
$(HANDOFF_WORK)/mte_top/stream.sum: $(TOP_HANDOFF_GDS_INPUTS) FORCE
	$(call stamp,$(TOP_HANDOFF_GDS_INPUTS),)
$(HANDOFF)/gds/mte_top.gds: $(HANDOFF_WORK)/mte_top/stream.sum
	@mkdir -p $(@D)
	$(call run,$(HANDOFF_WORK)/mte_top/stream.log, \
	    $(STREAM) -rd routed=$(HANDOFF_WORK)/mte_top.def -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_LEFS)" \
	    -rd gds="$(CELL_GDS) $(SRAM_GDS) $(HANDOFF)/gds/mte_lane.gds" -rd vias=mte_top_ -rd out=$@)

# --------------------------------------------------------------------------
# Read-back and manifest
# --------------------------------------------------------------------------

# $(call read_back,LEVEL,MODE,CORNER,LIBS,SPEF,SDC): the timer reads one
# level's hand-off netlist, parasitics and constraints
read_back = READBACK_LEVEL=$(1) READBACK_MODE=$(2) READBACK_CORNER=$(3) READBACK_LIBS="$(4)" \
            READBACK_NETLIST=$(HANDOFF)/netlist/$(1).v READBACK_SPEF=$(5) READBACK_SDC=$(6) \
            $(LAYOUT) scripts/handoff/read_back.tcl

# Liberty of each level at the corner of the shell loop
READBACK_LIBS_mte_lane = $(call CORNER_LIB,$$corner)
READBACK_LIBS_mte_top  = $(call CORNER_LIB,$$corner) $(SRAM_LIB) $(HANDOFF)/lib/mte_lane_$$corner.lib

HANDOFF_REVISION = $(shell git describe --always --dirty 2>/dev/null || echo unknown)

# $(call model_check,LEVEL,CORNER,MODEL,OUT): the level's timing model MODEL
# and its hand-off netlist with parasitics are timed from the same
# constraints, and no check at a pin may be more optimistic through the
# model than flat. The tolerance covers the rounding of the model's tables
# (0.01 ps) and of the slacks written (0.01 ps).
MODEL_TOLERANCE  = 0.0001
MODEL_FLAT_LIBS_mte_lane  = $(call CORNER_LIB,$(1))
MODEL_FLAT_LIBS_mte_top   = $(call CORNER_LIB,$(1)) $(SRAM_LIB) $(HANDOFF)/lib/mte_lane_$(1).lib
MODEL_MODEL_LIBS_mte_lane = $(call CORNER_LIB,$(1))
MODEL_MODEL_LIBS_mte_top  = $(call CORNER_LIB,$(1)) $(SRAM_LIB)
model_check = mkdir -p $(4) && \
    python3 scripts/handoff/model_check_inputs.py $(1) $(HANDOFF)/netlist/$(1).v $(HANDOFF)/sdc/$(1).func.sdc $(4) && \
    MODEL_VIEW=flat MODEL_LIBS="$(call MODEL_FLAT_LIBS_$(1),$(2))" MODEL_NETLIST=$(HANDOFF)/netlist/$(1).v \
    MODEL_TOP=$(1) MODEL_SPEF=$(HANDOFF)/spef/$(1)_$(2).spef MODEL_SDC=$(4)/check.sdc \
    MODEL_PORTS=$(4)/ports.tsv MODEL_OUT=$(4)/flat_$(2).tsv $(LAYOUT) scripts/handoff/model_slacks.tcl && \
    MODEL_VIEW=model MODEL_LIBS="$(call MODEL_MODEL_LIBS_$(1),$(2)) $(3)" MODEL_NETLIST=$(4)/wrapper.v \
    MODEL_TOP=$(1)_model MODEL_SDC=$(4)/check.sdc \
    MODEL_PORTS=$(4)/ports.tsv MODEL_OUT=$(4)/model_$(2).tsv $(LAYOUT) scripts/handoff/model_slacks.tcl && \
    python3 scripts/handoff/model_compare.py "$(1) $(2)" $(4)/flat_$(2).tsv $(4)/model_$(2).tsv \
        $(MODEL_TOLERANCE) $(4)/table_$(2).txt
MODEL_CHECK_OUT = $(HANDOFF_WORK)/model_check

handoff-views: $(HANDOFF_FILES)

# Each level is read back in every mode at every corner, and its timing
# model is checked against flat timing at every corner. All sessions run,
# and the manifest is written only when every one passes, each abstract
# gives every antenna area once, and the lane's abstract is the very file
# that the top's layout and sign-off read.
handoff: handoff-views $(SRAM_LIB)
	@rm -f $(HANDOFF)/MANIFEST.txt
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	    for mode in $(HANDOFF_MODES); do \
	        for corner in $(CORNERS); do \
	            log=$(HANDOFF_WORK)/$$level/read_back_$${mode}_$$corner.log; \
	            if [ $$level = mte_lane ]; then libs="$(READBACK_LIBS_mte_lane)"; else libs="$(READBACK_LIBS_mte_top)"; fi; \
	            spef=$(HANDOFF)/spef/$${level}_$$corner.spef; \
	            sdc=$(HANDOFF)/sdc/$$level.$$mode.sdc; \
	            $(call read_back,$$level,$$mode,$$corner,$$libs,$$spef,$$sdc) > $$log 2>&1 || status=1; \
	            grep -hE '^handoff .*(PASS|FAIL)' $$log || { echo "$$log: no verdict"; status=1; }; \
	        done; \
	    done; \
	done; \
	for corner in $(CORNERS); do \
	    log=$(MODEL_CHECK_OUT)/mte_lane_$$corner.log; mkdir -p $(MODEL_CHECK_OUT); \
	    { $(call model_check,mte_lane,$$corner,$(HANDOFF)/lib/mte_lane_$$corner.lib,$(MODEL_CHECK_OUT)/mte_lane); } \
	        > $$log 2>&1 || status=1; \
	    grep -hE '^model check .*(PASS|FAIL)' $$log || { echo "$$log: no verdict"; status=1; }; \
	    log=$(MODEL_CHECK_OUT)/mte_top_$$corner.log; \
	    { $(call model_check,mte_top,$$corner,$(HANDOFF)/lib/mte_top_$$corner.lib,$(MODEL_CHECK_OUT)/mte_top); } \
	        > $$log 2>&1 || status=1; \
	    grep -hE '^model check .*(PASS|FAIL)' $$log || { echo "$$log: no verdict"; status=1; }; \
	done; \
	exit $$status
	python3 scripts/handoff/lef_antenna.py $(HANDOFF)/lef/mte_lane.lef
	python3 scripts/handoff/lef_antenna.py $(HANDOFF)/lef/mte_top.lef
	cmp $(HANDOFF)/lef/mte_lane.lef $(LANE_LEF)
	tclsh scripts/handoff/manifest.tcl $(HANDOFF) "$(HANDOFF_REVISION)" $(LANE_FINAL_DB) $(TOP_FINAL_DB) -- \
	    $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

# --------------------------------------------------------------------------
# Read-back on bad input
# --------------------------------------------------------------------------

# The case file names a level, a corner and a net, whose parasitics are
# taken out of that hand-off file. The read-back must then stop and name
# the net. The committed constraints, which source a helper, must also be
# refused, and so must an abstract that gives a pin's gate area twice, and
# the top's model at ff as written at nominal delays, whose checks lack the
# top's variation.
HANDOFF_BAD_CASE   = tests/cases/handoff/dropped_net.txt
HANDOFF_BAD_OUT    = $(HANDOFF_WORK)/bad
HANDOFF_BAD_LEVEL  = $(word 1,$(file < $(HANDOFF_BAD_CASE)))
HANDOFF_BAD_CORNER = $(word 2,$(file < $(HANDOFF_BAD_CASE)))
HANDOFF_BAD_NET    = $(word 3,$(file < $(HANDOFF_BAD_CASE)))
HANDOFF_BAD_SPEF   = $(HANDOFF)/spef/$(HANDOFF_BAD_LEVEL)_$(HANDOFF_BAD_CORNER).spef

handoff-bad: handoff-views $(SRAM_LIB) $(HANDOFF_BAD_CASE) $(HANDOFF_WORK)/mte_top/nominal_ff_n40C_1v95.lib
	@mkdir -p $(HANDOFF_BAD_OUT)
	awk -v net='$(HANDOFF_BAD_NET)' '$$2 == net && mapped == "" { mapped = $$1 } \
	    $$1 == "*D_NET" && ($$2 == mapped || $$2 == net) { skip = 1 } \
	    !skip { print } \
	    skip && $$1 == "*END" { skip = 0 }' $(HANDOFF_BAD_SPEF) > $(HANDOFF_BAD_OUT)/dropped_net.spef
	test $$(grep -c '^\*D_NET' $(HANDOFF_BAD_OUT)/dropped_net.spef) -eq $$(( $$(grep -c '^\*D_NET' $(HANDOFF_BAD_SPEF)) - 1 ))
	corner=$(HANDOFF_BAD_CORNER) && \
	spef=$(HANDOFF_BAD_OUT)/dropped_net.spef && \
	sdc=$(HANDOFF)/sdc/$(HANDOFF_BAD_LEVEL).func.sdc && \
	! $(call read_back,$(HANDOFF_BAD_LEVEL),func,$$corner,$(READBACK_LIBS_$(HANDOFF_BAD_LEVEL)),$$spef,$$sdc) \
	    > $(HANDOFF_BAD_OUT)/dropped_net.log 2>&1
	$(call expect_failure,$(HANDOFF_BAD_OUT)/dropped_net.log,FAIL. 1 driven nets have no parasitics: $(HANDOFF_BAD_NET) )
	corner=ss_100C_1v60 && \
	spef=$(HANDOFF)/spef/mte_lane_$$corner.spef && \
	! $(call read_back,mte_lane,func,$$corner,$(READBACK_LIBS_mte_lane),$$spef,constraints/mte_lane.func.sdc) \
	    > $(HANDOFF_BAD_OUT)/committed_sdc.log 2>&1
	$(call expect_failure,$(HANDOFF_BAD_OUT)/committed_sdc.log,FAIL. .*does not stand alone)
	! python3 scripts/handoff/lef_antenna.py tests/cases/handoff/doubled_antenna.lef \
	    > $(HANDOFF_BAD_OUT)/doubled_antenna.log 2>&1
	$(call expect_failure,$(HANDOFF_BAD_OUT)/doubled_antenna.log,FAIL .*repeated antenna entries)
	! { $(call model_check,mte_top,ff_n40C_1v95,$(HANDOFF_WORK)/mte_top/nominal_ff_n40C_1v95.lib,$(HANDOFF_BAD_OUT)/model); } \
	    > $(HANDOFF_BAD_OUT)/nominal_model.log 2>&1
	$(call expect_failure,$(HANDOFF_BAD_OUT)/nominal_model.log,FAIL, [0-9]+ of [0-9]+ checks are more optimistic through the model)

# --------------------------------------------------------------------------
# Model check record
# --------------------------------------------------------------------------

# The shifts that each model's checks carry and the model check's table of
# each level and corner, from the last make handoff, into runs/
.PHONY: model-records
model-records:
	@{ echo "# Generated by 'make model-records' (handoff.mk) from the last make handoff:"; \
	   echo "# the timing models' shifts for variation and the model check's tables (ns)"; \
	   for level in $(HANDOFF_LEVELS); do for corner in $(CORNERS); do \
	       echo; echo "== $$level $$corner"; \
	       grep -h 'shifts from' $(HANDOFF_WORK)/$$level/model_$$corner.log || exit 1; \
	       cat $(MODEL_CHECK_OUT)/$$level/table_$$corner.txt || exit 1; \
	       grep -h '^model check .*PASS' $(MODEL_CHECK_OUT)/$${level}_$$corner.log || exit 1; \
	   done; done; } > runs/model_check.txt

# --------------------------------------------------------------------------
# Pin tables
# --------------------------------------------------------------------------

# The top's table comes from its routed layout, the lane's from the
# abstract that the top reads, with the port budgets of its sign-off
# configuration
pin-tables: $(HANDOFF_WORK)/mte_top.def $(HANDOFF)/lef/mte_lane.lef signoff/mte_lane.toml
	tclsh scripts/pin_table.tcl top $(HANDOFF_WORK)/mte_top.def doc/pins_top.rst
	tclsh scripts/pin_table.tcl lane $(HANDOFF)/lef/mte_lane.lef doc/pins_lane.rst signoff/mte_lane.toml
