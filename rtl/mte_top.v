// ============================================================================
// mte_top.v : mask-margin hit-test engine, top level
// ============================================================================

module mte_top (
    input  wire        clk_core,
    input  wire        clk_axi,
    input  wire        rst_core_n,
    input  wire        rst_axi_n,

    input  wire        smp_valid,
    input  wire [31:0] smp_data,
    input  wire [11:0] smp_offset,
    output wire        smp_ready,

    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [13:0] axi_awaddr,
    input  wire [2:0]  axi_awprot,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [13:0] axi_araddr,
    input  wire [2:0]  axi_arprot,
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,

    output wire        irq,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    // Protection bits are ignored, and chain 8 is stitched in the layout only
    wire [6:0]  unused_inputs = {axi_awprot, axi_arprot, scan_in[8]};

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire        core_rst_n;
    wire        axi_rst_n;

    mte_reset_sync u_rst_core_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    mte_reset_sync u_rst_axi_sync (
        .clk       (clk_axi),
        .rst_in_n  (rst_axi_n),
        .scan_mode (scan_mode),
        .rst_out_n (axi_rst_n)
    );

    // ------------------------------------------------------------------------
    // Nets between the units
    // ------------------------------------------------------------------------

    // Segment buffers
    wire        sbuf0_en;
    wire        sbuf0_we;
    wire [8:0]  sbuf0_addr;
    wire [31:0] sbuf0_wdata;
    wire [31:0] sbuf0_rdata;
    wire        sbuf1_en;
    wire        sbuf1_we;
    wire [8:0]  sbuf1_addr;
    wire [31:0] sbuf1_wdata;
    wire [31:0] sbuf1_rdata;

    // Former to dispatcher
    wire        seg_valid;
    wire        seg_ready;
    wire [11:0] seg_x0;
    wire [9:0]  seg_y0;
    wire [11:0] seg_x1;
    wire [9:0]  seg_y1;
    wire [8:0]  seg_bin;

    // Record control
    wire [1:0]  rec_stored;
    wire [9:0]  rec_words;
    wire [11:0] rec_offset;
    wire        filling;
    wire        replay_start;
    wire        replay_stop;
    wire        replay_done;
    wire        rec_release;
    wire        err_orphan;
    wire        err_restart;
    wire        err_overflow;

    // Segment broadcast
    wire [3:0]  lane_ready;
    wire [3:0]  lane_valid;
    wire [11:0] lane_x0;
    wire [9:0]  lane_y0;
    wire [11:0] lane_x1;
    wire [9:0]  lane_y1;
    wire [8:0]  lane_bin;
    wire        lane_count;
    wire        pass_count;
    wire        dispatched;
    wire        holding;

    // Vertex broadcast
    wire        vtx_valid;
    wire [3:0]  vtx_index;
    wire [13:0] vtx_x;
    wire [11:0] vtx_y;
    wire        vtx_last;
    wire [4:0]  vtx_edges;

    // Hit return
    wire [3:0]  lane_hit_valid;
    wire [11:0] lane_hit_region;
    wire [35:0] lane_hit_bin;
    wire [3:0]  lane_hit_count;
    wire        result_valid;
    wire        result_hit;

    // Counter banks
    wire        cnt0_p0_en;
    wire        cnt0_p0_we;
    wire [8:0]  cnt0_p0_addr;
    wire [31:0] cnt0_p0_wdata;
    wire        cnt0_p1_en;
    wire [8:0]  cnt0_p1_addr;
    wire [31:0] cnt0_p1_rdata;
    wire        cnt1_p0_en;
    wire        cnt1_p0_we;
    wire [8:0]  cnt1_p0_addr;
    wire [31:0] cnt1_p0_wdata;
    wire        cnt1_p1_en;
    wire [8:0]  cnt1_p1_addr;
    wire [31:0] cnt1_p1_rdata;
    wire        cnt2_p0_en;
    wire        cnt2_p0_we;
    wire [8:0]  cnt2_p0_addr;
    wire [31:0] cnt2_p0_wdata;
    wire        cnt2_p1_en;
    wire [8:0]  cnt2_p1_addr;
    wire [31:0] cnt2_p1_rdata;

    // Register block to the units
    wire        enable;
    wire        clear_req;
    wire [31:0] clear_value;
    wire        clear_busy;
    wire        rd_req;
    wire [1:0]  rd_bank;
    wire [8:0]  rd_bin;
    wire        rd_ack;
    wire [31:0] rd_data;
    wire [4:0]  mask_nv;
    wire [3:0]  mask_index;
    wire [13:0] mask_x;
    wire [11:0] mask_y;
    wire        mask_last;
    wire [13:0] centre_x0;
    wire [11:0] centre_y0;
    wire [13:0] centre_x1;
    wire [11:0] centre_y1;
    wire [13:0] centre_x2;
    wire [11:0] centre_y2;
    wire        idle;
    wire        busy;
    wire [2:0]  pass;
    wire        rec_done;
    wire [7:0]  rec_scale;
    wire [9:0]  rec_done_words;
    wire [11:0] rec_done_offset;
    wire [31:0] perf_cycles;
    wire [31:0] perf_segments;
    wire        perf_clear;

    // Handshake between the clocks
    wire        req;
    wire        req_write;
    wire [13:2] req_addr;
    wire [31:0] req_wdata;
    wire [3:0]  req_wstrb;
    wire        ack;
    wire        ack_slverr;
    wire [31:0] ack_rdata;
    wire        core_ready;

    // Unused read ports
    wire [31:0] unused_sbuf0_p1_rdata;
    wire [31:0] unused_sbuf1_p1_rdata;
    wire [31:0] unused_cnt0_p0_rdata;
    wire [31:0] unused_cnt1_p0_rdata;
    wire [31:0] unused_cnt2_p0_rdata;

    // ------------------------------------------------------------------------
    // Segment former and buffers
    // ------------------------------------------------------------------------

    mte_segment_former u_segment_former (
        .clk_core     (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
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

    mte_sram_512x32 u_sbuf0 (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (sbuf0_en),
        .p0_we    (sbuf0_we),
        .p0_wmask (4'hF),
        .p0_addr  (sbuf0_addr),
        .p0_wdata (sbuf0_wdata),
        .p0_rdata (sbuf0_rdata),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata (unused_sbuf0_p1_rdata)
    );

    mte_sram_512x32 u_sbuf1 (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (sbuf1_en),
        .p0_we    (sbuf1_we),
        .p0_wmask (4'hF),
        .p0_addr  (sbuf1_addr),
        .p0_wdata (sbuf1_wdata),
        .p0_rdata (sbuf1_rdata),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata (unused_sbuf1_p1_rdata)
    );

    // ------------------------------------------------------------------------
    // Dispatcher and lanes
    // ------------------------------------------------------------------------

    mte_dispatcher u_dispatcher (
        .clk_core    (clk_core),
        .rst_n       (core_rst_n),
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

    mte_lane u_lane0 (
        .clk_core   (clk_core),
        .rst_n      (core_rst_n),
        .seg_valid  (lane_valid[0]),
        .seg_x0     (lane_x0),
        .seg_y0     (lane_y0),
        .seg_x1     (lane_x1),
        .seg_y1     (lane_y1),
        .seg_bin    (lane_bin),
        .seg_count  (lane_count),
        .seg_ready  (lane_ready[0]),
        .vtx_valid  (vtx_valid),
        .vtx_index  (vtx_index),
        .vtx_x      (vtx_x),
        .vtx_y      (vtx_y),
        .vtx_last   (vtx_last),
        .vtx_edges  (vtx_edges),
        .hit_valid  (lane_hit_valid[0]),
        .hit_region (lane_hit_region[2:0]),
        .hit_bin    (lane_hit_bin[8:0]),
        .hit_count  (lane_hit_count[0]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0])
    );

    mte_lane u_lane1 (
        .clk_core   (clk_core),
        .rst_n      (core_rst_n),
        .seg_valid  (lane_valid[1]),
        .seg_x0     (lane_x0),
        .seg_y0     (lane_y0),
        .seg_x1     (lane_x1),
        .seg_y1     (lane_y1),
        .seg_bin    (lane_bin),
        .seg_count  (lane_count),
        .seg_ready  (lane_ready[1]),
        .vtx_valid  (vtx_valid),
        .vtx_index  (vtx_index),
        .vtx_x      (vtx_x),
        .vtx_y      (vtx_y),
        .vtx_last   (vtx_last),
        .vtx_edges  (vtx_edges),
        .hit_valid  (lane_hit_valid[1]),
        .hit_region (lane_hit_region[5:3]),
        .hit_bin    (lane_hit_bin[17:9]),
        .hit_count  (lane_hit_count[1]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2])
    );

    mte_lane u_lane2 (
        .clk_core   (clk_core),
        .rst_n      (core_rst_n),
        .seg_valid  (lane_valid[2]),
        .seg_x0     (lane_x0),
        .seg_y0     (lane_y0),
        .seg_x1     (lane_x1),
        .seg_y1     (lane_y1),
        .seg_bin    (lane_bin),
        .seg_count  (lane_count),
        .seg_ready  (lane_ready[2]),
        .vtx_valid  (vtx_valid),
        .vtx_index  (vtx_index),
        .vtx_x      (vtx_x),
        .vtx_y      (vtx_y),
        .vtx_last   (vtx_last),
        .vtx_edges  (vtx_edges),
        .hit_valid  (lane_hit_valid[2]),
        .hit_region (lane_hit_region[8:6]),
        .hit_bin    (lane_hit_bin[26:18]),
        .hit_count  (lane_hit_count[2]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4])
    );

    mte_lane u_lane3 (
        .clk_core   (clk_core),
        .rst_n      (core_rst_n),
        .seg_valid  (lane_valid[3]),
        .seg_x0     (lane_x0),
        .seg_y0     (lane_y0),
        .seg_x1     (lane_x1),
        .seg_y1     (lane_y1),
        .seg_bin    (lane_bin),
        .seg_count  (lane_count),
        .seg_ready  (lane_ready[3]),
        .vtx_valid  (vtx_valid),
        .vtx_index  (vtx_index),
        .vtx_x      (vtx_x),
        .vtx_y      (vtx_y),
        .vtx_last   (vtx_last),
        .vtx_edges  (vtx_edges),
        .hit_valid  (lane_hit_valid[3]),
        .hit_region (lane_hit_region[11:9]),
        .hit_bin    (lane_hit_bin[35:27]),
        .hit_count  (lane_hit_count[3]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6])
    );

    assign scan_out[8] = 1'b0;

    // ------------------------------------------------------------------------
    // Hit merge and counter banks
    // ------------------------------------------------------------------------

    mte_hit_merge u_hit_merge (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .lane_hit_valid  (lane_hit_valid),
        .lane_hit_region (lane_hit_region),
        .lane_hit_bin    (lane_hit_bin),
        .lane_hit_count  (lane_hit_count),
        .result_valid    (result_valid),
        .result_hit      (result_hit),
        .cnt0_p0_en      (cnt0_p0_en),
        .cnt0_p0_we      (cnt0_p0_we),
        .cnt0_p0_addr    (cnt0_p0_addr),
        .cnt0_p0_wdata   (cnt0_p0_wdata),
        .cnt0_p1_en      (cnt0_p1_en),
        .cnt0_p1_addr    (cnt0_p1_addr),
        .cnt0_p1_rdata   (cnt0_p1_rdata),
        .cnt1_p0_en      (cnt1_p0_en),
        .cnt1_p0_we      (cnt1_p0_we),
        .cnt1_p0_addr    (cnt1_p0_addr),
        .cnt1_p0_wdata   (cnt1_p0_wdata),
        .cnt1_p1_en      (cnt1_p1_en),
        .cnt1_p1_addr    (cnt1_p1_addr),
        .cnt1_p1_rdata   (cnt1_p1_rdata),
        .cnt2_p0_en      (cnt2_p0_en),
        .cnt2_p0_we      (cnt2_p0_we),
        .cnt2_p0_addr    (cnt2_p0_addr),
        .cnt2_p0_wdata   (cnt2_p0_wdata),
        .cnt2_p1_en      (cnt2_p1_en),
        .cnt2_p1_addr    (cnt2_p1_addr),
        .cnt2_p1_rdata   (cnt2_p1_rdata),
        .rd_req          (rd_req),
        .rd_bank         (rd_bank),
        .rd_bin          (rd_bin),
        .rd_ack          (rd_ack),
        .rd_data         (rd_data),
        .clear_req       (clear_req),
        .clear_value     (clear_value),
        .clear_busy      (clear_busy)
    );

    mte_sram_512x32 u_cnt0 (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (cnt0_p0_en),
        .p0_we    (cnt0_p0_we),
        .p0_wmask (4'hF),
        .p0_addr  (cnt0_p0_addr),
        .p0_wdata (cnt0_p0_wdata),
        .p0_rdata (unused_cnt0_p0_rdata),
        .p1_en    (cnt0_p1_en),
        .p1_addr  (cnt0_p1_addr),
        .p1_rdata (cnt0_p1_rdata)
    );

    mte_sram_512x32 u_cnt1 (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (cnt1_p0_en),
        .p0_we    (cnt1_p0_we),
        .p0_wmask (4'hF),
        .p0_addr  (cnt1_p0_addr),
        .p0_wdata (cnt1_p0_wdata),
        .p0_rdata (unused_cnt1_p0_rdata),
        .p1_en    (cnt1_p1_en),
        .p1_addr  (cnt1_p1_addr),
        .p1_rdata (cnt1_p1_rdata)
    );

    mte_sram_512x32 u_cnt2 (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (cnt2_p0_en),
        .p0_we    (cnt2_p0_we),
        .p0_wmask (4'hF),
        .p0_addr  (cnt2_p0_addr),
        .p0_wdata (cnt2_p0_wdata),
        .p0_rdata (unused_cnt2_p0_rdata),
        .p1_en    (cnt2_p1_en),
        .p1_addr  (cnt2_p1_addr),
        .p1_rdata (cnt2_p1_rdata)
    );

    // ------------------------------------------------------------------------
    // Margin controller
    // ------------------------------------------------------------------------

    mte_margin_ctrl u_margin_ctrl (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (enable),
        .clear_req       (clear_req),
        .clear_busy      (clear_busy),
        .rec_stored      (rec_stored),
        .rec_words       (rec_words),
        .rec_offset      (rec_offset),
        .replay_start    (replay_start),
        .replay_stop     (replay_stop),
        .rec_release     (rec_release),
        .replay_done     (replay_done),
        .dispatched      (dispatched),
        .holding         (holding),
        .result_valid    (result_valid),
        .result_hit      (result_hit),
        .pass_count      (pass_count),
        .mask_nv         (mask_nv),
        .mask_index      (mask_index),
        .mask_x          (mask_x),
        .mask_y          (mask_y),
        .mask_last       (mask_last),
        .centre_x0       (centre_x0),
        .centre_y0       (centre_y0),
        .centre_x1       (centre_x1),
        .centre_y1       (centre_y1),
        .centre_x2       (centre_x2),
        .centre_y2       (centre_y2),
        .vtx_valid       (vtx_valid),
        .vtx_index       (vtx_index),
        .vtx_x           (vtx_x),
        .vtx_y           (vtx_y),
        .vtx_last        (vtx_last),
        .vtx_edges       (vtx_edges),
        .busy            (busy),
        .pass            (pass),
        .idle            (idle),
        .rec_done        (rec_done),
        .rec_scale       (rec_scale),
        .rec_done_words  (rec_done_words),
        .rec_done_offset (rec_done_offset),
        .perf_cycles     (perf_cycles),
        .perf_segments   (perf_segments),
        .perf_clear      (perf_clear)
    );

    // ------------------------------------------------------------------------
    // Registers and AXI slave
    // ------------------------------------------------------------------------

    mte_regs u_regs (
        .clk_core        (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .req             (req),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .req_wstrb       (req_wstrb),
        .ack             (ack),
        .ack_slverr      (ack_slverr),
        .ack_rdata       (ack_rdata),
        .core_ready      (core_ready),
        .enable          (enable),
        .clear_req       (clear_req),
        .clear_value     (clear_value),
        .clear_busy      (clear_busy),
        .perf_clear      (perf_clear),
        .rd_req          (rd_req),
        .rd_bank         (rd_bank),
        .rd_bin          (rd_bin),
        .rd_ack          (rd_ack),
        .rd_data         (rd_data),
        .mask_nv         (mask_nv),
        .mask_index      (mask_index),
        .mask_x          (mask_x),
        .mask_y          (mask_y),
        .mask_last       (mask_last),
        .centre_x0       (centre_x0),
        .centre_y0       (centre_y0),
        .centre_x1       (centre_x1),
        .centre_y1       (centre_y1),
        .centre_x2       (centre_x2),
        .centre_y2       (centre_y2),
        .idle            (idle),
        .busy            (busy),
        .pass            (pass),
        .filling         (filling),
        .rec_stored      (rec_stored),
        .rec_done        (rec_done),
        .rec_scale       (rec_scale),
        .rec_done_words  (rec_done_words),
        .rec_done_offset (rec_done_offset),
        .err_orphan      (err_orphan),
        .err_restart     (err_restart),
        .err_overflow    (err_overflow),
        .perf_cycles     (perf_cycles),
        .perf_segments   (perf_segments),
        .irq             (irq)
    );

    mte_axi_slave u_axi_slave (
        .clk_axi     (clk_axi),
        .rst_n       (axi_rst_n),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .req         (req),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_wstrb   (req_wstrb),
        .ack         (ack),
        .ack_slverr  (ack_slverr),
        .ack_rdata   (ack_rdata),
        .core_ready  (core_ready)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Off until both the pin and the synchronized reset are released, because
    // the lanes' outputs mean nothing before a reset has reached them
    one_result: assert property (@(posedge clk_core)
        disable iff (rst_core_n !== 1'b1 || core_rst_n !== 1'b1)
        (lane_hit_valid & (lane_hit_valid - 4'd1)) == 4'd0);

endmodule
