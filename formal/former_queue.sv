// ============================================================================
// former_queue.sv : queue bound and sample order of the segment former
// ============================================================================

module former_queue;

    // ========================================================================
    // Clock and free inputs
    // ========================================================================

    // Every step of the solver is half a clk_core period, so that the
    // latches of the clock gate cells see both clock phases.
    reg clk_core = 1'b0;

    always @($global_clock) begin
        clk_core <= !clk_core;
    end

    // Inputs come from registers loaded at clk_core edges, as they are in
    // the top, so they never change between two rising edges.
    wire        any_rst_n        = $anyseq;
    wire        any_replay_start = $anyseq;
    wire        any_replay_stop  = $anyseq;
    wire        any_rec_release  = $anyseq;
    wire        any_enable       = $anyseq;
    wire        any_clear_busy   = $anyseq;
    wire        any_smp_valid    = $anyseq;
    wire [31:0] any_smp_data     = $anyseq;
    wire [11:0] any_smp_offset   = $anyseq;
    wire [31:0] any_sbuf0_rdata  = $anyseq;
    wire [31:0] any_sbuf1_rdata  = $anyseq;
    wire        any_pass_count   = $anyseq;
    wire [3:0]  any_lane_ready   = $anyseq;

    reg         rst_n = 1'b0;
    reg         replay_start;
    reg         replay_stop;
    reg         rec_release;
    reg         enable;
    reg         clear_busy;
    reg         smp_valid;
    reg  [31:0] smp_data;
    reg  [11:0] smp_offset;
    reg  [31:0] sbuf0_rdata;
    reg  [31:0] sbuf1_rdata;
    reg         pass_count;
    reg  [3:0]  lane_ready;

    always @(posedge clk_core) begin
        rst_n        <= any_rst_n;
        replay_start <= any_replay_start;
        replay_stop  <= any_replay_stop;
        rec_release  <= any_rec_release;
        enable       <= any_enable;
        clear_busy   <= any_clear_busy;
        smp_valid    <= any_smp_valid;
        smp_data     <= any_smp_data;
        smp_offset   <= any_smp_offset;
        sbuf0_rdata  <= any_sbuf0_rdata;
        sbuf1_rdata  <= any_sbuf1_rdata;
        pass_count   <= any_pass_count;
        lane_ready   <= any_lane_ready;
    end

    // ========================================================================
    // Former and dispatcher, wired as in mte_top
    // ========================================================================

    wire        smp_ready;
    wire        sbuf0_en;
    wire        sbuf0_we;
    wire [8:0]  sbuf0_addr;
    wire [31:0] sbuf0_wdata;
    wire        sbuf1_en;
    wire        sbuf1_we;
    wire [8:0]  sbuf1_addr;
    wire [31:0] sbuf1_wdata;
    wire [1:0]  rec_stored;
    wire [9:0]  rec_words;
    wire [11:0] rec_offset;
    wire        filling;
    wire        replay_done;
    wire        err_orphan;
    wire        err_restart;
    wire        err_overflow;
    wire        seg_valid;
    wire [11:0] seg_x0;
    wire [9:0]  seg_y0;
    wire [11:0] seg_x1;
    wire [9:0]  seg_y1;
    wire [8:0]  seg_bin;
    wire        seg_ready;
    wire [3:0]  lane_valid;
    wire [11:0] lane_x0;
    wire [9:0]  lane_y0;
    wire [11:0] lane_x1;
    wire [9:0]  lane_y1;
    wire [8:0]  lane_bin;
    wire        lane_count;
    wire        dispatched;
    wire        holding;

    mte_segment_former u_segment_former (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .smp_valid    (smp_valid),
        .smp_data     (smp_data),
        .smp_offset   (smp_offset),
        .smp_ready    (smp_ready),
        .enable       (enable),
        .clear_busy   (clear_busy),
        .sbuf0_en     (sbuf0_en),
        .sbuf0_we     (sbuf0_we),
        .sbuf0_addr   (sbuf0_addr),
        .sbuf0_wdata  (sbuf0_wdata),
        .sbuf0_rdata  (sbuf0_rdata),
        .sbuf1_en     (sbuf1_en),
        .sbuf1_we     (sbuf1_we),
        .sbuf1_addr   (sbuf1_addr),
        .sbuf1_wdata  (sbuf1_wdata),
        .sbuf1_rdata  (sbuf1_rdata),
        .rec_stored   (rec_stored),
        .rec_words    (rec_words),
        .rec_offset   (rec_offset),
        .filling      (filling),
        .replay_start (replay_start),
        .replay_stop  (replay_stop),
        .replay_done  (replay_done),
        .rec_release  (rec_release),
        .err_orphan   (err_orphan),
        .err_restart  (err_restart),
        .err_overflow (err_overflow),
        .seg_valid    (seg_valid),
        .seg_x0       (seg_x0),
        .seg_y0       (seg_y0),
        .seg_x1       (seg_x1),
        .seg_y1       (seg_y1),
        .seg_bin      (seg_bin),
        .seg_ready    (seg_ready)
    );

    mte_dispatcher u_dispatcher (
        .clk_core    (clk_core),
        .rst_n       (rst_n),
        .in_valid    (seg_valid),
        .in_x0       (seg_x0),
        .in_y0       (seg_y0),
        .in_x1       (seg_x1),
        .in_y1       (seg_y1),
        .in_bin      (seg_bin),
        .in_ready    (seg_ready),
        .pass_count  (pass_count),
        .replay_stop (replay_stop),
        .lane_ready  (lane_ready),
        .lane_valid  (lane_valid),
        .out_x0      (lane_x0),
        .out_y0      (lane_y0),
        .out_x1      (lane_x1),
        .out_y1      (lane_y1),
        .out_bin     (lane_bin),
        .out_count   (lane_count),
        .dispatched  (dispatched),
        .holding     (holding)
    );

    // ------------------------------------------------------------------------
    // Internal signals
    // ------------------------------------------------------------------------

    // The job script connects these to the flattened design by name, since
    // the reader takes no hierarchical references. Its check fails on any
    // that stays undriven.
    wire [1:0]      queue_count;
    wire            queue_head;
    wire            queue_tail;
    wire            push;
    wire            from_queue;
    wire [1:0][9:0] queue;
    wire [9:0]      queue_sample;
    wire [9:0]      form_sample;
    wire [2:0]      in_flight;
    wire            fetch_valid;
    wire            form_valid;
    wire            running;
    wire [1:0]      closed;
    wire            oldest;
    wire            fill_buffer;
    wire [3:0]      lane_ready_reg;
    wire [3:0]      lane_sent_reg;
    wire [3:0]      turn;

    // ========================================================================
    // Lanes
    // ========================================================================

    // One occupancy N = max(1, ceil(E / 3)) for all four lanes
    wire [2:0] lane_cycles = $anyconst;

    reg        reset_seen = 1'b0;
    reg        reset_edge;
    reg        lanes_started;
    reg  [3:0] ready_seen;
    reg  [3:0] valid_seen;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        reset_edge <= !rst_n;
        ready_seen <= lane_ready;
        valid_seen <= rst_n ? lane_valid : 4'b0000;
        if (!rst_n) begin
            lanes_started <= 1'b0;
        end else if (replay_start) begin
            lanes_started <= 1'b1;
        end
    end

    // Edges since each lane's last capture, held at 15 when idle
    reg [3:0][3:0] lane_age;
    wire [3:0]     can_take_next;
    wire [3:0]     can_take_now;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane

            always @(posedge clk_core) begin
                if (!rst_n) begin
                    lane_age[lane] <= 4'd15;
                end else if (lane_valid[lane]) begin
                    lane_age[lane] <= 4'd0;
                end else if (lane_age[lane] != 4'd15) begin
                    lane_age[lane] <= lane_age[lane] + 4'd1;
                end
            end

            // Ready two edges before the lane can capture again, and not
            // sooner. It is free in the cycle in which the lane is selected.
            assign can_take_next[lane] = {1'b0, lane_age[lane]} + 5'd2 >= {2'b00, lane_cycles};
            assign can_take_now[lane]  = {1'b0, lane_age[lane]} + 5'd1 >= {2'b00, lane_cycles};

            always @(*) begin
                if (!reset_edge && lanes_started && !lane_valid[lane]) begin
                    assume (lane_ready[lane] == can_take_next[lane]);
                end
            end

        end
    endgenerate

    // ========================================================================
    // Environment
    // ========================================================================

    // Lanes hold seg_ready low from the first reset edge. Until the first
    // replay after a reset it is otherwise free, since no segment can reach
    // a lane before then.
    always @(*) begin
        assume (lane_cycles >= 3'd1 && lane_cycles <= 3'd6);

        if (reset_edge) begin
            assume (lane_ready == 4'b0000);
        end

        // Passes run on a closed record, whose buffer is freed only between
        // passes
        if (replay_start) begin
            assume (!running);
            assume (rec_stored != 2'd0);
            assume (!rec_release);
        end

        if (rec_release) begin
            assume (!running);
            assume (rec_stored != 2'd0);
        end
    end

    // ========================================================================
    // Properties
    // ========================================================================

    always @(*) begin
        if (reset_seen && rst_n) begin
            lane_was_ready: assert ((lane_valid & ~ready_seen) == 4'b0000);
            lane_not_twice: assert ((lane_valid & valid_seen) == 4'b0000);
            lane_is_free:   assert ((lane_valid & ~can_take_now) == 4'b0000);
        end
        if (reset_seen) begin
            queue_bound: assert (queue_count <= 2'd2);
            queue_room:  assert (!(push && !from_queue && queue_count == 2'd2));
        end

        // A full queue gives up its oldest sample in the same cycle, so a
        // queue write without a push never lands on a queued sample
        if (reset_seen && rst_n && !replay_stop) begin
            queue_taken: assert (queue_count != 2'd2 || from_queue);
        end
    end

    // ------------------------------------------------------------------------
    // Queued samples
    // ------------------------------------------------------------------------

    // Samples pushed and not yet taken, oldest first, kept as a shift
    // register beside the former's own head and tail
    reg  [9:0] pushed_first;
    reg  [9:0] pushed_second;
    reg        popped;
    reg  [9:0] popped_sample;

    wire [1:0] kept_count = queue_count - {1'b0, from_queue};
    wire [9:0] kept_first = from_queue ? pushed_second : pushed_first;
    wire [9:0] queue_next = queue[!queue_head];

    always @(posedge clk_core) begin
        pushed_first <= kept_first;
        if (push && kept_count == 2'd0) begin
            pushed_first <= form_sample;
        end
        if (push && kept_count == 2'd1) begin
            pushed_second <= form_sample;
        end
        popped        <= reset_seen && from_queue;
        popped_sample <= pushed_first;
    end

    // The oldest sample leaves the queue first and unchanged, and becomes
    // y1 of the segment register
    always @(*) begin
        if (reset_seen) begin
            queue_order:    assert (queue_count == 2'd0 || queue_sample == pushed_first);
            queue_second:   assert (queue_count != 2'd2 || queue_next == pushed_second);
            segment_sample: assert (!popped || seg_y1 == popped_sample);
        end
    end

    // The record under replay must not change
    reg        replay_seen;
    reg [9:0]  words_seen;
    reg [11:0] offset_seen;

    always @(posedge clk_core) begin
        replay_seen <= rst_n && (running || replay_start);
        words_seen  <= rec_words;
        offset_seen <= rec_offset;
    end

    always @(*) begin
        if (reset_seen && replay_seen && running) begin
            record_held: assert (rec_words == words_seen && rec_offset == offset_seen);
        end
    end

    // ------------------------------------------------------------------------
    // Reachable cases
    // ------------------------------------------------------------------------

    reg       stop_seen;
    reg [3:0] sent_count;

    always @(posedge clk_core) begin
        stop_seen <= replay_stop;
        if (replay_start) begin
            sent_count <= 4'd0;
        end else if (dispatched && sent_count != 4'd15) begin
            sent_count <= sent_count + 4'd1;
        end
    end

    always @(*) begin
        if (reset_seen && rst_n) begin
            queue_two_slow: cover (queue_count == 2'd2 && lane_cycles == 3'd6);
            queue_two_push: cover (queue_count == 2'd2 && push && lane_cycles == 3'd6);
            every_lane:     cover (lane_valid[3] && lane_age[0] == 4'd2 && lane_age[1] == 4'd1 && lane_age[2] == 4'd0);
            replay_ended:   cover (replay_done && !stop_seen && sent_count == 4'd8 && lane_cycles == 3'd6);
        end
    end

    // ------------------------------------------------------------------------
    // Invariants for the induction
    // ------------------------------------------------------------------------

    wire [2:0] held_segments = {2'b00, fetch_valid} + {2'b00, form_valid} +
                               {1'b0, queue_count} + {2'b00, seg_valid};

    always @(*) begin
        if (reset_seen) begin
            flight_count:  assert (in_flight == held_segments);
            flight_limit:  assert (in_flight <= 3'd4);
            idle_empty:    assert (running || in_flight == 3'd0);
            tail_position: assert (queue_tail == (queue_head ^ queue_count[0]));
            started:       assert (!running || lanes_started);
            started_hold:  assert (!holding || lanes_started);
            sent_lanes:    assert (lane_sent_reg == valid_seen);
            ready_lanes:   assert (lane_ready_reg == ready_seen);
            turn_onehot:   assert (turn == 4'b0001 || turn == 4'b0010 || turn == 4'b0100 || turn == 4'b1000);
            oldest_closed: assert (closed == 2'b00 || closed[oldest]);
            fill_order:    assert ((fill_buffer != oldest) == (closed[0] != closed[1]));
            replay_closed: assert (!running || closed[oldest]);
            ready_free:    assert (!smp_ready || !closed[fill_buffer]);
        end
    end

endmodule
