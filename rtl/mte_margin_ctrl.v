// ============================================================================
// mte_margin_ctrl.v : pass sequencing, scale search and vertex scaling
// ============================================================================

module mte_margin_ctrl (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        enable,
    input  wire        clear_req,
    input  wire        clear_busy,

    input  wire [1:0]  rec_stored,
    input  wire [9:0]  rec_words,
    input  wire [11:0] rec_offset,
    output reg         replay_start,
    output reg         replay_stop,
    output reg         rec_release,
    input  wire        replay_done,

    input  wire        dispatched,
    input  wire        holding,
    input  wire        result_valid,
    input  wire        result_hit,
    output wire        pass_count,

    input  wire [4:0]  mask_nv,
    output wire [3:0]  mask_index,
    input  wire [13:0] mask_x,
    input  wire [11:0] mask_y,
    input  wire        mask_last,
    input  wire [13:0] centre_x0,
    input  wire [11:0] centre_y0,
    input  wire [13:0] centre_x1,
    input  wire [11:0] centre_y1,
    input  wire [13:0] centre_x2,
    input  wire [11:0] centre_y2,

    output reg         vtx_valid,
    output reg  [3:0]  vtx_index,
    output reg  [13:0] vtx_x,
    output reg  [11:0] vtx_y,
    output reg         vtx_last,
    output reg  [4:0]  vtx_edges,

    output wire        busy,
    output wire [2:0]  pass,
    output wire        idle,

    output reg         rec_done,
    output wire [7:0]  rec_scale,
    output wire [9:0]  rec_done_words,
    output wire [11:0] rec_done_offset,

    output reg  [31:0] perf_cycles,
    output reg  [31:0] perf_segments,
    input  wire        perf_clear
);

    // Closed records are finished with their own mask after a disable, so
    // the controller has no use for enable.
    wire unused_enable = enable;

    // ------------------------------------------------------------------------
    // Pass sequence
    // ------------------------------------------------------------------------

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_PREPARE = 3'd1;
    localparam [2:0] STATE_LOAD    = 3'd2;
    localparam [2:0] STATE_REPLAY  = 3'd3;
    localparam [2:0] STATE_FLUSH   = 3'd4;
    localparam [2:0] STATE_RELEASE = 3'd5;

    // Scaling pipeline depth from mask_index to the vertex outputs
    localparam [4:0] LOAD_LATENCY  = 5'd5;

    reg  [2:0]  state;
    reg  [2:0]  pass_number;
    reg  [7:0]  result_bits;
    reg  [7:0]  trial_scale;
    reg  [9:0]  record_words;
    reg  [11:0] record_offset;
    reg  [11:0] expected_segments;
    reg  [4:0]  load_count;
    reg  [1:0]  guard_count;
    reg  [7:0]  outstanding;
    reg         hit_seen;
    reg         stop_sent;

    wire        clear_pending = clear_req | clear_busy;
    wire        record_ready  = rec_stored != 2'd0;
    wire        lanes_empty   = outstanding == 8'd0 && !holding;

    // One beat goes out even for an empty mask, so that every lane sees NV = 0
    wire [4:0]  load_beats    = (mask_nv == 5'd0) ? 5'd1 : mask_nv;
    wire        load_end      = load_count == load_beats + LOAD_LATENCY - 5'd1;

    wire        flush_done    = state == STATE_FLUSH && guard_count == 2'd0 && lanes_empty;
    wire        search_pass   = pass_number != 3'd0;

    // Segments of a record: 3n - 1, cut at the right edge of the screen
    wire [11:0] record_samples     = {1'b0, record_words, 1'b0} + {2'b00, record_words};
    wire [11:0] segments_in_data   = record_samples - 12'd1;
    wire [11:0] segments_on_screen = 12'd4095 - record_offset;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            pass_number  <= 3'd0;
            result_bits  <= 8'd0;
            trial_scale  <= 8'd0;
            load_count   <= 5'd0;
            guard_count  <= 2'd0;
            hit_seen     <= 1'b0;
            stop_sent    <= 1'b0;
            replay_start <= 1'b0;
            replay_stop  <= 1'b0;
            rec_release  <= 1'b0;
            rec_done     <= 1'b0;
        end else begin
            replay_start <= 1'b0;
            replay_stop  <= 1'b0;
            rec_release  <= 1'b0;
            rec_done     <= 1'b0;

            case (state)

                // A clear requested in the cycle that a record closes runs first
                STATE_IDLE: begin
                    if (record_ready && !clear_pending) begin
                        pass_number <= 3'd0;
                        result_bits <= 8'd0;
                        state       <= STATE_PREPARE;
                    end
                end

                STATE_PREPARE: begin
                    if (lanes_empty && !clear_pending) begin
                        trial_scale <= result_bits | (8'h80 >> pass_number);
                        load_count  <= 5'd0;
                        hit_seen    <= 1'b0;
                        stop_sent   <= 1'b0;
                        state       <= STATE_LOAD;
                    end
                end

                // The replay starts a cycle after the last vertex beat. The
                // segment path adds four edges, so no lane sees a segment
                // sooner than five cycles after that beat.
                STATE_LOAD: begin
                    load_count <= load_count + 5'd1;
                    if (load_end) begin
                        replay_start <= 1'b1;
                        state        <= STATE_REPLAY;
                    end
                end

                STATE_REPLAY: begin
                    if (replay_done) begin
                        guard_count <= 2'd2;
                        state       <= STATE_FLUSH;
                    end else if (search_pass && result_valid && result_hit && !stop_sent) begin
                        replay_stop <= 1'b1;
                        stop_sent   <= 1'b1;
                    end
                end

                // replay_done comes when the last segment enters the
                // dispatcher, up to two cycles before it leaves, so the
                // outstanding count is trusted only two cycles later
                STATE_FLUSH: begin
                    if (guard_count != 2'd0) begin
                        guard_count <= guard_count - 2'd1;
                    end else if (lanes_empty) begin
                        if (!hit_seen) begin
                            result_bits <= result_bits | (8'h80 >> pass_number);
                        end
                        if (pass_number == 3'd7) begin
                            rec_release <= 1'b1;
                            rec_done    <= 1'b1;
                            guard_count <= 2'd2;
                            state       <= STATE_RELEASE;
                        end else begin
                            pass_number <= pass_number + 3'd1;
                            state       <= STATE_PREPARE;
                        end
                    end
                end

                // Give rec_stored time to drop before the next record is looked at
                STATE_RELEASE: begin
                    if (guard_count != 2'd0) begin
                        guard_count <= guard_count - 2'd1;
                    end else begin
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end

            endcase

            if (result_valid && result_hit) begin
                hit_seen <= 1'b1;
            end
        end
    end

    // Record fields, held for the result after the buffer is released
    always @(posedge clk_core) begin
        if (!rst_n) begin
            record_words      <= 10'd0;
            record_offset     <= 12'd0;
            expected_segments <= 12'd0;
        end else begin
            if (state == STATE_IDLE && record_ready && !clear_pending) begin
                record_words  <= rec_words;
                record_offset <= rec_offset;
            end
            if (segments_in_data < segments_on_screen) begin
                expected_segments <= segments_in_data;
            end else begin
                expected_segments <= segments_on_screen;
            end
        end
    end

    // Segments in the lanes and the hit merge
    always @(posedge clk_core) begin
        if (!rst_n) begin
            outstanding <= 8'd0;
        end else begin
            outstanding <= outstanding + {7'd0, dispatched} - {7'd0, result_valid};
        end
    end

    assign pass_count      = pass_number == 3'd0;
    assign pass            = pass_number;
    assign busy            = state != STATE_IDLE;
    assign idle            = state == STATE_IDLE && !record_ready;
    assign rec_scale       = result_bits;
    assign rec_done_words  = record_words;
    assign rec_done_offset = record_offset;

    // ------------------------------------------------------------------------
    // Throughput counters
    // ------------------------------------------------------------------------

    reg  [11:0] dispatch_count;
    reg  [15:0] dispatch_timer;
    reg  [15:0] dispatch_span;
    reg         pass_full;
    reg         perf_add;
    reg  [15:0] cycles_step;
    reg  [11:0] segments_step;

    wire        dispatch_started = dispatched || dispatch_count != 12'd0;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            dispatch_count <= 12'd0;
            dispatch_timer <= 16'd0;
            dispatch_span  <= 16'd0;
        end else if (state == STATE_PREPARE) begin
            dispatch_count <= 12'd0;
            dispatch_timer <= 16'd0;
            dispatch_span  <= 16'd0;
        end else begin
            if (dispatched) begin
                dispatch_count <= dispatch_count + 12'd1;
                dispatch_span  <= dispatch_timer;
            end
            if (dispatch_started) begin
                dispatch_timer <= dispatch_timer + 16'd1;
            end
        end
    end

    // The count is settled by the time flush_done rises, so the compare and
    // the accumulation each get a cycle of their own.
    always @(posedge clk_core) begin
        if (!rst_n) begin
            pass_full <= 1'b0;
            perf_add  <= 1'b0;
        end else begin
            pass_full <= dispatch_count == expected_segments && dispatch_count != 12'd0;
            perf_add  <= flush_done && pass_full;
        end
    end

    always @(posedge clk_core) begin
        cycles_step   <= dispatch_span;
        segments_step <= dispatch_count - 12'd1;
    end

    wire [31:0] cycles_base   = perf_clear ? 32'd0 : perf_cycles;
    wire [31:0] segments_base = perf_clear ? 32'd0 : perf_segments;
    wire [31:0] cycles_add    = perf_add ? {16'd0, cycles_step} : 32'd0;
    wire [31:0] segments_add  = perf_add ? {20'd0, segments_step} : 32'd0;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            perf_cycles   <= 32'd0;
            perf_segments <= 32'd0;
        end else begin
            perf_cycles   <= cycles_base + cycles_add;
            perf_segments <= segments_base + segments_add;
        end
    end

    // ------------------------------------------------------------------------
    // Vertex scaling
    // ------------------------------------------------------------------------

    wire        scale_clock;
    wire        load_issue = state == STATE_LOAD && load_count < load_beats;

    mte_clock_gate u_scale_gate (
        .clk         (clk_core),
        .enable      (state == STATE_LOAD),
        .test_enable (scan_en),
        .gated_clk   (scale_clock)
    );

    // Region of the vertex being read: polygons end at LAST and at NV - 1
    reg  [1:0]  region;
    reg  [3:0]  stage_valid;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            region      <= 2'd0;
            stage_valid <= 4'd0;
            vtx_valid   <= 1'b0;
        end else begin
            if (state == STATE_PREPARE) begin
                region <= 2'd0;
            end else if (load_issue && mask_last && region != 2'd3) begin
                region <= region + 2'd1;
            end
            stage_valid <= {stage_valid[2:0], load_issue};
            vtx_valid   <= stage_valid[3];
        end
    end

    assign mask_index = load_count[3:0];

    wire        polygon_end = mask_last || load_count == load_beats - 5'd1;

    // Stage 1: vertex read from the mask store
    reg  [13:0] read_x;
    reg  [11:0] read_y;
    reg  [1:0]  read_region;
    reg  [3:0]  read_index;
    reg         read_last;

    always @(posedge scale_clock) begin
        read_x      <= mask_x;
        read_y      <= mask_y;
        read_region <= region;
        read_index  <= load_count[3:0];
        read_last   <= polygon_end;
    end

    // Stage 2: offsets from the centre. Vertices of a fourth polygon, which
    // the lanes ignore, take centre 2.
    reg  [13:0] read_centre_x;
    reg  [11:0] read_centre_y;

    always @(*) begin
        case (read_region)
            2'd0: begin
                read_centre_x = centre_x0;
                read_centre_y = centre_y0;
            end
            2'd1: begin
                read_centre_x = centre_x1;
                read_centre_y = centre_y1;
            end
            default: begin
                read_centre_x = centre_x2;
                read_centre_y = centre_y2;
            end
        endcase
    end

    reg  signed [14:0] offset_x;
    reg  signed [12:0] offset_y;
    reg  [1:0]  offset_region;
    reg  [3:0]  offset_index;
    reg         offset_last;

    always @(posedge scale_clock) begin
        offset_x      <= $signed({read_x[13], read_x}) - $signed({read_centre_x[13], read_centre_x});
        offset_y      <= $signed({read_y[11], read_y}) - $signed({read_centre_y[11], read_centre_y});
        offset_region <= read_region;
        offset_index  <= read_index;
        offset_last   <= read_last;
    end

    // Stage 3: products by each half of the scale. The 15 x 8 multiply is
    // split over two stages to leave the layout margin at the slow corner.
    wire signed [4:0]  scale_low  = $signed({1'b0, trial_scale[3:0]});
    wire signed [4:0]  scale_high = $signed({1'b0, trial_scale[7:4]});

    reg  signed [18:0] partial_low_x;
    reg  signed [18:0] partial_high_x;
    reg  signed [16:0] partial_low_y;
    reg  signed [16:0] partial_high_y;
    reg  [1:0]  partial_region;
    reg  [3:0]  partial_index;
    reg         partial_last;

    always @(posedge scale_clock) begin
        partial_low_x  <= offset_x * scale_low;
        partial_high_x <= offset_x * scale_high;
        partial_low_y  <= offset_y * scale_low;
        partial_high_y <= offset_y * scale_high;
        partial_region <= offset_region;
        partial_index  <= offset_index;
        partial_last   <= offset_last;
    end

    // Stage 4: full products, floored to whole units
    wire signed [22:0] scaled_x = {partial_high_x, 4'd0} + {{4{partial_low_x[18]}}, partial_low_x};
    wire signed [20:0] scaled_y = {partial_high_y, 4'd0} + {{4{partial_low_y[16]}}, partial_low_y};
    wire [13:0] unused_fractions = {scaled_x[6:0], scaled_y[6:0]};

    reg  signed [15:0] product_x;
    reg  signed [13:0] product_y;
    reg  [1:0]  product_region;
    reg  [3:0]  product_index;
    reg         product_last;

    always @(posedge scale_clock) begin
        product_x      <= scaled_x[22:7];
        product_y      <= scaled_y[20:7];
        product_region <= partial_region;
        product_index  <= partial_index;
        product_last   <= partial_last;
    end

    // Stage 5: back about the centre, saturated to the vertex widths
    reg  [13:0] product_centre_x;
    reg  [11:0] product_centre_y;

    always @(*) begin
        case (product_region)
            2'd0: begin
                product_centre_x = centre_x0;
                product_centre_y = centre_y0;
            end
            2'd1: begin
                product_centre_x = centre_x1;
                product_centre_y = centre_y1;
            end
            default: begin
                product_centre_x = centre_x2;
                product_centre_y = centre_y2;
            end
        endcase
    end

    wire signed [16:0] sum_x = $signed({{3{product_centre_x[13]}}, product_centre_x}) + $signed({product_x[15], product_x});
    wire signed [14:0] sum_y = $signed({{3{product_centre_y[11]}}, product_centre_y}) + $signed({product_y[13], product_y});

    wire        sum_x_fits = sum_x[16:13] == 4'b0000 || sum_x[16:13] == 4'b1111;
    wire        sum_y_fits = sum_y[14:11] == 4'b0000 || sum_y[14:11] == 4'b1111;

    wire [13:0] limit_x = sum_x[16] ? 14'h2000 : 14'h1FFF;
    wire [11:0] limit_y = sum_y[14] ? 12'h800 : 12'h7FF;

    always @(posedge scale_clock) begin
        vtx_x     <= sum_x_fits ? sum_x[13:0] : limit_x;
        vtx_y     <= sum_y_fits ? sum_y[11:0] : limit_y;
        vtx_index <= product_index;
        vtx_last  <= product_last;
        vtx_edges <= mask_nv;
    end

endmodule
