// Beam-search processor testbench

module bsp_tb;

  import bsp_model_pkg::*;
  import bsp_stimulus_pkg::*;

  localparam int AXI_TIMEOUT = 600;

  // Ports
  logic clk;
  logic s_axi_aclk;
  logic rst_n;
  logic s_axi_aresetn;
  logic snap_valid;
  logic snap_start;
  logic [11:0] snap_i;
  logic [11:0] snap_q;
  wire cmd_valid;
  wire [31:0] cmd_data;
  logic cmd_ready;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [13:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [13:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  bsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .snap_valid(snap_valid),
    .snap_start(snap_start),
    .snap_i(snap_i),
    .snap_q(snap_q),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Protocol checks on every run
  logic check_enable = 0;
  int protocol_errors;
  int command_transfers;
  int write_transfers;
  int read_transfers;

  bsp_protocol_check check (
    .enable(check_enable),
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .errors(protocol_errors),
    .command_transfers(command_transfers),
    .write_transfers(write_transfers),
    .read_transfers(read_transfers)
  );

  bsp_model model;
  string test_name;
  int errors = 0;
  real period_ns = 13.02;
  longint cycle = 0;

  // Clocks, the AXI clock rising with every second core edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    s_axi_aclk = 0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1;
      s_axi_aclk = !s_axi_aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Watchdog
  initial begin
    longint limit;
    limit = 1000000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #1;
    #(period_ns * limit);
    $display("BENCH FAIL: %s: watchdog after %0d cycles", test_name, limit);
    $finish;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s: %s (cycle %0d)", test_name, message, cycle);
    if (errors >= 10) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("test %s: %s", test_name, message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Step to the core falling edge just after an AXI rising edge
  task automatic axi_tick();
    @(posedge s_axi_aclk);
    @(negedge clk);
  endtask

  task automatic axi_align();
    if (!(clk == 1'b0 && s_axi_aclk == 1'b1)) axi_tick();
  endtask

  task automatic axi_cycles(int count);
    axi_align();
    repeat (count) axi_tick();
  endtask

  // ---------------------------------------------------------------
  // AXI4-Lite master

  int axi_ready_percent = 100;
  int axi_order = 0;
  bit axi_abort = 0;

  // Each channel has one server process, and the access tasks only queue a
  // request and wait for it. Inlining the whole handshake into every call
  // made the simulation build take many minutes.
  localparam int ACCESS_RAW = 0;
  localparam int ACCESS_CHECKED = 1;
  localparam int ACCESS_OKAY = 2;

  typedef struct {
    int address;
    bit [31:0] data;
    bit [3:0] strobe;
    int mode;
  } axi_request_t;

  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  int write_issued = 0;
  int write_served = 0;
  bit [1:0] write_resp;
  bit write_done;
  int read_issued = 0;
  int read_served = 0;
  bit [31:0] read_data;
  bit [1:0] read_resp;
  bit read_done;
  longint read_address_edge;
  event write_request_event;
  event write_served_event;
  event read_request_event;
  event read_served_event;

  task automatic axi_write_raw(input int address, input bit [31:0] data, input bit [3:0] strobe,
                               output bit [1:0] resp, output bit done, input int mode = ACCESS_RAW);
    int ticket;
    ticket = write_issued;
    write_issued++;
    write_requests.push_back('{address, data, strobe, mode});
    -> write_request_event;
    while (write_served <= ticket) @(write_served_event);
    resp = write_resp;
    done = write_done;
  endtask

  task automatic axi_read_raw(input int address, output bit [31:0] data, output bit [1:0] resp,
                              output bit done, input int mode = ACCESS_RAW);
    int ticket;
    ticket = read_issued;
    read_issued++;
    read_requests.push_back('{address, 0, 0, mode});
    -> read_request_event;
    while (read_served <= ticket) @(read_served_event);
    data = read_data;
    resp = read_resp;
    done = read_done;
  endtask

  // Write channel server
  initial begin
    axi_request_t request;
    int order;
    int aw_delay;
    int w_delay;
    bit aw_open;
    bit w_open;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    int waited;
    bit [1:0] expected;
    forever begin
      while (write_requests.size() == 0) @(write_request_event);
      request = write_requests[0];
      if (request.mode == ACCESS_CHECKED) expected = model.write(request.address, request.data, request.strobe);
      write_done = 0;
      write_resp = 2'b00;
      axi_align();
      order = (axi_order < 0) ? stimulus::random_range(0, 2) : axi_order;
      aw_delay = (order == 2) ? stimulus::random_range(1, 3) : 0;
      w_delay = (order == 1) ? stimulus::random_range(1, 3) : 0;
      aw_open = 1;
      w_open = 1;
      waited = 0;
      while (aw_open || w_open) begin
        if (axi_abort || waited > AXI_TIMEOUT) break;
        if (aw_open) begin
          if (aw_delay > 0) aw_delay--;
          else begin
            s_axi_awvalid = 1;
            s_axi_awaddr = 14'(request.address);
            s_axi_awprot = 3'(stimulus::random_range(0, 7));
          end
        end
        if (w_open) begin
          if (w_delay > 0) w_delay--;
          else begin
            s_axi_wvalid = 1;
            s_axi_wdata = request.data;
            s_axi_wstrb = request.strobe;
          end
        end
        aw_taken = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
        w_taken = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
        axi_tick();
        if (aw_taken) begin
          aw_open = 0;
          s_axi_awvalid = 0;
          s_axi_awaddr = 14'(stimulus::random_word());
        end
        if (w_taken) begin
          w_open = 0;
          s_axi_wvalid = 0;
          s_axi_wdata = stimulus::random_word();
          s_axi_wstrb = 4'(stimulus::random_word());
        end
        waited++;
      end
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      while (!aw_open && !w_open && !axi_abort && waited <= AXI_TIMEOUT) begin
        s_axi_bready = stimulus::random_chance(axi_ready_percent);
        b_taken = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
        write_resp = s_axi_bresp;
        axi_tick();
        s_axi_bready = 0;
        if (b_taken) begin
          write_done = 1;
          break;
        end
        waited++;
      end
      s_axi_bready = 0;
      if (waited > AXI_TIMEOUT) fail($sformatf("write to 0x%h hangs", request.address));
      if (request.mode == ACCESS_CHECKED) begin
        if (!write_done) fail($sformatf("write to 0x%h not answered", request.address));
        else if (write_resp !== expected)
          fail($sformatf("write 0x%h to 0x%h strobe %b: response %b, expected %b",
                         request.data, request.address, request.strobe, write_resp, expected));
      end
      void'(write_requests.pop_front());
      write_served++;
      -> write_served_event;
    end
  end

  // Read channel server
  initial begin
    axi_request_t request;
    bit ar_taken;
    bit r_taken;
    int waited;
    access_t expected;
    int a;
    forever begin
      while (read_requests.size() == 0) @(read_request_event);
      request = read_requests[0];
      if (request.mode == ACCESS_CHECKED) expected = model.read(request.address);
      read_done = 0;
      read_resp = 2'b00;
      read_data = 0;
      axi_align();
      waited = 0;
      ar_taken = 0;
      while (!ar_taken && !axi_abort && waited <= AXI_TIMEOUT) begin
        s_axi_arvalid = 1;
        s_axi_araddr = 14'(request.address);
        s_axi_arprot = 3'(stimulus::random_range(0, 7));
        ar_taken = s_axi_arready === 1'b1;
        axi_tick();
        waited++;
      end
      read_address_edge = cycle;
      s_axi_arvalid = 0;
      s_axi_araddr = 14'(stimulus::random_word());
      while (ar_taken && !axi_abort && waited <= AXI_TIMEOUT) begin
        s_axi_rready = stimulus::random_chance(axi_ready_percent);
        r_taken = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
        read_data = s_axi_rdata;
        read_resp = s_axi_rresp;
        axi_tick();
        s_axi_rready = 0;
        if (r_taken) begin
          read_done = 1;
          break;
        end
        waited++;
      end
      s_axi_rready = 0;
      if (waited > AXI_TIMEOUT) fail($sformatf("read of 0x%h hangs", request.address));
      if (!read_done) read_data = 0;
      a = request.address & 'h3FFC;
      if (request.mode == ACCESS_OKAY && (!read_done || read_resp != RESP_OKAY))
        fail($sformatf("read of 0x%h: response %b", request.address, read_resp));
      if (request.mode == ACCESS_CHECKED) begin
        if (!read_done) fail($sformatf("read of 0x%h not answered", request.address));
        else if (read_resp !== expected.resp)
          fail($sformatf("read of 0x%h: response %b, expected %b", request.address, read_resp, expected.resp));
        else if (read_resp != RESP_OKAY && read_data !== 0)
          fail($sformatf("read of 0x%h: refused with data 0x%h, expected 0", request.address, read_data));
        else if (expected.known && read_data !== expected.data)
          fail($sformatf("read of 0x%h: 0x%h, expected 0x%h", request.address, read_data, expected.data));
        else if (!expected.known && read_resp == RESP_OKAY && !model.busy) begin
          if (a >= ADDR_STATS && a < ADDR_STATS_END) model.stats_learn((a - ADDR_STATS) / 4, read_data);
          if (a >= ADDR_CODEBOOK && (a % 16) < 12) model.codebook_learn((a - ADDR_CODEBOOK) / 16, (a % 16) / 4, read_data);
        end
      end
      void'(read_requests.pop_front());
      read_served++;
      -> read_served_event;
    end
  end

  // Write and read against the model
  task automatic reg_write(input int address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit [1:0] resp;
    bit done;
    axi_write_raw(address, data, strobe, resp, done, ACCESS_CHECKED);
  endtask

  task automatic reg_read(input int address, output bit [31:0] data);
    bit [1:0] resp;
    bit done;
    axi_read_raw(address, data, resp, done, ACCESS_CHECKED);
  endtask

  task automatic reg_check(input int address);
    bit [31:0] data;
    bit [1:0] resp;
    bit done;
    axi_read_raw(address, data, resp, done, ACCESS_CHECKED);
  endtask

  task automatic raw_read(input int address, output bit [31:0] data);
    bit [1:0] resp;
    bit done;
    axi_read_raw(address, data, resp, done, ACCESS_OKAY);
  endtask

  // ---------------------------------------------------------------
  // Snapshot source

  bit stream_enable = 0;
  bit stream_active = 0;
  bit stream_count_enable = 1;
  int stream_gap = 0;
  int stream_inner_gap_percent = 0;
  int stream_malformed_percent = 0;
  int stream_sent = 0;
  event stream_event;
  snapshot_t stream_sample;
  longint snapshot_last_edge;

  // Drive one sample for the next core edge
  task automatic drive_sample(bit start, int i, int q);
    snap_valid = 1;
    snap_start = start;
    snap_i = 12'(i);
    snap_q = 12'(q);
    @(negedge clk);
    snap_valid = 0;
    snap_start = 0;
    snap_i = 12'(stimulus::random_word());
    snap_q = 12'(stimulus::random_word());
  endtask

  task automatic send_snapshot(snapshot_t x, int inner_gap_percent);
    for (int k = 0; k < 8; k++) begin
      while (inner_gap_percent > 0 && stimulus::random_chance(inner_gap_percent)) @(negedge clk);
      if (k == 7) snapshot_last_edge = cycle + 1;
      drive_sample(k == 0, x[k].i, x[k].q);
    end
    if (stream_count_enable) model.snapshot_complete();
  endtask

  // Send the samples of a snapshot that a restart cuts short
  task automatic send_partial(int count);
    for (int k = 0; k < count; k++) drive_sample(k == 0, stimulus::random_range(-2048, 2047), stimulus::random_range(-2048, 2047));
  endtask

  task automatic send_orphan();
    drive_sample(0, stimulus::random_range(-2048, 2047), stimulus::random_range(-2048, 2047));
    if (stream_count_enable) model.snapshot_malformed();
  endtask

  initial begin
    snap_valid = 0;
    snap_start = 0;
    snap_i = 0;
    snap_q = 0;
    @(negedge clk);
    forever begin
      if (stream_enable) begin
        stream_active = 1;
        if (stream_malformed_percent > 0 && stimulus::random_chance(stream_malformed_percent)) begin
          repeat (stimulus::random_range(0, 2)) send_orphan();
          send_partial(stimulus::random_range(1, 7));
          if (stream_count_enable) model.snapshot_malformed();
        end
        send_snapshot(stream_sample, stream_inner_gap_percent);
        stream_sent++;
        -> stream_event;
        repeat (stream_gap) @(negedge clk);
        stream_active = 0;
      end
      else @(negedge clk);
    end
  end

  task automatic stream_stop();
    stream_enable = 0;
    while (stream_active) @(negedge clk);
    wait_cycles(2);
  endtask

  // ---------------------------------------------------------------
  // Command sink

  typedef struct {
    bit [31:0] word;
    longint edge_index;
  } command_t;

  command_t cmd_log[$];
  longint cmd_rise_edges[$];
  int cmd_ready_percent = 100;
  bit cmd_hold = 0;
  logic cmd_valid_before;

  initial begin
    cmd_ready = 0;
    forever begin
      @(negedge clk);
      cmd_ready = !cmd_hold && stimulus::random_chance(cmd_ready_percent);
    end
  end

  // Take commands only once the power-up reset has acted
  always @(posedge clk) begin
    if (check_enable && cmd_valid === 1'b1 && cmd_ready === 1'b1) cmd_log.push_back('{cmd_data, cycle});
    if (check_enable && cmd_valid === 1'b1 && cmd_valid_before !== 1'b1) cmd_rise_edges.push_back(cycle - 1);
    cmd_valid_before <= cmd_valid;
  end

  function automatic bit end_word_seen();
    foreach (cmd_log[i])
      if (cmd_log[i].word[31:30] == 2'b10) return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------
  // Resets

  // Apply both resets together at their minimum lengths
  task automatic reset_both();
    axi_align();
    rst_n = 0;
    s_axi_aresetn = 0;
    axi_abort = 1;
    stream_count_enable = 0;
    model.abort_search();
    model.reset_core();
    repeat (4) axi_tick();
    s_axi_aresetn = 1;
    axi_abort = 0;
    repeat (4) axi_tick();
    rst_n = 1;
    stream_count_enable = 1;
  endtask

  task automatic power_up();
    // Hold the design's assertions off until both resets have acted
    // From a random start state the internal invariants hold only after the first reset.
    $assertoff;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    rst_n = 0;
    s_axi_aresetn = 0;
    check_enable = 0;
    reset_both();
    $asserton;
    check_enable = 1;
  endtask

  // ---------------------------------------------------------------
  // Configuration and codebook

  task automatic program_setup(int roots, int deepest);
    reg_write(ADDR_SETUP, {26'b0, 2'(deepest), 1'b0, 3'(roots)});
  endtask

  task automatic program_level(int level, bit [31:0] accept, bit [31:0] reject, int bias, int shift, int limit);
    reg_write(ADDR_LEVEL + 16 * level, accept);
    reg_write(ADDR_LEVEL + 16 * level + 4, reject);
    reg_write(ADDR_LEVEL + 16 * level + 8, bias);
    reg_write(ADDR_LEVEL + 16 * level + 12, {16'b0, 8'(limit), 3'b0, 5'(shift)});
  endtask

  // Set every level for quadrant steering, step E - 50000 against thresholds of 30000
  task automatic program_steered_levels(int limit);
    for (int l = 0; l < 4; l++) program_level(l, 30000, -30000, 50000, 0, limit);
  endtask

  task automatic load_vector(int beam, bit [95:0] vector);
    for (int m = 0; m < 3; m++) reg_write(ADDR_CODEBOOK + 16 * beam + 4 * m, vector[32 * m +: 32]);
  endtask

  // Outcome wanted for each beam of a steered search
  int plan_decision[BEAMS];
  int plan_count[BEAMS];
  int plan_mode[BEAMS];
  int plan_phase[8];

  function automatic void plan_clear();
    for (int b = 0; b < BEAMS; b++) begin
      plan_decision[b] = DECISION_REJECT;
      plan_count[b] = 1;
      plan_mode[b] = MODE_ANY;
    end
  endfunction

  function automatic int beam_level(int beam);
    for (int l = 3; l >= 0; l--)
      if (beam >= level_base(model.roots(), l)) return l;
    return 0;
  endfunction

  // Load phasors that steer every beam of the tree to its planned outcome
  task automatic load_plan();
    int beams[$];
    bit [95:0] vectors[$];
    string problem;
    problem = stimulus::plan_vectors(model, plan_decision, plan_count, plan_mode, plan_phase, beams, vectors);
    if (problem != "") fail(problem);
    foreach (beams[i]) load_vector(beams[i], vectors[i]);
  endtask

  function automatic void check_plan();
    string problem;
    problem = stimulus::check_plan(model, plan_decision, plan_count);
    if (problem != "") fail(problem);
  endfunction

  // ---------------------------------------------------------------
  // Searches

  task automatic search_begin(snapshot_t x);
    foreach (cmd_log[i]) fail($sformatf("command 0x%h arrived at edge %0d, outside a search", cmd_log[i].word, cmd_log[i].edge_index));
    cmd_log.delete();
    cmd_rise_edges.delete();
    stream_sample = x;
    reg_write(ADDR_CONTROL, 1);
    model.predict_search(x);
    if (model.prediction_error) fail("model lacks phasors of a tested beam");
  endtask

  // Poll STATUS until BUSY clears, which can come before the end word is taken
  task automatic wait_busy_clear(int timeout);
    bit [31:0] status;
    int start;
    start = int'(cycle);
    status = 1;
    while (status[0] && int'(cycle) - start < timeout) raw_read(ADDR_STATUS, status);
    if (status[0]) fail("BUSY does not clear");
    else model.busy = 0;
  endtask

  task automatic search_wait_end(int timeout);
    int waited;
    waited = 0;
    while (!end_word_seen()) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("search %0d does not end within %0d cycles", model.search_number, timeout));
        return;
      end
    end
  endtask

  function automatic int command_beam(bit [31:0] word);
    return int'(word[24:16]);
  endfunction

  // Compare the commands of the search with the model, as a set with its order rules
  function automatic void check_commands();
    bit [31:0] words[$];
    foreach (cmd_log[i]) words.push_back(cmd_log[i].word);
    model.check_commands(words);
    foreach (model.problems[i]) fail(model.problems[i]);
  endfunction

  task automatic check_counters();
    bit [31:0] updates;
    bit [31:0] occupancy;
    bit [31:0] snapshots;
    reg_check(ADDR_STATUS);
    reg_check(ADDR_ACCEPT_COUNT);
    reg_check(ADDR_DECISION_COUNT);
    reg_check(ADDR_EARLY_COUNT);
    reg_check(ADDR_MALFORMED_COUNT);
    reg_read(ADDR_UPDATE_COUNT, updates);
    reg_read(ADDR_SNAPSHOT_COUNT, snapshots);
    raw_read(ADDR_OCCUPANCY_COUNT, occupancy);
    if (occupancy < updates || occupancy > LANES * snapshots)
      fail($sformatf("OCCUPANCY_COUNT %0d outside %0d to %0d", occupancy, updates, LANES * snapshots));
  endtask

  task automatic check_records();
    foreach (model.expected[i]) reg_check(ADDR_STATS + 4 * model.expected[i].beam);
  endtask

  // Take the end of a search and check it whole
  task automatic search_check();
    model.finish_search();
    check_commands();
    check_counters();
    check_records();
    cmd_log.delete();
  endtask

  function automatic string search_summary();
    int accepts;
    int updates;
    accepts = model.expected_commands.size();
    updates = 0;
    foreach (model.expected[i]) updates += model.expected[i].snapshots;
    return $sformatf("search %0d, R %0d, D %0d: %0d hypotheses, %0d accepted, %0d updates",
                     model.search_number, model.roots(), model.deepest(), model.expected.size(), accepts, updates);
  endfunction

  // Plan a tree in which every beam above the deepest level accepts
  function automatic void plan_full_tree(int low, int high, int leaf_accept_percent);
    for (int b = 0; b < BEAMS; b++) begin
      plan_count[b] = stimulus::random_range(low, high);
      plan_mode[b] = MODE_ANY;
      if (beam_level(b) < model.deepest() || stimulus::random_chance(leaf_accept_percent)) plan_decision[b] = DECISION_ACCEPT;
      else plan_decision[b] = DECISION_REJECT;
    end
  endfunction

  // ---------------------------------------------------------------
  // Shared checks

  task automatic check_register_file();
    reg_check(ADDR_ID);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SETUP);
    reg_check(ADDR_SNAPSHOT_COUNT);
    reg_check(ADDR_MALFORMED_COUNT);
    reg_check(ADDR_UPDATE_COUNT);
    reg_check(ADDR_ACCEPT_COUNT);
    reg_check(ADDR_DECISION_COUNT);
    reg_check(ADDR_EARLY_COUNT);
    for (int l = 0; l < 4; l++)
      for (int r = 0; r < 4; r++) reg_check(ADDR_LEVEL + 16 * l + 4 * r);
  endtask

  // Check every register right after a core reset
  task automatic check_reset_values();
    bit [31:0] occupancy;
    check_register_file();
    raw_read(ADDR_OCCUPANCY_COUNT, occupancy);
    if (occupancy != 0) fail($sformatf("OCCUPANCY_COUNT %0d after reset", occupancy));
  endtask

  // Load random words into the whole codebook
  task automatic load_random_codebook();
    for (int b = 0; b < BEAMS; b++) load_vector(b, stimulus::random_vector());
  endtask

  // Read back the whole codebook, with word 3 of every beam
  task automatic check_codebook();
    for (int b = 0; b < BEAMS; b++)
      for (int m = 0; m < 4; m++) reg_check(ADDR_CODEBOOK + 16 * b + 4 * m);
  endtask

  task automatic check_all_records();
    for (int b = 0; b < BEAMS; b++) reg_check(ADDR_STATS + 4 * b);
  endtask

  function automatic void random_phases();
    for (int k = 0; k < 8; k++) plan_phase[k] = stimulus::random_range(0, 3);
  endfunction

  // Plan and run a steered search
  task automatic run_planned(int timeout);
    load_plan();
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    check_plan();
    progress(search_summary());
    stream_enable = 1;
    search_wait_end(timeout);
    stream_stop();
    search_check();
  endtask

  // ---------------------------------------------------------------
  // Test registers: reset values, read and write with byte strobes,
  // refused and unmapped accesses, codebook, statistics, write-before-read
  task automatic test_registers();
    int writable[$];
    int unmapped[$];
    progress("reset values");
    check_reset_values();

    progress("read and write with byte strobes");
    writable.push_back(ADDR_SETUP);
    for (int l = 0; l < 4; l++)
      for (int r = 0; r < 4; r++) writable.push_back(ADDR_LEVEL + 16 * l + 4 * r);
    axi_order = -1;
    axi_ready_percent = 60;
    repeat (300) begin
      int address;
      bit [31:0] data;
      address = writable[stimulus::random_range(0, writable.size() - 1)];
      data = stimulus::random_word();
      if (address == ADDR_SETUP && stimulus::random_chance(70)) data[2:0] = 3'(stimulus::random_range(1, 6));
      if (address >= ADDR_LEVEL && (address % 16) < 8 && stimulus::random_chance(60))
        data = 32'(stimulus::random_range(THRESHOLD_MIN, THRESHOLD_MAX));
      reg_write(address | stimulus::random_range(0, 3), data, 4'(stimulus::random_range(0, 15)));
      reg_check(address | stimulus::random_range(0, 3));
    end

    progress("SETUP with ROOTS 0 and 7 refused");
    reg_write(ADDR_SETUP, 32'h0000_0010);
    reg_write(ADDR_SETUP, 32'h0000_0017);
    reg_write(ADDR_SETUP, 32'hFFFF_FF00, 4'b1110);
    reg_write(ADDR_SETUP, 32'h0000_0000, 4'b0001);
    reg_check(ADDR_SETUP);

    progress("read-only, statistics and unmapped writes refused");
    for (int a = ADDR_ID; a <= ADDR_EARLY_COUNT; a += 4)
      if (a != ADDR_CONTROL && a != ADDR_SETUP) begin
        reg_write(a, stimulus::random_word(), 4'(stimulus::random_range(0, 15)));
        if (a != ADDR_OCCUPANCY_COUNT) reg_check(a);
      end
    repeat (16) reg_write(ADDR_STATS + 4 * stimulus::random_range(0, 1023), stimulus::random_word());
    unmapped = '{'h02C, 'h030, 'h0F8, 'h0FC, 'h140, 'h144, 'h1FC, 'h200, 'h7FC, 'h800, 'hFFC, 'h1800, 'h1804, 'h1FFC};
    repeat (12) unmapped.push_back(stimulus::random_chance(50) ? stimulus::random_range('h02C, 'h0FF) : stimulus::random_range('h140, 'hFFF));
    repeat (6) unmapped.push_back(stimulus::random_range('h1800, 'h1FFF));
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], stimulus::random_word());
      reg_check(unmapped[i]);
    end

    progress("CONTROL reads 0 and starts nothing without START");
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 0);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    wait_cycles(20);
    reg_check(ADDR_STATUS);

    progress("codebook write and read back");
    axi_ready_percent = 100;
    axi_order = 0;
    load_random_codebook();
    for (int b = 0; b < BEAMS; b++) reg_write(ADDR_CODEBOOK + 16 * b + 12, stimulus::random_word());
    check_codebook();
    repeat (100) begin
      int address;
      address = ADDR_CODEBOOK + 16 * stimulus::random_range(0, 511) + 4 * stimulus::random_range(0, 3);
      reg_write(address, stimulus::random_word(), 4'(stimulus::random_range(0, 15)));
      reg_check(address);
    end

    progress("write before read");
    axi_order = 0;
    repeat (24) begin
      int address;
      bit [31:0] data;
      bit [1:0] write_resp;
      bit [1:0] read_resp;
      bit [1:0] expected;
      bit write_done;
      bit read_done;
      bit [31:0] read_data;
      address = writable[stimulus::random_range(1, writable.size() - 1)];
      if (stimulus::random_chance(30)) address = ADDR_CODEBOOK + 16 * stimulus::random_range(0, 511) + 4 * stimulus::random_range(0, 2);
      data = stimulus::random_word();
      axi_align();
      expected = model.write(address, data, 4'hF);
      fork
        axi_write_raw(address, data, 4'hF, write_resp, write_done);
        axi_read_raw(address, read_data, read_resp, read_done);
      join
      if (!write_done || !read_done || write_resp != expected || read_resp != RESP_OKAY)
        fail($sformatf("write and read of 0x%h together not answered OKAY", address));
      else if (read_data != model.read(address).data)
        fail($sformatf("read of 0x%h waiting with a write returned 0x%h, expected the written 0x%h", address, read_data, model.read(address).data));
    end

    progress("write arriving while a codebook read is executed");
    repeat (12) begin
      int address;
      int word_address;
      bit [31:0] data;
      bit [1:0] write_resp;
      bit [1:0] read_resp;
      bit [1:0] expected;
      bit write_done;
      bit read_done;
      bit [31:0] read_data;
      address = writable[stimulus::random_range(1, writable.size() - 1)];
      word_address = ADDR_CODEBOOK + 16 * stimulus::random_range(0, 511) + 4 * stimulus::random_range(0, 2);
      data = stimulus::random_word();
      axi_align();
      expected = model.write(address, data, 4'hF);
      fork
        axi_read_raw(word_address, read_data, read_resp, read_done);
        begin
          axi_tick();
          axi_write_raw(address, data, 4'hF, write_resp, write_done);
        end
      join
      if (!write_done || !read_done || write_resp != expected || read_resp != RESP_OKAY)
        fail($sformatf("codebook read of 0x%h and write of 0x%h not answered OKAY", word_address, address));
      else if (read_data != model.read(word_address).data)
        fail($sformatf("codebook read of 0x%h returned 0x%h beside a write", word_address, read_data));
      reg_check(address);
    end

    progress("statistics records of a search");
    program_setup(2, 1);
    program_steered_levels(6);
    random_phases();
    plan_clear();
    for (int b = 0; b < BEAMS; b++) begin
      plan_decision[b] = stimulus::random_range(1, 3);
      plan_count[b] = (plan_decision[b] == DECISION_TRUNCATE) ? 6 : stimulus::random_range(1, 5);
    end
    plan_decision[0] = DECISION_ACCEPT;
    run_planned(20000);
    reg_write(ADDR_STATS + 4 * model.expected[0].beam, stimulus::random_word());
    reg_check(ADDR_STATS + 4 * model.expected[0].beam);
    check_register_file();

    // Count searches past bit 5 of the search number, one beam each
    progress("search numbers of 40 short searches");
    program_setup(1, 0);
    repeat (40) begin
      plan_decision[0] = stimulus::random_range(1, 3);
      plan_count[0] = (plan_decision[0] == DECISION_TRUNCATE) ? 6 : stimulus::random_range(1, 3);
      load_plan();
      search_begin(stimulus::quadrant_snapshot(plan_phase));
      check_plan();
      stream_enable = 1;
      search_wait_end(2000);
      stream_stop();
      search_check();
    end
    progress(search_summary());

    test_threshold_range();
    test_accept_at_largest_threshold();
    test_record_tag_wrap();
  endtask

  // Threshold writes inside and outside the range of S in the record, with byte strobes
  task automatic test_threshold_range();
    bit [31:0] values[$];
    progress("threshold writes at and beyond the range, whole and by byte");
    values = '{32'h0003_FFFF, 32'hFFFC_0000, 32'h0004_0000, 32'hFFFB_FFFF, 32'h7FFF_FFFF, 32'h8000_0000,
               32'h0000_0000, 32'hFFFF_FFFF, 32'h0010_0000, 32'hFFF0_0000};
    for (int l = 0; l < 4; l++)
      for (int r = 0; r < 2; r++) begin
        foreach (values[i]) begin
          reg_write(ADDR_LEVEL + 16 * l + 4 * r, values[i]);
          reg_check(ADDR_LEVEL + 16 * l + 4 * r);
        end
        reg_write(ADDR_LEVEL + 16 * l + 4 * r, 32'h0003_FFFF);
        reg_write(ADDR_LEVEL + 16 * l + 4 * r, 32'h0004_0000, 4'b0100);
        reg_write(ADDR_LEVEL + 16 * l + 4 * r, 32'h0000_0000, 4'b0100);
        reg_check(ADDR_LEVEL + 16 * l + 4 * r);
        reg_write(ADDR_LEVEL + 16 * l + 4 * r, 32'hFF00_0000, 4'b1000);
        reg_write(ADDR_LEVEL + 16 * l + 4 * r, 32'hFFFF_0000, 4'b1100);
        reg_check(ADDR_LEVEL + 16 * l + 4 * r);
        reg_write(ADDR_LEVEL + 16 * l + 4 * r, 32'h00FF_FFFF, 4'b0110);
        reg_write(ADDR_LEVEL + 16 * l + 4 * r, 32'h0000_0000, 4'b0000);
        reg_check(ADDR_LEVEL + 16 * l + 4 * r);
      end
  endtask

  // Find a bias with which two beams step by exactly these amounts under the quadrant snapshot
  task automatic load_steps(int beam_a, int step_a, int beam_b, int step_b, output int bias);
    bit [95:0] vector_a;
    bit [95:0] vector_b;
    bias = 0;
    while (!(energy_vector(step_a + bias, vector_a) && energy_vector(step_b + bias, vector_b))) bias++;
    load_vector(beam_a, vector_a);
    load_vector(beam_b, vector_b);
  endtask

  // D4: an accept at the largest threshold that a write can set. Beam 0 reaches
  // S' = 262,143 exactly on its third snapshot, and beam 1 passes it on its
  // fourth with S' = 349,520, which its record clamps.
  task automatic test_accept_at_largest_threshold();
    int bias;
    bit [31:0] record[2];
    progress("accept at the largest threshold, S' exactly on it and beyond it");
    program_setup(2, 0);
    random_phases();
    load_steps(0, THRESHOLD_MAX / 3, 1, (THRESHOLD_MAX - 3) / 3, bias);
    program_level(0, ACCEPT_NEVER, REJECT_NEVER, bias, 0, 4);
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    progress(search_summary());
    stream_enable = 1;
    search_wait_end(4000);
    stream_stop();
    search_check();
    raw_read(ADDR_STATS, record[0]);
    raw_read(ADDR_STATS + 4, record[1]);
    progress($sformatf("records 0x%h and 0x%h with bias %0d", record[0], record[1], bias));
    if (record[0][31:30] != 2'b01 || record[0][29:22] != 3 || record_score(record[0]) != THRESHOLD_MAX)
      fail($sformatf("beam 0 at the largest threshold: record 0x%h, expected an accept on snapshot 3 with S' %0d", record[0], THRESHOLD_MAX));
    if (record[1][31:30] != 2'b01 || record[1][29:22] != 4 || record_score(record[1]) != THRESHOLD_MAX)
      fail($sformatf("beam 1 beyond the largest threshold: record 0x%h, expected an accept on snapshot 4 with S' clamped to %0d", record[1], THRESHOLD_MAX));
  endtask

  // D4: the search tag wraps after eight searches. Beam 1's record from search
  // N must read the same after searches N + 1 to N + 7 of beam 0 alone, and
  // search N + 8, a repeat of search N, must write the same word.
  task automatic test_record_tag_wrap();
    bit [31:0] first;
    bit [31:0] value;
    int number;
    snapshot_t x;
    progress("statistics record read after the search tag wraps");
    program_setup(2, 0);
    program_steered_levels(4);
    random_phases();
    plan_clear();
    plan_decision[0] = DECISION_ACCEPT;
    plan_decision[1] = DECISION_TRUNCATE;
    plan_count[1] = 4;
    load_plan();
    x = stimulus::quadrant_snapshot(plan_phase);
    search_begin(x);
    check_plan();
    stream_enable = 1;
    search_wait_end(4000);
    stream_stop();
    search_check();
    number = model.search_number;
    raw_read(ADDR_STATS + 4, first);
    program_setup(1, 0);
    repeat (7) begin
      search_begin(x);
      stream_enable = 1;
      search_wait_end(4000);
      stream_stop();
      search_check();
    end
    raw_read(ADDR_STATS + 4, value);
    if (value != first) fail($sformatf("record of search %0d read 0x%h after seven searches, first 0x%h", number, value, first));
    program_setup(2, 0);
    search_begin(x);
    stream_enable = 1;
    search_wait_end(4000);
    stream_stop();
    search_check();
    raw_read(ADDR_STATS + 4, value);
    progress($sformatf("beam 1 record 0x%h after search %0d and 0x%h after search %0d", first, number, value, model.search_number));
    if (value != first || value[21:19] != 3'(model.search_number))
      fail($sformatf("record of search %0d reads 0x%h, not the word 0x%h of search %0d", model.search_number, value, first, number));
  endtask

  // ---------------------------------------------------------------
  // Test snapshots: malformed snapshots (restart, orphan samples, gaps) and counters
  task automatic test_snapshots();
    snapshot_t x;
    progress("complete snapshots with gaps");
    repeat (6) send_snapshot(stimulus::random_snapshot(2048), 30);
    wait_cycles(12);
    reg_check(ADDR_SNAPSHOT_COUNT);
    reg_check(ADDR_MALFORMED_COUNT);

    progress("restart in mid-snapshot after 1 to 7 samples");
    for (int count = 1; count <= 7; count++) begin
      send_partial(count);
      model.snapshot_malformed();
      if (stimulus::random_chance(50)) wait_cycles(stimulus::random_range(1, 3));
      send_snapshot(stimulus::random_snapshot(2048), 20);
    end
    wait_cycles(12);
    reg_check(ADDR_SNAPSHOT_COUNT);
    reg_check(ADDR_MALFORMED_COUNT);

    progress("orphan samples");
    send_orphan();
    wait_cycles(3);
    send_orphan();
    send_orphan();
    send_snapshot(stimulus::random_snapshot(2048), 0);
    send_orphan();
    send_snapshot(stimulus::random_snapshot(2048), 50);
    wait_cycles(2);
    send_orphan();
    wait_cycles(12);
    reg_check(ADDR_SNAPSHOT_COUNT);
    reg_check(ADDR_MALFORMED_COUNT);

    progress("restart and orphans mixed, back to back");
    repeat (20) begin
      case (stimulus::random_range(0, 2))
        0: send_orphan();
        1: begin
          send_partial(stimulus::random_range(1, 7));
          model.snapshot_malformed();
          send_snapshot(stimulus::random_snapshot(2048), 0);
        end
        default: send_snapshot(stimulus::random_snapshot(2048), 10);
      endcase
    end
    wait_cycles(12);
    reg_check(ADDR_SNAPSHOT_COUNT);
    reg_check(ADDR_MALFORMED_COUNT);

    progress("search under malformed traffic and gaps");
    program_setup(4, 2);
    program_steered_levels(6);
    random_phases();
    plan_clear();
    for (int b = 0; b < BEAMS; b++) begin
      plan_decision[b] = (beam_level(b) < 2 && stimulus::random_chance(60)) ? DECISION_ACCEPT : stimulus::random_range(1, 3);
      plan_count[b] = (plan_decision[b] == DECISION_TRUNCATE) ? 6 : stimulus::random_range(1, 5);
    end
    stream_malformed_percent = 40;
    stream_inner_gap_percent = 25;
    stream_gap = 2;
    run_planned(60000);
    stream_malformed_percent = 0;
    stream_inner_gap_percent = 0;
    stream_gap = 0;

    progress("second search, back to back snapshots");
    random_phases();
    run_planned(60000);
  endtask

  // ---------------------------------------------------------------
  // Test latency: accept to command and accept to child without contention,
  // R = 1 with the root in lane 0. The accept is registered at edge t + 7, and
  // a child loaded at edge L takes part in every snapshot starting at L or later.
  task automatic test_latency();
    snapshot_t x;
    snapshot_t zero;
    bit [95:0] vector;
    longint child_energy[4];
    int first_taken[4];
    int last_missed[4];
    int command_latency;
    int child_latency;
    bit [31:0] record;
    int score;
    program_setup(1, 1);
    program_level(0, 1, REJECT_NEVER, 0, 0, 1);
    program_level(1, ACCEPT_NEVER, REJECT_NEVER, 0, 0, 1);
    random_phases();
    x = stimulus::quadrant_snapshot(plan_phase);
    zero = stimulus::zero_snapshot();
    load_vector(0, stimulus::quadrant_vector(plan_phase, 120, 35));
    for (int k = 0; k < 4; k++) begin
      vector = stimulus::quadrant_vector(plan_phase, 40 + 15 * k, 10);
      load_vector(1 + k, vector);
      child_energy[k] = beam_energy(x, vector);
      first_taken[k] = -1;
      last_missed[k] = 0;
    end
    command_latency = -1;
    for (int gap = 1; gap <= 16; gap++) begin
      longint last_edge;
      search_begin(x);
      wait_cycles(40);
      send_snapshot(x, 0);
      last_edge = snapshot_last_edge;

      // Start the next snapshot at edge t + gap
      while (cycle + 1 < last_edge + gap) @(negedge clk);
      send_snapshot(x, 0);
      repeat (8) begin
        if (end_word_seen()) break;
        wait_cycles(4);
        send_snapshot(zero, 0);
      end
      search_wait_end(600);
      wait_cycles(8);
      if (cmd_rise_edges.size() == 0) fail("no command offered");
      else begin
        int latency;
        latency = int'(cmd_rise_edges[0] - (last_edge + 7));
        if (command_latency >= 0 && latency != command_latency)
          fail($sformatf("accept to command varies: %0d, then %0d", command_latency, latency));
        if (latency > command_latency) command_latency = latency;
      end

      // See which children took part in the snapshot that began at t + gap
      for (int k = 0; k < 4; k++) begin
        int i;
        i = model.find_expected(1 + k);
        raw_read(ADDR_STATS + 4 * (1 + k), record);
        score = record_score(record);
        if (i < 0) fail($sformatf("child %0d not predicted", 1 + k));
        else if (score == int'(child_energy[k])) begin
          if (first_taken[k] < 0) first_taken[k] = gap;
        end
        else if (score == 0) begin
          model.expected[i].score = 0;
          if (first_taken[k] >= 0) fail($sformatf("child %0d took part at gap %0d but not at gap %0d", 1 + k, first_taken[k], gap));
          last_missed[k] = gap;
        end
        else fail($sformatf("child %0d record S %0d is neither snapshot", 1 + k, score));
      end
      search_check();
    end
    child_latency = 99;
    for (int k = 0; k < 4; k++) begin
      if (first_taken[k] < 0) fail($sformatf("child %0d never loaded within 16 cycles of the snapshot end", 1 + k));
      else begin
        progress($sformatf("child %0d loaded at a + %0d", 1 + k, first_taken[k] - 7));
        if (first_taken[k] - 7 < child_latency) child_latency = first_taken[k] - 7;
      end
    end
    // Check that children 1 and 2, lanes 1 and 0, were loaded at one edge through both ports
    if (first_taken[0] != first_taken[1])
      fail($sformatf("children 1 and 2 loaded at a + %0d and a + %0d, not at one edge", first_taken[0] - 7, first_taken[1] - 7));
    $display("FIGURE accept_to_command_cycles %0d", command_latency);
    $display("FIGURE accept_to_child_cycles %0d", child_latency);
    if (command_latency != 2) fail($sformatf("command at a + %0d, not a + 2", command_latency));
    if (child_latency != 5) fail($sformatf("first child loaded at a + %0d, not a + 5", child_latency));
  endtask

  // ---------------------------------------------------------------
  // Test workload: sustained searches with snapshots back to back, one for each
  // decision mix, measured over a window inside each search; also the power workload

  // Place each window boundary a few snapshots after the last supply sample and wait
  // for that snapshot to complete, so that both boundaries read the counters at the
  // same phase of a snapshot
  localparam int BOUNDARY_DELAY = 4;

  typedef struct {
    int updates;
    int snapshots;
    int occupied;
  } window_t;

  // Plan a full tree with every count from low to high in equal shares
  // Truncation needs the count to reach the level's limit, so only leaves of that count truncate.
  function automatic void plan_mix(int low, int high, int limit);
    int shares[BEAMS];
    for (int b = 0; b < BEAMS; b++) shares[b] = low + b % (high - low + 1);
    for (int b = BEAMS - 1; b > 0; b--) begin
      int other;
      int swap;
      other = stimulus::random_range(0, b);
      swap = shares[b];
      shares[b] = shares[other];
      shares[other] = swap;
    end
    plan_full_tree(low, high, 50);
    for (int b = 0; b < BEAMS; b++) begin
      plan_count[b] = shares[b];
      if (beam_level(b) == model.deepest() && plan_count[b] == limit && stimulus::random_chance(33))
        plan_decision[b] = DECISION_TRUNCATE;
    end
  endfunction

  // Count the hypotheses that the commands up to an edge have released: the roots
  // and four children of every accepted beam above the deepest level
  function automatic int released_hypotheses(longint edge_index);
    int released;
    released = model.roots();
    foreach (cmd_log[i])
      if (cmd_log[i].edge_index <= edge_index && cmd_log[i].word[31:30] == 2'b01 && int'(cmd_log[i].word[29:28]) < model.deepest())
        released += 4;
    return released;
  endfunction

  // Read the counters at a window boundary
  task automatic read_window_counters(output window_t counters, output bit [31:0] decisions);
    bit [31:0] value;
    raw_read(ADDR_UPDATE_COUNT, value);
    counters.updates = int'(value);
    raw_read(ADDR_SNAPSHOT_COUNT, value);
    counters.snapshots = int'(value);
    raw_read(ADDR_OCCUPANCY_COUNT, value);
    counters.occupied = int'(value);
    raw_read(ADDR_DECISION_COUNT, decisions);
  endtask

  // Sample the supply until a share of the hypotheses has decided, then wait for the boundary
  task automatic window_boundary(int percent, bit track, inout int lowest, output int boundary);
    bit [31:0] decisions;
    int supply;
    decisions = 0;
    while (int'(decisions) * 100 < percent * model.expected.size() && !end_word_seen()) begin
      raw_read(ADDR_DECISION_COUNT, decisions);
      supply = released_hypotheses(read_address_edge) - int'(decisions);
      if (track && supply < lowest) lowest = supply;
    end
    boundary = stream_sent + BOUNDARY_DELAY;
    while (stream_sent < boundary) @(stream_event);
  endtask

  // Run one steered search and measure it over a window in which the tree keeps
  // every lane and its shadow supplied
  task automatic measure_mix(string name, int timeout, output window_t window);
    int start;
    int first;
    int last;
    int lowest;
    window_t counters[2];
    bit [31:0] decisions[2];
    real rate;
    real occupancy;
    load_plan();
    stream_gap = 0;
    stream_inner_gap_percent = 0;
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    check_plan();
    progress(search_summary());

    // Place the window between 10% and 50% of the decisions, away from the tree's start and its last leaves
    lowest = BEAMS;
    start = stream_sent;
    stream_enable = 1;
    window_boundary(10, 0, lowest, first);
    read_window_counters(counters[0], decisions[0]);
    window_boundary(50, 1, lowest, last);
    read_window_counters(counters[1], decisions[1]);

    // Check the window
    window.updates = counters[1].updates - counters[0].updates;
    window.snapshots = counters[1].snapshots - counters[0].snapshots;
    window.occupied = counters[1].occupied - counters[0].occupied;
    if (end_word_seen()) fail("search ended inside the window");
    if (window.snapshots != last - first)
      fail($sformatf("SNAPSHOT_COUNT rose by %0d over %0d snapshots", window.snapshots, last - first));
    if (decisions[1] == decisions[0]) fail("no decision inside the window");
    if (lowest < 2 * LANES)
      fail($sformatf("the tree held only %0d hypotheses for the lanes inside the window", lowest));
    rate = real'(window.updates) / real'(window.snapshots);
    occupancy = real'(window.occupied) / real'(LANES * window.snapshots);
    progress($sformatf("window of %0d snapshots from snapshot %0d: %0d updates, %0d decisions, occupancy %0.3f, at least %0d hypotheses released and undecided",
                       window.snapshots, first - start, window.updates, decisions[1] - decisions[0], occupancy, lowest));
    $display("FIGURE updates_per_snapshot_%s %0.3f", name, rate);
    $display("FIGURE lane_occupancy_%s %0.3f", name, occupancy);

    search_wait_end(timeout);
    stream_stop();
    search_check();
  endtask

  // Check that a search with ten long hypotheses at hand fills every lane
  // Roots 0 and 1 accept on their first snapshot, and their eight children and roots 2 to 5
  // truncate after eight. The children find six lanes with both slots empty and two shadows,
  // so the dispatch rule puts ten hypotheses in the active slots and each snapshot from the
  // second to the seventh makes exactly ten updates. Snapshots are sent one at a time, with
  // UPDATE_COUNT read between them.
  task automatic check_dispatch_fills_lanes();
    snapshot_t x;
    bit [31:0] updates;
    bit [31:0] previous;
    program_setup(6, 1);
    program_steered_levels(8);
    random_phases();
    plan_clear();
    for (int b = 0; b < 14; b++) begin
      plan_decision[b] = (b < 2) ? DECISION_ACCEPT : DECISION_TRUNCATE;
      plan_count[b] = (b < 2) ? 1 : 8;
    end
    load_plan();
    x = stimulus::quadrant_snapshot(plan_phase);
    search_begin(x);
    check_plan();
    progress(search_summary());
    raw_read(ADDR_UPDATE_COUNT, previous);
    for (int n = 1; n <= 7; n++) begin
      send_snapshot(x, 0);
      wait_cycles(40);
      raw_read(ADDR_UPDATE_COUNT, updates);
      if (n >= 2 && updates - previous != LANES)
        fail($sformatf("snapshot %0d made %0d updates with ten hypotheses at hand, not %0d", n, updates - previous, LANES));
      previous = updates;
    end
    stream_enable = 1;
    search_wait_end(20000);
    stream_stop();
    search_check();
  endtask

  task automatic test_workload();
    string names[5] = '{"staggered_mix", "in_step_2", "in_step_3", "in_step_4", "first_snapshot"};
    string titles[5] = '{"staggered mix, hypotheses of 1 to 4 snapshots in equal shares",
                         "in step, every hypothesis of exactly 2 snapshots",
                         "in step, every hypothesis of exactly 3 snapshots",
                         "in step, every hypothesis of exactly 4 snapshots",
                         "every hypothesis decided on its first snapshot"};
    int low[5] = '{1, 2, 3, 4, 1};
    int high[5] = '{4, 2, 3, 4, 1};
    window_t window;
    window_t whole;
    whole = '{0, 0, 0};
    progress("dispatch with ten long hypotheses at hand");
    check_dispatch_fills_lanes();
    program_setup(6, 3);

    // Measure each mix, the first four together as the whole mix
    for (int mix = 0; mix < 5; mix++) begin
      progress(titles[mix]);
      program_steered_levels(high[mix]);
      random_phases();
      plan_mix(low[mix], high[mix], high[mix]);
      measure_mix(names[mix], 100000, window);
      if (mix < 4) begin
        whole.updates += window.updates;
        whole.snapshots += window.snapshots;
        whole.occupied += window.occupied;
      end
      if (mix == 3) begin
        progress($sformatf("whole mix: %0d updates over %0d snapshots", whole.updates, whole.snapshots));
        $display("FIGURE updates_per_snapshot %0.3f", real'(whole.updates) / real'(whole.snapshots));
        $display("FIGURE lane_occupancy %0.3f", real'(whole.occupied) / real'(LANES * whole.snapshots));
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Test above_deepest: first-snapshot hypotheses above the deepest level

  // R = 6 and D = 3, one snapshot per decision on every level. Every beam of levels 0 and 1
  // accepts and every beam of level 2 rejects, so no leaf is queued, and the 96 hypotheses of
  // level 2 all count against the cap on hypotheses above D. A lane that decides on every
  // snapshot holds three of them at once (active, shadow and prefetch register). The search's
  // 30 accepts stay below the 47 of an accept run that can make a lane wait for a command entry.
  // UPDATE_COUNT cannot be read once every eight cycles, so the search is repeated with its
  // snapshots back to back from the start, and run k stops after snapshot k for the counters.
  // The lanes are idle until the first sample, so the snapshots up to k go the same way in
  // every run. A snapshot is judged when the hypotheses released at least three snapshots
  // before, less those decided, are two or more for each lane. Both classes then have
  // hypotheses waiting, since every family holds two of each parity.
  localparam int ABOVE_DEEPEST_SNAPSHOTS = 24;

  task automatic test_above_deepest();
    snapshot_t x;
    bit [31:0] value;
    int updates[ABOVE_DEEPEST_SNAPSHOTS + 1];
    int accepts[ABOVE_DEEPEST_SNAPSHOTS + 1];
    int decisions[ABOVE_DEEPEST_SNAPSHOTS + 1];
    int last;
    int judged;
    int judged_updates;
    string counts;
    program_setup(6, 3);
    program_steered_levels(1);
    random_phases();
    plan_clear();
    for (int b = 0; b < BEAMS; b++)
      if (beam_level(b) <= 1) plan_decision[b] = DECISION_ACCEPT;
    load_plan();
    x = stimulus::quadrant_snapshot(plan_phase);
    updates[0] = 0;
    accepts[0] = 0;
    decisions[0] = 0;
    last = 0;

    // Run the search once for every snapshot until every hypothesis has decided
    for (int k = 1; k <= ABOVE_DEEPEST_SNAPSHOTS && last == 0; k++) begin
      bit [31:0] updates_before;
      bit [31:0] snapshots_before;
      raw_read(ADDR_UPDATE_COUNT, updates_before);
      raw_read(ADDR_SNAPSHOT_COUNT, snapshots_before);
      search_begin(x);
      check_plan();
      if (k == 1) progress(search_summary());
      wait_cycles(40);
      repeat (k) send_snapshot(x, 0);
      wait_cycles(30);
      raw_read(ADDR_SNAPSHOT_COUNT, value);
      if (value - snapshots_before != k) fail($sformatf("SNAPSHOT_COUNT rose by %0d over %0d snapshots", value - snapshots_before, k));
      raw_read(ADDR_UPDATE_COUNT, value);
      updates[k] = int'(value - updates_before);
      raw_read(ADDR_ACCEPT_COUNT, value);
      accepts[k] = int'(value);
      raw_read(ADDR_DECISION_COUNT, value);
      decisions[k] = int'(value);
      if (decisions[k] == model.expected.size()) last = k;

      // Let the search end with the stream
      if (!end_word_seen()) stream_enable = 1;
      search_wait_end(4000);
      stream_stop();
      search_check();
    end
    if (last == 0) fail($sformatf("%0d of %0d hypotheses decided after %0d snapshots", decisions[ABOVE_DEEPEST_SNAPSHOTS], model.expected.size(), ABOVE_DEEPEST_SNAPSHOTS));

    // Judge each snapshot by the hypotheses waiting for it
    counts = "";
    judged = 0;
    judged_updates = 0;
    for (int n = 1; n <= last; n++) begin
      int made;
      int waiting;
      made = updates[n] - updates[n - 1];
      waiting = model.roots() + 4 * ((n > 3) ? accepts[n - 3] : 0) - decisions[n - 1];
      counts = {counts, $sformatf(" %0d", made)};
      if (made < 0 || made > LANES) fail($sformatf("snapshot %0d made %0d updates, so the runs up to it went different ways", n, made));
      if (waiting >= 2 * LANES) begin
        judged++;
        judged_updates += made;
        if (made != LANES) fail($sformatf("snapshot %0d made %0d updates with %0d hypotheses waiting, not %0d", n, made, waiting, LANES));
      end
    end
    progress($sformatf("updates per snapshot from the start:%s, %0d snapshots judged", counts, judged));
    if (judged == 0) fail("no snapshot had hypotheses of both classes waiting");
    else $display("FIGURE updates_per_snapshot_above_deepest %0.3f", real'(judged_updates) / real'(judged));
  endtask

  // ---------------------------------------------------------------
  // Test backpressure: ranker overflow with early expansion, queue regions,
  // O5 (cmd_ready held low for many snapshots, then released) and B2
  // Read records while both statistics macros take records, each read either
  // the record before the search or the one that the search writes
  bit record_reads_stop = 0;
  int record_reads_done = 0;

  task automatic record_reads(bit [31:0] earlier[BEAMS], bit known[BEAMS]);
    record_reads_done = 0;
    while (!record_reads_stop) begin
      int beam;
      int i;
      bit [31:0] value;
      bit [31:0] after;
      beam = stimulus::random_range(0, level_base(model.roots(), model.deepest() + 1) - 1);
      raw_read(ADDR_STATS + 4 * beam, value);
      i = model.find_expected(beam);
      if (i < 0) continue;
      after = model.record_word(model.expected[i]);
      if (known[beam] && value != after && value != earlier[beam])
        fail($sformatf("record of beam %0d read 0x%h during the search, neither 0x%h before it nor 0x%h after", beam, value, earlier[beam], after));
      record_reads_done++;
    end
  endtask

  // D2: a run of accepts in step at full rate. R = 6, D = 2, and every beam
  // accepts on its first snapshot. The roots' snapshot and the first ten of
  // level 1 are sent one at a time, so that every lane position and region 2
  // fill before the run and no command waits when it begins. Five snapshots
  // then follow back to back, 50 accepts, and each must make ten updates. A
  // run of 47 accepts from an empty command queue waits for nothing, and the
  // 48th and later can hold back only hypotheses that start after the gap that
  // follows. Records are read all the while.
  task automatic accept_run(bit hold);
    snapshot_t x;
    bit [31:0] earlier[BEAMS];
    bit known[BEAMS];
    bit [31:0] updates[2];
    bit [31:0] accepted;
    bit [31:0] decided;
    progress($sformatf("D2 accept run of five snapshots in step, cmd_ready %s", hold ? "low through the run" : "high"));
    program_setup(6, 2);
    program_steered_levels(1);
    random_phases();
    plan_full_tree(1, 1, 100);
    load_plan();
    foreach (earlier[b]) begin
      earlier[b] = model.stats[b];
      known[b] = model.stats_known[b];
    end
    x = stimulus::quadrant_snapshot(plan_phase);
    search_begin(x);
    check_plan();
    progress(search_summary());
    wait_cycles(40);
    repeat (2) begin
      send_snapshot(x, 0);
      wait_cycles(100);
    end
    cmd_hold = hold;
    raw_read(ADDR_UPDATE_COUNT, updates[0]);

    // Send the run while records are read, one read at a time through the read channel
    record_reads_stop = 0;
    fork
      record_reads(earlier, known);
      begin
        repeat (5) send_snapshot(x, 0);
        wait_cycles(60);
        record_reads_stop = 1;
      end
    join
    raw_read(ADDR_UPDATE_COUNT, updates[1]);
    progress($sformatf("%0d updates over the five snapshots of the run, %0d record reads beside it", updates[1] - updates[0], record_reads_done));
    if (hold) begin
      raw_read(ADDR_ACCEPT_COUNT, accepted);
      raw_read(ADDR_DECISION_COUNT, decided);
      progress($sformatf("stopped at %0d accepts and %0d decisions", accepted, decided));
      if (accepted != 16 + COMMAND_ENTRIES - 1 || decided != 16 + COMMAND_ENTRIES - 1)
        fail($sformatf("stopped search holds %0d accepts and %0d decisions, expected 16 before the run and %0d in it", accepted, decided, COMMAND_ENTRIES - 1));
      if (cmd_log.size() != 16) fail($sformatf("%0d commands taken, expected the 16 before cmd_ready fell", cmd_log.size()));
      cmd_hold = 0;
    end
    else if (updates[1] - updates[0] != 5 * LANES)
      fail($sformatf("run of five snapshots of accepts made %0d updates, not %0d", updates[1] - updates[0], 5 * LANES));
    stream_sample = x;
    stream_enable = 1;
    search_wait_end(20000);
    stream_stop();
    search_check();
  endtask

  // A search started in the cycle after the end word is seen, while snapshots go on
  // and the new roots' fetches start at once, six times in a row
  task automatic back_to_back_searches();
    snapshot_t x;
    progress("searches started straight after the end word, snapshots going on");
    program_setup(6, 2);
    program_steered_levels(2);
    random_phases();
    plan_full_tree(1, 2, 60);
    load_plan();
    x = stimulus::quadrant_snapshot(plan_phase);
    search_begin(x);
    check_plan();
    stream_enable = 1;
    repeat (6) begin
      search_wait_end(20000);
      model.finish_search();
      check_commands();
      cmd_log.delete();
      search_begin(x);
    end
    progress(search_summary());
    search_wait_end(20000);
    stream_stop();
    search_check();
  endtask

  task automatic test_backpressure();
    bit [31:0] held_words[$];
    bit [31:0] early;
    bit [31:0] accepted;
    bit [31:0] decided;
    int start;
    program_setup(6, 3);
    program_steered_levels(8);

    // B2: random ready on the command and AXI channels, under the protocol checks of every run
    progress("B2 random cmd_ready, bready and rready, write address and data in any order");
    axi_ready_percent = 50;
    axi_order = -1;

    // Ranker overflow: R = 6, D = 3, every beam accepted on its first snapshot
    progress("ranker overflow, every one of 510 beams accepted on its first snapshot");
    random_phases();
    plan_full_tree(1, 1, 100);
    cmd_ready_percent = 70;
    run_planned(40000);
    raw_read(ADDR_EARLY_COUNT, early);
    progress($sformatf("EARLY_COUNT %0d", early));
    if (early == 0) fail("ranker overflow without early expansion");

    // Queue regions: every region wraps, mixed lengths
    progress("queue regions wrap in a second deep search");
    random_phases();
    plan_full_tree(1, 2, 40);
    cmd_ready_percent = 90;
    run_planned(40000);
    raw_read(ADDR_EARLY_COUNT, early);
    progress($sformatf("EARLY_COUNT %0d", early));

    // Queue regions beyond four entries: early expansions while long leaves hold
    // the lanes, and a late root with a low score
    progress("queue regions filled by early expansions while leaves hold the lanes");
    program_level(3, 30000, -30000, 50000, 0, 6);
    random_phases();
    plan_full_tree(1, 1, 0);
    for (int b = 0; b < BEAMS; b++)
      if (beam_level(b) == 3) begin
        plan_decision[b] = DECISION_TRUNCATE;
        plan_count[b] = 6;
      end
    plan_count[5] = 6;
    plan_mode[5] = MODE_LOW;
    cmd_ready_percent = 100;
    run_planned(40000);
    raw_read(ADDR_EARLY_COUNT, early);
    progress($sformatf("EARLY_COUNT %0d", early));
    if (early == 0) fail("no early expansion");
    program_level(3, 30000, -30000, 50000, 0, 8);

    // A search started while the words of the last one fill the command queue,
    // so that its roots wait in their queue region for entries. The last search
    // leaves 22 accepts and its end word, and the new end word takes the last entry.
    progress("search started while the last search's words fill the command queue");
    program_setup(6, 1);
    random_phases();
    plan_clear();
    for (int b = 0; b < COMMAND_ENTRIES - 2; b++) plan_decision[b] = DECISION_ACCEPT;
    load_plan();
    cmd_hold = 1;
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    check_plan();
    progress(search_summary());
    held_words = model.expected_commands;
    held_words.push_back(model.expected_end);
    stream_enable = 1;
    wait_busy_clear(20000);
    stream_stop();
    model.finish_search();
    check_records();
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    stream_enable = 1;
    wait_cycles(300);
    raw_read(ADDR_DECISION_COUNT, decided);
    if (decided != 0) fail($sformatf("%0d decisions without a free command entry", decided));
    cmd_ready_percent = 50;
    cmd_hold = 0;
    while (cmd_log.size() < held_words.size()) @(negedge clk);
    for (int i = 0; i < held_words.size(); i++) begin
      bit found;
      found = 0;
      if (i >= cmd_log.size()) break;
      foreach (held_words[j])
        if (held_words[j] == cmd_log[i].word) found = 1;
      if (!found) fail($sformatf("word 0x%h of the next search passed a held word", cmd_log[i].word));
    end
    if (cmd_log.size() < held_words.size() || cmd_log[held_words.size() - 1].word != held_words[held_words.size() - 1])
      fail("held end word not last of its search");
    for (int i = 0; i < held_words.size(); i++) void'(cmd_log.pop_front());
    search_wait_end(20000);
    stream_stop();
    search_check();
    cmd_ready_percent = 100;

    accept_run(0);
    accept_run(1);
    back_to_back_searches();

    // O5: cmd_ready held low for many snapshots, then released
    progress("O5 cmd_ready held low for 80 snapshots, then released");
    program_setup(6, 2);
    random_phases();
    plan_full_tree(1, 2, 100);
    load_plan();
    cmd_hold = 1;
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    check_plan();
    progress(search_summary());
    start = stream_sent;
    stream_enable = 1;
    while (stream_sent != start + 60) @(stream_event);
    if (cmd_log.size() != 0) fail("command taken while cmd_ready was low");
    if (cmd_valid !== 1'b1) fail("no command offered while the search is stopped");
    raw_read(ADDR_ACCEPT_COUNT, accepted);
    raw_read(ADDR_DECISION_COUNT, decided);
    if (accepted != COMMAND_ENTRIES - 1 || decided != COMMAND_ENTRIES - 1)
      fail($sformatf("stopped search holds %0d accepts and %0d decisions, expected %0d of each", accepted, decided, COMMAND_ENTRIES - 1));
    while (stream_sent != start + 80) @(stream_event);
    raw_read(ADDR_ACCEPT_COUNT, accepted);
    if (accepted != COMMAND_ENTRIES - 1) fail($sformatf("search went on to %0d accepts while cmd_ready was low", accepted));
    cmd_ready_percent = 40;
    cmd_hold = 0;
    search_wait_end(40000);
    stream_stop();
    search_check();
    cmd_ready_percent = 100;
  endtask

  // ---------------------------------------------------------------
  // Test resets: each reset alone in mid-traffic, both together, minimum
  // lengths, L1 (rst_n in each cycle of an AXI read and write), L2 (rst_n
  // during codebook writes) and s_axi_aresetn during an executing write

  // Hold rst_n low from this very cycle for a number of AXI cycles
  task automatic core_reset_now(int length);
    rst_n = 0;
    stream_count_enable = 0;
    model.abort_search();
    model.reset_core();
    wait_cycles(2 * length);
    rst_n = 1;
    stream_count_enable = 1;
  endtask

  task automatic axi_reset_now(int length);
    s_axi_aresetn = 0;
    axi_abort = 1;
    wait_cycles(2 * length);
    s_axi_aresetn = 1;
    axi_abort = 0;
  endtask

  bit traffic_stop = 0;

  // Issue refused writes until told to stop or aborted
  task automatic refused_writes();
    while (!traffic_stop) begin
      bit [1:0] resp;
      bit done;
      int address;
      address = stimulus::random_chance(50) ? ADDR_ID : ADDR_STATS + 4 * stimulus::random_range(0, BEAMS - 1);
      axi_write_raw(address, stimulus::random_word(), 4'hF, resp, done);
      if (!done) break;
      if (resp != RESP_SLVERR) fail($sformatf("write to read-only 0x%h answered %b", address, resp));
    end
  endtask

  task automatic status_reads();
    while (!traffic_stop) begin
      bit [1:0] resp;
      bit done;
      bit [31:0] data;
      axi_read_raw(ADDR_ID, data, resp, done);
      if (!done) break;
      if (resp == RESP_OKAY && data != ID_VALUE) fail($sformatf("ID read 0x%h in traffic", data));
      if (resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("ID read answered %b in traffic", resp));
    end
  endtask

  task automatic check_no_commands(int cycles);
    int count_before;
    count_before = cmd_log.size();
    wait_cycles(cycles);
    if (cmd_log.size() != count_before) fail("command after the core reset");
    cmd_log.delete();
  endtask

  task automatic start_long_search();
    program_setup(6, 3);
    program_steered_levels(8);
    random_phases();
    plan_full_tree(2, 4, 50);
    load_plan();
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    progress(search_summary());
    stream_enable = 1;
  endtask

  task automatic test_resets();
    bit [31:0] data;
    progress("access in the first cycle after both resets at minimum length from the start state");
    reg_check(ADDR_SETUP);
    check_reset_values();

    progress("rst_n alone at minimum length during a search, AXI writes and held commands");
    start_long_search();
    wait_cycles(300);
    cmd_hold = 1;
    wait_cycles(100);
    traffic_stop = 0;
    fork
      refused_writes();
      begin
        wait_cycles(stimulus::random_range(5, 40));
        fork
          core_reset_now(8);
          begin
            wait_cycles(2);
            stream_stop();
          end
        join
        reg_check(ADDR_SETUP);
        traffic_stop = 1;
      end
    join
    cmd_log.delete();
    cmd_hold = 0;
    check_no_commands(300);
    check_reset_values();
    repeat (40) reg_check(ADDR_CODEBOOK + 16 * stimulus::random_range(0, 509) + 4 * stimulus::random_range(0, 2));

    progress("search after the core reset");
    program_setup(3, 1);
    program_steered_levels(6);
    random_phases();
    plan_full_tree(1, 3, 50);
    run_planned(20000);

    // Reset the core while both fetch streams load lanes. Every hypothesis decides on
    // its first snapshot, so refills leave in pairs on both streams in every snapshot.
    progress("rst_n alone while both fetch streams are busy");
    repeat (3) begin
      program_setup(6, 3);
      program_steered_levels(1);
      random_phases();
      plan_full_tree(1, 1, 50);
      load_plan();
      search_begin(stimulus::quadrant_snapshot(plan_phase));
      stream_enable = 1;
      wait_cycles(stimulus::random_range(100, 400));
      fork
        core_reset_now(8);
        begin
          wait_cycles(2);
          stream_stop();
        end
      join
      check_no_commands(300);
      check_reset_values();
      repeat (20) reg_check(ADDR_CODEBOOK + 16 * stimulus::random_range(0, 509) + 4 * stimulus::random_range(0, 2));
    end
    program_setup(6, 2);
    program_steered_levels(1);
    random_phases();
    plan_full_tree(1, 1, 50);
    run_planned(20000);

    progress("s_axi_aresetn alone at minimum length during a search and AXI traffic");
    start_long_search();
    wait_cycles(300);
    traffic_stop = 0;
    fork
      refused_writes();
      status_reads();
      begin
        wait_cycles(stimulus::random_range(10, 60));
        axi_reset_now(4);
        raw_read(ADDR_STATUS, data);
        if (data[0] != 1'b1) fail("search stopped by s_axi_aresetn");
        traffic_stop = 1;
      end
    join
    search_wait_end(60000);
    stream_stop();
    search_check();

    // L1: rst_n asserted in each cycle of an AXI read and of an AXI write
    progress("L1 rst_n asserted in each cycle of an AXI read");
    for (int offset = 0; offset < 32; offset++) begin
      bit [1:0] resp;
      bit done;
      bit [31:0] value;
      program_setup(3, 0);
      axi_align();
      fork
        axi_read_raw(ADDR_SETUP, value, resp, done);
        begin
          wait_cycles(offset);
          core_reset_now(8);
          reg_write(ADDR_LEVEL, stimulus::random_word());
        end
      join
      if (!done) fail($sformatf("read with reset at %0d not answered", offset));
      else if (resp == RESP_OKAY && value != 3 && value != 1)
        fail($sformatf("read with reset at %0d returned 0x%h", offset, value));
      else if (resp != RESP_OKAY && resp != RESP_SLVERR)
        fail($sformatf("read with reset at %0d answered %b", offset, resp));
      reg_check(ADDR_LEVEL);
      reg_check(ADDR_SETUP);
    end

    progress("L1 rst_n asserted in each cycle of an AXI write");
    for (int offset = 0; offset < 32; offset++) begin
      bit [1:0] resp;
      bit done;
      bit [31:0] value;
      program_setup(3, 0);
      axi_align();
      fork
        axi_write_raw(ADDR_SETUP, 5, 4'hF, resp, done);
        begin
          wait_cycles(offset);
          core_reset_now(8);
          reg_check(ADDR_ID);
        end
      join
      raw_read(ADDR_SETUP, value);
      if (!done) fail($sformatf("write with reset at %0d not answered", offset));
      else if (resp != RESP_OKAY && resp != RESP_SLVERR)
        fail($sformatf("write with reset at %0d answered %b", offset, resp));
      else if (value != 1 && !(value == 5 && resp == RESP_OKAY))
        fail($sformatf("write with reset at %0d left SETUP 0x%h, response %b", offset, value, resp));
      model.setup = value;
    end

    // L2: rst_n during codebook writes, then the whole codebook read back
    progress("L2 rst_n during codebook writes");
    axi_ready_percent = 100;
    load_random_codebook();
    repeat (6) begin
      int beam[16];
      int word[16];
      bit [31:0] old_value[16];
      bit [31:0] new_value[16];
      bit [1:0] resp[16];
      bit done[16];
      for (int j = 0; j < 16; j++) begin
        beam[j] = stimulus::random_range(0, 31) * 16 + j;
        word[j] = stimulus::random_range(0, 2);
        old_value[j] = model.codebook[beam[j]][word[j]];
        new_value[j] = stimulus::random_word();
      end
      fork
        begin
          for (int j = 0; j < 16; j++)
            axi_write_raw(ADDR_CODEBOOK + 16 * beam[j] + 4 * word[j], new_value[j], 4'hF, resp[j], done[j]);
        end
        begin
          wait_cycles(stimulus::random_range(4, 160));
          core_reset_now(8);
        end
      join
      for (int j = 0; j < 16; j++) begin
        if (!done[j]) fail($sformatf("codebook write %0d not answered", j));
        else if (resp[j] == RESP_OKAY) model.codebook[beam[j]][word[j]] = new_value[j];
        else if (resp[j] == RESP_SLVERR) begin
          bit [31:0] value;
          raw_read(ADDR_CODEBOOK + 16 * beam[j] + 4 * word[j], value);
          if (value != old_value[j] && value != new_value[j])
            fail($sformatf("interrupted codebook write left beam %0d word %0d 0x%h", beam[j], word[j], value));
          model.codebook[beam[j]][word[j]] = value;
        end
        else fail($sformatf("codebook write answered %b", resp[j]));
      end
    end
    check_codebook();

    progress("s_axi_aresetn asserted in each cycle of an executing write");
    for (int offset = 0; offset < 24; offset++) begin
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] value;
      bit [1:0] resp;
      bit done;
      old_value = 32'(stimulus::random_range(THRESHOLD_MIN, THRESHOLD_MAX));
      new_value = ~old_value;
      reg_write(ADDR_LEVEL + 16, old_value);
      axi_align();
      fork
        axi_write_raw(ADDR_LEVEL + 16, new_value, 4'hF, resp, done);
        begin
          wait_cycles(offset);
          axi_reset_now(4);
          reg_check(ADDR_ID);
        end
      join
      wait_cycles(20);
      raw_read(ADDR_LEVEL + 16, value);
      if (value != old_value && value != new_value)
        fail($sformatf("write cut by s_axi_aresetn at %0d left 0x%h", offset, value));
      if (done && value != new_value) fail("write answered OKAY without effect");
      model.accept_reg[1] = value;
    end

    progress("both resets together at minimum length during a search and AXI writes");
    start_long_search();
    wait_cycles(250);
    traffic_stop = 0;
    fork
      refused_writes();
      begin
        wait_cycles(stimulus::random_range(5, 40));
        rst_n = 0;
        stream_count_enable = 0;
        model.abort_search();
        model.reset_core();
        fork
          axi_reset_now(4);
          stream_stop();
          wait_cycles(16);
        join
        rst_n = 1;
        stream_count_enable = 1;
        reg_check(ADDR_SETUP);
        traffic_stop = 1;
      end
    join
    check_no_commands(300);
    check_reset_values();
    progress("search after both resets");
    program_setup(2, 2);
    program_steered_levels(6);
    random_phases();
    plan_full_tree(1, 3, 50);
    run_planned(20000);
  endtask

  // ---------------------------------------------------------------
  // Test review: the design-review findings O1, O3, O4 and L3

  // O1: a later, better survivor is expanded first while lanes are busy.
  // R = 3, one snapshot at a time. The roots accept at once, with root 2 the
  // lowest, so that its children 11 to 14 are queued last: A (beam 11) and B
  // (beam 12) take the active slots of lanes 8 and 9, and the holders 13 and
  // 14, which truncate after eight, the shadows of lanes 0 and 1. Parents 3
  // to 10 accept at once and queue 32 blockers of level 2, which truncate
  // after ten. A (barely over the threshold) accepts on its third snapshot and
  // B (well over) on its fifth.
  // With D = 2 the blockers are of the deepest level, so they fill the 26 lane
  // positions beside A, B and the holders and leave 6 in region 2. With D = 3
  // they are above D, and the cap of three such hypotheses a lane lets them
  // fill the same 26 positions, so region 2 again keeps 6. Either way region 2
  // holds at least four when A and B arrive, so both wait, and B must be
  // released first. Its children then take lane positions ahead of A's, and
  // as they accept at once, all four of B's commands leave before any of A's.
  // Had A been released at once, its children would lead.
  task automatic o1_case(int deepest);
    int first_a;
    int last_b;
    int a_score;
    int b_score;
    snapshot_t x;
    bit [31:0] updates;
    bit [31:0] previous;
    string text;
    progress($sformatf("O1 dispatch order with a later, better survivor while lanes are busy, D = %0d, all %0d lane positions filled",
                       deepest, 3 * LANES));
    program_setup(3, deepest);
    program_level(0, 30000, -30000, 50000, 0, 8);
    program_level(1, 30000, -30000, 50000, 0, 8);
    program_level(2, 30000, -30000, 50000, 0, 10);
    program_level(3, 30000, -30000, 50000, 0, 1);
    random_phases();
    plan_clear();

    // Roots, root 2 released last
    for (int b = 0; b <= 2; b++) plan_decision[b] = DECISION_ACCEPT;
    plan_mode[0] = MODE_HIGH;
    plan_mode[1] = MODE_HIGH;
    plan_mode[2] = MODE_LOW;

    // Parents of the blockers, all above A, then A, B and the holders
    for (int b = 3; b <= 10; b++) begin
      plan_decision[b] = DECISION_ACCEPT;
      plan_mode[b] = MODE_HIGH;
    end
    plan_decision[11] = DECISION_ACCEPT;
    plan_count[11] = 3;
    plan_mode[11] = MODE_LOW;
    plan_decision[12] = DECISION_ACCEPT;
    plan_count[12] = 5;
    plan_mode[12] = MODE_HIGH;
    for (int b = 13; b <= 14; b++) begin
      plan_decision[b] = DECISION_TRUNCATE;
      plan_count[b] = 8;
    end

    // Blockers, then the children of A (47 to 50) and B (51 to 54)
    for (int b = 15; b <= 46; b++) begin
      plan_decision[b] = DECISION_TRUNCATE;
      plan_count[b] = 10;
    end
    for (int b = 47; b <= 54; b++) plan_decision[b] = DECISION_ACCEPT;
    load_plan();
    x = stimulus::quadrant_snapshot(plan_phase);
    search_begin(x);
    check_plan();
    a_score = model.expected[model.find_expected(11)].score;
    b_score = model.expected[model.find_expected(12)].score;
    if (b_score <= a_score) fail($sformatf("stimulus gives B score %0d, not above A's %0d", b_score, a_score));
    for (int b = 3; b <= 10; b++)
      if (model.expected[model.find_expected(b)].score <= b_score)
        fail($sformatf("stimulus gives parent %0d score %0d, not above B's %0d", b, model.expected[model.find_expected(b)].score, b_score));
    progress($sformatf("%s, score A %0d, score B %0d", search_summary(), a_score, b_score));

    // Send the snapshots up to the first blocker decisions one at a time, each adding ten updates
    wait_cycles(40);
    raw_read(ADDR_UPDATE_COUNT, previous);
    for (int n = 1; n <= 12; n++) begin
      send_snapshot(x, 0);
      wait_cycles(60);
      raw_read(ADDR_UPDATE_COUNT, updates);
      if (n >= 2 && updates - previous != LANES)
        fail($sformatf("snapshot %0d made %0d updates with every lane busy, not %0d", n, updates - previous, LANES));
      previous = updates;
    end
    stream_gap = 64;
    stream_enable = 1;
    search_wait_end(40000);
    stream_stop();
    stream_gap = 0;

    // Compare the order of the children's commands
    first_a = -1;
    last_b = -1;
    text = "";
    foreach (cmd_log[i]) begin
      int beam;
      beam = command_beam(cmd_log[i].word);
      if (cmd_log[i].word[31:30] != 2'b01 || beam < 47 || beam > 54) continue;
      text = {text, $sformatf(" %0d", beam)};
      if (beam <= 50 && first_a < 0) first_a = i;
      if (beam >= 51) last_b = i;
    end
    progress($sformatf("children's commands in the order%s", text));
    if (first_a < 0 || last_b < 0 || last_b > first_a)
      fail("children of the later, better survivor did not all leave before the first of the earlier one's");
    search_check();
  endtask

  task automatic test_o1();
    o1_case(2);
    o1_case(3);
  endtask

  // O3: statistics over two searches, with rejected, accepted and unvisited beams
  task automatic test_o3();
    int first_number;
    progress("O3 statistics over two searches");
    check_all_records();
    program_setup(3, 2);
    program_steered_levels(6);
    random_phases();
    plan_clear();
    for (int b = 0; b < BEAMS; b++) begin
      plan_decision[b] = stimulus::random_range(1, 3);
      plan_count[b] = (plan_decision[b] == DECISION_TRUNCATE) ? 6 : stimulus::random_range(1, 4);
    end
    plan_decision[0] = DECISION_ACCEPT;
    plan_decision[1] = DECISION_REJECT;
    plan_decision[2] = DECISION_ACCEPT;
    run_planned(30000);
    first_number = model.search_number;

    random_phases();
    for (int b = 0; b < BEAMS; b++) begin
      plan_decision[b] = stimulus::random_range(1, 3);
      plan_count[b] = (plan_decision[b] == DECISION_TRUNCATE) ? 6 : stimulus::random_range(1, 4);
    end
    plan_decision[0] = DECISION_REJECT;
    plan_decision[1] = DECISION_ACCEPT;
    plan_decision[2] = DECISION_ACCEPT;
    run_planned(30000);
    progress($sformatf("all records after searches %0d and %0d", first_number, model.search_number));
    check_all_records();
  endtask

  // O4: the end word comes after a hypothesis still in flight. All lanes
  // reject on one snapshot while the survivor accepted on it sends its
  // children through the expander and codebook pipeline.
  task automatic test_o4();
    progress("O4 end word after hypotheses in flight");
    program_steered_levels(4);
    for (int survivor = 0; survivor < 6; survivor++) begin
      program_setup(6, (survivor % 2 == 0) ? 1 : 2);
      random_phases();
      plan_clear();
      plan_decision[survivor] = DECISION_ACCEPT;
      for (int k = 0; k < 4; k++) begin
        int child;
        child = child_beam(6, survivor, 0, k);
        plan_decision[child] = (k == 0 || model.deepest() == 1) ? DECISION_ACCEPT : DECISION_REJECT;
        for (int g = 0; g < 4; g++) plan_decision[child_beam(6, child, 1, g)] = DECISION_ACCEPT;
      end
      stream_gap = (survivor >= 4) ? 30 : 0;
      run_planned(20000);
    end
    stream_gap = 0;
  endtask

  // L3: writes to SETUP, thresholds, the codebook and CONTROL during a search
  // are answered SLVERR and change nothing
  task automatic test_l3();
    int start;
    int tested_beam;
    progress("L3 configuration and codebook writes during a search");
    program_setup(4, 2);
    program_steered_levels(6);
    random_phases();
    plan_full_tree(2, 4, 50);
    load_plan();
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    progress(search_summary());
    start = stream_sent;
    stream_enable = 1;
    while (stream_sent != start + 6) @(stream_event);
    stream_stop();
    tested_beam = model.expected[model.expected.size() - 1].beam;
    reg_check(ADDR_STATUS);
    reg_write(ADDR_SETUP, 32'h0000_0031);
    reg_write(ADDR_SETUP, 32'h0000_0006, 4'b0001);
    for (int l = 0; l < 4; l++) begin
      reg_write(ADDR_LEVEL + 16 * l, stimulus::random_word());
      reg_write(ADDR_LEVEL + 16 * l + 4, stimulus::random_word(), 4'(stimulus::random_range(1, 15)));
      reg_write(ADDR_LEVEL + 16 * l + 8, stimulus::random_word());
      reg_write(ADDR_LEVEL + 16 * l + 12, stimulus::random_word());
    end
    for (int m = 0; m < 4; m++) begin
      reg_write(ADDR_CODEBOOK + 16 * tested_beam + 4 * m, stimulus::random_word());
      reg_write(ADDR_CODEBOOK + 16 * 0 + 4 * m, stimulus::random_word(), 4'(stimulus::random_range(1, 15)));
      reg_check(ADDR_CODEBOOK + 16 * tested_beam + 4 * m);
    end
    reg_write(ADDR_CONTROL, 1);
    reg_write(ADDR_CONTROL, 0);
    reg_write(ADDR_STATS + 4 * tested_beam, stimulus::random_word());
    reg_write('h0FC, stimulus::random_word());
    reg_check('h0FC);
    reg_check(ADDR_ID);
    reg_check(ADDR_SETUP);
    reg_check(ADDR_LEVEL + 4);
    reg_check(ADDR_STATS + 4 * tested_beam);
    reg_check(ADDR_STATUS);
    stream_enable = 1;
    search_wait_end(60000);
    stream_stop();
    search_check();
    reg_check(ADDR_SETUP);
    for (int l = 0; l < 4; l++)
      for (int r = 0; r < 4; r++) reg_check(ADDR_LEVEL + 16 * l + 4 * r);
    for (int m = 0; m < 4; m++) begin
      reg_check(ADDR_CODEBOOK + 16 * tested_beam + 4 * m);
      reg_check(ADDR_CODEBOOK + 4 * m);
    end
  endtask

  // N3: a hypothesis parked in a prefetch register waits for both ahead of it
  // in its lane, even while every other lane is empty. R = 6, D = 1, one
  // snapshot at a time. Roots 0 to 4 accept at once, best first in root
  // order, and root 5 truncates after two in lane 5. Their 20 children find
  // five empty even lanes and four empty odd ones, then the shadow slots of
  // their class, so the last odd child (beam 25) is dispatched while every odd
  // lane holds two and is parked in lane 1 behind beams 7 and 15, which
  // truncate after eight. Every other child rejects at once. From the fourth
  // snapshot only lane 1 holds hypotheses, and beam 25 must become active
  // when beam 15 decides, on snapshot 17, and accept on snapshot 18.
  task automatic test_parked_prefetch();
    snapshot_t x;
    bit [31:0] updates;
    bit [31:0] previous;
    int expected_updates[18];
    int parked_snapshot;
    progress("N3 parked prefetch waits for both hypotheses ahead of it while other lanes are empty");
    program_setup(6, 1);
    program_level(0, 30000, -30000, 50000, 0, 2);
    program_level(1, 30000, -30000, 50000, 0, 8);
    random_phases();
    plan_clear();
    for (int b = 0; b <= 4; b++) plan_decision[b] = DECISION_ACCEPT;
    plan_decision[5] = DECISION_TRUNCATE;
    plan_count[5] = 2;
    for (int b = 6; b <= 25; b++) plan_decision[b] = DECISION_REJECT;
    for (int b = 7; b <= 15; b += 8) begin
      plan_decision[b] = DECISION_TRUNCATE;
      plan_count[b] = 8;
    end
    plan_decision[25] = DECISION_ACCEPT;
    load_plan();

    // Give the roots falling energies, so that they are released in root order
    load_energy(0, 120050);
    load_energy(1, 114865);
    load_energy(2, 110005);
    load_energy(3, 105010);
    load_energy(4, 99989);
    x = stimulus::quadrant_snapshot(plan_phase);
    search_begin(x);
    check_plan();
    progress(search_summary());

    // Check the updates of every snapshot and the snapshot of the parked hypothesis's accept
    foreach (expected_updates[n]) expected_updates[n] = 1;
    expected_updates[0] = 6;
    expected_updates[1] = LANES;
    expected_updates[2] = LANES;
    parked_snapshot = -1;
    wait_cycles(40);
    raw_read(ADDR_UPDATE_COUNT, previous);
    for (int n = 1; n <= 18; n++) begin
      send_snapshot(x, 0);
      wait_cycles(60);
      raw_read(ADDR_UPDATE_COUNT, updates);
      if (updates - previous != expected_updates[n - 1])
        fail($sformatf("snapshot %0d made %0d updates, expected %0d", n, updates - previous, expected_updates[n - 1]));
      previous = updates;
      foreach (cmd_log[i])
        if (cmd_log[i].word[31:30] == 2'b01 && command_beam(cmd_log[i].word) == 25 && parked_snapshot < 0) parked_snapshot = n;
    end
    progress($sformatf("parked hypothesis accepted on snapshot %0d", parked_snapshot));
    if (parked_snapshot != 18) fail($sformatf("parked hypothesis accepted on snapshot %0d, not 18", parked_snapshot));
    search_wait_end(2000);
    search_check();
  endtask

  // F: two survivors that arrive at one edge with equal scores are taken
  // lower lane first. R = 6, D = 1, roots 0 to 3 truncate after two and roots
  // 4 and 5 (lanes 4 and 5, one lane pair) accept at once with equal scores.
  // Root 4 must be released first, so its children 22 to 25 take lanes 4 to 7
  // and root 5's children 26 to 29 take lanes 8 and 9 and the shadows of
  // lanes 0 and 1. Every child accepts at once, and the commands must leave
  // in exactly this order.
  task automatic test_pair_arrival();
    int expected[$];
    int observed[$];
    string text;
    progress("F two survivors of one edge with equal scores, lower lane first");
    program_setup(6, 1);
    program_level(0, 30000, -30000, 50000, 0, 2);
    program_level(1, 30000, -30000, 50000, 0, 1);
    random_phases();
    plan_clear();
    for (int b = 0; b <= 3; b++) begin
      plan_decision[b] = DECISION_TRUNCATE;
      plan_count[b] = 2;
    end
    plan_decision[4] = DECISION_ACCEPT;
    plan_decision[5] = DECISION_ACCEPT;
    for (int b = 22; b <= 29; b++) plan_decision[b] = DECISION_ACCEPT;
    load_plan();
    load_vector(5, model.phasors(4));
    stream_gap = 64;
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    check_plan();
    if (model.expected[model.find_expected(4)].score != model.expected[model.find_expected(5)].score)
      fail("stimulus gives roots 4 and 5 different scores");
    progress(search_summary());
    wait_cycles(40);
    stream_enable = 1;
    search_wait_end(4000);
    stream_stop();
    stream_gap = 0;
    expected = '{4, 5, 22, 23, 24, 25, 26, 27, 28, 29};
    text = "";
    foreach (cmd_log[i])
      if (cmd_log[i].word[31:30] == 2'b01) begin
        observed.push_back(command_beam(cmd_log[i].word));
        text = {text, $sformatf(" %0d", command_beam(cmd_log[i].word))};
      end
    progress($sformatf("commands in the order%s", text));
    if (observed != expected) fail("the survivor of the higher lane was taken first");
    search_check();
  endtask

  // N12: a snapshot that starts in the first cycle after the core reset ends.
  // A search runs, a snapshot is cut after four samples by rst_n, and samples
  // go on in every cycle of the reset. After the release the input stays idle
  // for a number of cycles and one snapshot follows. Samples taken while the
  // core is in reset are ignored, so a snapshot that starts in the reset
  // leaves its later samples as orphans, each of them malformed. Over the
  // delays there must be one first cycle from which the snapshot counts whole,
  // with no malformed sample and no update, since no lane holds a hypothesis
  // after the reset, and before it exactly the samples past the reset must
  // count as orphans. A sample from before the reset that reached the counters
  // or a lane after it would show as a malformed snapshot or an update.
  task automatic test_first_sample_after_reset();
    localparam int DELAYS = 10;
    snapshot_t x;
    bit [31:0] snapshots[DELAYS];
    bit [31:0] malformed[DELAYS];
    bit [31:0] updates[DELAYS];
    int first;
    progress("N12 samples into the core reset and a snapshot in the first cycle after it");
    program_setup(6, 3);
    program_steered_levels(8);
    random_phases();
    plan_full_tree(2, 4, 50);
    load_plan();
    x = stimulus::quadrant_snapshot(plan_phase);
    for (int delay = 0; delay < DELAYS; delay++) begin
      program_setup(6, 3);
      program_steered_levels(8);
      search_begin(x);
      stream_enable = 1;
      wait_cycles(stimulus::random_range(150, 250));
      stream_stop();

      // Cut a snapshot by the reset, and keep sending samples through it
      stream_count_enable = 0;
      for (int k = 0; k < 4; k++) drive_sample(k == 0, x[k].i, x[k].q);
      rst_n = 0;
      model.abort_search();
      model.reset_core();
      for (int k = 0; k < 16 || !(s_axi_aclk == 1'b1); k++) drive_sample(k % 8 == 4, stimulus::random_range(-2048, 2047), stimulus::random_range(-2048, 2047));
      rst_n = 1;

      // Start one snapshot after the delay
      wait_cycles(delay);
      send_snapshot(x, 0);
      stream_count_enable = 1;
      wait_cycles(40);
      raw_read(ADDR_SNAPSHOT_COUNT, snapshots[delay]);
      raw_read(ADDR_MALFORMED_COUNT, malformed[delay]);
      raw_read(ADDR_UPDATE_COUNT, updates[delay]);
      progress($sformatf("snapshot started %0d cycles after rst_n rose: SNAPSHOT_COUNT %0d, MALFORMED_COUNT %0d, UPDATE_COUNT %0d",
                         delay, snapshots[delay], malformed[delay], updates[delay]));
      cmd_log.delete();
    end

    // Find the first delay at which the snapshot counts, and check every delay against it
    first = -1;
    for (int delay = DELAYS - 1; delay >= 0; delay--)
      if (snapshots[delay] == 1) first = delay;
    if (first < 0) fail("no snapshot after the core reset counted");
    else begin
      progress($sformatf("first cycle out of reset is %0d cycles after rst_n rose", first));
      if (first > 7) fail($sformatf("core left reset %0d cycles after rst_n rose, later than three AXI edges", first));
      for (int delay = 0; delay < DELAYS; delay++) begin
        int ignored;
        int orphans;
        ignored = (delay >= first) ? 0 : first - delay;
        orphans = (ignored == 0 || ignored >= 8) ? 0 : 8 - ignored;
        if (snapshots[delay] != ((ignored == 0) ? 1 : 0) || malformed[delay] != orphans || updates[delay] != 0)
          fail($sformatf("snapshot %0d cycles after rst_n rose: counts %0d, %0d, %0d, expected %0d, %0d, 0",
                         delay, snapshots[delay], malformed[delay], updates[delay], (ignored == 0) ? 1 : 0, orphans));
      end
    end
    model.snapshot_count = snapshots[DELAYS - 1];
    model.malformed_count = malformed[DELAYS - 1];

    // Run a search after the last reset
    progress("search after the core reset");
    program_setup(3, 1);
    program_steered_levels(6);
    random_phases();
    plan_full_tree(1, 3, 50);
    run_planned(20000);
  endtask

  task automatic test_review();
    test_o1();
    test_o3();
    test_o4();
    test_l3();
    test_parked_prefetch();
    test_pair_arrival();
    test_first_sample_after_reset();
  endtask

  // ---------------------------------------------------------------
  // Test random: full-scale snapshots and phasors, levels set from the
  // energies, random ready on every channel, and the saturation limits

  // Set each level from the energies of its beams, so that most have a positive drift
  // The shift keeps every step below 2^17, so that thresholds of up to one and a half
  // steps stay inside the range that a threshold write accepts.
  task automatic random_levels(snapshot_t x, int roots, int deepest);
    for (int l = 0; l <= deepest; l++) begin
      longint energy[$];
      int shift;
      longint bias;
      longint high;
      longint low;
      int first;
      int count;
      first = level_base(roots, l);
      count = level_base(roots, l + 1) - first;
      for (int b = first; b < first + count; b++) energy.push_back(beam_energy(x, model.phasors(b)));
      energy.sort();
      shift = 0;
      while ((energy[count - 1] >> shift) >= (1 << 17)) shift++;
      shift += stimulus::random_range(0, 2);
      bias = energy[(count * stimulus::random_range(10, 40)) / 100] >> shift;
      high = (energy[(count * 9) / 10] >> shift) - bias + 1;
      low = bias - (energy[count / 20] >> shift) + 1;
      program_level(l, 32'((high * stimulus::random_range(2, 6)) / 4), 32'(-(low * stimulus::random_range(2, 6)) / 4),
                    int'(bias), shift, stimulus::random_range(0, 8));
    end
  endtask

  task automatic test_random();
    snapshot_t x;
    for (int search = 0; search < 8; search++) begin
      int roots;
      int deepest;
      roots = stimulus::random_range(1, 6);
      deepest = stimulus::random_range(0, 3);
      while (level_base(roots, deepest + 1) > 340) deepest--;
      progress($sformatf("random search %0d", search));
      program_setup(roots, deepest);
      for (int b = 0; b < level_base(roots, deepest + 1); b++) load_vector(b, stimulus::random_vector());
      x = stimulus::random_snapshot(2048);
      random_levels(x, roots, deepest);
      cmd_ready_percent = stimulus::random_range(30, 100);
      axi_ready_percent = stimulus::random_range(40, 100);
      axi_order = -1;
      stream_gap = stimulus::random_range(0, 4);
      stream_inner_gap_percent = stimulus::random_range(0, 20);
      search_begin(x);
      progress(search_summary());
      stream_enable = 1;
      search_wait_end(60000);
      stream_stop();
      search_check();
    end
    stream_gap = 0;
    stream_inner_gap_percent = 0;

    // Clamp S' in the record at both ends of its range
    // S itself cannot saturate any more, because it lies inside the threshold range
    // before every step and a step is below 2^30.
    progress("statistic clamped in the record at both ends");
    program_setup(2, 0);
    program_level(0, ACCEPT_NEVER, REJECT_NEVER, 24'hFF_FFFF, 0, 255);
    for (int k = 0; k < 8; k++) begin
      x[k].i = -2048;
      x[k].q = -2048;
    end
    load_vector(0, {8{6'b100000, 6'b100000}});
    load_vector(1, 96'b0);
    search_begin(x);
    progress(search_summary());
    stream_enable = 1;
    search_wait_end(20000);
    stream_stop();
    search_check();
    begin
      bit [31:0] record[2];
      raw_read(ADDR_STATS, record[0]);
      raw_read(ADDR_STATS + 4, record[1]);
      progress($sformatf("records 0x%h and 0x%h", record[0], record[1]));
      if (record_score(record[0]) != THRESHOLD_MAX || record_score(record[1]) != THRESHOLD_MIN)
        fail($sformatf("records hold S %0d and %0d, not clamped to %0d and %0d",
                       record_score(record[0]), record_score(record[1]), THRESHOLD_MAX, THRESHOLD_MIN));
    end
    cmd_ready_percent = 100;
    axi_ready_percent = 100;
  endtask

  // ---------------------------------------------------------------
  // Test order: the ranker's release order seen at the ports, accept to
  // child from lane 1, big scores passing each other, region 3 beyond its
  // register buffer, a full command queue and entries freed two at a time

  // Find phasors whose beam sample under the quadrant snapshot has exactly this energy
  function automatic bit energy_vector(int energy, output bit [95:0] vector);
    vector = 0;
    for (int yi = 248; yi >= 0; yi--) begin
      int rest;
      int yq;
      rest = energy - yi * yi;
      if (rest < 0) continue;
      yq = int'($sqrt(real'(rest)));
      while (yq * yq > rest) yq--;
      while ((yq + 1) * (yq + 1) <= rest) yq++;
      if (yq <= 248 && yq * yq == rest) begin
        vector = stimulus::quadrant_vector(plan_phase, yi, yq);
        return 1;
      end
    end
    return 0;
  endfunction

  // Draw the two parts one after the other, since the order in which a simulator
  // evaluates function arguments is not defined
  function automatic bit [95:0] drawn_vector(int low_i, int high_i, int low_q, int high_q);
    int yi;
    int yq;
    yi = stimulus::random_range(low_i, high_i);
    yq = stimulus::random_range(low_q, high_q);
    return stimulus::quadrant_vector(plan_phase, yi, yq);
  endfunction

  task automatic load_energy(int beam, int energy);
    bit [95:0] vector;
    if (!energy_vector(energy, vector)) fail($sformatf("no phasors give energy %0d", energy));
    load_vector(beam, vector);
  endtask

  // Six roots accept on one snapshot, with gaps long enough that every
  // dispatch ends before the next snapshot. Roots 0 and 1 reach the ranker
  // one edge before roots 2 and 3, and two before roots 4 and 5. Their two
  // families go first and leave region 1 with at least four hypotheses
  // until five of the eight children are dispatched, one an edge at most,
  // so roots 2 to 5 all wait in the ranker at least four edges before the
  // third release. Which of them a release straight after the second could
  // see is left open, so roots 0 and 1 must hold the two best scores.
  // Each release fills the next four lane slots in lane order, so the
  // children's commands leave in release order.
  task automatic order_wave(string name, int snapshots, bit [31:0] accept, int energy[6]);
    int score[6];
    int release_order[$];
    int expected[$];
    int observed[$];
    bit taken[6];
    string text;
    progress(name);
    program_setup(6, 1);
    program_level(0, accept, REJECT_NEVER, 0, 0, snapshots);
    program_level(1, 1, REJECT_NEVER, 0, 0, 1);
    random_phases();
    for (int r = 0; r < 6; r++) begin
      load_energy(r, energy[r]);
      score[r] = snapshots * energy[r];
      taken[r] = 0;
    end
    for (int b = 6; b < 30; b++) load_vector(b, drawn_vector(40, 240, 0, 240));
    for (int r = 2; r < 6; r++)
      if (score[r] >= score[0] || score[r] >= score[1]) fail($sformatf("root %0d scores %0d, not below roots 0 and 1", r, score[r]));

    // Predict the release order, ties to the lower lane, which arrives first
    release_order.push_back((score[1] > score[0]) ? 1 : 0);
    release_order.push_back((score[1] > score[0]) ? 0 : 1);
    taken[0] = 1;
    taken[1] = 1;
    repeat (4) begin
      int best;
      best = -1;
      for (int r = 2; r < 6; r++)
        if (!taken[r] && (best < 0 || score[r] > score[best])) best = r;
      release_order.push_back(best);
      taken[best] = 1;
    end
    for (int r = 0; r < 6; r++) expected.push_back(r);
    foreach (release_order[i])
      for (int k = 0; k < 4; k++) expected.push_back(child_beam(6, release_order[i], 0, k));

    stream_gap = 80;
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    text = "";
    foreach (release_order[i]) text = {text, $sformatf(" %0d (S %0d)", release_order[i], score[release_order[i]])};
    progress($sformatf("%s, expected release order%s", search_summary(), text));

    // Let every root reach its lane before the first snapshot
    wait_cycles(40);
    stream_enable = 1;
    search_wait_end(20000);
    stream_stop();
    stream_gap = 0;
    foreach (cmd_log[i])
      if (cmd_log[i].word[31:30] == 2'b01) observed.push_back(command_beam(cmd_log[i].word));
    if (observed != expected) begin
      text = "";
      foreach (observed[i]) text = {text, $sformatf(" %0d", observed[i])};
      fail($sformatf("commands in the order%s, not in the release order", text));
    end
    search_check();
  endtask

  // Twenty-four level-1 survivors with scores above 2^17 arrive in pairs over
  // two snapshots and pass each other in the ranker
  task automatic order_deep_scores();
    progress("level-1 survivors with scores above 2^17 arriving in pairs");
    program_setup(6, 2);
    program_level(0, 1, REJECT_NEVER, 0, 0, 1);
    program_level(1, 140000, REJECT_NEVER, 0, 0, 2);
    program_level(2, 1, REJECT_NEVER, 0, 0, 1);
    random_phases();
    for (int b = 0; b < 6; b++)
      load_vector(b, drawn_vector(40, 240, 0, 240));
    for (int b = 6; b < 30; b++)
      load_vector(b, drawn_vector(200, 248, 180, 248));
    for (int b = 30; b < 126; b++)
      load_vector(b, drawn_vector(40, 240, 0, 240));
    stream_gap = 40;
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    progress(search_summary());
    wait_cycles(40);
    stream_enable = 1;
    search_wait_end(40000);
    stream_stop();
    stream_gap = 0;
    search_check();
  endtask

  // Region 3 past its seven registers. Every beam accepts on its first
  // snapshot, with gaps that let dispatch fill the lanes between snapshots.
  // Level-2 survivors then arrive faster than region 3 takes releases, and
  // the full ranker expands them early, whatever the region holds. Roots 2
  // to 5 accept on their eighth snapshot with the lowest scores and meet the
  // full ranker too.
  task automatic order_region_memory();
    bit [31:0] early;
    progress("region 3 beyond its register buffer, read back from its queue memory");
    program_setup(6, 3);
    program_steered_levels(8);
    random_phases();
    plan_full_tree(1, 1, 100);
    for (int b = 0; b < BEAMS; b++) plan_mode[b] = MODE_HIGH;
    for (int b = 2; b < 6; b++) begin
      plan_count[b] = 8;
      plan_mode[b] = MODE_LOW;
    end
    stream_gap = 40;
    run_planned(40000);
    stream_gap = 0;
    raw_read(ADDR_EARLY_COUNT, early);
    progress($sformatf("EARLY_COUNT %0d", early));
    if (early < 8) fail("too few early expansions to fill region 3");
  endtask

  // Twenty-three accepts and the end word fill all 24 entries while cmd_ready
  // is low. R = 3, D = 2, the roots and beams 3 to 6 of level 1 accept, and so
  // do their 16 children. Every reject is of level 1 and decides while entries
  // are free, since a reject that met the full queue would wait for cmd_ready.
  // A search of the end word alone follows each, so that a round moves the
  // queue's wrap point by 25 words, and 24 rounds leave the full queue at every
  // place of a storage of 23 or 24 words.
  task automatic order_full_queue();
    progress($sformatf("command queue holding %0d words while cmd_ready is low, %0d times", COMMAND_ENTRIES, COMMAND_ENTRIES));
    program_steered_levels(4);
    repeat (COMMAND_ENTRIES) begin
      program_setup(3, 2);
      random_phases();
      plan_clear();
      for (int b = 0; b <= 6; b++) plan_decision[b] = DECISION_ACCEPT;
      for (int b = 15; b <= 30; b++) plan_decision[b] = DECISION_ACCEPT;
      load_plan();
      cmd_hold = 1;
      search_begin(stimulus::quadrant_snapshot(plan_phase));
      check_plan();
      stream_enable = 1;
      wait_busy_clear(20000);
      stream_stop();
      wait_cycles(20);
      if (cmd_log.size() != 0) fail("command taken while cmd_ready was low");
      cmd_hold = 0;
      search_wait_end(2000);
      search_check();

      // Send the end word of a search whose one root rejects
      program_setup(1, 0);
      plan_clear();
      load_plan();
      run_planned(2000);
    end
    progress(search_summary());
  endtask

  // Credits that come back two at a time to many waiting lanes, with cmd_ready
  // low. R = 6, D = 2. Roots 0 to 4 accept and root 5 rejects, and their 20
  // children fill the active and shadow slots of every lane. On the second
  // snapshot the children in lanes 0 to 7 accept and those of lanes 8 and 9
  // reject, and the ten shadows that become active take the last ten entries.
  // Level-2 children of the accepted ones then fill the shadows. On the third
  // snapshot lanes 0 to 7 accept again and lanes 8 and 9 reject on one edge,
  // which frees two entries for ten waiting hypotheses. The two that get them
  // accept on the fourth, and the search must stop there with 23 accepts and
  // 28 decisions.
  task automatic order_credit_pairs();
    int start;
    bit [31:0] accepted;
    bit [31:0] decided;
    progress("two entries freed at once with ten lanes waiting");
    program_setup(6, 2);
    program_steered_levels(4);
    random_phases();
    load_energy(0, 120050);
    load_energy(1, 114865);
    load_energy(2, 110005);
    load_energy(3, 105010);
    load_energy(4, 99989);
    load_energy(5, 10000);
    for (int b = 6; b < 26; b++) load_energy(b, (b == 14 || b == 15 || b == 24 || b == 25) ? 10000 : 90000);
    for (int b = 30; b < 126; b++) load_energy(b, 90000);
    cmd_hold = 1;
    stream_gap = 80;
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    progress(search_summary());
    wait_cycles(40);
    start = stream_sent;
    stream_enable = 1;
    while (stream_sent != start + 6) @(stream_event);

    // Count what the held entries allowed
    raw_read(ADDR_ACCEPT_COUNT, accepted);
    raw_read(ADDR_DECISION_COUNT, decided);
    progress($sformatf("stopped at %0d accepts and %0d decisions", accepted, decided));
    if (accepted != COMMAND_ENTRIES - 1 || decided != 28)
      fail($sformatf("stopped search holds %0d accepts and %0d decisions, expected %0d and 28", accepted, decided, COMMAND_ENTRIES - 1));
    if (cmd_log.size() != 0) fail("command taken while cmd_ready was low");
    cmd_hold = 0;
    search_wait_end(20000);
    stream_stop();
    stream_gap = 0;
    search_check();
  endtask

  // One free command entry shared by the two classes, with cmd_ready low.
  // Twenty-two searches whose one root rejects leave their end words in the
  // queue, so that a search of six roots (D = 0) has one entry besides its own
  // end word's. Every root rejects and gives the entry back, so the search
  // must end while cmd_ready is still low. The even class takes the entry
  // whenever both classes want it, which puts roots 1 and 3 in the odd skid
  // registers, and the odd roots then take it in turn once no even root is left.
  task automatic order_last_entry();
    bit [31:0] ends[$];
    int waited;
    progress("one free command entry for both classes while cmd_ready is low");
    program_steered_levels(4);
    random_phases();
    cmd_hold = 1;

    // Fill the queue with end words
    repeat (COMMAND_ENTRIES - 2) begin
      program_setup(1, 0);
      plan_clear();
      load_plan();
      search_begin(stimulus::quadrant_snapshot(plan_phase));
      check_plan();
      ends.push_back(model.expected_end);
      stream_enable = 1;
      wait_busy_clear(2000);
      stream_stop();
      model.finish_search();
      check_records();
    end

    // Run six roots on the last entry
    program_setup(6, 0);
    plan_clear();
    load_plan();
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    check_plan();
    ends.push_back(model.expected_end);
    progress(search_summary());
    stream_enable = 1;
    wait_busy_clear(4000);
    stream_stop();
    if (cmd_log.size() != 0) fail("command taken while cmd_ready was low");

    // Take the end words of all the searches in order
    cmd_hold = 0;
    waited = 0;
    while (cmd_log.size() < ends.size() && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (cmd_log.size() != ends.size()) fail($sformatf("%0d words taken after cmd_ready rose, expected %0d end words", cmd_log.size(), ends.size()));
    else
      foreach (ends[i])
        if (cmd_log[i].word != ends[i]) fail($sformatf("word %0d taken is 0x%h, expected end word 0x%h", i, cmd_log[i].word, ends[i]));
    model.finish_search();
    check_counters();
    check_records();
    cmd_log.delete();
  endtask

  // Accept to child without contention from lane 1, the odd E pipeline. Root 0
  // truncates in lane 0 on the same snapshot, and root 1 accepts. Its first
  // child must take part in a snapshot that starts at a + 5, as from lane 0.
  task automatic order_odd_lane_latency();
    snapshot_t x;
    snapshot_t zero;
    longint child_energy[4];
    int first_taken[4];
    int child_latency;
    bit [31:0] record;
    int score;
    progress("accept to child without contention from lane 1");
    program_setup(2, 1);
    program_level(0, 1, REJECT_NEVER, 20000, 0, 1);
    program_level(1, ACCEPT_NEVER, REJECT_NEVER, 0, 0, 1);
    random_phases();
    x = stimulus::quadrant_snapshot(plan_phase);
    zero = stimulus::zero_snapshot();
    load_vector(0, stimulus::quadrant_vector(plan_phase, 100, 0));
    load_vector(1, stimulus::quadrant_vector(plan_phase, 200, 30));
    for (int k = 0; k < 4; k++) begin
      load_vector(6 + k, stimulus::quadrant_vector(plan_phase, 40 + 15 * k, 10));
      child_energy[k] = beam_energy(x, model.phasors(6 + k));
      first_taken[k] = -1;
    end
    for (int gap = 1; gap <= 12; gap++) begin
      longint last_edge;
      search_begin(x);
      wait_cycles(40);
      send_snapshot(x, 0);
      last_edge = snapshot_last_edge;

      // Start the next snapshot at edge t + gap
      while (cycle + 1 < last_edge + gap) @(negedge clk);
      send_snapshot(x, 0);
      repeat (8) begin
        if (end_word_seen()) break;
        wait_cycles(4);
        send_snapshot(zero, 0);
      end
      search_wait_end(600);
      wait_cycles(8);

      // See which children took part in the snapshot that began at t + gap
      for (int k = 0; k < 4; k++) begin
        int i;
        i = model.find_expected(6 + k);
        raw_read(ADDR_STATS + 4 * (6 + k), record);
        score = record_score(record);
        if (i < 0) fail($sformatf("child %0d not predicted", 6 + k));
        else if (score == int'(child_energy[k])) begin
          if (first_taken[k] < 0) first_taken[k] = gap;
        end
        else if (score == 0) begin
          model.expected[i].score = 0;
          if (first_taken[k] >= 0) fail($sformatf("child %0d took part at gap %0d but not at gap %0d", 6 + k, first_taken[k], gap));
        end
        else fail($sformatf("child %0d record S %0d is neither snapshot", 6 + k, score));
      end
      search_check();
    end
    child_latency = 99;
    for (int k = 0; k < 4; k++)
      if (first_taken[k] >= 0 && first_taken[k] - 7 < child_latency) child_latency = first_taken[k] - 7;
    if (child_latency == 99) fail("no child of lane 1 loaded within 12 cycles of the snapshot end");
    else begin
      progress($sformatf("first child of lane 1 loaded at a + %0d", child_latency));
      if (child_latency != 5) fail($sformatf("first child of lane 1 loaded at a + %0d, not a + 5", child_latency));
    end
  endtask

  task automatic test_order();
    int wave[6];

    // Near scores, root 5 18 below root 1, and a tie between roots 3 and 4 one edge apart
    wave = '{60025, 50018, 40000, 45000, 45000, 50000};
    order_wave("release order of four waiting roots with a tie between edges", 1, 1, wave);

    // Ties between roots that arrive at one edge, 0 and 1 at the first release, 4 and 5 later
    wave = '{70002, 70002, 50000, 55001, 65000, 65000};
    order_wave("release order of four waiting roots with ties within an edge", 1, 1, wave);

    // Scores above 2^17, where a root moved down one place keeps its score
    wave = '{120050, 99989, 80000, 94994, 85000, 90000};
    order_wave("release order of four waiting roots with scores above 2^17", 2, 140000, wave);

    order_odd_lane_latency();
    order_deep_scores();
    order_region_memory();
    order_full_queue();
    order_credit_pairs();
    order_last_entry();
  endtask
  // ---------------------------------------------------------------
  // AXI requests that meet an executing read or a core reset

  // Watch the AXI handshakes, noting the core edge of each
  longint watch_read_taken;
  longint watch_write_taken;
  longint watch_read_answered;
  bit watch_enable = 0;

  always @(posedge s_axi_aclk) begin
    if (watch_enable) begin
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) watch_read_taken = cycle;
      if ((s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) || (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)) watch_write_taken = cycle;
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) watch_read_answered = cycle;
    end
  end

  // A write to the word that a read is executing waits for the read, which
  // returns the word as it was. A write that is waiting when the read is
  // taken goes first. The write starts one AXI cycle later each time.
  task automatic test_write_behind_read();
    int behind;
    bit old_seen;
    progress("write arriving while a read of the same codebook word executes");
    axi_ready_percent = 100;
    axi_order = 0;
    behind = 0;
    old_seen = 0;
    for (int delay = 0; delay < 14; delay++) begin
      int beam;
      int word;
      int address;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] read_data;
      bit [31:0] value;
      bit [1:0] read_resp;
      bit [1:0] write_resp;
      bit read_done;
      bit write_done;
      beam = stimulus::random_range(0, 511);
      word = stimulus::random_range(0, 2);
      address = ADDR_CODEBOOK + 16 * beam + 4 * word;
      old_value = stimulus::random_word();
      new_value = ~old_value;
      reg_write(address, old_value);
      axi_align();
      watch_read_taken = -1;
      watch_write_taken = -1;
      watch_read_answered = -1;
      watch_enable = 1;
      fork
        axi_read_raw(address, read_data, read_resp, read_done);
        begin
          axi_cycles(delay);
          axi_write_raw(address, new_value, 4'hF, write_resp, write_done);
        end
      join
      watch_enable = 0;
      raw_read(address, value);
      model.codebook_learn(beam, word, value);
      if (!read_done || !write_done || read_resp != RESP_OKAY || write_resp != RESP_OKAY)
        fail($sformatf("read and write of 0x%h, the write %0d AXI cycles later, not answered OKAY", address, delay));
      else if (value != new_value)
        fail($sformatf("write of 0x%h %0d AXI cycles behind a read left 0x%h", address, delay, value));
      else if (read_data != old_value && read_data != new_value)
        fail($sformatf("read of 0x%h with a write %0d AXI cycles later returned 0x%h", address, delay, read_data));
      else if (read_data == new_value && old_seen)
        fail($sformatf("read of 0x%h returned the later write at delay %0d, after earlier delays returned the old word", address, delay));
      else if (read_data == old_value) begin
        old_seen = 1;
        if (watch_write_taken >= 0 && watch_write_taken > watch_read_taken && watch_write_taken < watch_read_answered) behind++;
      end
    end
    progress($sformatf("%0d writes taken while the read executed", behind));
    if (behind == 0) fail("no write was taken while a read executed");
  endtask

  // A read handed to the core just before rst_n acts may still be waiting
  // for its memory when the core enters reset. It is answered once, OKAY
  // with the word or SLVERR with 0, and the port works after the reset.
  task automatic test_request_in_reset();
    int answered;
    int refused;
    progress("rst_n asserted in each cycle of a codebook read");
    answered = 0;
    refused = 0;
    axi_ready_percent = 100;
    for (int offset = 0; offset < 40; offset++) begin
      int beam;
      int word;
      int address;
      bit [31:0] value;
      bit [31:0] data;
      bit [1:0] resp;
      bit done;
      beam = stimulus::random_range(0, 511);
      word = stimulus::random_range(0, 2);
      address = ADDR_CODEBOOK + 16 * beam + 4 * word;
      value = stimulus::random_word();
      reg_write(address, value);
      axi_align();
      fork
        axi_read_raw(address, data, resp, done);
        begin
          wait_cycles(offset);
          core_reset_now(8);
        end
      join
      if (!done) fail($sformatf("codebook read with rst_n at %0d not answered", offset));
      else if (resp == RESP_OKAY) begin
        answered++;
        if (data != value) fail($sformatf("codebook read with rst_n at %0d returned 0x%h, expected 0x%h", offset, data, value));
      end
      else if (resp == RESP_SLVERR) begin
        refused++;
        if (data != 0) fail($sformatf("codebook read refused with rst_n at %0d returned 0x%h", offset, data));
      end
      else fail($sformatf("codebook read with rst_n at %0d answered %b", offset, resp));
      reg_check(ADDR_SETUP);
      reg_check(address);
    end
    progress($sformatf("%0d reads answered OKAY and %0d refused", answered, refused));
    if (answered == 0 || refused == 0) fail("the resets did not fall on both sides of the reads");
  endtask

  // ---------------------------------------------------------------
  // Survivors of the mutant draw with seed 2

  // A shadow loaded long before a snapshot takes part in it, even when the
  // hypothesis ahead of it decides only during that snapshot. Roots 2, 4 and
  // 5 run four snapshots in lanes 2, 4 and 5, and the children of roots 0, 1
  // and 3 fill the other lanes and the shadows of lanes 0 to 4. After the
  // first snapshot the rest arrive back to back, and the shadows behind roots
  // 2 and 4 must decide on the fifth, the last one sent. The core reset first
  // puts every lane's first load into the same slot.
  task automatic shadow_behind_long_root();
    snapshot_t x;
    progress("shadows behind roots of four snapshots decide on the fifth, sent back to back");
    reset_both();
    axi_cycles(4);
    program_setup(6, 1);
    program_steered_levels(4);
    random_phases();
    plan_clear();
    for (int r = 0; r < 6; r++) begin
      plan_decision[r] = (r == 2 || r >= 4) ? DECISION_TRUNCATE : DECISION_ACCEPT;
      plan_count[r] = (r == 2 || r >= 4) ? 4 : 1;
    end
    load_plan();
    x = stimulus::quadrant_snapshot(plan_phase);
    search_begin(x);
    check_plan();
    progress(search_summary());

    // Let the roots reach their lanes, and the children theirs after the first snapshot
    wait_cycles(40);
    send_snapshot(x, 0);
    wait_cycles(120);
    repeat (4) send_snapshot(x, 0);
    wait_cycles(300);
    if (!end_word_seen()) begin
      fail("search not ended 300 cycles after its fifth snapshot");
      stream_sample = x;
      stream_enable = 1;
    end
    search_wait_end(4000);
    stream_stop();
    search_check();
  endtask

  // Early expansions of two levels queued six deep. Root 0 accepts on its
  // first snapshot and roots 1 to 5 on their sixth, the lowest scores of the
  // search. Every beam of levels 1 and 2 accepts on its first snapshot, with
  // scores drawn over the whole accepting range, and every leaf truncates
  // after two. Snapshots arrive back to back. Root 0's tree keeps the ranker
  // full, and when all ten lanes accept on one snapshot their survivors meet
  // it in pairs, one edge after the other, faster than the expander takes
  // them. The families then wait with both child levels mixed.
  task automatic early_queue_mixed_levels(int late);
    bit [31:0] early;
    progress($sformatf("early expansions of levels 1 and 2 queued six deep, roots 1 to 5 accepting on snapshot %0d", late));
    program_setup(6, 3);
    program_steered_levels(late);
    program_level(3, 30000, -30000, 50000, 0, 2);
    random_phases();
    plan_full_tree(1, 1, 0);
    for (int b = 0; b < BEAMS; b++) begin
      plan_mode[b] = (beam_level(b) == 0) ? MODE_HIGH : MODE_ANY;
      if (beam_level(b) == 3) begin
        plan_decision[b] = DECISION_TRUNCATE;
        plan_count[b] = 2;
      end
    end
    for (int r = 1; r < 6; r++) begin
      plan_count[r] = late;
      plan_mode[r] = MODE_LOW;
    end
    run_planned(40000);
    raw_read(ADDR_EARLY_COUNT, early);
    progress($sformatf("EARLY_COUNT %0d", early));
    if (early == 0) fail("no early expansion");
  endtask

  task automatic test_crowding();
    shadow_behind_long_root();
    early_queue_mixed_levels(6);
    early_queue_mixed_levels(8);
  endtask

  // ---------------------------------------------------------------
  // Test places: ties and mixed levels at every place of the ranker, added for
  // the survivors of the mutant draw with --seed 3

  // Twenty-four level-1 survivors with one score, whose bit 5 is clear, fill the
  // ranker. Every arrival ties with the places ahead of it and goes behind them.
  task automatic places_equal_scores(int gap);
    progress($sformatf("twenty-four level-1 survivors with equal scores, %0d cycles between snapshots", gap));
    program_setup(6, 2);
    program_level(0, 1, REJECT_NEVER, 0, 0, 1);
    program_level(1, 1, REJECT_NEVER, 0, 0, 1);
    program_level(2, ACCEPT_NEVER, REJECT_NEVER, 0, 0, 1);
    random_phases();
    load_energy(0, 120050);
    load_energy(1, 114865);
    load_energy(2, 110005);
    load_energy(3, 105010);
    load_energy(4, 99989);
    load_energy(5, 94994);
    for (int b = 6; b < 30; b++) load_energy(b, 90000);
    for (int b = 30; b < 126; b++) load_vector(b, drawn_vector(40, 240, 0, 240));
    stream_gap = gap;
    search_begin(stimulus::quadrant_snapshot(plan_phase));
    progress(search_summary());
    wait_cycles(40);
    stream_enable = 1;
    search_wait_end(40000);
    stream_stop();
    stream_gap = 0;
    search_check();
  endtask

  // Level-1 survivors with high scores and level-2 survivors with low ones, so
  // that a lone survivor of the deepest level sits at a low place while the
  // regions of the others are full. The bench checks the search as a set, and
  // the release order is judged by the ranker scoreboard of make check-ranker.
  task automatic places_mixed_levels(int accept_percent, int gap);
    progress($sformatf("level-2 survivors below level-1 ones, %0d%% of level 2 accepted, %0d cycles between snapshots", accept_percent, gap));
    program_setup(6, 3);
    program_steered_levels(4);
    random_phases();
    plan_clear();
    for (int b = 0; b < BEAMS; b++) begin
      int level;
      level = beam_level(b);
      plan_count[b] = stimulus::random_range(1, 3);
      plan_mode[b] = MODE_HIGH;
      if (level <= 1) plan_decision[b] = DECISION_ACCEPT;
      else if (level == 2 && stimulus::random_chance(accept_percent)) begin
        plan_decision[b] = DECISION_ACCEPT;
        plan_mode[b] = MODE_LOW;
      end
      else if (level == 2) begin
        plan_decision[b] = DECISION_TRUNCATE;
        plan_count[b] = 4;
      end
      else plan_count[b] = 1;
    end
    stream_gap = gap;
    run_planned(60000);
    stream_gap = 0;
  endtask

  task automatic test_places();
    places_equal_scores(0);
    places_equal_scores(40);
    for (int round = 0; round < 4; round++) places_mixed_levels(25 * (round + 1), 0);
    for (int round = 0; round < 4; round++) places_mixed_levels(25 * (round + 1), 20);
  endtask
  // ---------------------------------------------------------------
  // Run

  initial begin
    int seed;
    model = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stimulus::random_seed(seed);
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    power_up();
    $display("bsp_tb: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // Let the core leave reset before the first sample, except where the first cycle is the test
    if (test_name != "resets") axi_cycles(4);
    case (test_name)
      "registers": begin
        test_registers();
        test_write_behind_read();
      end
      "snapshots": test_snapshots();
      "workload": test_workload();
      // Run the latencies and the hypotheses above D in one run, since the sign-off bench
      // takes twelve runs at most
      "latency": begin
        test_latency();
        test_above_deepest();
      end
      "above_deepest": test_above_deepest();
      // Run the crowding searches first, from the power-up reset, and restart the
      // stimulus draws before the backpressure and places searches. The states
      // that the crowding and places searches reach depend on their draws and on
      // where the design starts.
      "backpressure": begin
        test_crowding();
        stimulus::random_seed(seed);
        test_backpressure();
      end
      "resets": begin
        test_resets();
        test_request_in_reset();
      end
      "review": test_review();
      "random": test_random();
      "order": begin
        test_order();
        stimulus::random_seed(seed);
        test_places();
      end
      "places": test_places();
      "crowding": test_crowding();
      default: fail("unknown test");
    endcase
    wait_cycles(20);
    errors += protocol_errors;
    $display("bsp_tb: %0d commands, %0d AXI writes and %0d AXI reads transferred", command_transfers, write_transfers, read_transfers);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
