// Beam-search processor

module bsp #(
    parameter int LANES = 10
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        snap_valid,
    input  logic        snap_start,
    input  logic [11:0] snap_i,
    input  logic [11:0] snap_q,
    output logic        cmd_valid,
    output logic [31:0] cmd_data,
    input  logic        cmd_ready,
    input  logic        s_axi_aclk,
    input  logic        s_axi_aresetn,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [13:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [13:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int INDEX_BITS = $clog2(LANES);
    localparam int ROUNDS     = (LANES + 1) / 2;

    // Request handshake between the clocks
    logic                  request_valid;
    logic                  request_write;
    logic [13:2]           request_address;
    logic [31:0]           request_wdata;
    logic [3:0]            request_wstrb;
    logic                  request_done;
    logic [1:0]            request_resp;
    logic [31:0]           request_rdata;
    logic                  core_hold;
    logic                  core_running;

    // Configuration
    logic                  reset;
    logic [2:0]            roots;
    logic [1:0]            deepest;
    logic [31:0]           accept_threshold [0:3];
    logic [31:0]           reject_threshold [0:3];
    logic [23:0]           bias [0:3];
    logic [4:0]            shift [0:3];
    logic [7:0]            max_snapshots [0:3];
    logic                  search_start;
    logic [15:0]           search_number;
    logic                  search_busy;

    // Counters
    logic [31:0]           snapshot_count;
    logic [31:0]           malformed_count;
    logic [31:0]           update_count;
    logic [31:0]           occupancy_count;
    logic [31:0]           accept_count;
    logic [31:0]           decision_count;
    logic [31:0]           early_count;

    // Memory access from the registers
    logic                  codebook_request;
    logic                  codebook_write;
    logic [8:0]            codebook_beam;
    logic [1:0]            codebook_word;
    logic [31:0]           codebook_wdata;
    logic [3:0]            codebook_wstrb;
    logic                  codebook_rvalid;
    logic [31:0]           codebook_rdata;
    logic                  stats_request;
    logic [8:0]            stats_beam;
    logic                  stats_rvalid;
    logic [31:0]           stats_rdata;

    // Snapshot broadcast, one copy for each lane pair
    logic [ROUNDS-1:0]     sample_valid;
    logic [2:0]            sample_index [0:ROUNDS-1];
    logic signed [11:0]    sample_i [0:ROUNDS-1];
    logic signed [11:0]    sample_q [0:ROUNDS-1];
    logic                  sample_last;

    // Lanes
    logic [LANES-1:0]      lane_holds;
    logic [LANES-1:0]      lane_ready;
    logic [LANES-1:0]      lane_credited;
    logic signed [15:0]    lane_sample_i [0:LANES-1];
    logic signed [15:0]    lane_sample_q [0:LANES-1];
    logic [31:0]           lane_statistic [0:LANES-1];
    logic [7:0]            lane_snapshots [0:LANES-1];
    logic [8:0]            lane_beam [0:LANES-1];
    logic [1:0]            lane_level [0:LANES-1];

    // Decisions
    logic [1:0]            decision_final;
    logic [1:0]            decision_kind [0:1];
    logic [INDEX_BITS-1:0] decision_lane [0:1];
    logic [8:0]            decision_beam [0:1];
    logic [1:0]            decision_level [0:1];
    logic [31:0]           decision_statistic [0:1];
    logic [7:0]            decision_snapshots [0:1];
    logic [LANES-1:0]      decision_strobe;

    // Hypothesis loads, stream A to the even lanes and stream B to the odd ones
    logic [1:0]            fetch_valid;
    logic [8:0]            fetch_beam [0:1];
    logic [1:0]            fetch_level [0:1];
    logic [ROUNDS-1:0]     fetch_pair [0:1];
    logic [ROUNDS-1:0]     load_enable [0:1];
    logic [8:0]            load_beam [0:1];
    logic [1:0]            load_level [0:1];
    logic [95:0]           load_phasors [0:1];

    // Commands and records
    logic                  push0_valid;
    logic [31:0]           push0_data;
    logic                  push1_valid;
    logic [31:0]           push1_data;
    logic                  pop;
    logic                  record0_valid;
    logic [8:0]            record0_beam;
    logic [31:0]           record0_statistic;
    logic [1:0]            record0_decision;
    logic [7:0]            record0_snapshots;
    logic                  record1_valid;
    logic [8:0]            record1_beam;
    logic [31:0]           record1_statistic;
    logic [1:0]            record1_decision;
    logic [7:0]            record1_snapshots;

    // The chains are connected when the scan registers are stitched
    assign scan_out = 8'd0;

    axi_slave u_axi_slave (
        .axi_clk         (s_axi_aclk),
        .rst_n           (rst_n),
        .s_axi_aresetn   (s_axi_aresetn),
        .scan_mode       (scan_mode),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr[13:2]),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr[13:2]),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb),
        .request_done    (request_done),
        .request_resp    (request_resp),
        .request_rdata   (request_rdata),
        .core_hold       (core_hold),
        .core_running    (core_running)
    );

    config_regs #(
        .LANES (LANES)
    ) u_config_regs (
        .clk              (clk),
        .scan_en          (scan_en),
        .request_valid    (request_valid),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .request_wstrb    (request_wstrb),
        .request_done     (request_done),
        .request_resp     (request_resp),
        .request_rdata    (request_rdata),
        .core_hold        (core_hold),
        .core_running     (core_running),
        .reset            (reset),
        .roots            (roots),
        .deepest          (deepest),
        .accept_threshold (accept_threshold),
        .reject_threshold (reject_threshold),
        .bias             (bias),
        .shift            (shift),
        .max_snapshots    (max_snapshots),
        .search_start     (search_start),
        .search_number    (search_number),
        .search_busy      (search_busy),
        .snapshot_count   (snapshot_count),
        .malformed_count  (malformed_count),
        .update_count     (update_count),
        .occupancy_count  (occupancy_count),
        .accept_count     (accept_count),
        .decision_count   (decision_count),
        .early_count      (early_count),
        .codebook_request (codebook_request),
        .codebook_write   (codebook_write),
        .codebook_beam    (codebook_beam),
        .codebook_word    (codebook_word),
        .codebook_wdata   (codebook_wdata),
        .codebook_wstrb   (codebook_wstrb),
        .codebook_rvalid  (codebook_rvalid),
        .codebook_rdata   (codebook_rdata),
        .stats_request    (stats_request),
        .stats_beam       (stats_beam),
        .stats_rvalid     (stats_rvalid),
        .stats_rdata      (stats_rdata)
    );

    snapshot_in #(
        .ROUNDS (ROUNDS)
    ) u_snapshot_in (
        .clk             (clk),
        .reset           (reset),
        .snap_valid      (snap_valid),
        .snap_start      (snap_start),
        .snap_i          (snap_i),
        .snap_q          (snap_q),
        .sample_valid    (sample_valid),
        .sample_index    (sample_index),
        .sample_i        (sample_i),
        .sample_q        (sample_q),
        .sample_last     (sample_last),
        .snapshot_count  (snapshot_count),
        .malformed_count (malformed_count)
    );

    for (genvar j = 0; j < LANES; j++) begin : g_lane
        lane u_lane (
            .clk                (clk),
            .reset              (reset),
            .scan_en            (scan_en),
            .sample_valid       (sample_valid[j / 2]),
            .sample_index       (sample_index[j / 2]),
            .sample_i           (sample_i[j / 2]),
            .sample_q           (sample_q[j / 2]),
            .load_enable        (load_enable[j % 2][j / 2]),
            .load_beam          (load_beam[j % 2]),
            .load_level         (load_level[j % 2]),
            .load_phasors       (load_phasors[j % 2]),
            .decision_valid     (decision_strobe[j]),
            .decision_final     (decision_final[j % 2]),
            .decision_statistic (decision_statistic[j % 2]),
            .decision_snapshots (decision_snapshots[j % 2]),
            .holds              (lane_holds[j]),
            .ready              (lane_ready[j]),
            .beam_sample_i      (lane_sample_i[j]),
            .beam_sample_q      (lane_sample_q[j]),
            .statistic          (lane_statistic[j]),
            .snapshots          (lane_snapshots[j]),
            .beam               (lane_beam[j]),
            .level              (lane_level[j])
        );
    end

    energy_unit #(
        .LANES (LANES)
    ) u_energy_unit (
        .clk                (clk),
        .reset              (reset),
        .sample_last        (sample_last),
        .lane_holds         (lane_holds),
        .lane_ready         (lane_ready),
        .lane_credited      (lane_credited),
        .lane_sample_i      (lane_sample_i),
        .lane_sample_q      (lane_sample_q),
        .lane_statistic     (lane_statistic),
        .lane_snapshots     (lane_snapshots),
        .lane_beam          (lane_beam),
        .lane_level         (lane_level),
        .accept_threshold   (accept_threshold),
        .reject_threshold   (reject_threshold),
        .bias               (bias),
        .shift              (shift),
        .max_snapshots      (max_snapshots),
        .decision_final     (decision_final),
        .decision_kind      (decision_kind),
        .decision_lane      (decision_lane),
        .decision_beam      (decision_beam),
        .decision_level     (decision_level),
        .decision_statistic (decision_statistic),
        .decision_snapshots (decision_snapshots),
        .decision_strobe    (decision_strobe),
        .update_count       (update_count),
        .occupancy_count    (occupancy_count)
    );

    scheduler #(
        .LANES (LANES)
    ) u_scheduler (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .roots              (roots),
        .deepest            (deepest),
        .search_start       (search_start),
        .search_number      (search_number),
        .search_busy        (search_busy),
        .decision_final     (decision_final),
        .decision_kind      (decision_kind),
        .decision_lane      (decision_lane),
        .decision_beam      (decision_beam),
        .decision_level     (decision_level),
        .decision_statistic (decision_statistic),
        .decision_snapshots (decision_snapshots),
        .push0_valid        (push0_valid),
        .push0_data         (push0_data),
        .push1_valid        (push1_valid),
        .push1_data         (push1_data),
        .pop                (pop),
        .record0_valid      (record0_valid),
        .record0_beam       (record0_beam),
        .record0_statistic  (record0_statistic),
        .record0_decision   (record0_decision),
        .record0_snapshots  (record0_snapshots),
        .record1_valid      (record1_valid),
        .record1_beam       (record1_beam),
        .record1_statistic  (record1_statistic),
        .record1_decision   (record1_decision),
        .record1_snapshots  (record1_snapshots),
        .lane_credited      (lane_credited),
        .fetch_valid        (fetch_valid),
        .fetch_beam         (fetch_beam),
        .fetch_level        (fetch_level),
        .fetch_pair         (fetch_pair),
        .accept_count       (accept_count),
        .decision_count     (decision_count),
        .early_count        (early_count)
    );

    codebook_fetch #(
        .ROUNDS (ROUNDS)
    ) u_codebook_fetch (
        .clk              (clk),
        .reset            (reset),
        .fetch_valid      (fetch_valid),
        .fetch_beam       (fetch_beam),
        .fetch_level      (fetch_level),
        .fetch_pair       (fetch_pair),
        .codebook_request (codebook_request),
        .codebook_write   (codebook_write),
        .codebook_beam    (codebook_beam),
        .codebook_word    (codebook_word),
        .codebook_wdata   (codebook_wdata),
        .codebook_wstrb   (codebook_wstrb),
        .codebook_rvalid  (codebook_rvalid),
        .codebook_rdata   (codebook_rdata),
        .load_enable      (load_enable),
        .load_beam        (load_beam),
        .load_level       (load_level),
        .load_phasors     (load_phasors)
    );

    command_out u_command_out (
        .clk         (clk),
        .reset       (reset),
        .push0_valid (push0_valid),
        .push0_data  (push0_data),
        .push1_valid (push1_valid),
        .push1_data  (push1_data),
        .cmd_ready   (cmd_ready),
        .cmd_valid   (cmd_valid),
        .cmd_data    (cmd_data),
        .pop         (pop)
    );

    stats_unit u_stats_unit (
        .clk               (clk),
        .reset             (reset),
        .record0_valid     (record0_valid),
        .record0_beam      (record0_beam),
        .record0_statistic (record0_statistic),
        .record0_decision  (record0_decision),
        .record0_snapshots (record0_snapshots),
        .record1_valid     (record1_valid),
        .record1_beam      (record1_beam),
        .record1_statistic (record1_statistic),
        .record1_decision  (record1_decision),
        .record1_snapshots (record1_snapshots),
        .search_tag        (search_number[2:0]),
        .stats_request     (stats_request),
        .stats_beam        (stats_beam),
        .stats_rvalid      (stats_rvalid),
        .stats_rdata       (stats_rdata)
    );

endmodule
