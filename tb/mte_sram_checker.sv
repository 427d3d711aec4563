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
  int    bank;

  initial begin
    path = $sformatf("%m");
    buffer = is_buffer(path);
    bank = bank_of(path);
    counter = !buffer && bank >= 0 && bank < 3;
    if (buffer)
      buffers_bound++;
    if (counter)
      banks_bound++;
  end

  // Events count only once a lane has seen the core reset, since the
  // macros have no reset and start from random contents in gate runs.
  always @(posedge clk0) begin
    if (core_reset_seen && buffer) begin
      segment_overdue();
      if (csb0 === 1'b0 && web0 === 1'b1)
        buffer_read(int'(addr0));
    end
    if (core_reset_seen && counter) begin
      if (csb0 === 1'b0 && web0 === 1'b0)
        counter_write(bank, int'(addr0));
      write_overdue(bank);
    end
  end

  always @(posedge clk1) begin
    if (core_reset_seen && counter && csb1 === 1'b0)
      counter_read(bank, int'(addr1));
  end

endmodule
