// ============================================================================
// mte_axi_slave.v : AXI4-Lite slave and request side of the handshake
// ============================================================================

module mte_axi_slave (
    input  wire        clk_axi,
    input  wire        rst_n,

    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [13:0] axi_awaddr,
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
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,

    output reg         req,
    output reg         req_write,
    output reg  [13:2] req_addr,
    output reg  [31:0] req_wdata,
    output reg  [3:0]  req_wstrb,
    input  wire        ack,
    input  wire        ack_slverr,
    input  wire [31:0] ack_rdata,
    input  wire        core_ready
);

    localparam [1:0] RESPONSE_OKAY   = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;

    localparam [1:0] ENGINE_IDLE    = 2'd0;
    localparam [1:0] ENGINE_WAIT    = 2'd1;
    localparam [1:0] ENGINE_RELEASE = 2'd2;

    // ------------------------------------------------------------------------
    // Address and data slots
    // ------------------------------------------------------------------------

    reg         write_address_full;
    reg         write_data_full;
    reg         read_address_full;
    reg  [13:2] write_address;
    reg  [31:0] write_data;
    reg  [3:0]  write_strobe;
    reg  [13:2] read_address;

    reg         write_response_valid;
    reg  [1:0]  write_response;
    reg         read_response_valid;
    reg  [1:0]  read_response;
    reg  [31:0] read_data;

    // Accesses are word aligned
    wire [3:0]  unused_address_bits = {axi_awaddr[1:0], axi_araddr[1:0]};

    wire        write_address_take = axi_awvalid && axi_awready;
    wire        write_data_take    = axi_wvalid && axi_wready;
    wire        read_address_take  = axi_arvalid && axi_arready;
    wire        write_response_done = axi_bvalid && axi_bready;
    wire        read_response_done  = axi_rvalid && axi_rready;

    always @(posedge clk_axi) begin
        if (write_address_take) begin
            write_address <= axi_awaddr[13:2];
        end
        if (write_data_take) begin
            write_data   <= axi_wdata;
            write_strobe <= axi_wstrb;
        end
        if (read_address_take) begin
            read_address <= axi_araddr[13:2];
        end
    end

    // ------------------------------------------------------------------------
    // Access engine
    // ------------------------------------------------------------------------

    reg  [1:0]  engine_state;
    reg         engine_write;
    reg         last_was_write;

    wire        write_ready  = write_address_full && write_data_full && !write_response_valid;
    wire        read_ready   = read_address_full && !read_response_valid;
    wire        choose_write = write_ready && (!read_ready || !last_was_write);
    wire        choose_read  = read_ready && !choose_write;
    wire        engine_start = engine_state == ENGINE_IDLE && (choose_write || choose_read);

    // Without core_ready the access is answered here and never reaches the core
    wire        refuse       = engine_start && !core_ready;
    wire        launch       = engine_start && core_ready && !ack;

    wire        complete     = engine_state == ENGINE_WAIT && ack;
    wire        abandon      = engine_state == ENGINE_WAIT && !ack && !core_ready;

    always @(posedge clk_axi) begin
        if (!rst_n) begin
            engine_state   <= ENGINE_IDLE;
            engine_write   <= 1'b0;
            last_was_write <= 1'b0;
            req            <= 1'b0;
            req_write      <= 1'b0;
            req_addr       <= 12'd0;
            req_wdata      <= 32'd0;
            req_wstrb      <= 4'd0;
        end else begin
            if (engine_start && (refuse || launch)) begin
                engine_write   <= choose_write;
                last_was_write <= choose_write;
            end

            case (engine_state)
                ENGINE_IDLE: begin
                    if (launch) begin
                        req          <= 1'b1;
                        req_write    <= choose_write;
                        req_addr     <= choose_write ? write_address : read_address;
                        req_wdata    <= choose_write ? write_data : 32'd0;
                        req_wstrb    <= choose_write ? write_strobe : 4'd0;
                        engine_state <= ENGINE_WAIT;
                    end
                end

                ENGINE_WAIT: begin
                    if (complete || abandon) begin
                        req          <= 1'b0;
                        engine_state <= ENGINE_RELEASE;
                    end
                end

                // The next request waits until the core has dropped ack
                ENGINE_RELEASE: begin
                    if (!ack) begin
                        engine_state <= ENGINE_IDLE;
                    end
                end

                default: begin
                    req          <= 1'b0;
                    engine_state <= ENGINE_IDLE;
                end
            endcase
        end
    end

    // Answer of the access in the engine
    wire        answer       = refuse || complete || abandon;
    wire        answer_write = refuse ? choose_write : engine_write;
    wire [1:0]  answer_code  = (complete && !ack_slverr) ? RESPONSE_OKAY : RESPONSE_SLVERR;

    // ------------------------------------------------------------------------
    // Channel state and responses
    // ------------------------------------------------------------------------

    always @(posedge clk_axi) begin
        if (!rst_n) begin
            write_address_full   <= 1'b0;
            write_data_full      <= 1'b0;
            read_address_full    <= 1'b0;
            write_response_valid <= 1'b0;
            write_response       <= RESPONSE_OKAY;
            read_response_valid  <= 1'b0;
            read_response        <= RESPONSE_OKAY;
        end else begin
            if (write_response_done) begin
                write_address_full <= 1'b0;
                write_data_full    <= 1'b0;
            end else begin
                if (write_address_take) begin
                    write_address_full <= 1'b1;
                end
                if (write_data_take) begin
                    write_data_full <= 1'b1;
                end
            end

            if (read_response_done) begin
                read_address_full <= 1'b0;
            end else if (read_address_take) begin
                read_address_full <= 1'b1;
            end

            if (answer && answer_write) begin
                write_response_valid <= 1'b1;
                write_response       <= answer_code;
            end else if (write_response_done) begin
                write_response_valid <= 1'b0;
            end

            if (answer && !answer_write) begin
                read_response_valid <= 1'b1;
                read_response       <= answer_code;
            end else if (read_response_done) begin
                read_response_valid <= 1'b0;
            end
        end
    end

    // Read data is zero with SLVERR
    always @(posedge clk_axi) begin
        if (answer && !answer_write) begin
            read_data <= complete ? ack_rdata : 32'd0;
        end
    end

    // Ready and valid are held low for the whole reset
    assign axi_awready = rst_n && !write_address_full;
    assign axi_wready  = rst_n && !write_data_full;
    assign axi_arready = rst_n && !read_address_full;
    assign axi_bvalid  = rst_n && write_response_valid;
    assign axi_rvalid  = rst_n && read_response_valid;
    assign axi_bresp   = write_response;
    assign axi_rresp   = read_response;
    assign axi_rdata   = read_data;

endmodule
