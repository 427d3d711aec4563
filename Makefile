# ==========================================================================
# Makefile : synthesis and layout of mulgara-mte
# ==========================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Stages run one at a time, each with the thread count that tools.mk pins
.NOTPARALLEL:

include tools/tools.mk

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF     = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF     = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export CELL_LIB     = $(SLOW_LIB)

CORNERS    = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

CORNER_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
FAST_LIB   = $(call CORNER_LIB,ff_n40C_1v95)

# Extraction rules of each corner, as sign-off takes them
RCX_RULES_ss_100C_1v60 = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_tt_025C_1v80 = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RCX_RULES_ff_n40C_1v95 = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export RCX_SLOW_RULES  = $(RCX_RULES_ss_100C_1v60)
export RCX_FAST_RULES  = $(RCX_RULES_ff_n40C_1v95)

CELL_GDS   = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
STREAM_LYT = $(PLATFORM_DIR)/sky130hd.lyt

SRAM       = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF   = $(SRAM_VIEWS)/lef/$(SRAM).lef
SRAM_GDS   = $(SRAM_VIEWS)/gds/$(SRAM).gds

# The macro's Liberty limits address and mask slew to 0.04 ns, which no kit
# cell meets. The flow reads a copy without that limit, and the SDC sets one.
SRAM_LIB   = build/kit/$(SRAM)_TT_1p8V_25C.lib

# Probe and low-power cells are never used. Synthesis also leaves out flops
# with an enable, which have no plain scan twin, and scan flops, which come
# only from the swap after the floorplan.
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                        sky130_fd_sc_hd__lpflow_*
SYNTH_DONT_USE        = $(DONT_USE_CELLS) sky130_fd_sc_hd__edf* \
                        sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# Synthesis sizes every sum to the clock that it is given. Its late paths
# are timed 10% longer than the layout's 5% derate, so that carry networks
# leave room for the scan flops, the gated clock branches and the wires
# (specification, Synthesis for the grade).
export SYNTH_LATE_DERATE = 1.15

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

LANE_RTL = rtl/mte_clock_gate.v rtl/mte_edge_unit.v rtl/mte_lane_vertices.v rtl/mte_lane.v
LANE_SDC = constraints/mte_lane.func.sdc constraints/mte_lane.common.sdc

# The top reads the lane's RTL for its ports only
TOP_RTL  = rtl/mte_reset_sync.v rtl/mte_clock_gate.v rtl/mte_sram_512x32.v \
           rtl/mte_segment_former.v rtl/mte_dispatcher.v rtl/mte_hit_merge.v \
           rtl/mte_margin_ctrl.v rtl/mte_revision.v rtl/mte_regs.v rtl/mte_axi_slave.v rtl/mte_lane.v rtl/mte_top.v
TOP_SDC  = constraints/mte_top.func.sdc constraints/mte_top.common.sdc

FLOW_SETUP  = flow/common/setup.tcl
SCAN_FLOW   = flow/common/scan_twins.tcl flow/common/scan_swap.tcl
STITCH_FLOW = flow/common/clock_tree.tcl flow/common/scan_stitch.tcl
SPARE_FLOW  = flow/common/clock_tree.tcl flow/common/spares.tcl flow/common/spare_plan.tcl
TIMED_FLOW  = flow/common/ideal_clock.tcl flow/common/reports.tcl
TREE_FLOW   = flow/common/reports.tcl flow/common/clock_tree.tcl

# --------------------------------------------------------------------------
# Stage records
# --------------------------------------------------------------------------

# A stage's .sum file holds the checksums of its inputs and the tool's
# version. It is rewritten only when these change, so a stage runs again
# when the content of an input changes, whatever the file dates say.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,LOG,COMMAND): the tool's output goes to the log, its summary
# lines to the terminal
define run
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(basename $(1))): $(2)"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); exit 1; }
	@grep -h '^mte_' $(1) || true
endef

# Stages from the clock tree on read the fast corner's libraries too
LANE_MACROS = MACRO_LEFS="" MACRO_LIBS=""
LANE_BOUND  = $(LANE_MACROS) CELL_LIB=$(EM_SLOW_LIB)
LANE_TREE   = $(LANE_BOUND) FAST_LIBS="$(EM_FAST_LIB)" EM_BOUND_TABLE=$(EM_LIB_DIR)/bounds.tsv $(EM_EXTRACT)

LANE_LEF    = build/mte_lane/views/mte_lane.lef
LANE_LIBS   = $(foreach corner,$(CORNERS),build/mte_lane/views/mte_lane_$(corner).lib)

# The top's layout stages read the lane's models as written at nominal
# delays, on which the top of release 1.7 was laid out, so that the build
# still gives its masks. The top's sign-off, its checks and the hand-off read
# the models whose checks carry the lane's variation (LANE_LIBS). A new
# layout of the top should read those too.
LANE_LAYOUT_LIB_ss_100C_1v60 = build/mte_lane/views/nominal/mte_lane_ss_100C_1v60.lib
LANE_LAYOUT_LIB_ff_n40C_1v95 = build/mte_lane/views/nominal/mte_lane_ff_n40C_1v95.lib

# The top reads a copy of the SRAM abstract with antenna values, and the
# lane abstract as written, which gives its pins' own antenna areas
SRAM_ANTENNA_LEF = build/kit/$(SRAM).lef

