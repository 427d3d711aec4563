// ==========================================================================
//  mte_sram_checker.sv : SRAM macro port events for the latency checks
// ==========================================================================

module mte_sram_checker (
  input logic       clk0,
  input logic       csb0,
  input logic       web0,
  input logic [8:0] addr0,
  input logic       clk1,
  input logic       csb1,
  input logic [8:0] addr1
);

  import mte_check_pkg::*;

  string path;
  bit    buffer;
  bit    counter;
  int    unit;

  initial begin
    path = $sformatf("%m");
    buffer = is_buffer(path);
    unit = buffer ? buffer_of(path) : bank_of(path);
    counter = !buffer && unit >= 0 && unit < 3;
    if (buffer)
      buffers_bound++;
    if (counter)
      banks_bound++;
  end

  // Port events for the bench go out once the bench has seen the power-on
  // reset act, and those of the lane checks once a lane has, since the
  // macros have no reset and start from random pins in gate runs.
  always @(posedge clk0) begin
    if (buffer && csb0 === 1'b0 && web0 === 1'b1)
      port_event(BUFFER_READ, unit, int'(addr0));
    if (counter && csb0 === 1'b0 && web0 === 1'b0)
      port_event(COUNTER_WRITE, unit, int'(addr0));

    // The overdue timers run at every clk_core edge (mte_tb), not here,
    // since this clock rises only in the cycles that select the port
    if (core_reset_seen && buffer && csb0 === 1'b0 && web0 === 1'b1)
      buffer_read(int'(addr0));
    if (core_reset_seen && counter && csb0 === 1'b0 && web0 === 1'b0)
      counter_write(unit, int'(addr0));
  end

  always @(posedge clk1) begin
    if (counter && csb1 === 1'b0)
      port_event(COUNTER_READ, unit, int'(addr1));
  end

endmodule
