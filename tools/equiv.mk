# ==========================================================================
# equiv.mk : equivalence of the lane's layout netlist with its RTL
# ==========================================================================

# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real folder with its inputs one below
EQUIV_DIR   = build/equiv/mte_lane
EQUIV_WALL  = 900

.PHONY: ci-equiv ci-equiv-bad

$(EQUIV_DIR)/ref/ref.v: $(LANE_RTL) FORCE
	@mkdir -p $(@D)
	gatesyn ref --top mte_lane --lib $(SLOW_LIB) --remove-port scan_out -o $@ $(LANE_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# The scan outputs are taken off a copy of the netlist too: with scan_en
# held at 0 they show the last flop of each chain, which the RTL ties low
$(EQUIV_DIR)/net/net.v: build/mte_lane/placed.odb flow/common/write_netlist.tcl FORCE
	@mkdir -p $(@D)
	NETLIST_DB=build/mte_lane/placed.odb NETLIST_FILE=$(EQUIV_DIR)/net/layout.v $(LANE_MACROS) \
	    $(LAYOUT) flow/common/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	python3 scripts/remove_port.py scan_out $(EQUIV_DIR)/net/layout.v > $@

$(EQUIV_DIR)/job.yaml: FORCE
	@mkdir -p $(@D)
	@{ echo "input_paths:"; \
	   echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	   echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'mte_lane'"; \
	   echo "verilog_design2_top: 'mte_lane'"; \
	   echo "liberty_files: ['$(SLOW_LIB)']"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core']"; \
	   echo "constants: {scan_en: 0, scan_mode: 0}"; \
	   echo "hints: ['hints']"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: equiv.log"; } > $@

ci-equiv: $(EQUIV_DIR)/ref/ref.v $(EQUIV_DIR)/net/net.v $(EQUIV_DIR)/job.yaml
	rm -rf $(EQUIV_DIR)/hints && cp -r build/mte_lane/synth/stages $(EQUIV_DIR)/hints
	cd $$(readlink -f $(EQUIV_DIR)) && timeout $$(( $(EQUIV_WALL) + 120 )) eqcheck --config job.yaml

# The same job on a netlist with one NAND turned into a NOR must end with
# exit 1 (not equivalent); any other answer fails
EQUIV_BAD = build/equiv/mte_lane_bad

ci-equiv-bad: ci-equiv
	rm -rf $(EQUIV_BAD) && mkdir -p $(EQUIV_BAD)/net
	cp -r $(EQUIV_DIR)/ref $(EQUIV_DIR)/hints $(EQUIV_DIR)/job.yaml $(EQUIV_BAD)/
	python3 scripts/swap_first_cell.py sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 \
	    $(EQUIV_DIR)/net/net.v > $(EQUIV_BAD)/net/net.v
	cd $$(readlink -f $(EQUIV_BAD)) && { status=0; \
	    timeout $$(( $(EQUIV_WALL) + 120 )) eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	    tail -1 run.log; test $$status -eq 1; }
