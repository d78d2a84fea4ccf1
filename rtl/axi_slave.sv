// AXI4-Lite slave

module axi_slave (
    input  logic        axi_clk,
    input  logic        rst_n,
    input  logic        s_axi_aresetn,
    input  logic        scan_mode,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [13:2] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [13:2] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        request_valid,
    output logic        request_write,
    output logic [13:2] request_address,
    output logic [31:0] request_wdata,
    output logic [3:0]  request_wstrb,
    input  logic        request_done,
    input  logic [1:0]  request_resp,
    input  logic [31:0] request_rdata,
    output logic        core_hold,
    input  logic        core_running
);

    localparam logic [1:0] SLVERR = 2'b10;

    typedef enum logic [1:0] {
        COLLECT,
        WAITING,
        ISSUED,
        RESPOND
    } phase_t;

    logic        core_reset_n;
    logic        axi_reset_n;
    logic        closed;
    logic        axi_reset;
    logic        hold_delayed;
    logic        accepting;
    logic        offer_phase;

    logic        awvalid_in;
    logic        wvalid_in;
    logic        arvalid_in;
    logic [13:2] awaddr_in;
    logic [31:0] wdata_in;
    logic [3:0]  wstrb_in;
    logic [13:2] araddr_in;

    logic        aw_offered;
    logic        w_offered;
    logic        ar_offered;
    logic        aw_handshake;
    logic        w_handshake;
    logic        ar_handshake;
    logic        aw_taken;
    logic        w_taken;
    logic        write_refused;

    phase_t      write_phase;
    phase_t      read_phase;
    logic        channel_free;
    logic        issue_write;
    logic        issue_read;
    logic        write_answered;
    logic        read_answered;

    // Synchronize both resets
    reset_sync u_core_reset (
        .clk         (axi_clk),
        .reset_n_raw (rst_n),
        .scan_mode   (scan_mode),
        .reset_n     (core_reset_n)
    );

    reset_sync u_axi_reset (
        .clk         (axi_clk),
        .reset_n_raw (s_axi_aresetn),
        .scan_mode   (scan_mode),
        .reset_n     (axi_reset_n)
    );

    assign closed    = !core_reset_n;
    assign axi_reset = !axi_reset_n;
    assign accepting = !closed && !axi_reset && core_running;

    // Hold the core from one cycle after closing until the release
    always_ff @(posedge axi_clk) begin
        hold_delayed <= closed;
    end

    assign core_hold = hold_delayed && closed;

    // Register the pins
    always_ff @(posedge axi_clk) begin
        awvalid_in <= s_axi_awvalid;
        wvalid_in  <= s_axi_wvalid;
        arvalid_in <= s_axi_arvalid;
    end

    always_ff @(posedge axi_clk) begin
        if (s_axi_awready) begin
            awaddr_in <= s_axi_awaddr;
        end
        if (s_axi_wready) begin
            wdata_in <= s_axi_wdata;
            wstrb_in <= s_axi_wstrb;
        end
        if (s_axi_arready) begin
            araddr_in <= s_axi_araddr;
        end
    end

    // Detect the handshakes one cycle late
    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            aw_offered <= 1'b0;
            w_offered  <= 1'b0;
            ar_offered <= 1'b0;
        end else begin
            aw_offered <= s_axi_awready;
            w_offered  <= s_axi_wready;
            ar_offered <= s_axi_arready;
        end
    end

    assign aw_handshake = aw_offered && awvalid_in;
    assign w_handshake  = w_offered && wvalid_in;
    assign ar_handshake = ar_offered && arvalid_in;

    // Offer the readys together in every second cycle, because the valid inputs are seen only after the edge
    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            offer_phase <= 1'b0;
        end else begin
            offer_phase <= !offer_phase;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            s_axi_awready <= accepting && !offer_phase && write_phase == COLLECT && !aw_taken && !aw_handshake && !(request_valid && request_write);
            s_axi_wready  <= accepting && !offer_phase && write_phase == COLLECT && !w_taken && !w_handshake && !(request_valid && request_write);
            s_axi_arready <= accepting && !offer_phase && read_phase == COLLECT && !ar_handshake && !(request_valid && !request_write);
        end
    end

    // Hand requests to the core, the write first
    assign channel_free   = !request_valid && !request_done;
    assign issue_write    = channel_free && accepting && write_phase == WAITING && !write_refused;
    assign issue_read     = channel_free && accepting && read_phase == WAITING && !issue_write;
    assign write_answered = request_valid && request_done && request_write && write_phase == ISSUED;
    assign read_answered  = request_valid && request_done && !request_write && read_phase == ISSUED;

    // Drop a request only under both resets, when the core can complete nothing
    always_ff @(posedge axi_clk) begin
        if (axi_reset && !core_running) begin
            request_valid <= 1'b0;
        end else if (request_valid && request_done) begin
            request_valid <= 1'b0;
        end else if (issue_write || issue_read) begin
            request_valid <= 1'b1;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (issue_write) begin
            request_write <= 1'b1;
        end else if (issue_read) begin
            request_write <= 1'b0;
        end
    end

    // Keep the address inputs stable while their request is in the core
    assign request_address = request_write ? awaddr_in : araddr_in;
    assign request_wdata   = wdata_in;
    assign request_wstrb   = wstrb_in;

    // Write channel; refuse a write whose halves straddle a core reset
    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            write_phase   <= COLLECT;
            aw_taken      <= 1'b0;
            w_taken       <= 1'b0;
            write_refused <= 1'b0;
            s_axi_bvalid  <= 1'b0;
        end else begin
            case (write_phase)
                COLLECT: begin
                    if (closed && (aw_taken || aw_handshake || w_taken || w_handshake)) begin
                        write_refused <= 1'b1;
                    end
                    if ((aw_taken || aw_handshake) && (w_taken || w_handshake)) begin
                        write_phase <= WAITING;
                        aw_taken    <= 1'b0;
                        w_taken     <= 1'b0;
                    end else begin
                        aw_taken <= aw_taken || aw_handshake;
                        w_taken  <= w_taken || w_handshake;
                    end
                end
                WAITING: begin
                    if (closed || write_refused) begin
                        write_phase   <= RESPOND;
                        s_axi_bvalid  <= 1'b1;
                        s_axi_bresp   <= SLVERR;
                        write_refused <= 1'b0;
                    end else if (issue_write) begin
                        write_phase <= ISSUED;
                    end
                end
                ISSUED: begin
                    if (write_answered) begin
                        write_phase  <= RESPOND;
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp  <= request_resp;
                    end
                end
                default: begin
                    if (s_axi_bready) begin
                        write_phase  <= COLLECT;
                        s_axi_bvalid <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Read channel
    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            read_phase   <= COLLECT;
            s_axi_rvalid <= 1'b0;
        end else begin
            case (read_phase)
                COLLECT: begin
                    if (ar_handshake) begin
                        read_phase <= WAITING;
                    end
                end
                WAITING: begin
                    if (closed) begin
                        read_phase   <= RESPOND;
                        s_axi_rvalid <= 1'b1;
                        s_axi_rresp  <= SLVERR;
                        s_axi_rdata  <= 32'd0;
                    end else if (issue_read) begin
                        read_phase <= ISSUED;
                    end
                end
                ISSUED: begin
                    if (read_answered) begin
                        read_phase   <= RESPOND;
                        s_axi_rvalid <= 1'b1;
                        s_axi_rresp  <= request_resp;
                        s_axi_rdata  <= request_rdata;
                    end
                end
                default: begin
                    if (s_axi_rready) begin
                        read_phase   <= COLLECT;
                        s_axi_rvalid <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