TOP_LEFS      = $(SRAM_ANTENNA_LEF) $(LANE_LEF)
TOP_LIBS      = $(SRAM_LIB) $(LANE_LAYOUT_LIB_ss_100C_1v60)
TOP_FAST_LIBS = $(EM_FAST_LIB) $(SRAM_LIB) $(LANE_LAYOUT_LIB_ff_n40C_1v95)
TOP_MACROS    = MACRO_LEFS="$(TOP_LEFS)" MACRO_LIBS="$(TOP_LIBS)"
TOP_BOUND     = $(TOP_MACROS) CELL_LIB=$(EM_SLOW_LIB)
TOP_TREE      = $(TOP_BOUND) FAST_LIBS="$(TOP_FAST_LIBS)" EM_BOUND_TABLE=$(EM_LIB_DIR)/bounds.tsv $(EM_EXTRACT)

.PHONY: all lane lane-synth lane-floorplan lane-pdn lane-scan lane-stitch lane-spares lane-place lane-cts lane-route \
        lane-gds lane-views lane-picture \
        top top-synth top-floorplan top-pdn top-scan top-stitch top-spares top-place top-cts top-route top-gds \
        top-picture clean FORCE
FORCE:

all: lane top

lane: lane-picture lane-views lane-gds
top:  top-picture top-gds

# --------------------------------------------------------------------------
# Kit copies
# --------------------------------------------------------------------------

# Copies are cheap and made at every run. The stages that read them go by
# their content.
$(SRAM_LIB): $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib FORCE
	@mkdir -p $(@D)
	@sed -e '/max_transition *: *0.04 *;/d' $< > $@

# The SRAM's LEF carries no antenna values, so a long net into it could
# break the antenna rule unseen. The copy gives every input pin a gate area,
# which the antenna repair then protects.
ANTENNA_GATE = awk '{ print } /^ *DIRECTION +INPUT *;/ { print "    ANTENNAGATEAREA 0.06 ;" }'

$(SRAM_ANTENNA_LEF): $(SRAM_LEF) FORCE
	@mkdir -p $(@D)
	@$(ANTENNA_GATE) $< > $@

# The layout stages from placement repair on read copies of the cell
# libraries in which each output pin's max_capacitance is no more than the
# load that keeps its pin wire and via within a share of their EM limits
# (specification section 19.8), 0.7 of it. The repair on the routed
# database also counts couplings twice, as the EM check does
# (flow/common/eco.tcl). Synthesis, the views, sign-off and the EM check
# read the kit's own libraries.
EM_LIB_DIR  = build/kit/em
EM_SLOW_LIB = $(EM_LIB_DIR)/$(notdir $(SLOW_LIB))
EM_FAST_LIB = $(EM_LIB_DIR)/$(notdir $(FAST_LIB))
EM_BOUNDS   = flow/common/em_bounds.py scripts/em/em_check.py

# The repair on the routed database judges EM loads on OpenROAD's extraction,
# which sign-off uses
EM_EXTRACT  = EM_EXTRACT="openroad -threads $(LAYOUT_THREADS) -exit"

# $(call em_libs,FOLDER,CLOCK SHARE,DATA SHARE)
em_libs = mkdir -p $(1) && python3 flow/common/em_bounds.py --slews $(FAST_LIB) --clock-share $(2) --data-share $(3) \
              --out $(1) --table $(1)/bounds.tsv $(SLOW_LIB) $(FAST_LIB) > $(1).log || { cat $(1).log; exit 1; }

$(EM_SLOW_LIB) $(EM_FAST_LIB) &: $(EM_BOUNDS) $(SLOW_LIB) $(FAST_LIB) FORCE
	@$(call em_libs,$(EM_LIB_DIR),0.7,0.7)

# --------------------------------------------------------------------------
# mte_lane: synthesis
# --------------------------------------------------------------------------

LANE_SYNTH_INPUTS = $(LANE_RTL) $(LANE_SDC) tools/synth.tcl $(SLOW_LIB)

lane-synth: build/mte_lane/synth.v

build/mte_lane/synth.sum: $(LANE_SYNTH_INPUTS) FORCE
	$(call stamp,$(LANE_SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_SETTINGS))

build/mte_lane/synth.v: build/mte_lane/synth.sum
	$(call run,build/mte_lane/logs/synth.log, \
	    SYNTH_TOP=mte_lane SYNTH_FILES="$(LANE_RTL)" SYNTH_SDC=constraints/mte_lane.func.sdc \
	    SYNTH_BLACKBOXES="" SYNTH_NETLIST=$@ SYNTH_OUT=build/mte_lane/synth \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(LANE_MACROS) $(SYNTHESIZE))

# --------------------------------------------------------------------------
# mte_lane: layout through placement
# --------------------------------------------------------------------------

LANE_FLOORPLAN_INPUTS = flow/mte_lane/floorplan.tcl $(FLOW_SETUP) flow/common/scan_twins.tcl \
                        build/mte_lane/synth.v $(LANE_SDC) $(TECH_LEF) $(CELL_LEF)
