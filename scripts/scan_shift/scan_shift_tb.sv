`timescale 1ns/1ps

// ==========================================================================
// scan_shift_tb.sv : shift patterns through every scan chain at once
// ==========================================================================

module scan_shift_tb;

    // Design, chains and a tap on every flop's output, from the chain record
    `include "scan_shift_design.svh"

    localparam real PERIOD         = 50.0;
    localparam int  PATTERN_LENGTH = MAX_LENGTH + 64;
    localparam int  CYCLES         = PATTERN_LENGTH + MAX_LENGTH;
    localparam int  REPORTED       = 20;

    bit pattern [CHAINS][PATTERN_LENGTH];
    int order_errors [CHAINS];
    int output_errors [CHAINS];
    int errors;

    // ----------------------------------------------------------------------
    // Patterns
    // ----------------------------------------------------------------------

    // Each chain gets 0011 four times, then a pseudo-random tail of its own.
    // The tail makes every flop's sequence differ from its neighbours', so a
    // flop out of its recorded place shows.
    task automatic make_patterns();
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit [31:0] state = 32'h2545_f491 ^ (chain * 32'h9e37_79b9);
            for (int index = 0; index < PATTERN_LENGTH; index++) begin
                if (index < 16) begin
                    pattern[chain][index] = index[1];
                end else begin
                    state = state ^ (state << 13);
                    state = state ^ (state >> 17);
                    state = state ^ (state << 5);
                    pattern[chain][index] = state[0];
                end
            end
        end
    endtask

    // Bit of the pattern that enters before edge `edges` + 1
    task automatic drive(int edges);
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[SCAN_IN_BIT[chain]] = edges < PATTERN_LENGTH ? pattern[chain][edges] : 1'b0;
        end
    endtask

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    task automatic mismatch(int chain, string where, logic seen, bit expected, int edges);
        errors++;
        if (errors <= REPORTED) begin
            $display("scan shift %s: %s: %s reads %b after %0d edges, expected %b",
                     DESIGN, chain_names[chain], where, seen, edges, expected);
        end
    endtask

    // After `edges` rising edges, the flop at position p of a chain holds
    // pattern bit edges - 1 - p, and the scan output shows bit edges - length
    task automatic check(int edges);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int first = edges > PATTERN_LENGTH ? edges - PATTERN_LENGTH : 0;
            int last  = edges < LENGTH[chain] ? edges - 1 : LENGTH[chain] - 1;
            int bit_out = edges - LENGTH[chain];

            for (int position = first; position <= last; position++) begin
                if (taps[chain][position] !== pattern[chain][edges - 1 - position]) begin
                    order_errors[chain]++;
                    mismatch(chain, $sformatf("flop %0d (%s)", position, flop_names[chain][position]),
                             taps[chain][position], pattern[chain][edges - 1 - position], edges);
                end
            end

            if (bit_out >= 0 && bit_out < PATTERN_LENGTH) begin
                if (scan_out[SCAN_OUT_BIT[chain]] !== pattern[chain][bit_out]) begin
                    output_errors[chain]++;
                    mismatch(chain, "scan output", scan_out[SCAN_OUT_BIT[chain]], pattern[chain][bit_out], edges);
                end
            end
        end
    endtask

    // ----------------------------------------------------------------------
    // Shift
    // ----------------------------------------------------------------------

    // Every flop starts unknown. Inputs change and outputs are read at the
    // falling edge, half a period away from the rising edge that shifts.
    initial begin
        make_patterns();
        errors = 0;
        clock = 1'b0;
        scan_in = '0;
        drive(0);

        for (int edges = 1; edges <= CYCLES; edges++) begin
            #(PERIOD / 2) clock = 1'b1;
            #(PERIOD / 2) clock = 1'b0;
            check(edges);
            drive(edges);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan shift %s: %s, %0d flops, %0d bits out, %0d order and %0d output mismatches",
                     DESIGN, chain_names[chain], LENGTH[chain], PATTERN_LENGTH,
                     order_errors[chain], output_errors[chain]);
        end

        if (errors > 0) begin
            $error("scan shift %s: FAIL, %0d mismatches", DESIGN, errors);
        end else begin
            $display("scan shift %s: PASS, %0d chains shifted %0d edges", DESIGN, CHAINS, CYCLES);
        end
        $finish;
    end

endmodule
