// ============================================================================
// mte_regs.v : register file, mask store and interrupt
// ============================================================================

module mte_regs (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        req,
    input  wire        req_write,
    input  wire [13:2] req_addr,
    input  wire [31:0] req_wdata,
    input  wire [3:0]  req_wstrb,
    output reg         ack,
    output reg         ack_slverr,
    output reg  [31:0] ack_rdata,
    output reg         core_ready,

    output wire        enable,
    output reg         clear_req,
    output wire [31:0] clear_value,
    input  wire        clear_busy,
    output reg         perf_clear,

    output reg         rd_req,
    output reg  [1:0]  rd_bank,
    output reg  [8:0]  rd_bin,
    input  wire        rd_ack,
    input  wire [31:0] rd_data,

    output wire [4:0]  mask_nv,
    input  wire [3:0]  mask_index,
    output wire [13:0] mask_x,
    output wire [11:0] mask_y,
    output wire        mask_last,
    output wire [13:0] centre_x0,
    output wire [11:0] centre_y0,
    output wire [13:0] centre_x1,
    output wire [11:0] centre_y1,
    output wire [13:0] centre_x2,
    output wire [11:0] centre_y2,

    input  wire        idle,
    input  wire        busy,
    input  wire [2:0]  pass,
    input  wire        filling,
    input  wire [1:0]  rec_stored,

    input  wire        rec_done,
    input  wire [7:0]  rec_scale,
    input  wire [9:0]  rec_done_words,
    input  wire [11:0] rec_done_offset,

    input  wire        err_orphan,
    input  wire        err_restart,
    input  wire        err_overflow,

    input  wire [31:0] perf_cycles,
    input  wire [31:0] perf_segments,

    output reg         irq
);

    // The revision field steps with every metal-only release
    localparam [23:0] ID_DESIGN = 24'h4D5445;

    wire [7:0] revision;

    mte_revision #(
        .VALUE (8'h04)
    ) u_revision (
        .revision (revision)
    );

    localparam [5:0] REG_ID            = 6'd0;
    localparam [5:0] REG_CTRL          = 6'd1;
    localparam [5:0] REG_COMMAND       = 6'd2;
    localparam [5:0] REG_STATUS        = 6'd3;
    localparam [5:0] REG_IRQ_STATUS    = 6'd4;
    localparam [5:0] REG_MASK_SIZE     = 6'd5;
    localparam [5:0] REG_RESULT        = 6'd6;
    localparam [5:0] REG_ERRORS        = 6'd7;
    localparam [5:0] REG_PERF_CYCLES   = 6'd8;
    localparam [5:0] REG_PERF_SEGMENTS = 6'd9;
    localparam [5:0] REG_LAST_RECORD   = 6'd10;
    localparam [5:0] REG_CLEAR_VALUE   = 6'd11;

    function [31:0] merge_bytes;
        input [31:0] old_word;
        input [31:0] new_word;
        input [3:0]  strobe;
        integer      byte_number;
        begin
            for (byte_number = 0; byte_number < 4; byte_number = byte_number + 1) begin
                merge_bytes[8*byte_number +: 8] = strobe[byte_number] ? new_word[8*byte_number +: 8] : old_word[8*byte_number +: 8];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Request handshake
    // ------------------------------------------------------------------------

    // armed is set once req has been seen low. It is cleared by reset and by
    // every start, so a request still held across a core reset, or one that
    // the AXI side has given up on, is never executed a second time.
    reg         armed;
    wire        start = req && armed && !ack && !rd_req;

    // Address decode
    wire [5:0]  register_number = req_addr[7:2];
    wire        register_page   = req_addr[13:8] == 6'd0;
    wire        mask_page       = req_addr[13:8] == 6'd1;
    wire        vertex_select   = mask_page && !req_addr[7] && !req_addr[6];
    wire        centre_select   = mask_page && req_addr[7] && req_addr[6:2] < 5'd3;
    wire        count_select    = req_addr[13:11] == 3'b010 || req_addr[13:11] == 3'b011 || req_addr[13:11] == 3'b100;
    wire [1:0]  count_bank      = req_addr[13] ? 2'd2 : {1'b0, req_addr[11]};
    wire [3:0]  vertex_number   = req_addr[5:2];
    wire [1:0]  centre_number   = req_addr[3:2];

    wire        register_known    = register_page && register_number <= REG_CLEAR_VALUE;
    wire        register_writable = register_number == REG_CTRL || register_number == REG_COMMAND || register_number == REG_IRQ_STATUS || register_number == REG_MASK_SIZE || register_number == REG_CLEAR_VALUE;

    // ------------------------------------------------------------------------
    // Mask store
    // ------------------------------------------------------------------------

    reg  [13:0] vertex_x [0:15];
    reg  [11:0] vertex_y [0:15];
    reg  [15:0] vertex_last;
    reg  [13:0] centre_x [0:2];
    reg  [11:0] centre_y [0:2];
    reg  [4:0]  vertex_count;

    reg         ctrl_enable;
    reg         ctrl_irq_done_enable;
    reg         ctrl_irq_error_enable;
    reg         ctrl_irq_overflow_enable;

    wire        mask_writable   = !ctrl_enable && idle;

    wire [31:0] vertex_word = {vertex_last[vertex_number], 3'd0, vertex_y[vertex_number], 2'd0, vertex_x[vertex_number]};
    reg  [31:0] centre_word;

    // Centre 3 does not exist, and its address ends with SLVERR
    always @(*) begin
        case (centre_number)
            2'd0:    centre_word = {4'd0, centre_y[0], 2'd0, centre_x[0]};
            2'd1:    centre_word = {4'd0, centre_y[1], 2'd0, centre_x[1]};
            2'd2:    centre_word = {4'd0, centre_y[2], 2'd0, centre_x[2]};
            default: centre_word = 32'd0;
        endcase
    end

    wire [31:0] size_word   = {27'd0, vertex_count};

    wire [31:0] vertex_merged = merge_bytes(vertex_word, req_wdata, req_wstrb);
    wire [31:0] centre_merged = merge_bytes(centre_word, req_wdata, req_wstrb);
    wire [31:0] size_merged   = merge_bytes(size_word, req_wdata, req_wstrb);

    wire        write_start   = start && req_write;
    wire        vertex_write  = write_start && vertex_select && mask_writable;
    wire        centre_write  = write_start && centre_select && mask_writable;
    wire        size_write    = write_start && register_page && register_number == REG_MASK_SIZE && mask_writable && size_merged[4:0] <= 5'd16;

    // The store is clocked only for a write and during reset
    wire        mask_clock;

    mte_clock_gate u_mask_gate (
        .clk         (clk_core),
        .enable      (vertex_write || centre_write || size_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (mask_clock)
    );

    integer     entry;

    always @(posedge mask_clock) begin
        if (!rst_n) begin
            for (entry = 0; entry < 16; entry = entry + 1) begin
                vertex_x[entry] <= 14'd0;
                vertex_y[entry] <= 12'd0;
            end
            for (entry = 0; entry < 3; entry = entry + 1) begin
                centre_x[entry] <= 14'd0;
                centre_y[entry] <= 12'd0;
            end
            vertex_last  <= 16'd0;
            vertex_count <= 5'd0;
        end else begin
            if (vertex_write) begin
                vertex_x[vertex_number]    <= vertex_merged[13:0];
                vertex_y[vertex_number]    <= vertex_merged[27:16];
                vertex_last[vertex_number] <= vertex_merged[31];
            end
            if (centre_write) begin
                centre_x[centre_number] <= centre_merged[13:0];
                centre_y[centre_number] <= centre_merged[27:16];
            end
            if (size_write) begin
                vertex_count <= size_merged[4:0];
            end
        end
    end

    assign mask_nv   = vertex_count;
    assign mask_x    = vertex_x[mask_index];
    assign mask_y    = vertex_y[mask_index];
    assign mask_last = vertex_last[mask_index];

    assign centre_x0 = centre_x[0];
    assign centre_y0 = centre_y[0];
    assign centre_x1 = centre_x[1];
    assign centre_y1 = centre_y[1];
    assign centre_x2 = centre_x[2];
    assign centre_y2 = centre_y[2];

    // ------------------------------------------------------------------------
    // Control and status registers
    // ------------------------------------------------------------------------

    reg  [31:0] clear_value_register;
    reg         irq_done;
    reg         irq_error;
    reg         irq_overflow;
    reg  [7:0]  result_scale;
    reg         result_valid;
    reg  [15:0] result_records;
    reg  [7:0]  errors_orphan;
    reg  [7:0]  errors_restart;
    reg  [7:0]  errors_overflow;
    reg  [9:0]  last_words;
    reg  [11:0] last_offset;

    wire        clearing      = clear_req || clear_busy;
    wire        clear_allowed = idle && !clearing;

    wire [31:0] ctrl_word       = {28'd0, ctrl_irq_overflow_enable, ctrl_irq_error_enable, ctrl_irq_done_enable, ctrl_enable};
    wire [31:0] ctrl_merged     = merge_bytes(ctrl_word, req_wdata, req_wstrb);
    wire [31:0] clear_merged    = merge_bytes(clear_value_register, req_wdata, req_wstrb);
    wire [7:0]  command_bits    = req_wstrb[0] ? req_wdata[7:0] : 8'd0;
    wire [2:0]  irq_clear_bits  = req_wstrb[0] ? req_wdata[2:0] : 3'd0;

    wire        register_write  = write_start && register_page;
    wire        ctrl_write      = register_write && register_number == REG_CTRL;
    wire        command_write   = register_write && register_number == REG_COMMAND;
    wire        irq_write       = register_write && register_number == REG_IRQ_STATUS;
    wire        clear_value_write = register_write && register_number == REG_CLEAR_VALUE;

    wire        clear_command   = command_write && command_bits[0];
    wire        errors_clear    = command_write && command_bits[1];

    // Written bits outside the fields are dropped
    wire [70:0] unused_write_bits = {vertex_merged[30:28], vertex_merged[15:14], centre_merged[31:28], centre_merged[15:14], size_merged[31:5], ctrl_merged[31:4], command_bits[7:3]};

    always @(posedge clk_core) begin
        if (!rst_n) begin
            ctrl_enable           <= 1'b0;
            ctrl_irq_done_enable  <= 1'b0;
            ctrl_irq_error_enable <= 1'b0;
            ctrl_irq_overflow_enable <= 1'b0;
            clear_value_register  <= 32'd0;
            clear_req             <= 1'b0;
            perf_clear            <= 1'b0;
        end else begin
            if (ctrl_write) begin
                ctrl_enable           <= ctrl_merged[0];
                ctrl_irq_done_enable  <= ctrl_merged[1];
                ctrl_irq_error_enable <= ctrl_merged[2];
                ctrl_irq_overflow_enable <= ctrl_merged[3];
            end
            if (clear_value_write) begin
                clear_value_register <= clear_merged;
            end
            clear_req  <= clear_command && clear_allowed;
            perf_clear <= command_write && command_bits[2];
        end
    end

    assign enable      = ctrl_enable;
    assign clear_value = clear_value_register;

    // Record results; an event in the cycle of a software clear survives it
    always @(posedge clk_core) begin
        if (!rst_n) begin
            irq_done       <= 1'b0;
            irq_error      <= 1'b0;
            irq_overflow   <= 1'b0;
            result_scale   <= 8'd0;
            result_valid   <= 1'b0;
            result_records <= 16'd0;
            last_words     <= 10'd0;
            last_offset    <= 12'd0;
        end else begin
            if (rec_done) begin
                irq_done       <= 1'b1;
                result_scale   <= rec_scale;
                result_valid   <= 1'b1;
                result_records <= result_records + 16'd1;
                last_words     <= rec_done_words;
                last_offset    <= rec_done_offset;
            end else if (irq_write && irq_clear_bits[0]) begin
                irq_done <= 1'b0;
            end
            if (err_orphan || err_restart || err_overflow) begin
                irq_error <= 1'b1;
            end else if (irq_write && irq_clear_bits[1]) begin
                irq_error <= 1'b0;
            end
            // Release 1.5: a record closed at 512 words, also with its
            // count saturated
            if (err_overflow) begin
                irq_overflow <= 1'b1;
            end else if (irq_write && irq_clear_bits[2]) begin
                irq_overflow <= 1'b0;
            end
        end
    end

    wire [7:0]  orphan_base   = errors_clear ? 8'd0 : errors_orphan;
    wire [7:0]  restart_base  = errors_clear ? 8'd0 : errors_restart;
    wire [7:0]  overflow_base = errors_clear ? 8'd0 : errors_overflow;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            errors_orphan   <= 8'd0;
            errors_restart  <= 8'd0;
            errors_overflow <= 8'd0;
        end else begin
            errors_orphan   <= orphan_base + {7'd0, err_orphan && orphan_base != 8'hFF};
            errors_restart  <= restart_base + {7'd0, err_restart && restart_base != 8'hFF};
            errors_overflow <= overflow_base + {7'd0, err_overflow && overflow_base != 8'hFF};
        end
    end

    always @(posedge clk_core) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= (irq_done && ctrl_irq_done_enable) || (irq_error && ctrl_irq_error_enable) ||
                   (irq_overflow && ctrl_irq_overflow_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Read data and response
    // ------------------------------------------------------------------------

    reg  [31:0] register_word;

    always @(*) begin
        case (register_number)
            REG_ID:            register_word = {ID_DESIGN, revision};
            REG_CTRL:          register_word = ctrl_word;
            REG_STATUS:        register_word = {21'd0, pass, 2'd0, rec_stored, filling, busy, clearing, idle};
            REG_IRQ_STATUS:    register_word = {29'd0, irq_overflow, irq_error, irq_done};
            REG_MASK_SIZE:     register_word = size_word;
            REG_RESULT:        register_word = {result_records, 7'd0, result_valid, result_scale};
            REG_ERRORS:        register_word = {8'd0, errors_overflow, errors_restart, errors_orphan};
            REG_PERF_CYCLES:   register_word = perf_cycles;
            REG_PERF_SEGMENTS: register_word = perf_segments;
            REG_LAST_RECORD:   register_word = {4'd0, last_offset, 6'd0, last_words};
            REG_CLEAR_VALUE:   register_word = clear_value_register;
            default:           register_word = 32'd0;
        endcase
    end

    // Outcome of a write
    reg         write_error;

    always @(*) begin
        if (register_known) begin
            if (!register_writable) begin
                write_error = 1'b1;
            end else if (register_number == REG_MASK_SIZE) begin
                write_error = !mask_writable || size_merged[4:0] > 5'd16;
            end else if (register_number == REG_COMMAND) begin
                write_error = command_bits[0] && !clear_allowed;
            end else begin
                write_error = 1'b0;
            end
        end else if (vertex_select || centre_select) begin
            write_error = !mask_writable;
        end else begin
            write_error = 1'b1;
        end
    end

    // Outcome of a read other than a counter
    reg         read_error;
    reg  [31:0] read_word;

    always @(*) begin
        if (register_known) begin
            read_error = 1'b0;
            read_word  = register_word;
        end else if (vertex_select) begin
            read_error = 1'b0;
            read_word  = vertex_word;
        end else if (centre_select) begin
            read_error = 1'b0;
            read_word  = centre_word;
        end else begin
            read_error = 1'b1;
            read_word  = 32'd0;
        end
    end

    wire        count_read    = start && !req_write && count_select && !clearing;
    wire        count_refused = start && !req_write && count_select && clearing;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            armed      <= 1'b0;
            ack        <= 1'b0;
            ack_slverr <= 1'b0;
            ack_rdata  <= 32'd0;
            core_ready <= 1'b0;
            rd_req     <= 1'b0;
        end else begin
            core_ready <= 1'b1;

            if (start) begin
                armed <= 1'b0;
            end else if (!req) begin
                armed <= 1'b1;
            end

            if (!req) begin
                ack <= 1'b0;
            end else if (start && !count_read) begin
                ack <= 1'b1;
            end else if (rd_req && rd_ack && !armed) begin
                // A counter read whose req fell meanwhile ends without ack,
                // so a later request never takes its data
                ack <= 1'b1;
            end

            if (start && req_write) begin
                ack_slverr <= write_error;
                ack_rdata  <= 32'd0;
            end else if (count_refused) begin
                ack_slverr <= 1'b1;
                ack_rdata  <= 32'd0;
            end else if (start && !count_read) begin
                ack_slverr <= read_error;
                ack_rdata  <= read_word;
            end else if (rd_req && rd_ack) begin
                ack_slverr <= 1'b0;
                ack_rdata  <= rd_data;
            end

            if (count_read) begin
                rd_req <= 1'b1;
            end else if (rd_ack) begin
                rd_req <= 1'b0;
            end
        end
    end

    // Counter address, held with rd_req
    always @(posedge clk_core) begin
        if (count_read) begin
            rd_bank <= count_bank;
            rd_bin  <= req_addr[10:2];
        end
    end

endmodule
