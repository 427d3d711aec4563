// ============================================================================
// mte_hit_merge.v : hit counting, counter clear and counter reads
// ============================================================================

module mte_hit_merge (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        scan_en,

    // Lane results
    input  wire [3:0]  lane_hit_valid,
    input  wire [11:0] lane_hit_region,
    input  wire [35:0] lane_hit_bin,
    input  wire [3:0]  lane_hit_count,
    output reg         result_valid,
    output reg         result_hit,

    // Counter banks
    output wire        cnt0_p0_en,
    output wire        cnt0_p0_we,
    output wire [8:0]  cnt0_p0_addr,
    output wire [31:0] cnt0_p0_wdata,
    output wire        cnt0_p1_en,
    output wire [8:0]  cnt0_p1_addr,
    input  wire [31:0] cnt0_p1_rdata,
    output wire        cnt1_p0_en,
    output wire        cnt1_p0_we,
    output wire [8:0]  cnt1_p0_addr,
    output wire [31:0] cnt1_p0_wdata,
    output wire        cnt1_p1_en,
    output wire [8:0]  cnt1_p1_addr,
    input  wire [31:0] cnt1_p1_rdata,
    output wire        cnt2_p0_en,
    output wire        cnt2_p0_we,
    output wire [8:0]  cnt2_p0_addr,
    output wire [31:0] cnt2_p0_wdata,
    output wire        cnt2_p1_en,
    output wire [8:0]  cnt2_p1_addr,
    input  wire [31:0] cnt2_p1_rdata,

    // Counter reads
    input  wire        rd_req,
    input  wire [1:0]  rd_bank,
    input  wire [8:0]  rd_bin,
    output reg         rd_ack,
    output reg  [31:0] rd_data,

    // Clear
    input  wire        clear_req,
    input  wire [31:0] clear_value,
    output reg         clear_busy
);

    integer lane;
    integer bank;

    // ------------------------------------------------------------------------
    // Hit capture (edge 1)
    // ------------------------------------------------------------------------

    reg [2:0] lane_region;
    reg [8:0] lane_bin;
    reg       lane_count;

    always @(*) begin
        lane_region = 3'b000;
        lane_bin    = 9'd0;
        lane_count  = 1'b0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (lane_hit_valid[lane]) begin
                lane_region = lane_region | lane_hit_region[3*lane +: 3];
                lane_bin    = lane_bin | lane_hit_bin[9*lane +: 9];
                lane_count  = lane_count | lane_hit_count[lane];
            end
        end
    end

    reg [2:0] capture_region;
    reg [8:0] capture_bin;
    reg       capture_count;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= |lane_hit_valid;
        end
    end

    always @(posedge clk_core) begin
        result_hit     <= |lane_region;
        capture_region <= lane_region;
        capture_bin    <= lane_bin;
        capture_count  <= lane_count;
    end

    // ------------------------------------------------------------------------
    // Bank requests (edge 2)
    // ------------------------------------------------------------------------

    // Hits take port 1 first. A counter read waits for a cycle without a
    // hit read on its bank and for the end of a clear, and is issued once
    // for each rd_req.
    reg        read_waiting;
    wire [2:0] hit_read   = {3{result_valid & capture_count}} & capture_region;
    wire       read_start = rd_req & !read_waiting & !clear_busy;

    reg [2:0] counter_read;

    always @(*) begin
        for (bank = 0; bank < 3; bank = bank + 1) begin
            counter_read[bank] = read_start & (rd_bank == bank[1:0]) & !hit_read[bank];
        end
    end

    reg [2:0]      request_valid;
    reg [2:0]      request_hit;
    reg [2:0][8:0] request_bin;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            request_valid <= 3'b000;
            read_waiting  <= 1'b0;
        end else begin
            request_valid <= hit_read | counter_read;
            read_waiting  <= rd_req & (read_waiting | (|counter_read));
        end
    end

    always @(posedge clk_core) begin
        request_hit <= hit_read;
        for (bank = 0; bank < 3; bank = bank + 1) begin
            request_bin[bank] <= hit_read[bank] ? capture_bin : rd_bin;
        end
    end

    // ------------------------------------------------------------------------
    // Read in the macro (edge 3)
    // ------------------------------------------------------------------------

    reg [2:0]      latch_valid;
    reg [2:0]      latch_hit;
    reg [2:0][8:0] latch_bin;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            latch_valid <= 3'b000;
        end else begin
            latch_valid <= request_valid;
        end
    end

    always @(posedge clk_core) begin
        latch_hit <= request_hit;
        latch_bin <= request_bin;
    end

    // ------------------------------------------------------------------------
    // Read data register with bypass (edge 4)
    // ------------------------------------------------------------------------

    reg  [2:0]       data_valid;
    reg  [2:0]       data_hit;
    reg  [2:0][8:0]  data_bin;
    wire [2:0][31:0] data_value;

    reg  [2:0]       write_enable;
    reg  [2:0][8:0]  write_bin;
    reg  [2:0][31:0] write_value;
    wire [2:0][8:0]  writeback_bin;
    wire [2:0][31:0] writeback_value;

    // The macro's data is replaced by the write stage's value when that bin
    // is written at the next edge, else by the write-back register's value
    // when the macro wrote that bin on the read's own edge and returned
    // undefined data. Both selects come from registers, so only one mux
    // lies on the late path from the macro.
    wire [2:0][31:0] macro_data = {cnt2_p1_rdata, cnt1_p1_rdata, cnt0_p1_rdata};

    reg [2:0]       from_write;
    reg [2:0]       from_writeback;
    reg [2:0][31:0] bypass_value;
    reg [2:0][31:0] read_value;

    always @(*) begin
        for (bank = 0; bank < 3; bank = bank + 1) begin
            from_write[bank]     = write_enable[bank] & (latch_bin[bank] == write_bin[bank]);
            from_writeback[bank] = latch_bin[bank] == writeback_bin[bank];
            if (from_write[bank]) begin
                bypass_value[bank] = write_value[bank];
            end else begin
                bypass_value[bank] = writeback_value[bank];
            end
            if (from_write[bank] | from_writeback[bank]) begin
                read_value[bank] = bypass_value[bank];
            end else begin
                read_value[bank] = macro_data[bank];
            end
        end
    end

    always @(posedge clk_core) begin
        if (!rst_n) begin
            data_valid <= 3'b000;
        end else begin
            data_valid <= latch_valid;
        end
    end

    always @(posedge clk_core) begin
        data_hit <= latch_hit;
        data_bin <= latch_bin;
    end

    // A bank's read data and write-back registers load in few cycles of a
    // record, so their clocks run only then
    wire [2:0] data_clk;
    wire [2:0] writeback_clk;

    genvar gate;
    generate
        for (gate = 0; gate < 3; gate = gate + 1) begin : g_bank_gate
            mte_clock_gate u_data_gate (
                .clk         (clk_core),
                .enable      (latch_valid[gate]),
                .test_enable (scan_en),
                .gated_clk   (data_clk[gate])
            );

            reg [31:0] value;

            always @(posedge data_clk[gate]) begin
                value <= read_value[gate];
            end

            assign data_value[gate] = value;

            mte_clock_gate u_writeback_gate (
                .clk         (clk_core),
                .enable      (write_enable[gate]),
                .test_enable (scan_en),
                .gated_clk   (writeback_clk[gate])
            );

            reg [8:0]  last_bin;
            reg [31:0] last_value;

            always @(posedge writeback_clk[gate]) begin
                last_bin   <= write_bin[gate];
                last_value <= write_value[gate];
            end

            assign writeback_bin[gate]   = last_bin;
            assign writeback_value[gate] = last_value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write stage: increment or clear (edge 5)
    // ------------------------------------------------------------------------

    reg [8:0]  clear_bin;
    reg [31:0] clear_data;

    always @(*) begin
        for (bank = 0; bank < 3; bank = bank + 1) begin
            write_enable[bank] = clear_busy | (data_valid[bank] & data_hit[bank]);
            if (clear_busy) begin
                write_bin[bank]   = clear_bin;
                write_value[bank] = clear_data;
            end else if (&data_value[bank]) begin
                write_bin[bank]   = data_bin[bank];
                write_value[bank] = data_value[bank];
            end else begin
                write_bin[bank]   = data_bin[bank];
                write_value[bank] = data_value[bank] + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write-back register
    // ------------------------------------------------------------------------

    // Loads with each write at edge 5 (g_bank_gate) and serves reads
    // registered at edge 6. The clear writes in every cycle of reset too, so
    // it needs no valid flag.

    // ------------------------------------------------------------------------
    // Counter read return
    // ------------------------------------------------------------------------

    wire [2:0] read_done = data_valid & ~data_hit;

    reg [31:0] done_value;

    always @(*) begin
        done_value = 32'd0;
        for (bank = 0; bank < 3; bank = bank + 1) begin
            if (read_done[bank]) begin
                done_value = done_value | data_value[bank];
            end
        end
    end

    always @(posedge clk_core) begin
        if (!rst_n) begin
            rd_ack <= 1'b0;
        end else begin
            rd_ack <= |read_done;
        end
    end

    wire done_clk;

    mte_clock_gate u_done_gate (
        .clk         (clk_core),
        .enable      (|read_done),
        .test_enable (scan_en),
        .gated_clk   (done_clk)
    );

    always @(posedge done_clk) begin
        rd_data <= done_value;
    end

    // ------------------------------------------------------------------------
    // Clear
    // ------------------------------------------------------------------------

    // Reset starts a clear of zeros. The bin counter wraps to 0 after bin
    // 511, ready for the next clear.
    always @(posedge clk_core) begin
        if (!rst_n) begin
            clear_busy <= 1'b1;
            clear_bin  <= 9'd0;
        end else if (clear_busy) begin
            clear_bin <= clear_bin + 9'd1;
            if (clear_bin == 9'd511) begin
                clear_busy <= 1'b0;
            end
        end else if (clear_req) begin
            clear_busy <= 1'b1;
        end
    end

    wire clear_start = !clear_busy && clear_req;
    wire clear_clk;

    mte_clock_gate u_clear_gate (
        .clk         (clk_core),
        .enable      (!rst_n || clear_start),
        .test_enable (scan_en),
        .gated_clk   (clear_clk)
    );

    always @(posedge clear_clk) begin
        if (!rst_n) begin
            clear_data <= 32'd0;
        end else begin
            clear_data <= clear_value;
        end
    end

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    assign cnt0_p0_en    = write_enable[0];
    assign cnt0_p0_we    = write_enable[0];
    assign cnt0_p0_addr  = write_bin[0];
    assign cnt0_p0_wdata = write_value[0];
    assign cnt0_p1_en    = request_valid[0];
    assign cnt0_p1_addr  = request_bin[0];

    assign cnt1_p0_en    = write_enable[1];
    assign cnt1_p0_we    = write_enable[1];
    assign cnt1_p0_addr  = write_bin[1];
    assign cnt1_p0_wdata = write_value[1];
    assign cnt1_p1_en    = request_valid[1];
    assign cnt1_p1_addr  = request_bin[1];

    assign cnt2_p0_en    = write_enable[2];
    assign cnt2_p0_we    = write_enable[2];
    assign cnt2_p0_addr  = write_bin[2];
    assign cnt2_p0_wdata = write_value[2];
    assign cnt2_p1_en    = request_valid[2];
    assign cnt2_p1_addr  = request_bin[2];

endmodule