LANE_PDN_INPUTS       = flow/mte_lane/pdn.tcl $(FLOW_SETUP) build/mte_lane/floorplan.odb
LANE_SCAN_INPUTS      = flow/mte_lane/scan.tcl $(FLOW_SETUP) $(SCAN_FLOW) build/mte_lane/pdn.odb
LANE_GLOBAL_INPUTS    = flow/mte_lane/global_place.tcl $(FLOW_SETUP) $(TIMED_FLOW) $(LANE_SDC) \
                        build/mte_lane/scan.odb $(SLOW_LIB)
LANE_STITCH_INPUTS    = flow/mte_lane/stitch.tcl $(FLOW_SETUP) $(STITCH_FLOW) \
                        build/mte_lane/global_place.odb
LANE_SPARE_INPUTS     = flow/mte_lane/spares.tcl $(FLOW_SETUP) $(SPARE_FLOW) build/mte_lane/placed.odb
LANE_REPAIR_INPUTS    = flow/mte_lane/repair.tcl $(FLOW_SETUP) $(TIMED_FLOW) $(LANE_SDC) \
                        build/mte_lane/stitch.odb $(EM_SLOW_LIB) $(EM_BOUNDS)
LANE_DETAIL_INPUTS    = flow/mte_lane/detail_place.tcl $(FLOW_SETUP) $(TIMED_FLOW) $(LANE_SDC) \
                        build/mte_lane/repair.odb $(EM_SLOW_LIB)

lane-floorplan: build/mte_lane/floorplan.odb
lane-pdn:       build/mte_lane/pdn.odb
lane-scan:      build/mte_lane/scan.odb
lane-stitch:    build/mte_lane/stitch.odb
lane-spares:    build/mte_lane/spares.odb
lane-place:     build/mte_lane/placed.odb

