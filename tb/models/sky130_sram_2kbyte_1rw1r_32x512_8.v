// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v : behavioural model of the SRAM macro
// ============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] memory [0:511];

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        select0;
    reg        write0;
    reg [3:0]  mask0;
    reg [8:0]  address0;
    reg [31:0] data0;
    reg        select1;
    reg [8:0]  address1;

    always @(posedge clk0) begin
        select0  <= !csb0;
        write0   <= !web0;
        mask0    <= wmask0;
        address0 <= addr0;
        data0    <= din0;
    end

    always @(posedge clk1) begin
        select1  <= !csb1;
        address1 <= addr1;
    end

    // ------------------------------------------------------------------------
    // Port 0: write or read at the falling edge
    // ------------------------------------------------------------------------

    wire [31:0] bit_mask = {{8{mask0[3]}}, {8{mask0[2]}}, {8{mask0[1]}}, {8{mask0[0]}}};
    wire        writing  = select0 && write0;

    always @(negedge clk0) begin
        if (writing) begin
            memory[address0] <= (memory[address0] & ~bit_mask) | (data0 & bit_mask);
        end
        if (select0 && !write0) begin
            dout0 <= memory[address0];
        end
    end

    // ------------------------------------------------------------------------
    // Port 1: read at the falling edge
    // ------------------------------------------------------------------------

    // A read of the word that port 0 writes on the same edge is undefined in
    // the macro. Return all X so that a missing bypass shows in simulation.
    always @(negedge clk1) begin
        if (select1) begin
            if (writing && address0 == address1) begin
                dout1 <= 32'bx;
            end else begin
                dout1 <= memory[address1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port events for the testbench
    // ------------------------------------------------------------------------

    // The testbench defines MTE_MACRO_EVENTS and compiles the reporter with
    // its packages. Other simulations of the netlists take the model alone.
`ifdef MTE_MACRO_EVENTS
    mte_sram_checker u_events (
        .clk0  (clk0),
        .csb0  (csb0),
        .web0  (web0),
        .addr0 (addr0),
        .clk1  (clk1),
        .csb1  (csb1),
        .addr1 (addr1)
    );
`endif

endmodule
