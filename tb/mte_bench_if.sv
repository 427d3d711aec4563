// ==========================================================================
//  mte_bench_if.sv : pins of mte_top as the testbench sees them
// ==========================================================================

interface mte_bench_if (
  input logic clk_core,
  input logic clk_axi
);

  // resets
  logic        rst_core_n;
  logic        rst_axi_n;

  // sample stream
  logic        smp_valid;
  logic [31:0] smp_data;
  logic [11:0] smp_offset;
  logic        smp_ready;

  // AXI4-Lite
  logic        axi_awvalid;
  logic        axi_awready;
  logic [13:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [13:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // interrupt and scan
  logic        irq;
  logic [8:0]  scan_out;

endinterface
