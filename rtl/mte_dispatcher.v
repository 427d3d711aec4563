// ============================================================================
// mte_dispatcher.v : segment issue to the four lanes
// ============================================================================

module mte_dispatcher (
    input  wire        clk_core,
    input  wire        rst_n,

    // Segment register of the former
    input  wire        in_valid,
    input  wire [11:0] in_x0,
    input  wire [9:0]  in_y0,
    input  wire [11:0] in_x1,
    input  wire [9:0]  in_y1,
    input  wire [8:0]  in_bin,
    output wire        in_ready,
    input  wire        pass_count,
    input  wire        replay_stop,

    // Lanes
    input  wire [3:0]  lane_ready,
    output wire [3:0]  lane_valid,
    output reg  [11:0] out_x0,
    output reg  [9:0]  out_y0,
    output reg  [11:0] out_x1,
    output reg  [9:0]  out_y1,
    output reg  [8:0]  out_bin,
    output reg         out_count,
    output wire        dispatched,
    output wire        holding
);

    // ------------------------------------------------------------------------
    // Registered lane ready
    // ------------------------------------------------------------------------

    // Each lane's seg_ready is registered here and read nowhere else. A lane
    // whose ready was high in the last cycle takes a segment in this one,
    // unless it was selected in the last cycle and has not yet lowered it.
    reg [3:0] lane_ready_reg;
    reg [3:0] lane_sent_reg;

    // The lanes hold seg_ready low in reset, so its register needs no reset
    // of its own, and the pin drives the flop alone
    always @(posedge clk_core) begin
        lane_ready_reg <= lane_ready;
    end

    always @(posedge clk_core) begin
        if (!rst_n) begin
            lane_sent_reg <= 4'b0000;
        end else begin
            lane_sent_reg <= lane_valid;
        end
    end

    wire [3:0] lane_free = lane_ready_reg & ~lane_sent_reg;

    // ------------------------------------------------------------------------
    // Lane choice
    // ------------------------------------------------------------------------

    // turn marks the lane after the last one sent, which has priority. The
    // choice is one level of and-or per lane, since it lies on the path
    // from one lane's ready register to another lane's seg_valid pin.
    reg  [3:0] turn;
    wire [3:0] chosen;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_choice
            localparam [1:0] BACK1 = lane + 3;
            localparam [1:0] BACK2 = lane + 2;
            localparam [1:0] BACK3 = lane + 1;

            assign chosen[lane] = lane_free[lane] &
                (turn[lane] |
                 turn[BACK1] & !lane_free[BACK1] |
                 turn[BACK2] & !lane_free[BACK2] & !lane_free[BACK1] |
                 turn[BACK3] & !lane_free[BACK3] & !lane_free[BACK2] & !lane_free[BACK1]);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Segment register
    // ------------------------------------------------------------------------

    reg  out_valid;
    reg  stop_reg;

    wire send = out_valid & (|lane_free);
    wire take = in_valid & in_ready;

    assign in_ready   = !out_valid | send;
    assign lane_valid = {4{out_valid}} & chosen;
    assign dispatched = send;
    assign holding    = out_valid;

    // A stop drops the former's segments at its edge. The segment taken at
    // that edge still goes out in the next cycle if a lane is free, and is
    // dropped at the end of that cycle otherwise, so that at most one
    // segment leaves after a stop.
    always @(posedge clk_core) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            stop_reg  <= 1'b0;
            turn      <= 4'b0001;
        end else begin
            stop_reg <= replay_stop;
            if (stop_reg) begin
                out_valid <= 1'b0;
            end else if (take) begin
                out_valid <= 1'b1;
            end else if (send) begin
                out_valid <= 1'b0;
            end
            if (send) begin
                turn <= {chosen[2:0], chosen[3]};
            end
        end
    end

    always @(posedge clk_core) begin
        if (take) begin
            out_x0    <= in_x0;
            out_y0    <= in_y0;
            out_x1    <= in_x1;
            out_y1    <= in_y1;
            out_bin   <= in_bin;
            out_count <= pass_count;
        end
    end

endmodule
