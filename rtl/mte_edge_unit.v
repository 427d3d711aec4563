// ============================================================================
// mte_edge_unit.v : orientation products and edge rules
// ============================================================================

module mte_edge_unit #(
    parameter EDGE_UNITS = 2,
    parameter UNIT       = 0
) (
    input  wire         clk_core,
    input  wire         scan_en,
    input  wire         enable,
    input  wire         stepping,

    input  wire [3:0]   edge_step,
    input  wire [4:0]   edge_count,
    input  wire [223:0] vertex_x,
    input  wire [191:0] vertex_y,
    input  wire [63:0]  next_index,
    input  wire [31:0]  edge_region,

    input  wire [11:0]  segment_x0,
    input  wire [9:0]   segment_y0,
    input  wire [11:0]  segment_x1,
    input  wire [9:0]   segment_y1,
    input  wire [12:0]  segment_dx,
    input  wire [10:0]  segment_dy,

    output wire [2:0]   region_touch,
    output wire [2:0]   region_ray0,
    output wire [2:0]   region_ray1
);

    // Flag bits carried beside the products
    localparam BOX0   = 0;
    localparam BOX1   = 1;
    localparam RISE0  = 2;
    localparam FALL0  = 3;
    localparam RISE1  = 4;
    localparam FALL1  = 5;
    localparam REGION = 6;
    localparam VALID  = 8;

    wire unit_clk;

    mte_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Edge select
    // ------------------------------------------------------------------------

    wire [13:0] table_x      [0:15];
    wire [11:0] table_y      [0:15];
    wire [3:0]  table_next   [0:15];
    wire [1:0]  table_region [0:15];

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_table
            assign table_x[slot]      = vertex_x[slot*14 +: 14];
            assign table_y[slot]      = vertex_y[slot*12 +: 12];
            assign table_next[slot]   = next_index[slot*4 +: 4];
            assign table_region[slot] = edge_region[slot*2 +: 2];
        end
    endgenerate

    localparam [5:0] STRIDE = EDGE_UNITS[5:0];
    localparam [5:0] OFFSET = UNIT[5:0];

    // Past slot 15 (three units) the index wraps onto a real slot, and
    // select_valid marks the edge unused.
    wire [5:0] edge_index = {2'b00, edge_step} * STRIDE + OFFSET;
    wire [3:0] start_slot = edge_index[3:0];
    wire [3:0] end_slot   = table_next[start_slot];

    wire        edge_used = edge_index < {1'b0, edge_count};
    reg  [13:0] start_x;
    reg  [11:0] start_y;
    reg  [13:0] end_x;
    reg  [11:0] end_y;
    reg  [1:0]  select_region;
    reg         select_valid;

    // An unused edge, and the cycles after a segment's last step, leave the
    // selected edge as it was, so that the products downstream do not
    // switch for a result that the valid flag drops
    wire select_clk;

    mte_clock_gate u_select_gate (
        .clk         (clk_core),
        .enable      (stepping && edge_used),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        start_x       <= table_x[start_slot];
        start_y       <= table_y[start_slot];
        end_x         <= table_x[end_slot];
        end_y         <= table_y[end_slot];
        select_region <= table_region[start_slot];
    end

    always @(posedge unit_clk) begin
        select_valid <= edge_used;
    end

    // ------------------------------------------------------------------------
    // Differences
    // ------------------------------------------------------------------------

    wire signed [14:0] q0_x = {start_x[13], start_x};
    wire signed [12:0] q0_y = {start_y[11], start_y};
    wire signed [14:0] q1_x = {end_x[13], end_x};
    wire signed [12:0] q1_y = {end_y[11], end_y};
    wire signed [14:0] p0_x = {3'b000, segment_x0};
    wire signed [12:0] p0_y = {3'b000, segment_y0};
    wire signed [14:0] p1_x = {3'b000, segment_x1};
    wire signed [12:0] p1_y = {3'b000, segment_y1};

    // Bounding box of the edge, limits included
    wire box0_x = p0_x >= q0_x ? p0_x <= q1_x : p0_x >= q1_x;
    wire box0_y = p0_y >= q0_y ? p0_y <= q1_y : p0_y >= q1_y;
    wire box1_x = p1_x >= q0_x ? p1_x <= q1_x : p1_x >= q1_x;
    wire box1_y = p1_y >= q0_y ? p1_y <= q1_y : p1_y >= q1_y;

    // Edge spans the endpoint's height, upwards or downwards
    wire rise0 = q1_y > p0_y && q0_y <= p0_y;
    wire fall0 = q0_y > p0_y && q1_y <= p0_y;
    wire rise1 = q1_y > p1_y && q0_y <= p1_y;
    wire fall1 = q0_y > p1_y && q1_y <= p1_y;

    reg signed [14:0] edge_dx;
    reg signed [12:0] edge_dy;
    reg signed [14:0] point0_dx;
    reg signed [12:0] point0_dy;
    reg signed [14:0] point1_dx;
    reg signed [12:0] point1_dy;
    reg signed [14:0] end0_dx;
    reg signed [12:0] end0_dy;
    reg signed [12:0] direction_x;
    reg signed [10:0] direction_y;
    reg        [8:0]  difference_flags;

    always @(posedge unit_clk) begin
        edge_dx     <= q1_x - q0_x;
        edge_dy     <= q1_y - q0_y;
        point0_dx   <= p0_x - q0_x;
        point0_dy   <= p0_y - q0_y;
        point1_dx   <= p1_x - q0_x;
        point1_dy   <= p1_y - q0_y;
        end0_dx     <= q1_x - p0_x;
        end0_dy     <= q1_y - p0_y;
        direction_x <= segment_dx;
        direction_y <= segment_dy;

        difference_flags[BOX0]         <= box0_x && box0_y;
        difference_flags[BOX1]         <= box1_x && box1_y;
        difference_flags[RISE0]        <= rise0;
        difference_flags[FALL0]        <= fall0;
        difference_flags[RISE1]        <= rise1;
        difference_flags[FALL1]        <= fall1;
        difference_flags[REGION +: 2]  <= select_region;
        difference_flags[VALID]        <= select_valid;
    end

    // ------------------------------------------------------------------------
    // Products, d(n) = left(n) - right(n)
    // ------------------------------------------------------------------------

    // At any input a product of d1 or d2 is below 2^26 in magnitude and one
    // of d3 or d4 below 2^24, so d1 and d2 fit 28 bits and d3 and d4 26. The
    // stage keeps each difference, not its two products.
    reg signed [27:0] orientation1;
    reg signed [27:0] orientation2;
    reg signed [25:0] orientation3;
    reg signed [25:0] orientation4;
    reg        [8:0]  product_flags;

    always @(posedge unit_clk) begin
        orientation1  <= edge_dx * point0_dy - edge_dy * point0_dx;
        orientation2  <= edge_dx * point1_dy - edge_dy * point1_dx;
        orientation3  <= direction_y * point0_dx - direction_x * point0_dy;
        orientation4  <= direction_x * end0_dy - direction_y * end0_dx;
        product_flags <= difference_flags;
    end

    // ------------------------------------------------------------------------
    // Sign and zero of d1 to d4
    // ------------------------------------------------------------------------

    reg [4:1] negative;
    reg [4:1] zero;
    reg [8:0] compare_flags;

    always @(posedge unit_clk) begin
        negative[1]   <= orientation1[27];
        zero[1]       <= orientation1 == 28'sd0;
        negative[2]   <= orientation2[27];
        zero[2]       <= orientation2 == 28'sd0;
        negative[3]   <= orientation3[25];
        zero[3]       <= orientation3 == 26'sd0;
        negative[4]   <= orientation4[25];
        zero[4]       <= orientation4 == 26'sd0;
        compare_flags <= product_flags;
    end

    // ------------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------------

    wire [4:1] positive = ~negative & ~zero;

    wire edge_straddle    = (negative[1] && positive[2]) || (positive[1] && negative[2]) || zero[1] || zero[2];
    wire segment_straddle = (negative[3] && positive[4]) || (positive[3] && negative[4]) || zero[3] || zero[4];
    wire crossing         = edge_straddle && segment_straddle && !(&zero);

    wire touch0 = zero[1] && compare_flags[BOX0];
    wire touch1 = zero[2] && compare_flags[BOX1];

    wire ray0 = (compare_flags[RISE0] && positive[1]) || (compare_flags[FALL0] && negative[1]);
    wire ray1 = (compare_flags[RISE1] && positive[2]) || (compare_flags[FALL1] && negative[2]);

    wire [2:0] region_mask = compare_flags[VALID] ? 3'b001 << compare_flags[REGION +: 2] : 3'b000;

    assign region_touch = region_mask & {3{crossing || touch0 || touch1}};
    assign region_ray0  = region_mask & {3{ray0}};
    assign region_ray1  = region_mask & {3{ray1}};

endmodule
