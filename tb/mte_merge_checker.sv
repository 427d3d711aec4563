// ==========================================================================
//  mte_merge_checker.sv : result and counter-port rules inside the hit merge
// ==========================================================================

module mte_merge_checker (
  input logic       clk_core,
  input logic       rst_n,
  input logic [3:0] lane_hit_valid,
  input logic       clear_busy,
  input logic [2:0] hit_read,
  input logic       rd_req,
  input logic [1:0] rd_bank
);

  // Off until the synchronized reset has been seen low at an edge, because
  // gate runs start from random register contents.
  bit reset_applied = 0;

  always @(posedge clk_core)
    if (rst_n === 1'b0)
      reset_applied <= 1;

  one_result: assert property (@(posedge clk_core) disable iff (!reset_applied || rst_n !== 1'b1)
    (lane_hit_valid & (lane_hit_valid - 4'd1)) == 4'd0);

  no_hit_in_clear: assert property (@(posedge clk_core) disable iff (!reset_applied || rst_n !== 1'b1)
    !(clear_busy && hit_read != 3'b000));

  read_bank_known: assert property (@(posedge clk_core) disable iff (!reset_applied || rst_n !== 1'b1)
    !(rd_req && rd_bank == 2'd3));

endmodule
