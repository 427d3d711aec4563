// ============================================================================
// mte_sram_512x32.v : two-port 512 x 32 SRAM wrapper
// ============================================================================

module mte_sram_512x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        p0_en,
    input  wire        p0_we,
    input  wire [3:0]  p0_wmask,
    input  wire [8:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output wire [31:0] p0_rdata,
    input  wire        p1_en,
    input  wire [8:0]  p1_addr,
    output wire [31:0] p1_rdata
);

    // Port clocks
    // The macro draws its clock energy at every edge of a port's clock,
    // selected or not, so each port's clock runs only in the cycles that
    // select it, in the cycle after and in reset. A port keeps its word line
    // open while its clock is low after a select, until a rising edge finds
    // it deselected, and reset deselects it from power-up.
    reg  port0_after;
    reg  port1_after;
    wire port0_clk;
    wire port1_clk;

    always @(posedge clk) begin
        port0_after <= p0_en;
        port1_after <= p1_en;
    end

    mte_clock_gate u_port0_gate (
        .clk         (clk),
        .enable      (p0_en || port0_after || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (port0_clk)
    );

    mte_clock_gate u_port1_gate (
        .clk         (clk),
        .enable      (p1_en || port1_after || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (port1_clk)
    );

    // A port-1 read of the word that port 0 writes on the same edge is
    // undefined, so every user registers read data at the next rising edge
    // and bypasses such a read.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (port0_clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (port1_clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