build/mte_lane/floorplan.sum: $(LANE_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(LANE_FLOORPLAN_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/floorplan.odb: build/mte_lane/floorplan.sum
	$(call run,build/mte_lane/logs/floorplan.log,$(LANE_MACROS) $(LAYOUT_STRICT) flow/mte_lane/floorplan.tcl)

build/mte_lane/pdn.sum: $(LANE_PDN_INPUTS) FORCE
	$(call stamp,$(LANE_PDN_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/pdn.odb: build/mte_lane/pdn.sum
	$(call run,build/mte_lane/logs/pdn.log,$(LANE_MACROS) $(LAYOUT) flow/mte_lane/pdn.tcl)

build/mte_lane/scan.sum: $(LANE_SCAN_INPUTS) FORCE
	$(call stamp,$(LANE_SCAN_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/scan.odb: build/mte_lane/scan.sum
	$(call run,build/mte_lane/logs/scan.log,$(LANE_MACROS) $(LAYOUT) flow/mte_lane/scan.tcl)

build/mte_lane/global_place.sum: $(LANE_GLOBAL_INPUTS) FORCE
	$(call stamp,$(LANE_GLOBAL_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/global_place.odb build/mte_lane/global_place.def &: build/mte_lane/global_place.sum
	$(call run,build/mte_lane/logs/global_place.log,$(LANE_MACROS) $(LAYOUT) flow/mte_lane/global_place.tcl)

build/mte_lane/stitch.sum: $(LANE_STITCH_INPUTS) FORCE
	$(call stamp,$(LANE_STITCH_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/stitch.odb build/mte_lane/scan_chains.txt &: build/mte_lane/stitch.sum
	$(call run,build/mte_lane/logs/stitch.log,$(LANE_MACROS) $(LAYOUT) flow/mte_lane/stitch.tcl)

build/mte_lane/spares.sum: $(LANE_SPARE_INPUTS) FORCE
	$(call stamp,$(LANE_SPARE_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/spares.odb build/mte_lane/spares.txt &: build/mte_lane/spares.sum
	$(call run,build/mte_lane/logs/spares.log,$(LANE_MACROS) $(LAYOUT) flow/mte_lane/spares.tcl)

build/mte_lane/repair.sum: $(LANE_REPAIR_INPUTS) FORCE
	$(call stamp,$(LANE_REPAIR_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/repair.odb: build/mte_lane/repair.sum
	$(call run,build/mte_lane/logs/repair.log,$(LANE_BOUND) $(LAYOUT) flow/mte_lane/repair.tcl)

build/mte_lane/detail_place.sum: $(LANE_DETAIL_INPUTS) FORCE
	$(call stamp,$(LANE_DETAIL_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/placed.odb build/mte_lane/placed.def &: build/mte_lane/detail_place.sum
	$(call run,build/mte_lane/logs/detail_place.log,$(LANE_BOUND) $(LAYOUT) flow/mte_lane/detail_place.tcl)

# --------------------------------------------------------------------------
# mte_lane: clock tree and routing
# --------------------------------------------------------------------------

LANE_CTS_INPUTS    = flow/mte_lane/cts.tcl $(FLOW_SETUP) $(TREE_FLOW) $(LANE_SDC) \
                     build/mte_lane/spares.odb $(EM_SLOW_LIB) $(EM_FAST_LIB)
LANE_GROUTE_INPUTS = flow/mte_lane/global_route.tcl $(FLOW_SETUP) $(TREE_FLOW) $(LANE_SDC) \
                     build/mte_lane/cts.odb $(EM_SLOW_LIB) $(EM_FAST_LIB)
LANE_DROUTE_INPUTS = flow/mte_lane/detail_route.tcl flow/common/decap.tcl $(FLOW_SETUP) $(TREE_FLOW) $(LANE_SDC) \
                     build/mte_lane/global_route.odb $(EM_SLOW_LIB) $(EM_FAST_LIB) $(RCX_SLOW_RULES)
LANE_ECO_INPUTS    = flow/common/eco.tcl flow/common/em_repair.tcl flow/common/em_extract.tcl flow/common/drv_repair.tcl flow/common/macro_pins.tcl $(FLOW_SETUP) $(TREE_FLOW) $(LANE_SDC) \
                     build/mte_lane/routed.odb $(EM_SLOW_LIB) $(EM_FAST_LIB) $(RCX_SLOW_RULES) $(RCX_FAST_RULES)

lane-cts:   build/mte_lane/cts.odb
lane-route: build/mte_lane/final.odb

build/mte_lane/cts.sum: $(LANE_CTS_INPUTS) FORCE
	$(call stamp,$(LANE_CTS_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/cts.odb: build/mte_lane/cts.sum
	$(call run,build/mte_lane/logs/cts.log,$(LANE_TREE) $(LAYOUT) flow/mte_lane/cts.tcl)

build/mte_lane/global_route.sum: $(LANE_GROUTE_INPUTS) FORCE
	$(call stamp,$(LANE_GROUTE_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/global_route.odb: build/mte_lane/global_route.sum
	$(call run,build/mte_lane/logs/global_route.log,$(LANE_TREE) $(LAYOUT) flow/mte_lane/global_route.tcl)

build/mte_lane/detail_route.sum: $(LANE_DROUTE_INPUTS) FORCE
	$(call stamp,$(LANE_DROUTE_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/routed.odb: build/mte_lane/detail_route.sum
	$(call run,build/mte_lane/logs/detail_route.log,$(LANE_TREE) $(LAYOUT) flow/mte_lane/detail_route.tcl)

# Repair on the extracted routes, with incremental routing, ahead of fill
build/mte_lane/eco.sum: $(LANE_ECO_INPUTS) FORCE
	$(call stamp,$(LANE_ECO_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/final.odb build/mte_lane/final.def build/mte_lane/final.v &: build/mte_lane/eco.sum
	$(call run,build/mte_lane/logs/eco.log,$(LANE_TREE) ECO_LEVEL=mte_lane ECO_TOP_LAYER=met4 ECO_SDC=constraints/mte_lane.func.sdc \
	    $(LAYOUT) flow/common/eco.tcl)

# --------------------------------------------------------------------------
# mte_lane: GDS
# --------------------------------------------------------------------------

# KLayout merges the routed DEF with the kit's cell layouts
STREAM = klayout -zz -r flow/common/stream.py -rd tech=$(STREAM_LYT)

LANE_STREAM_INPUTS = flow/common/stream.py build/mte_lane/final.def $(TECH_LEF) $(CELL_LEF) $(CELL_GDS)

lane-gds: build/mte_lane/final.gds

build/mte_lane/stream.sum: $(LANE_STREAM_INPUTS) FORCE
	$(call stamp,$(LANE_STREAM_INPUTS),)
build/mte_lane/final.gds: build/mte_lane/stream.sum
	$(call run,build/mte_lane/logs/stream.log, \
	    $(STREAM) -rd routed=build/mte_lane/final.def -rd lefs="$(TECH_LEF) $(CELL_LEF)" \
	    -rd gds="$(CELL_GDS)" -rd vias=mte_lane_ -rd out=$@)

# --------------------------------------------------------------------------
# mte_lane: views for the top
# --------------------------------------------------------------------------

# The timing models are written from copies of the constraints without port
# drivers, which a model would count into every arc, and without derates,
# which the top applies to the model's delay arcs. The top's derates leave
# the model's setup and hold checks alone, so each is then shifted by what
# the lane's own derates take from its slack (flow/common/model_variation.tcl).
# Each corner has a session of its own, so that no corner's delays leak
# into another's model.
lane-views: $(LANE_LEF) $(LANE_LIBS) $(LANE_SPEFS)

build/mte_lane/views/%.sdc: constraints/%.sdc FORCE
	@mkdir -p $(@D)
	@sed -e '/set_driving_cell/d' -e '/set_timing_derate/d' $< > $@

# The lane's derates, for the models' checks
build/mte_lane/views/mte_lane.derates.sdc: constraints/mte_lane.common.sdc FORCE
	@mkdir -p $(@D)
	@sed -n '/^set_timing_derate/p' $< > $@

LANE_VIEW_SDC = build/mte_lane/views/mte_lane.func.sdc build/mte_lane/views/mte_lane.common.sdc \
                build/mte_lane/views/mte_lane.derates.sdc
LANE_VIEW_INPUTS = flow/mte_lane/views.tcl flow/common/model_variation.tcl $(FLOW_SETUP) $(LANE_VIEW_SDC) \
                   build/mte_lane/final.odb $(foreach corner,$(CORNERS),$(RCX_RULES_$(corner)))
LANE_SPEFS = $(foreach corner,$(CORNERS),build/mte_lane/views/mte_lane_$(corner).spef)

build/mte_lane/views/timing.sum: $(LANE_VIEW_INPUTS) FORCE
	$(call stamp,$(LANE_VIEW_INPUTS),$(LAYOUT_VERSION))
build/mte_lane/views/mte_lane_%.lib build/mte_lane/views/nominal/mte_lane_%.lib \
build/mte_lane/views/mte_lane_%.spef &: build/mte_lane/views/timing.sum
	$(call run,build/mte_lane/logs/views_$*.log, \
	    CORNER=$* CELL_LIB=$(call CORNER_LIB,$*) RCX_RULES=$(RCX_RULES_$*) $(LANE_MACROS) \
	    $(LAYOUT) flow/mte_lane/views.tcl)

LANE_ABSTRACT_INPUTS = flow/mte_lane/abstract.tcl $(FLOW_SETUP) build/mte_lane/final.odb

build/mte_lane/views/abstract.sum: $(LANE_ABSTRACT_INPUTS) FORCE
	$(call stamp,$(LANE_ABSTRACT_INPUTS),$(LAYOUT_VERSION))
$(LANE_LEF): build/mte_lane/views/abstract.sum
	$(call run,build/mte_lane/logs/abstract.log,$(LANE_MACROS) $(LAYOUT) flow/mte_lane/abstract.tcl)

# --------------------------------------------------------------------------
# mte_top: synthesis
# --------------------------------------------------------------------------

TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLOW_LIB) $(SRAM_LIB)

top-synth: build/mte_top/synth.v

build/mte_top/synth.sum: $(TOP_SYNTH_INPUTS) FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_SETTINGS))

build/mte_top/synth.v: build/mte_top/synth.sum
	$(call run,build/mte_top/logs/synth.log, \
	    SYNTH_TOP=mte_top SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/mte_top.func.sdc \
	    SYNTH_BLACKBOXES="mte_lane" SYNTH_NETLIST=$@ SYNTH_OUT=build/mte_top/synth \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" MACRO_LEFS="$(SRAM_LEF)" MACRO_LIBS="$(SRAM_LIB)" $(SYNTHESIZE))

# --------------------------------------------------------------------------
# mte_top: layout through placement
# --------------------------------------------------------------------------

TOP_FLOORPLAN_INPUTS = flow/mte_top/floorplan.tcl $(FLOW_SETUP) build/mte_top/synth.v $(TOP_SDC) \
                       $(TECH_LEF) $(CELL_LEF) $(TOP_LEFS) $(TOP_LIBS)
TOP_PDN_INPUTS       = flow/mte_top/pdn.tcl $(FLOW_SETUP) build/mte_top/floorplan.odb
TOP_SCAN_INPUTS      = flow/mte_top/scan.tcl $(FLOW_SETUP) $(SCAN_FLOW) build/mte_top/pdn.odb
TOP_GLOBAL_INPUTS    = flow/mte_top/global_place.tcl $(FLOW_SETUP) $(TIMED_FLOW) $(TOP_SDC) \
                       build/mte_top/scan.odb $(SLOW_LIB) $(TOP_LIBS)
TOP_STITCH_INPUTS    = flow/mte_top/stitch.tcl $(FLOW_SETUP) $(STITCH_FLOW) \
                       build/mte_top/global_place.odb build/mte_lane/scan_chains.txt $(TOP_LEFS) $(TOP_LIBS)
TOP_SPARE_INPUTS     = flow/mte_top/spares.tcl $(FLOW_SETUP) $(SPARE_FLOW) \
                       build/mte_top/placed.odb $(TOP_LEFS) $(TOP_LIBS)
TOP_REPAIR_INPUTS    = flow/mte_top/repair.tcl $(FLOW_SETUP) $(TIMED_FLOW) $(TOP_SDC) \
                       build/mte_top/stitch.odb $(EM_SLOW_LIB) $(EM_BOUNDS) $(TOP_LIBS)
TOP_DETAIL_INPUTS    = flow/mte_top/detail_place.tcl $(FLOW_SETUP) $(TIMED_FLOW) $(TOP_SDC) \
                       build/mte_top/repair.odb $(EM_SLOW_LIB) $(TOP_LIBS)

top-floorplan: build/mte_top/floorplan.odb
top-pdn:       build/mte_top/pdn.odb
top-scan:      build/mte_top/scan.odb
top-stitch:    build/mte_top/stitch.odb
top-spares:    build/mte_top/spares.odb
top-place:     build/mte_top/placed.odb

build/mte_top/floorplan.sum: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS),$(LAYOUT_VERSION))
build/mte_top/floorplan.odb: build/mte_top/floorplan.sum
	$(call run,build/mte_top/logs/floorplan.log,$(TOP_MACROS) $(LAYOUT_STRICT) flow/mte_top/floorplan.tcl)

build/mte_top/pdn.sum: $(TOP_PDN_INPUTS) FORCE
	$(call stamp,$(TOP_PDN_INPUTS),$(LAYOUT_VERSION))
build/mte_top/pdn.odb: build/mte_top/pdn.sum
	$(call run,build/mte_top/logs/pdn.log,$(TOP_MACROS) $(LAYOUT) flow/mte_top/pdn.tcl)

build/mte_top/scan.sum: $(TOP_SCAN_INPUTS) FORCE
	$(call stamp,$(TOP_SCAN_INPUTS),$(LAYOUT_VERSION))
build/mte_top/scan.odb: build/mte_top/scan.sum
	$(call run,build/mte_top/logs/scan.log,$(TOP_MACROS) $(LAYOUT) flow/mte_top/scan.tcl)

build/mte_top/global_place.sum: $(TOP_GLOBAL_INPUTS) FORCE
	$(call stamp,$(TOP_GLOBAL_INPUTS),$(LAYOUT_VERSION))
build/mte_top/global_place.odb build/mte_top/global_place.def &: build/mte_top/global_place.sum
	$(call run,build/mte_top/logs/global_place.log,$(TOP_MACROS) $(LAYOUT) flow/mte_top/global_place.tcl)

build/mte_top/stitch.sum: $(TOP_STITCH_INPUTS) FORCE
	$(call stamp,$(TOP_STITCH_INPUTS),$(LAYOUT_VERSION))
build/mte_top/stitch.odb build/mte_top/scan_chains.txt &: build/mte_top/stitch.sum
	$(call run,build/mte_top/logs/stitch.log,$(TOP_MACROS) $(LAYOUT) flow/mte_top/stitch.tcl)

build/mte_top/spares.sum: $(TOP_SPARE_INPUTS) FORCE
	$(call stamp,$(TOP_SPARE_INPUTS),$(LAYOUT_VERSION))
build/mte_top/spares.odb build/mte_top/spares.txt &: build/mte_top/spares.sum
	$(call run,build/mte_top/logs/spares.log,$(TOP_MACROS) $(LAYOUT) flow/mte_top/spares.tcl)

build/mte_top/repair.sum: $(TOP_REPAIR_INPUTS) FORCE
	$(call stamp,$(TOP_REPAIR_INPUTS),$(LAYOUT_VERSION))
build/mte_top/repair.odb: build/mte_top/repair.sum
	$(call run,build/mte_top/logs/repair.log,$(TOP_BOUND) $(LAYOUT) flow/mte_top/repair.tcl)

build/mte_top/detail_place.sum: $(TOP_DETAIL_INPUTS) FORCE
	$(call stamp,$(TOP_DETAIL_INPUTS),$(LAYOUT_VERSION))
build/mte_top/placed.odb build/mte_top/placed.def &: build/mte_top/detail_place.sum
	$(call run,build/mte_top/logs/detail_place.log,$(TOP_BOUND) $(LAYOUT) flow/mte_top/detail_place.tcl)

# --------------------------------------------------------------------------
# mte_top: clock trunks and routing
# --------------------------------------------------------------------------

TOP_CTS_INPUTS    = flow/mte_top/cts.tcl $(FLOW_SETUP) $(TREE_FLOW) $(TOP_SDC) \
                    build/mte_top/spares.odb $(EM_SLOW_LIB) $(TOP_LIBS) $(TOP_FAST_LIBS)
TOP_GROUTE_INPUTS = flow/mte_top/global_route.tcl flow/common/macro_pins.tcl $(FLOW_SETUP) $(TREE_FLOW) $(TOP_SDC) \
                    build/mte_top/cts.odb $(EM_SLOW_LIB) $(TOP_LIBS) $(TOP_FAST_LIBS)
TOP_DROUTE_INPUTS = flow/mte_top/detail_route.tcl flow/common/decap.tcl $(FLOW_SETUP) $(TREE_FLOW) $(TOP_SDC) \
                    build/mte_top/global_route.odb $(EM_SLOW_LIB) $(TOP_LIBS) $(TOP_FAST_LIBS) $(RCX_SLOW_RULES)
TOP_ECO_INPUTS    = flow/common/eco.tcl flow/common/em_repair.tcl flow/common/em_extract.tcl flow/common/drv_repair.tcl flow/common/macro_pins.tcl flow/mte_top/lane_budgets.tcl $(FLOW_SETUP) $(TREE_FLOW) $(TOP_SDC) \
                     build/mte_top/routed.odb $(EM_SLOW_LIB) $(TOP_LIBS) $(TOP_FAST_LIBS) $(RCX_SLOW_RULES) $(RCX_FAST_RULES)

top-cts:   build/mte_top/cts.odb
top-route: build/mte_top/final.odb

build/mte_top/cts.sum: $(TOP_CTS_INPUTS) FORCE
	$(call stamp,$(TOP_CTS_INPUTS),$(LAYOUT_VERSION))
build/mte_top/cts.odb: build/mte_top/cts.sum
	$(call run,build/mte_top/logs/cts.log,$(TOP_TREE) $(LAYOUT) flow/mte_top/cts.tcl)

build/mte_top/global_route.sum: $(TOP_GROUTE_INPUTS) FORCE
	$(call stamp,$(TOP_GROUTE_INPUTS),$(LAYOUT_VERSION))
build/mte_top/global_route.odb: build/mte_top/global_route.sum
	$(call run,build/mte_top/logs/global_route.log,$(TOP_TREE) $(LAYOUT) flow/mte_top/global_route.tcl)

build/mte_top/detail_route.sum: $(TOP_DROUTE_INPUTS) FORCE
	$(call stamp,$(TOP_DROUTE_INPUTS),$(LAYOUT_VERSION))
build/mte_top/routed.odb: build/mte_top/detail_route.sum
	$(call run,build/mte_top/logs/detail_route.log,$(TOP_TREE) $(LAYOUT) flow/mte_top/detail_route.tcl)

# Repair on the extracted routes, with incremental routing, ahead of fill
build/mte_top/eco.sum: $(TOP_ECO_INPUTS) FORCE
	$(call stamp,$(TOP_ECO_INPUTS),$(LAYOUT_VERSION))
build/mte_top/final.odb build/mte_top/final.def build/mte_top/final.v &: build/mte_top/eco.sum
	$(call run,build/mte_top/logs/eco.log,$(TOP_TREE) ECO_LEVEL=mte_top ECO_TOP_LAYER=met5 ECO_SDC=constraints/mte_top.func.sdc \
	    $(LAYOUT) flow/common/eco.tcl)

# --------------------------------------------------------------------------
# mte_top: GDS
# --------------------------------------------------------------------------

# The lane's GDS comes after the kit's cells, and its copies of them are the
# same. Vias of each level carry the level's name.
TOP_STREAM_INPUTS = flow/common/stream.py build/mte_top/final.def $(TECH_LEF) $(CELL_LEF) $(TOP_LEFS) \
                    $(CELL_GDS) $(SRAM_GDS) build/mte_lane/final.gds

top-gds: build/mte_top/final.gds

build/mte_top/stream.sum: $(TOP_STREAM_INPUTS) FORCE
	$(call stamp,$(TOP_STREAM_INPUTS),)
build/mte_top/final.gds: build/mte_top/stream.sum
	$(call run,build/mte_top/logs/stream.log, \
	    $(STREAM) -rd routed=build/mte_top/final.def -rd lefs="$(TECH_LEF) $(CELL_LEF) $(TOP_LEFS)" \
	    -rd gds="$(CELL_GDS) $(SRAM_GDS) build/mte_lane/final.gds" -rd vias=mte_top_ -rd out=$@)

# Releases, and the stages of a metal-only change on a release
include release.mk
include eco.mk

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

# Each picture is scaled to 800 pixels and 32 colors, which keeps it small
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(PICTURE_THREADS) -exit flow/common/picture.tcl

lane-picture: runs/mte_lane_place.png
top-picture:  runs/mte_top_place.png

build/mte_lane/picture.sum: build/mte_lane/placed.def flow/common/picture.tcl FORCE
	$(call stamp,build/mte_lane/placed.def flow/common/picture.tcl,)
runs/mte_lane_place.png: build/mte_lane/picture.sum
	$(call run,build/mte_lane/logs/picture.log, \
	    PICTURE_DEF=build/mte_lane/placed.def PICTURE_FILE=build/mte_lane/place.png $(LANE_MACROS) $(PICTURE))
	convert -limit thread $(PICTURE_THREADS) build/mte_lane/place.png -resize 800x -colors 32 PNG8:$@

build/mte_top/picture.sum: build/mte_top/placed.def flow/common/picture.tcl FORCE
	$(call stamp,build/mte_top/placed.def flow/common/picture.tcl,)
runs/mte_top_place.png: build/mte_top/picture.sum
	$(call run,build/mte_top/logs/picture.log, \
	    PICTURE_DEF=build/mte_top/placed.def PICTURE_FILE=build/mte_top/place.png $(TOP_MACROS) $(PICTURE))
	convert -limit thread $(PICTURE_THREADS) build/mte_top/place.png -resize 800x -colors 32 PNG8:$@

# --------------------------------------------------------------------------
# Housekeeping
# --------------------------------------------------------------------------

clean:
	rm -rf build/kit build/mte_lane build/mte_top

# Own checks beside the sign-off command
include signoff.mk
include grade.mk
include power.mk
include em.mk

# --------------------------------------------------------------------------
# Sign-off and hand-off
# --------------------------------------------------------------------------

SIGNOFF_THREADS = 8

# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv.
# A release run, SIGNOFF_FLAGS=--release, applies the release bars and
# compares its figures with that record.
SIGNOFF_FLAGS   =

.PHONY: signoff signoff-lane signoff-top

# The lane is signed off whole before the top, which reads its result. The
# own checks then run, with the timing at the 90 MHz grade, and each must
# also reject its bad input.
signoff: supply-feeds signoff-lane signoff-top checks checks-bad grade-90 grade-90-bad supply-feeds-bad

signoff-lane: lane-gds lane-views
	signoff run signoff/mte_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/mte_lane

signoff-top: top-gds signoff-lane
	signoff run signoff/mte_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/mte_top

# --------------------------------------------------------------------------
# Supply feed points
# --------------------------------------------------------------------------

# The IR checks' feed points follow the layouts of both levels. The target
# writes them afresh and fails if the sign-off configurations hold others.
.PHONY: supply-feeds supply-feeds-bad
FEEDS_TOP  = signoff/mte_top.toml
FEEDS_LANE = signoff/mte_lane.toml

# The lanes' feed points are found at u_lane0, wherever the floorplan puts it
supply-feeds: build/mte_top/final.def build/mte_lane/final.def
	python3 scripts/supply_feeds.py build/mte_top/final.def build/mte_lane/final.def \
	    --lane u_lane0 > build/supply_feeds.txt
	sed -n 2,3p build/supply_feeds.txt | cmp -s - <(grep '^sources\.' $(FEEDS_TOP)) || \
	    { echo "$(FEEDS_TOP): feed points differ from build/supply_feeds.txt"; exit 1; }
	sed -n 5,6p build/supply_feeds.txt | cmp -s - <(grep '^sources\.' $(FEEDS_LANE)) || \
	    { echo "$(FEEDS_LANE): feed points differ from build/supply_feeds.txt"; exit 1; }
	@echo "supply feeds: both configurations match the layouts"

# A lane feed point moved by one strap pitch must be found
supply-feeds-bad: build/mte_top/final.def build/mte_lane/final.def
	sed -e '/^sources\.vccd1/s/557\.06/511.06/' signoff/mte_lane.toml > build/feeds_bad.toml
	! $(MAKE) --no-print-directory FEEDS_LANE=build/feeds_bad.toml supply-feeds > build/feeds_bad.log 2>&1
	grep "feeds_bad.toml: feed points differ" build/feeds_bad.log

include handoff.mk

# --------------------------------------------------------------------------
# Formal proofs
# --------------------------------------------------------------------------

include formal.mk

# --------------------------------------------------------------------------
# Pictures of the routed levels
# --------------------------------------------------------------------------

.PHONY: route-pictures
route-pictures: runs/mte_lane_route.png runs/mte_top_route.png runs/mte_top_sram_pins.png \
                runs/mte_lane_spares.png runs/mte_top_spares.png

build/mte_lane/route_picture.sum: build/mte_lane/final.def flow/common/picture.tcl FORCE
	$(call stamp,build/mte_lane/final.def flow/common/picture.tcl,)
runs/mte_lane_route.png: build/mte_lane/route_picture.sum
	$(call run,build/mte_lane/logs/route_picture.log, \
	    PICTURE_DEF=build/mte_lane/final.def PICTURE_FILE=build/mte_lane/route.png $(LANE_MACROS) $(PICTURE))
	convert -limit thread $(PICTURE_THREADS) build/mte_lane/route.png -resize 800x -colors 32 PNG8:$@

# The router's wiring at the SRAMs' pins: the first counter gap, with
# u_cnt0's east and u_cnt1's west edge, u_cnt1's north and south edges and
# u_sbuf1's north edge
PIN_ACCESS_AREA = 860 440 1320 1000

build/mte_top/pin_picture.sum: build/mte_top/final.def flow/common/picture.tcl FORCE
	$(call stamp,build/mte_top/final.def flow/common/picture.tcl,$(PIN_ACCESS_AREA))
runs/mte_top_sram_pins.png: build/mte_top/pin_picture.sum
	$(call run,build/mte_top/logs/pin_picture.log, \
	    PICTURE_DEF=build/mte_top/final.def PICTURE_FILE=build/mte_top/sram_pins.png \
	    PICTURE_AREA="$(PIN_ACCESS_AREA)" $(TOP_MACROS) $(PICTURE))
	convert -limit thread $(PICTURE_THREADS) build/mte_top/sram_pins.png -resize 800x -colors 32 PNG8:$@

# Spare clusters (red) and revision tie cells (blue) over the placed cells:
# the whole lane, and the top's AXI slave and register block in the
# south-east with the column east of u_cnt2
SPARE_PICTURE      = python3 scripts/spare_picture.py
TOP_REGISTER_AREA  = 1480 20 2100 640

build/mte_lane/spare_picture.sum: build/mte_lane/final.def scripts/spare_picture.py $(CELL_LEF) FORCE
	$(call stamp,build/mte_lane/final.def scripts/spare_picture.py $(CELL_LEF),)
runs/mte_lane_spares.png: build/mte_lane/spare_picture.sum
	$(SPARE_PICTURE) build/mte_lane/final.def build/mte_lane/spares.ppm 800 -- $(CELL_LEF)
	convert build/mte_lane/spares.ppm -colors 32 PNG8:$@

build/mte_top/spare_picture.sum: build/mte_top/final.def scripts/spare_picture.py $(CELL_LEF) $(TOP_LEFS) FORCE
	$(call stamp,build/mte_top/final.def scripts/spare_picture.py $(CELL_LEF) $(TOP_LEFS),$(TOP_REGISTER_AREA))
runs/mte_top_spares.png: build/mte_top/spare_picture.sum
	$(SPARE_PICTURE) build/mte_top/final.def build/mte_top/spares.ppm 800 $(TOP_REGISTER_AREA) -- $(CELL_LEF) $(TOP_LEFS)
	convert build/mte_top/spares.ppm -colors 32 PNG8:$@

build/mte_top/route_picture.sum: build/mte_top/final.def flow/common/picture.tcl FORCE
	$(call stamp,build/mte_top/final.def flow/common/picture.tcl,)
runs/mte_top_route.png: build/mte_top/route_picture.sum
	$(call run,build/mte_top/logs/route_picture.log, \
	    PICTURE_DEF=build/mte_top/final.def PICTURE_FILE=build/mte_top/route.png $(TOP_MACROS) $(PICTURE))
	convert -limit thread $(PICTURE_THREADS) build/mte_top/route.png -resize 800x -colors 32 PNG8:$@
