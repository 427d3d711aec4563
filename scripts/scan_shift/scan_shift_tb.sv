`timescale 1ns/1ps

// ==========================================================================
// scan_shift_tb.sv : scan chains shifted, resets captured in scan mode
// ==========================================================================

module scan_shift_tb;

    // Design copies, chains and a tap on every flop's output, from the
    // chain record
    `include "scan_shift_design.svh"

    localparam real PERIOD         = 50.0;
    localparam int  PATTERN_LENGTH = MAX_LENGTH + 64;
    localparam int  CYCLES         = PATTERN_LENGTH + MAX_LENGTH;
    localparam int  REPORTED       = 20;

    bit pattern [CHAINS][PATTERN_LENGTH];
    int order_errors [CHAINS];
    int output_errors [CHAINS];
    int errors;

    logic [RESETS-1:0] expected [FLOPS];
    int                domain [FLOPS];
    bit                load_values [FLOPS];
    logic              unloaded [COPIES][FLOPS];
    logic              captured [COPIES][FLOPS];
    bit                told_apart [RESETS][FLOPS];
    bit                missed [RESETS][FLOPS];
    bit                changed [RESETS][FLOPS];
    int                reset_errors;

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
                if (taps[0][chain][position] !== pattern[chain][edges - 1 - position]) begin
                    order_errors[chain]++;
                    mismatch(chain, $sformatf("flop %0d (%s)", position, flop_names[chain][position]),
                             taps[0][chain][position], pattern[chain][edges - 1 - position], edges);
                end
            end

            if (bit_out >= 0 && bit_out < PATTERN_LENGTH) begin
                if (scan_out[0][SCAN_OUT_BIT[chain]] !== pattern[chain][bit_out]) begin
                    output_errors[chain]++;
                    mismatch(chain, "scan output", scan_out[0][SCAN_OUT_BIT[chain]], pattern[chain][bit_out], edges);
                end
            end
        end
    endtask

    // ----------------------------------------------------------------------
    // Clocks and chains
    // ----------------------------------------------------------------------

    // Inputs change and outputs are read at the falling edge, half a period
    // away from the rising edge
    task automatic pulse(logic [CLOCKS-1:0] which);
        #(PERIOD / 2) clocks = which;
        #(PERIOD / 2) clocks = '0;
    endtask

    // Loads load_values into the chains of every running copy and unloads
    // what the chains held before, by flop
    task automatic shift_chains();
        scan_enable = 1'b1;
        for (int edges = 1; edges <= MAX_LENGTH; edges++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position = MAX_LENGTH - edges;

                if (edges <= LENGTH[chain]) begin
                    for (int copy = 0; copy < COPIES; copy++) begin
                        unloaded[copy][OFFSET[chain] + LENGTH[chain] - edges] = scan_out[copy][SCAN_OUT_BIT[chain]];
                    end
                end
                scan_in[SCAN_IN_BIT[chain]] = position < LENGTH[chain] ? load_values[OFFSET[chain] + position] : 1'b0;
            end
            pulse('1);
        end
    endtask

    function automatic string flop_name(int flop);
        for (int chain = CHAINS - 1; chain >= 0; chain--) begin
            if (flop >= OFFSET[chain]) begin
                return $sformatf("%s flop %0d (%s)", chain_names[chain], flop - OFFSET[chain],
                                 flop_names[chain][flop - OFFSET[chain]]);
            end
        end
        return "";
    endfunction

    task automatic reset_error(string message);
        reset_errors++;
        if (reset_errors <= REPORTED) begin
            $display("scan reset %s: %s", DESIGN, message);
        end
    endtask

    // ----------------------------------------------------------------------
    // Clock domains
    // ----------------------------------------------------------------------

    // A flop belongs to the clock that moves it. The chains are loaded with
    // 0101..., so that every flop differs from the one before it, and one
    // shift edge of a single clock then changes exactly that clock's flops.
    task automatic find_domains();
        logic previous [FLOPS];
        logic [CLOCKS-1:0] which;

        foreach (domain[flop]) begin
            domain[flop] = -1;
        end

        for (int clock = 0; clock < CLOCKS; clock++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int position = 0; position < LENGTH[chain]; position++) begin
                    load_values[OFFSET[chain] + position] = position[0];
                end
            end
            shift_chains();

            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[SCAN_IN_BIT[chain]] = 1'b1;
                for (int position = 0; position < LENGTH[chain]; position++) begin
                    previous[OFFSET[chain] + position] = taps[0][chain][position];
                end
            end
            which = '0;
            which[clock] = 1'b1;
            pulse(which);

            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int position = 0; position < LENGTH[chain]; position++) begin
                    int flop = OFFSET[chain] + position;

                    if (taps[0][chain][position] !== previous[flop]) begin
                        if (domain[flop] >= 0) begin
                            reset_error($sformatf("%s moves on %s and on %s", flop_name(flop),
                                                  CLOCK_NAMES[domain[flop]], CLOCK_NAMES[clock]));
                        end
                        domain[flop] = clock;
                    end
                end
            end
        end

        foreach (domain[flop]) begin
            if (domain[flop] < 0) begin
                reset_error($sformatf("%s moves on no clock", flop_name(flop)));
            end
        end
    endtask

    // ----------------------------------------------------------------------
    // Reset capture
    // ----------------------------------------------------------------------

    // Round 0 fills the flops and the data inputs with ones, round 1 with
    // zeros, and round 2 fills the flops with a pseudo-random pattern and
    // the data inputs with ones. A flop whose next state happens to equal
    // its reset value in one round is then told apart in another.
    function automatic bit fill(int round, int flop);
        bit [31:0] hash;

        if (round < 2) begin
            return round == 0;
        end
        hash = (flop + 1) * 32'h9e37_79b9;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2c1b_3c6d;
        return hash[16];
    endfunction

    // Every flop that a reset defines is loaded with the complement of its
    // reset value, and every other flop with the fill of the round. The
    // round's copies then capture one edge of every clock, each but the
    // reference with its own reset pin low, and are unloaded. One edge is
    // enough, because every flop takes its reset synchronously and scan mode
    // hands the pin straight to the domain.
    task automatic capture_resets(int round);
        int base = 1 + round * (RESETS + 1);

        running = '0;
        for (int copy = base; copy <= base + RESETS; copy++) begin
            running[copy] = 1'b1;
        end

        foreach (load_values[flop]) begin
            load_values[flop] = fill(round, flop);
            for (int reset = 0; reset < RESETS; reset++) begin
                if (expected[flop][reset] === 1'b0 || expected[flop][reset] === 1'b1) begin
                    load_values[flop] = !expected[flop][reset];
                end
            end
        end
        data_level = round != 1;
        shift_chains();

        scan_enable = 1'b0;
        for (int reset = 0; reset < RESETS; reset++) begin
            reset_pins[base + reset + 1][reset] = 1'b0;
        end
        pulse('1);
        for (int copy = base; copy <= base + RESETS; copy++) begin
            reset_pins[copy] = '1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int position = 0; position < LENGTH[chain]; position++) begin
                    captured[copy][OFFSET[chain] + position] = taps[copy][chain][position];
                end
            end
        end

        foreach (load_values[flop]) begin
            load_values[flop] = 1'b0;
        end
        shift_chains();

        for (int copy = base; copy <= base + RESETS; copy++) begin
            foreach (captured[, flop]) begin
                if (unloaded[copy][flop] !== captured[copy][flop]) begin
                    reset_error($sformatf("copy %0d unloads %b from %s, which held %b", copy,
                                          unloaded[copy][flop], flop_name(flop), captured[copy][flop]));
                end
            end
        end
    endtask

    // A flop of the reset's domain that the reset defines must unload its
    // reset value. Every flop of another domain must unload what the
    // reference copy unloads. Other flops of the domain are not judged.
    task automatic judge_round(int reset, int round);
        int base = 1 + round * (RESETS + 1);

        foreach (unloaded[, flop]) begin
            logic value = unloaded[base + reset + 1][flop];
            logic reference = unloaded[base][flop];
            logic want = expected[flop][reset];

            if (domain[flop] != RESET_CLOCK[reset]) begin
                if (value !== reference) begin
                    changed[reset][flop] = 1'b1;
                    reset_error($sformatf("%s, round %0d: %s reads %b, %b without the reset", RESET_NAMES[reset],
                                          round, flop_name(flop), value, reference));
                end
            end else if (want === 1'b0 || want === 1'b1) begin
                if (value !== want) begin
                    missed[reset][flop] = 1'b1;
                    reset_error($sformatf("%s, round %0d: %s reads %b, its reset value is %b", RESET_NAMES[reset],
                                          round, flop_name(flop), value, want));
                end
                if (reference !== want) begin
                    told_apart[reset][flop] = 1'b1;
                end
            end
        end
    endtask

    task automatic report_reset(int reset);
        int judged = 0;
        int alike = 0;
        int misses = 0;
        int free = 0;
        int others = 0;
        int changes = 0;
        string clock = CLOCK_NAMES[RESET_CLOCK[reset]];

        foreach (domain[flop]) begin
            logic want = expected[flop][reset];

            if (domain[flop] != RESET_CLOCK[reset]) begin
                others++;
                changes += changed[reset][flop];
            end else if (want === 1'b0 || want === 1'b1) begin
                judged++;
                misses += missed[reset][flop];
                alike += !told_apart[reset][flop];
            end else begin
                free++;
            end
        end

        if (judged == 0) begin
            reset_errors++;
            $display("scan reset %s %s: FAIL, no %s flop has a value that the reset defines",
                     DESIGN, RESET_NAMES[reset], clock);
        end else if (misses > 0 || changes > 0) begin
            reset_errors++;
            $display("scan reset %s %s: FAIL, %0d of %0d %s flops with a reset missed it, %0d of %0d flops on other clocks changed",
                     DESIGN, RESET_NAMES[reset], misses, judged, clock, changes, others);
        end else begin
            $display("scan reset %s %s: PASS, %0d %s flops took their reset value (%0d of them read it without the reset too), %0d %s flops without a reset not judged, %0d flops on other clocks as without the reset",
                     DESIGN, RESET_NAMES[reset], judged, clock, alike, free, clock, others);
        end
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    // Every flop starts unknown. The shift test comes first, and the resets
    // are captured in scan mode after it.
    initial begin
        make_patterns();
        errors = 0;
        reset_errors = 0;
        clocks = '0;
        running = 1;
        scan_in = '0;
        scan_enable = 1'b1;
        data_level = 1'b0;
        for (int copy = 0; copy < COPIES; copy++) begin
            reset_pins[copy] = '1;
        end
        $readmemb(RESET_VALUES, expected);
        drive(0);

        for (int edges = 1; edges <= CYCLES; edges++) begin
            pulse('1);
            check(edges);
            drive(edges);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan shift %s: %s, %0d flops, %0d bits out, %0d order and %0d output mismatches",
                     DESIGN, chain_names[chain], LENGTH[chain], PATTERN_LENGTH,
                     order_errors[chain], output_errors[chain]);
        end

        if (errors > 0) begin
            $display("scan shift %s: FAIL, %0d mismatches", DESIGN, errors);
        end else begin
            $display("scan shift %s: PASS, %0d chains shifted %0d edges", DESIGN, CHAINS, CYCLES);
        end

        find_domains();
        for (int clock = 0; clock < CLOCKS; clock++) begin
            int count;

            count = 0;
            foreach (domain[flop]) begin
                count += domain[flop] == clock;
            end
            $display("scan reset %s: %0d flops move on %s", DESIGN, count, CLOCK_NAMES[clock]);
        end

        for (int round = 0; round < ROUNDS; round++) begin
            capture_resets(round);
            for (int reset = 0; reset < RESETS; reset++) begin
                judge_round(reset, round);
            end
        end
        for (int reset = 0; reset < RESETS; reset++) begin
            report_reset(reset);
        end

        if (errors > 0 || reset_errors > 0) begin
            $error("scan shift %s: FAIL, %0d shift and %0d reset errors", DESIGN, errors, reset_errors);
        end
        $finish;
    end

endmodule
