// ============================================================================
// mte_reset_sync.v : two-stage reset synchronizer
// ============================================================================

module mte_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    // The stages have no asynchronous clear, so that assertion also reaches
    // the domain on a clock edge and never lands inside a crossing's window.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // Scan mode hands the pin straight to the domain
    assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
