// ============================================================================
// mte_revision.v : metal-programmable revision field
// ============================================================================

module mte_revision #(
    parameter [7:0] VALUE = 8'h01
) (
    output wire [7:0] revision
);

    // One tie cell a bit. Each bit takes the cell's HI or LO output, so a
    // change in metal alone steps it to either value.
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            wire high;
            wire low;

            sky130_fd_sc_hd__conb_1 u_tie (
                .HI (high),
                .LO (low)
            );

            if (VALUE[bit_index]) begin : g_high
                assign revision[bit_index] = high;
            end else begin : g_low
                assign revision[bit_index] = low;
            end
        end
    endgenerate

endmodule
