// ============================================================================
// mte_lane_vertices.v : lane vertex store and edge table
// ============================================================================

module mte_lane_vertices #(
    parameter EDGE_UNITS = 2
) (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         load_valid,
    input  wire [3:0]   load_index,
    input  wire [13:0]  load_x,
    input  wire [11:0]  load_y,
    input  wire         load_last,
    input  wire [4:0]   load_count,

    output wire [223:0] vertex_x,
    output wire [191:0] vertex_y,
    output reg  [63:0]  next_index,
    output reg  [31:0]  edge_region,
    output reg  [4:0]   edge_count,
    output reg  [3:0]   last_step,
    output reg          short_sequence
);

    // ------------------------------------------------------------------------
    // Vertex slots
    // ------------------------------------------------------------------------

    wire [15:0] slot_last;

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            wire        slot_clk;
            reg  [13:0] x;
            reg  [11:0] y;
            reg         last;

            mte_clock_gate u_gate (
                .clk         (clk_core),
                .enable      (load_valid && load_index == slot),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                x    <= load_x;
                y    <= load_y;
                last <= load_last;
            end

            assign vertex_x[slot*14 +: 14] = x;
            assign vertex_y[slot*12 +: 12] = y;
            assign slot_last[slot]         = last;
        end
    endgenerate

    // Vertices in use
    wire       count_clk;
    reg  [4:0] vertex_count;

    mte_clock_gate u_count_gate (
        .clk         (clk_core),
        .enable      (load_valid),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        vertex_count <= load_count;
    end

    // ------------------------------------------------------------------------
    // Polygon codes, one cycle after each vertex
    // ------------------------------------------------------------------------

    // Bit j is set when any of bits 0 to j is set, in four levels
    function [15:0] prefix_or;
        input [15:0] bits;
        begin
            prefix_or = bits;
            prefix_or = prefix_or | (prefix_or << 1);
            prefix_or = prefix_or | (prefix_or << 2);
            prefix_or = prefix_or | (prefix_or << 4);
            prefix_or = prefix_or | (prefix_or << 8);
        end
    endfunction

    // Slots that follow the first, second and third LAST flag
    wire [15:0] after_one   = prefix_or(slot_last) << 1;
    wire [15:0] after_two   = prefix_or(slot_last & after_one) << 1;
    wire [15:0] after_three = prefix_or(slot_last & after_two) << 1;

    reg  [15:0] slot_used;
    reg  [31:0] region_table;
    integer     index;

    // Polygon of each vertex, 3 when unused or in a fourth polygon
    always @* begin
        for (index = 0; index < 16; index = index + 1) begin
            slot_used[index] = index < vertex_count && !after_three[index];
            if (!slot_used[index])
                region_table[2*index +: 2] = 2'd3;
            else if (after_two[index])
                region_table[2*index +: 2] = 2'd2;
            else if (after_one[index])
                region_table[2*index +: 2] = 2'd1;
            else
                region_table[2*index +: 2] = 2'd0;
        end
    end

    reg  region_update;
    wire region_clk;

    always @(posedge clk_core) begin
        if (!rst_n)
            region_update <= 1'b0;
        else
            region_update <= load_valid;
    end

    mte_clock_gate u_region_gate (
        .clk         (clk_core),
        .enable      (region_update),
        .test_enable (scan_en),
        .gated_clk   (region_clk)
    );

    always @(posedge region_clk) begin
        edge_region <= region_table;
    end

    // A segment takes at most two steps when slot 2 * EDGE_UNITS is unused.
    // Ready needs this one cycle before the rest of the table is written.
    always @(posedge clk_core) begin
        if (!rst_n)
            short_sequence <= 1'b1;
        else if (region_update)
            short_sequence <= !slot_used[2*EDGE_UNITS];
    end

    // ------------------------------------------------------------------------
    // Edge ends and step count, one cycle later
    // ------------------------------------------------------------------------

    reg  [63:0] next_table;
    reg  [3:0]  start_one;
    reg  [3:0]  start_two;

    // First vertex of polygons 1 and 2. At most one slot matches each, so
    // the matches are ORed rather than priority coded.
    always @* begin
        start_one = 4'd0;
        start_two = 4'd0;
        for (index = 1; index < 16; index = index + 1) begin
            if (edge_region[2*index +: 2] == 2'd1 && edge_region[2*index-2 +: 2] == 2'd0)
                start_one = start_one | index[3:0];
            if (edge_region[2*index +: 2] == 2'd2 && edge_region[2*index-2 +: 2] == 2'd1)
                start_two = start_two | index[3:0];
        end
    end

    // Far end of each edge
    always @* begin
        for (index = 0; index < 16; index = index + 1) begin
            if (!slot_last[index] && index[4:0] + 5'd1 != vertex_count)
                next_table[4*index +: 4] = index[3:0] + 4'd1;
            else if (edge_region[2*index +: 2] == 2'd2)
                next_table[4*index +: 4] = start_two;
            else if (edge_region[2*index +: 2] == 2'd1)
                next_table[4*index +: 4] = start_one;
            else
                next_table[4*index +: 4] = 4'd0;
        end
    end

    // Slots in use, and steps beyond the first: one for each in-use slot at
    // a multiple of EDGE_UNITS, which avoids a divider.
    reg [15:0] edge_used;
    reg [4:0]  count_table;
    reg [3:0]  step_table;

    always @* begin
        count_table = 5'd0;
        step_table  = 4'd0;
        for (index = 0; index < 16; index = index + 1) begin
            edge_used[index] = edge_region[2*index +: 2] != 2'd3;
            count_table      = count_table + edge_used[index];
            if (index > 0 && index % EDGE_UNITS == 0)
                step_table = step_table + edge_used[index];
        end
    end

    reg  table_update;
    wire table_clk;

    always @(posedge clk_core) begin
        if (!rst_n)
            table_update <= 1'b0;
        else
            table_update <= region_update;
    end

    mte_clock_gate u_table_gate (
        .clk         (clk_core),
        .enable      (table_update),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always @(posedge table_clk) begin
        next_index <= next_table;
    end

    always @(posedge clk_core) begin
        if (!rst_n) begin
            edge_count <= 5'd0;
            last_step  <= 4'd0;
        end else if (table_update) begin
            edge_count <= count_table;
            last_step  <= step_table;
        end
    end

endmodule
