// ============================================================================
// mte_sram_512x32.v : two-port 512 x 32 SRAM wrapper
// ============================================================================

module mte_sram_512x32 (
    input  wire        clk,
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

    // Read data leaves the macro after the falling edge and holds only until
    // the next rising edge, so every user registers it at that edge. A port-1
    // read of the word that port 0 writes on the same edge is undefined.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
