`timescale 1ns/1ps

// ==========================================================================
//  mte_tb.sv : self-checking top-level testbench of mte_top
// ==========================================================================

module mte_tb;

  import mte_bench_pkg::*;

  logic     clk_core;
  logic     clk_axi;
  real      period_ns;
  realtime  half_period;
  mte_bench bench;

  mte_bench_if pins (
    .clk_core (clk_core),
    .clk_axi  (clk_axi)
  );

  // Scan inputs are tied to constants: Verilator does not settle this
  // design when scan_mode is driven through the bench interface.
  mte_top dut (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .rst_core_n  (pins.rst_core_n),
    .rst_axi_n   (pins.rst_axi_n),
    .smp_valid   (pins.smp_valid),
    .smp_data    (pins.smp_data),
    .smp_offset  (pins.smp_offset),
    .smp_ready   (pins.smp_ready),
    .axi_awvalid (pins.axi_awvalid),
    .axi_awready (pins.axi_awready),
    .axi_awaddr  (pins.axi_awaddr),
    .axi_awprot  (pins.axi_awprot),
    .axi_wvalid  (pins.axi_wvalid),
    .axi_wready  (pins.axi_wready),
    .axi_wdata   (pins.axi_wdata),
    .axi_wstrb   (pins.axi_wstrb),
    .axi_bvalid  (pins.axi_bvalid),
    .axi_bready  (pins.axi_bready),
    .axi_bresp   (pins.axi_bresp),
    .axi_arvalid (pins.axi_arvalid),
    .axi_arready (pins.axi_arready),
    .axi_araddr  (pins.axi_araddr),
    .axi_arprot  (pins.axi_arprot),
    .axi_rvalid  (pins.axi_rvalid),
    .axi_rready  (pins.axi_rready),
    .axi_rdata   (pins.axi_rdata),
    .axi_rresp   (pins.axi_rresp),
    .irq         (pins.irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (9'h000),
    .scan_out    (pins.scan_out)
  );

  // Both clocks come from one process so that their rising edges fall in
  // one time step, as the chip's clock unit delivers them.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 11.111;
    half_period = period_ns / 2.0;
    clk_core = 0;
    clk_axi = 0;
    forever begin
      #(half_period);
      clk_core = 1;
      clk_axi = 1;
      #(half_period);
      clk_core = 0;
      #(half_period);
      clk_core = 1;
      clk_axi = 0;
      #(half_period);
      clk_core = 0;
    end
  end

  // The lane checks' latency timers (mte_check_pkg) run at every rising
  // edge of clk_core
  always @(posedge clk_core)
    mte_check_pkg::core_edge();

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
