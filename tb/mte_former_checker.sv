// ==========================================================================
//  mte_former_checker.sv : buffer and queue rules inside the segment former
// ==========================================================================

module mte_former_checker (
  input logic       clk_core,
  input logic       rst_n,
  input logic       store,
  input logic       fill_buffer,
  input logic [1:0] closed,
  input logic       buffer_read,
  input logic       write_valid,
  input logic       write_buffer,
  input logic       oldest,
  input logic       rec_release,
  input logic       push,
  input logic       from_queue,
  input logic [1:0] queue_count
);

  // Off until the synchronized reset has been seen low at an edge, because
  // gate runs start from random register contents.
  bit reset_applied = 0;

  always @(posedge clk_core)
    if (rst_n === 1'b0)
      reset_applied <= 1;

  store_to_free_buffer: assert property (@(posedge clk_core) disable iff (!reset_applied || rst_n !== 1'b1)
    !(store && closed[fill_buffer]));

  no_read_while_writing: assert property (@(posedge clk_core) disable iff (!reset_applied || rst_n !== 1'b1)
    !(buffer_read && write_valid && write_buffer == oldest));

  release_of_closed: assert property (@(posedge clk_core) disable iff (!reset_applied || rst_n !== 1'b1)
    !(rec_release && !closed[oldest]));

  queue_room: assert property (@(posedge clk_core) disable iff (!reset_applied || rst_n !== 1'b1)
    !(push && !from_queue && queue_count == 2'd3));

endmodule
