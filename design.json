{
  "top": "mte_top",
  "files": [
    "rtl/mte_reset_sync.v",
    "rtl/mte_clock_gate.v",
    "rtl/mte_sram_512x32.v",
    "rtl/mte_lane_vertices.v",
    "rtl/mte_edge_unit.v",
    "rtl/mte_lane.v",
    "rtl/mte_segment_former.v",
    "rtl/mte_dispatcher.v",
    "rtl/mte_hit_merge.v",
    "rtl/mte_margin_ctrl.v",
    "rtl/mte_revision.v",
    "rtl/mte_regs.v",
    "rtl/mte_axi_slave.v",
    "rtl/mte_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_axi",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mte_tb",
    "files": [
      "tb/mte_model_pkg.sv",
      "tb/mte_stimulus_pkg.sv",
      "tb/mte_check_pkg.sv",
      "tb/mte_sram_checker.sv",
      "tb/mte_bench_pkg.sv",
      "tb/mte_bench_if.sv",
      "tb/mte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": ["MTE_MACRO_EVENTS"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=geometry",
      "+test=counters",
      "+test=framing",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=closing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mte_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "mte_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mte_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_segment",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
