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

    // Lanes
    input  wire [3:0]  lane_ready,
    output reg  [3:0]  lane_valid,
    output reg  [11:0] out_x0,
    output reg  [9:0]  out_y0,
    output reg  [11:0] out_x1,
    output reg  [9:0]  out_y1,
    output reg  [8:0]  out_bin,
    output reg         out_count,
    output wire        dispatched
);

    // ------------------------------------------------------------------------
    // Lane choice
    // ------------------------------------------------------------------------

    // A lane selected in this cycle still shows its old ready and is passed
    // over until the lane has updated it.
    wire [3:0] lane_free = lane_ready & ~lane_valid;

    reg [1:0] last_lane;
    reg [1:0] candidate;
    reg [1:0] chosen_lane;
    reg [3:0] chosen;
    integer   step;

    // Lowest priority first, so the lane after the last one chosen wins
    always @(*) begin
        chosen      = 4'b0000;
        chosen_lane = last_lane;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = last_lane + step[1:0];
            if (lane_free[candidate]) begin
                chosen      = 4'b0001 << candidate;
                chosen_lane = candidate;
            end
        end
    end

    assign in_ready = |lane_free;

    wire take = in_valid & in_ready;

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        if (!rst_n) begin
            lane_valid <= 4'b0000;
            last_lane  <= 2'd3;
        end else if (take) begin
            lane_valid <= chosen;
            last_lane  <= chosen_lane;
        end else begin
            lane_valid <= 4'b0000;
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

    assign dispatched = |lane_valid;

endmodule
