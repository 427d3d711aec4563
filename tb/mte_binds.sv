// ==========================================================================
//  mte_binds.sv : checkers bound to design modules
// ==========================================================================

// Netlists keep only the lane and macro modules. A bind to a module that a
// netlist lacks is skipped by Verilator and only warned of by the four-state
// simulator, so the former and hit merge checkers run on RTL alone. The SRAM
// model reports its own ports and needs no bind.

bind mte_lane mte_lane_checker u_lane_checker (
  .clk_core   (clk_core),
  .rst_n      (rst_n),
  .seg_valid  (seg_valid),
  .seg_bin    (seg_bin),
  .seg_count  (seg_count),
  .seg_ready  (seg_ready),
  .vtx_valid  (vtx_valid),
  .vtx_index  (vtx_index),
  .vtx_last   (vtx_last),
  .vtx_edges  (vtx_edges),
  .hit_valid  (hit_valid),
  .hit_region (hit_region),
  .hit_bin    (hit_bin),
  .hit_count  (hit_count)
);

bind mte_segment_former mte_former_checker u_former_checker (
  .clk_core     (clk_core),
  .rst_n        (rst_n),
  .store        (store),
  .fill_buffer  (fill_buffer),
  .closed       (closed),
  .buffer_read  (buffer_read),
  .write_valid  (write_valid),
  .write_buffer (write_buffer),
  .oldest       (oldest),
  .rec_release  (rec_release),
  .push         (push),
  .from_queue   (from_queue),
  .queue_count  (queue_count)
);

bind mte_hit_merge mte_merge_checker u_merge_checker (
  .clk_core       (clk_core),
  .rst_n          (rst_n),
  .lane_hit_valid (lane_hit_valid),
  .clear_busy     (clear_busy),
  .hit_read       (hit_read),
  .rd_req         (rd_req),
  .rd_bank        (rd_bank)
);
