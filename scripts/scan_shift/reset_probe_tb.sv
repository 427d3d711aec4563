`timescale 1ns/1ps

// ==========================================================================
// reset_probe_tb.sv : flop values that each reset defines
// ==========================================================================

module reset_probe_tb;

    // One copy of the synthesized netlists for each reset, and a tap on
    // every flop in chain order
    `include "reset_probe_design.svh"

    localparam real PERIOD = 50.0;

    int defined [RESETS];

    // Copy r holds reset r low over one rising edge of every clock, in scan
    // mode with scan_en low. Every other input is unknown, the other reset
    // pins too, so that a flop whose value follows another pin stays unknown.
    initial begin
        logic [RESETS-1:0] values;
        int file;

        clocks = '0;
        for (int copy = 0; copy < RESETS; copy++) begin
            reset_pins[copy] = 'x;
            reset_pins[copy][copy] = 1'b0;
        end
        #(PERIOD / 2) clocks = '1;
        #(PERIOD / 2) clocks = '0;

        file = $fopen(RESET_VALUES, "w");
        if (file == 0) begin
            $fatal(1, "reset probe %s: cannot write %s", DESIGN, RESET_VALUES);
        end
        for (int flop = 0; flop < FLOPS; flop++) begin
            for (int reset = 0; reset < RESETS; reset++) begin
                values[reset] = taps[reset][flop];
                if (values[reset] === 1'b0 || values[reset] === 1'b1) begin
                    defined[reset]++;
                end else begin
                    values[reset] = 1'bx;
                end
            end
            $fdisplay(file, "%b", values);
        end
        $fclose(file);

        for (int reset = 0; reset < RESETS; reset++) begin
            $display("reset probe %s: %s defines %0d of %0d flops", DESIGN, RESET_NAMES[reset],
                     defined[reset], FLOPS);
        end
        $finish;
    end

endmodule
