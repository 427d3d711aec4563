// ============================================================================
// mte_lane.v : hit-test lane, segments against the mask edges
// ============================================================================

module mte_lane #(
    parameter EDGE_UNITS = 3
) (
    input  wire        clk_core,
    input  wire        rst_n,

    input  wire        seg_valid,
    input  wire [11:0] seg_x0,
    input  wire [9:0]  seg_y0,
    input  wire [11:0] seg_x1,
    input  wire [9:0]  seg_y1,
    input  wire [8:0]  seg_bin,
    input  wire        seg_count,
    output reg         seg_ready,

    input  wire        vtx_valid,
    input  wire [3:0]  vtx_index,
    input  wire [13:0] vtx_x,
    input  wire [11:0] vtx_y,
    input  wire        vtx_last,
    input  wire [4:0]  vtx_edges,

    output reg         hit_valid,
    output reg  [2:0]  hit_region,
    output reg  [8:0]  hit_bin,
    output reg         hit_count,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        seg_valid_reg;
    reg [11:0] seg_x0_reg;
    reg [9:0]  seg_y0_reg;
    reg [11:0] seg_x1_reg;
    reg [9:0]  seg_y1_reg;
    reg [8:0]  seg_bin_reg;
    reg        seg_count_reg;

    reg        vtx_valid_reg;
    reg [3:0]  vtx_index_reg;
    reg [13:0] vtx_x_reg;
    reg [11:0] vtx_y_reg;
    reg        vtx_last_reg;
    reg [4:0]  vtx_edges_reg;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            seg_valid_reg <= 1'b0;
            vtx_valid_reg <= 1'b0;
        end else begin
            seg_valid_reg <= seg_valid;
            vtx_valid_reg <= vtx_valid;
        end
    end

    // The data registers load only with their valid, since the segment and
    // vertex buses change for the other lanes too. Nothing reads them in
    // the cycles after a load without valid.
    wire seg_input_clk;
    wire vtx_input_clk;

    mte_clock_gate u_seg_input_gate (
        .clk         (clk_core),
        .enable      (seg_valid),
        .test_enable (scan_en),
        .gated_clk   (seg_input_clk)
    );

    always @(posedge seg_input_clk) begin
        seg_x0_reg    <= seg_x0;
        seg_y0_reg    <= seg_y0;
        seg_x1_reg    <= seg_x1;
        seg_y1_reg    <= seg_y1;
        seg_bin_reg   <= seg_bin;
        seg_count_reg <= seg_count;
    end

    mte_clock_gate u_vtx_input_gate (
        .clk         (clk_core),
        .enable      (vtx_valid),
        .test_enable (scan_en),
        .gated_clk   (vtx_input_clk)
    );

    always @(posedge vtx_input_clk) begin
        vtx_index_reg <= vtx_index;
        vtx_x_reg     <= vtx_x;
        vtx_y_reg     <= vtx_y;
        vtx_last_reg  <= vtx_last;
        vtx_edges_reg <= vtx_edges;
    end

    // ------------------------------------------------------------------------
    // Vertex store and edge table
    // ------------------------------------------------------------------------

    wire [223:0] vertex_x;
    wire [191:0] vertex_y;
    wire [63:0]  next_index;
    wire [31:0]  edge_region;
    wire [4:0]   edge_count;
    wire [3:0]   last_step;
    wire         short_sequence;

    mte_lane_vertices #(
        .EDGE_UNITS (EDGE_UNITS)
    ) u_vertices (
        .clk_core       (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .load_valid     (vtx_valid_reg),
        .load_index     (vtx_index_reg),
        .load_x         (vtx_x_reg),
        .load_y         (vtx_y_reg),
        .load_last      (vtx_last_reg),
        .load_count     (vtx_edges_reg),
        .vertex_x       (vertex_x),
        .vertex_y       (vertex_y),
        .next_index     (next_index),
        .edge_region    (edge_region),
        .edge_count     (edge_count),
        .last_step      (last_step),
        .short_sequence (short_sequence)
    );

    // ------------------------------------------------------------------------
    // Segment register, held while the edges pass
    // ------------------------------------------------------------------------

    wire        segment_clk;
    reg  [11:0] segment_x0;
    reg  [9:0]  segment_y0;
    reg  [11:0] segment_x1;
    reg  [9:0]  segment_y1;
    reg  [12:0] segment_dx;
    reg  [10:0] segment_dy;
    reg  [8:0]  segment_bin;
    reg         segment_count;

    mte_clock_gate u_segment_gate (
        .clk         (clk_core),
        .enable      (seg_valid_reg),
        .test_enable (scan_en),
        .gated_clk   (segment_clk)
    );

    always @(posedge segment_clk) begin
        segment_x0    <= seg_x0_reg;
        segment_y0    <= seg_y0_reg;
        segment_x1    <= seg_x1_reg;
        segment_y1    <= seg_y1_reg;
        segment_dx    <= {1'b0, seg_x1_reg} - {1'b0, seg_x0_reg};
        segment_dy    <= {1'b0, seg_y1_reg} - {1'b0, seg_y0_reg};
        segment_bin   <= seg_bin_reg;
        segment_count <= seg_count_reg;
    end

    // ------------------------------------------------------------------------
    // Edge sequence and stage tokens
    // ------------------------------------------------------------------------

    // The step rests at zero, so the first edges are selected in the cycle
    // that the input register holds the segment.
    reg  [3:0] edge_step;
    wire       step_active = seg_valid_reg || edge_step != 4'd0;
    wire       step_first  = step_active && edge_step == 4'd0;
    wire       step_last   = step_active && edge_step == last_step;

    always @(posedge clk_core) begin
        if (!rst_n)
            edge_step <= 4'd0;
        else if (step_last)
            edge_step <= 4'd0;
        else if (step_active)
            edge_step <= edge_step + 4'd1;
    end

    // Bit 0 is the select stage, bit 3 the compare stage
    reg [3:0] stage_valid;
    reg [3:0] stage_first;
    reg [3:0] stage_last;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            stage_valid <= 4'd0;
            stage_first <= 4'd0;
            stage_last  <= 4'd0;
        end else begin
            stage_valid <= {stage_valid[2:0], step_active};
            stage_first <= {stage_first[2:0], step_first};
            stage_last  <= {stage_last[2:0], step_last};
        end
    end

    wire pipeline_busy = step_active || stage_valid[0] || stage_valid[1] || stage_valid[2];

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // The port seg_valid, not its input register, feeds seg_ready, so that
    // seg_ready is already low in the cycle after a capture. The dispatcher
    // could otherwise select the lane again two edges after the capture.
    reg [3:0] ready_delay;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            seg_ready   <= 1'b0;
            ready_delay <= 4'd0;
        end else if (seg_valid) begin
            seg_ready   <= short_sequence;
        end else if (seg_valid_reg) begin
            seg_ready   <= (last_step <= 4'd2);
            ready_delay <= last_step > 4'd3 ? last_step - 4'd3 : 4'd0;
        end else if (ready_delay != 4'd0) begin
            ready_delay <= ready_delay - 4'd1;
        end else begin
            seg_ready   <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Edge units
    // ------------------------------------------------------------------------

    wire [3*EDGE_UNITS-1:0] unit_touch;
    wire [3*EDGE_UNITS-1:0] unit_ray0;
    wire [3*EDGE_UNITS-1:0] unit_ray1;

    genvar unit;
    generate
        for (unit = 0; unit < EDGE_UNITS; unit = unit + 1) begin : g_unit
            mte_edge_unit #(
                .EDGE_UNITS (EDGE_UNITS),
                .UNIT       (unit)
            ) u_edge_unit (
                .clk_core     (clk_core),
                .scan_en      (scan_en),
                .enable       (pipeline_busy),
                .stepping     (step_active),
                .edge_step    (edge_step),
                .edge_count   (edge_count),
                .vertex_x     (vertex_x),
                .vertex_y     (vertex_y),
                .next_index   (next_index),
                .edge_region  (edge_region),
                .segment_x0   (segment_x0),
                .segment_y0   (segment_y0),
                .segment_x1   (segment_x1),
                .segment_y1   (segment_y1),
                .segment_dx   (segment_dx),
                .segment_dy   (segment_dy),
                .region_touch (unit_touch[3*unit +: 3]),
                .region_ray0  (unit_ray0[3*unit +: 3]),
                .region_ray1  (unit_ray1[3*unit +: 3])
            );
        end
    endgenerate

    // Bin and count follow the edge units' stages
    wire       tail_clk;
    reg  [8:0] difference_bin;
    reg  [8:0] product_bin;
    reg  [8:0] compare_bin;
    reg        difference_count;
    reg        product_count;
    reg        compare_count;

    mte_clock_gate u_tail_gate (
        .clk         (clk_core),
        .enable      (pipeline_busy),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        difference_bin   <= segment_bin;
        product_bin      <= difference_bin;
        compare_bin      <= product_bin;
        difference_count <= segment_count;
        product_count    <= difference_count;
        compare_count    <= product_count;
    end

    // ------------------------------------------------------------------------
    // Region accumulation
    // ------------------------------------------------------------------------

    reg [2:0] step_touch;
    reg [2:0] step_ray0;
    reg [2:0] step_ray1;
    integer   index;

    always @* begin
        step_touch = 3'b000;
        step_ray0  = 3'b000;
        step_ray1  = 3'b000;
        for (index = 0; index < EDGE_UNITS; index = index + 1) begin
            step_touch = step_touch | unit_touch[3*index +: 3];
            step_ray0  = step_ray0 ^ unit_ray0[3*index +: 3];
            step_ray1  = step_ray1 ^ unit_ray1[3*index +: 3];
        end
    end

    // Touches are ORed, ray crossings kept as parity per endpoint
    reg [2:0] touched;
    reg [2:0] parity0;
    reg [2:0] parity1;

    wire [2:0] merged_touch   = stage_first[3] ? step_touch : touched | step_touch;
    wire [2:0] merged_parity0 = stage_first[3] ? step_ray0 : parity0 ^ step_ray0;
    wire [2:0] merged_parity1 = stage_first[3] ? step_ray1 : parity1 ^ step_ray1;

    wire merge_clk;

    mte_clock_gate u_merge_gate (
        .clk         (clk_core),
        .enable      (stage_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always @(posedge merge_clk) begin
        touched <= merged_touch;
        parity0 <= merged_parity0;
        parity1 <= merged_parity1;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    wire result = stage_valid[3] && stage_last[3];

    always @(posedge clk_core) begin
        if (!rst_n)
            hit_valid <= 1'b0;
        else
            hit_valid <= result;
    end

    wire result_clk;

    mte_clock_gate u_result_gate (
        .clk         (clk_core),
        .enable      (result),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        hit_region <= merged_touch | merged_parity0 | merged_parity1;
        hit_bin    <= compare_bin;
        hit_count  <= compare_count;
    end

    // Chains are stitched in the layout
    assign scan_out = 2'b00;

endmodule
