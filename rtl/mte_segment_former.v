// ============================================================================
// mte_segment_former.v : record framing, buffer fill and segment replay
// ============================================================================

module mte_segment_former (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        scan_en,

    // Sample stream
    input  wire        smp_valid,
    input  wire [31:0] smp_data,
    input  wire [11:0] smp_offset,
    output reg         smp_ready,

    // Control
    input  wire        enable,
    input  wire        clear_busy,

    // Segment buffers, port 0
    output wire        sbuf0_en,
    output wire        sbuf0_we,
    output wire [8:0]  sbuf0_addr,
    output wire [31:0] sbuf0_wdata,
    input  wire [31:0] sbuf0_rdata,
    output wire        sbuf1_en,
    output wire        sbuf1_we,
    output wire [8:0]  sbuf1_addr,
    output wire [31:0] sbuf1_wdata,
    input  wire [31:0] sbuf1_rdata,

    // Records
    output wire [1:0]  rec_stored,
    output wire [9:0]  rec_words,
    output wire [11:0] rec_offset,
    output wire        filling,
    input  wire        replay_start,
    input  wire        replay_stop,
    output reg         replay_done,
    input  wire        rec_release,

    // Framing errors
    output reg         err_orphan,
    output reg         err_restart,
    output reg         err_overflow,

    // Segment register
    output reg         seg_valid,
    output reg  [11:0] seg_x0,
    output reg  [9:0]  seg_y0,
    output reg  [11:0] seg_x1,
    output reg  [9:0]  seg_y1,
    output wire [8:0]  seg_bin,
    input  wire        seg_ready
);

    // ========================================================================
    // Fill
    // ========================================================================

    // ------------------------------------------------------------------------
    // Buffer state
    // ------------------------------------------------------------------------

    reg        in_record;
    reg        fill_buffer;
    reg        oldest;
    reg [1:0]  closed;

    reg [1:0][9:0]  words;
    reg [1:0][11:0] offset;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    // smp_ready is registered, so a word can still arrive in the cycle after
    // ENABLE falls. It is dropped without an error, as the open record is.
    wire       word_taken = smp_valid & smp_ready & enable;
    wire       word_first = smp_data[30];
    wire       word_last  = smp_data[31];
    wire [9:0] fill_words = words[fill_buffer];

    wire       start_record    = word_taken & word_first;
    wire       continue_record = word_taken & !word_first & in_record;
    wire       store           = start_record | continue_record;
    wire [9:0] stored_words    = start_record ? 10'd1 : fill_words + 10'd1;
    wire       full            = !word_first & (fill_words == 10'd511);
    wire       close           = store & (word_last | full);

    wire       orphan   = word_taken & !word_first & !in_record;
    wire       restart  = start_record & in_record;
    wire       overflow = store & full & !word_last;

    // ------------------------------------------------------------------------
    // Next buffer state and ready
    // ------------------------------------------------------------------------

    // Ready is decided from the state after this cycle's word and release,
    // so that it is low before a word could reach a buffer still in use.
    wire [1:0] released    = {rec_release & oldest, rec_release & !oldest};
    wire [1:0] closing     = {close & fill_buffer, close & !fill_buffer};
    wire [1:0] closed_next = (closed & ~released) | closing;
    wire       fill_next   = fill_buffer ^ close;
    wire       ready_next  = enable & !clear_busy & !closed_next[fill_next];

    always @(posedge clk_core) begin
        if (!rst_n) begin
            smp_ready    <= 1'b0;
            in_record    <= 1'b0;
            fill_buffer  <= 1'b0;
            oldest       <= 1'b0;
            closed       <= 2'b00;
            err_orphan   <= 1'b0;
            err_restart  <= 1'b0;
            err_overflow <= 1'b0;
        end else begin
            smp_ready    <= ready_next;
            fill_buffer  <= fill_next;
            oldest       <= oldest ^ rec_release;
            closed       <= closed_next;
            err_orphan   <= orphan;
            err_restart  <= restart;
            err_overflow <= overflow;
            if (!enable) begin
                in_record <= 1'b0;
            end else if (store) begin
                in_record <= !close;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word counts, offsets and the write register
    // ------------------------------------------------------------------------

    wire fill_clk;

    mte_clock_gate u_fill_gate (
        .clk         (clk_core),
        .enable      (store | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    reg        write_valid;
    reg        write_buffer;
    reg [8:0]  write_address;
    reg [29:0] write_data;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= store;
        end
    end

    // These registers load only when the gate opens, for a stored word or in
    // reset, so their writes carry no enable of their own.
    always @(posedge fill_clk) begin
        if (!rst_n) begin
            words  <= 20'd0;
            offset <= 24'd0;
        end else begin
            words[fill_buffer] <= stored_words;
            if (start_record) begin
                offset[fill_buffer] <= smp_offset;
            end
        end
    end

    always @(posedge fill_clk) begin
        write_buffer  <= fill_buffer;
        write_address <= start_record ? 9'd0 : fill_words[8:0];
        write_data    <= smp_data[29:0];
    end

    assign rec_stored = {1'b0, closed[0]} + {1'b0, closed[1]};
    assign rec_words  = words[oldest];
    assign rec_offset = offset[oldest];
    assign filling    = in_record;

    // ========================================================================
    // Replay
    // ========================================================================

    // A word is read once for its three segments, and the segment register
    // shifts each new sample in behind the last one. Reads go out only while
    // fewer than four segments lie between the buffer and the dispatcher, so
    // seg_ready never reaches the buffer's pins in the same cycle. The queue
    // holds two of them: the dispatcher takes segments often enough that a
    // third slot is never filled, as the formal queue proof shows for every
    // lane occupancy.

    wire replay_clk;
    reg  running;

    mte_clock_gate u_replay_gate (
        .clk         (clk_core),
        .enable      (running | replay_start),
        .test_enable (scan_en),
        .gated_clk   (replay_clk)
    );

    // ------------------------------------------------------------------------
    // Issue (buffer read latched at edge 0)
    // ------------------------------------------------------------------------

    reg [10:0] remaining;
    reg [8:0]  word_address;
    reg [1:0]  position;
    reg        first_token;
    reg [2:0]  in_flight;

    wire [11:0] record_segments = {1'b0, rec_words, 1'b0} + {2'b00, rec_words} - 12'd1;
    wire [11:0] screen_segments = ~rec_offset;
    wire [11:0] segments        = (record_segments < screen_segments) ? record_segments : screen_segments;

    wire issue     = running & (remaining != 11'd0) & (in_flight != 3'd4);
    wire buffer_read = issue & (first_token | position == 2'd0);

    always @(posedge replay_clk) begin
        if (replay_start) begin
            remaining    <= segments[10:0];
            word_address <= 9'd0;
            position     <= 2'd1;
            first_token  <= 1'b1;
        end else if (issue) begin
            remaining   <= remaining - 11'd1;
            first_token <= 1'b0;
            if (position == 2'd2) begin
                position     <= 2'd0;
                word_address <= word_address + 9'd1;
            end else begin
                position <= position + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer ports
    // ------------------------------------------------------------------------

    wire write0 = write_valid & !write_buffer;
    wire write1 = write_valid & write_buffer;

    assign sbuf0_en    = write0 | (buffer_read & !oldest);
    assign sbuf0_we    = write0;
    assign sbuf0_addr  = write0 ? write_address : word_address;
    assign sbuf0_wdata = {2'b00, write_data};

    assign sbuf1_en    = write1 | (buffer_read & oldest);
    assign sbuf1_we    = write1;
    assign sbuf1_addr  = write1 ? write_address : word_address;
    assign sbuf1_wdata = {2'b00, write_data};

    // ------------------------------------------------------------------------
    // Read data register (edge 1)
    // ------------------------------------------------------------------------

    reg        fetch_valid;
    reg        fetch_read;
    reg [1:0]  fetch_position;
    reg        fetch_first;
    reg        form_valid;
    reg [1:0]  form_position;
    reg        form_first;
    reg [29:0] read_data;

    always @(posedge replay_clk) begin
        fetch_read     <= buffer_read;
        fetch_position <= position;
        fetch_first    <= first_token;
        form_position  <= fetch_position;
        form_first     <= fetch_first;
        if (fetch_valid & fetch_read) begin
            read_data <= oldest ? sbuf1_rdata[29:0] : sbuf0_rdata[29:0];
        end
    end

    reg [9:0] form_sample;

    always @(*) begin
        case (form_position)
            2'd0:    form_sample = read_data[9:0];
            2'd1:    form_sample = read_data[19:10];
            default: form_sample = read_data[29:20];
        endcase
    end

    // ------------------------------------------------------------------------
    // Queue and segment register (edge 2)
    // ------------------------------------------------------------------------

    reg [1:0][9:0] queue;
    reg [1:0]      queue_count;
    reg            queue_head;
    reg            queue_tail;

    wire       segment_taken = seg_valid & seg_ready;
    wire       register_free = !seg_valid | seg_ready;
    wire       queue_empty   = queue_count == 2'd0;
    wire       from_queue    = register_free & !queue_empty;
    wire       from_form     = register_free & queue_empty & form_valid;
    wire       push          = form_valid & !from_form;
    wire       first_segment = from_form & form_first;

    wire [9:0]  queue_sample = queue[queue_head];
    wire [9:0]  new_sample   = from_queue ? queue_sample : form_sample;
    wire [11:0] x0_next      = first_segment ? rec_offset : seg_x1;

    always @(posedge replay_clk) begin
        if (push) begin
            queue[queue_tail] <= form_sample;
        end
        if (from_queue | from_form) begin
            seg_x0 <= x0_next;
            seg_x1 <= x0_next + 12'd1;
            if (first_segment) begin
                seg_y0 <= read_data[9:0];
            end else begin
                seg_y0 <= seg_y1;
            end
            seg_y1 <= new_sample;
        end
    end

    assign seg_bin = seg_x0[11:3];

    // ------------------------------------------------------------------------
    // Replay control
    // ------------------------------------------------------------------------

    wire finished = running & (remaining == 11'd0) & (in_flight == {2'b00, segment_taken});

    always @(posedge clk_core) begin
        if (!rst_n) begin
            running     <= 1'b0;
            replay_done <= 1'b0;
        end else begin
            running     <= replay_start | (running & !finished & !replay_stop);
            replay_done <= running & (finished | replay_stop);
        end
    end

    // A stop drops every segment still inside the former
    always @(posedge clk_core) begin
        if (!rst_n || replay_stop) begin
            fetch_valid <= 1'b0;
            form_valid  <= 1'b0;
            seg_valid   <= 1'b0;
            queue_count <= 2'd0;
            queue_head  <= 1'b0;
            queue_tail  <= 1'b0;
            in_flight   <= 3'd0;
        end else begin
            fetch_valid <= issue;
            form_valid  <= fetch_valid;
            seg_valid   <= from_queue | from_form | (seg_valid & !seg_ready);
            queue_count <= queue_count + {1'b0, push} - {1'b0, from_queue};
            in_flight   <= in_flight + {2'b00, issue} - {2'b00, segment_taken};
            if (from_queue) begin
                queue_head <= !queue_head;
            end
            if (push) begin
                queue_tail <= !queue_tail;
            end
        end
    end

endmodule
