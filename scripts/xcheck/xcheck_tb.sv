`timescale 1ns/1ps

// ==========================================================================
// xcheck_tb.sv : control outputs known after reset, four states
// ==========================================================================

module xcheck_tb #(
    parameter int CORE_RESET_CYCLES = 16,
    parameter int AXI_RESET_CYCLES  = 16,
    parameter int CHECK_CYCLES      = 1000
);

    localparam real CORE_PERIOD = 11.111;
    localparam int  REPORTED    = 20;

    logic        clk_core;
    logic        clk_axi;
    logic        rst_core_n;
    logic        rst_axi_n;

    wire         smp_ready;
    wire         axi_awready;
    wire         axi_wready;
    wire         axi_bvalid;
    wire  [1:0]  axi_bresp;
    wire         axi_arready;
    wire         axi_rvalid;
    wire  [31:0] axi_rdata;
    wire  [1:0]  axi_rresp;
    wire         irq;
    wire  [8:0]  scan_out;

    // ----------------------------------------------------------------------
    // Design, with every input held idle
    // ----------------------------------------------------------------------

    mte_top dut (
        .clk_core    (clk_core),
        .clk_axi     (clk_axi),
        .rst_core_n  (rst_core_n),
        .rst_axi_n   (rst_axi_n),
        .smp_valid   (1'b0),
        .smp_data    (32'h0),
        .smp_offset  (12'h0),
        .smp_ready   (smp_ready),
        .axi_awvalid (1'b0),
        .axi_awready (axi_awready),
        .axi_awaddr  (14'h0),
        .axi_awprot  (3'h0),
        .axi_wvalid  (1'b0),
        .axi_wready  (axi_wready),
        .axi_wdata   (32'h0),
        .axi_wstrb   (4'h0),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (1'b1),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (1'b0),
        .axi_arready (axi_arready),
        .axi_araddr  (14'h0),
        .axi_arprot  (3'h0),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (1'b1),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .irq         (irq),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (9'h0),
        .scan_out    (scan_out)
    );

    // ----------------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------------

    // One process drives both, so that their rising edges share a time step
    initial begin
        clk_core = 1'b0;
        clk_axi  = 1'b0;
        forever begin
            #(CORE_PERIOD / 2) clk_core = 1'b1;
            clk_axi = ~clk_axi;
            #(CORE_PERIOD / 2) clk_core = 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Check
    // ----------------------------------------------------------------------

    int errors;

    task automatic check_output(string name, logic value, int cycle);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= REPORTED) begin
                $display("xcheck: %s is %b in cycle %0d", name, value, cycle);
            end
        end
    endtask

    // Resets are asserted from time 0 and released together at a falling
    // edge. A length of 0 leaves that reset released throughout.
    //
    // Both synchronizers pass an assertion within three edges of their own
    // clock, which is six clk_core cycles for clk_axi. Outputs are checked
    // from then on, inside the reset and for CHECK_CYCLES after it.
    localparam int SETTLE_CYCLES = 6;
    localparam int RESET_CYCLES  = CORE_RESET_CYCLES > AXI_RESET_CYCLES ? CORE_RESET_CYCLES : AXI_RESET_CYCLES;

    initial begin
        errors = 0;
        rst_core_n = CORE_RESET_CYCLES == 0;
        rst_axi_n  = AXI_RESET_CYCLES == 0;

        for (int cycle = 1; cycle <= RESET_CYCLES + CHECK_CYCLES; cycle++) begin
            @(negedge clk_core);
            if (cycle > SETTLE_CYCLES) begin
                check_output("smp_ready",   smp_ready,   cycle);
                check_output("axi_awready", axi_awready, cycle);
                check_output("axi_wready",  axi_wready,  cycle);
                check_output("axi_bvalid",  axi_bvalid,  cycle);
                check_output("axi_arready", axi_arready, cycle);
                check_output("axi_rvalid",  axi_rvalid,  cycle);
                check_output("irq",         irq,         cycle);
            end
            if (cycle == CORE_RESET_CYCLES) begin
                rst_core_n = 1'b1;
            end
            if (cycle == AXI_RESET_CYCLES) begin
                rst_axi_n = 1'b1;
            end
        end

        if (errors > 0) begin
            $error("xcheck: FAIL, %0d unknown control outputs", errors);
        end else begin
            $display("xcheck: PASS, 7 control outputs known from cycle %0d to cycle %0d, reset released after cycle %0d",
                     SETTLE_CYCLES + 1, RESET_CYCLES + CHECK_CYCLES, RESET_CYCLES);
        end
        $finish;
    end

endmodule
