// Command and AXI4-Lite protocol checks

module bsp_protocol_check (
  input logic enable,
  input logic clk,
  input logic rst_n,
  input logic cmd_valid,
  input logic [31:0] cmd_data,
  input logic cmd_ready,
  input logic s_axi_aclk,
  input logic s_axi_aresetn,
  input logic s_axi_awvalid,
  input logic s_axi_awready,
  input logic s_axi_wvalid,
  input logic s_axi_wready,
  input logic s_axi_bvalid,
  input logic s_axi_bready,
  input logic [1:0] s_axi_bresp,
  input logic s_axi_arvalid,
  input logic s_axi_arready,
  input logic s_axi_rvalid,
  input logic s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0] s_axi_rresp,
  output int errors,
  output int command_transfers,
  output int write_transfers,
  output int read_transfers
);

  initial begin
    errors = 0;
    command_transfers = 0;
    write_transfers = 0;
    read_transfers = 0;
  end

  function void report(string message);
    errors++;
    $display("BENCH FAIL: protocol: %s at %0t", message, $time);
  endfunction

  // Command channel, sampled before each core edge
  logic held_valid;
  logic [31:0] held_data;
  int core_low_cycles;

  initial begin
    held_valid = 0;
    held_data = 0;
    core_low_cycles = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) core_low_cycles <= core_low_cycles + 1;
    else core_low_cycles <= 0;
    if (enable) begin
      if (rst_n && $isunknown(cmd_valid)) report("cmd_valid unknown");
      if (cmd_valid === 1'b1 && $isunknown(cmd_data)) report("cmd_data unknown while cmd_valid");
      if (rst_n && $isunknown(cmd_ready)) report("cmd_ready unknown");

      // Hold an offered word until it is taken
      if (held_valid && rst_n) begin
        if (cmd_valid !== 1'b1) report("cmd_valid fell before the word was taken");
        else if (cmd_data !== held_data) report($sformatf("cmd_data changed from %h to %h before it was taken", held_data, cmd_data));
      end

      // Offer nothing while the core is held in reset
      if (core_low_cycles >= 12 && cmd_valid !== 1'b0) report("cmd_valid high while the core is in reset");

      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) command_transfers++;
    end
    held_valid <= enable && rst_n && cmd_valid === 1'b1 && cmd_ready !== 1'b1;
    held_data <= cmd_data;
  end

  // AXI channels, sampled before each AXI edge
  logic b_held;
  logic [1:0] b_held_resp;
  logic r_held;
  logic [31:0] r_held_data;
  logic [1:0] r_held_resp;
  logic write_address_open;
  logic write_data_open;
  logic read_open;
  int axi_low_edges;
  int axi_high_edges;
  int core_low_edges;
  int core_high_edges;
  int core_last_low_edges;
  int axi_last_low_edges;

  initial begin
    b_held = 0;
    r_held = 0;
    write_address_open = 0;
    write_data_open = 0;
    read_open = 0;
    axi_low_edges = 0;
    axi_high_edges = 100;
    core_low_edges = 0;
    core_high_edges = 100;
    core_last_low_edges = 0;
    axi_last_low_edges = 0;
  end

  always @(posedge s_axi_aclk) begin
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    bit ar_taken;
    bit r_taken;
    bit axi_quiet;
    bit core_closed;
    int low_edges;
    int high_edges;
    int core_low;
    int core_high;

    // Count AXI edges since each reset pin last moved
    low_edges = s_axi_aresetn ? 0 : axi_low_edges + 1;
    high_edges = s_axi_aresetn ? axi_high_edges + 1 : 0;
    core_low = rst_n ? 0 : core_low_edges + 1;
    core_high = rst_n ? core_high_edges + 1 : 0;
    axi_low_edges <= low_edges;
    axi_high_edges <= high_edges;
    core_low_edges <= core_low;
    core_high_edges <= core_high;
    if (!rst_n) core_last_low_edges <= core_low;
    if (!s_axi_aresetn) axi_last_low_edges <= low_edges;

    // Keep the AXI side closed from the fourth edge of a reset pin low until the
    // synchronizer passes its release, two edges after the pin rises
    axi_quiet = low_edges >= 4 || (s_axi_aresetn && high_edges <= 2 && axi_last_low_edges >= 4);
    core_closed = core_low >= 4 || (rst_n && core_high <= 2 && core_last_low_edges >= 4);

    aw_taken = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w_taken = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    b_taken = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    ar_taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    r_taken = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;

    if (enable) begin
      if (s_axi_aresetn && high_edges > 2) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
          report("AXI ready or valid output unknown");
        if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) report("bresp unknown");
        if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) report("rresp unknown");
      end

      // Keep every output low while the AXI reset holds the port
      if (axi_quiet && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        report("AXI output high while s_axi_aresetn holds the port");

      // Complete no address or data handshake while the core is in reset
      if (core_closed && (aw_taken || w_taken || ar_taken))
        report("address or data handshake while the core is in reset");

      // Hold each response until it is taken
      if (b_held && s_axi_aresetn) begin
        if (s_axi_bvalid !== 1'b1) report("bvalid fell before the response was taken");
        else if (s_axi_bresp !== b_held_resp) report("bresp changed before the response was taken");
      end
      if (r_held && s_axi_aresetn) begin
        if (s_axi_rvalid !== 1'b1) report("rvalid fell before the data was taken");
        else if (s_axi_rdata !== r_held_data || s_axi_rresp !== r_held_resp) report("rdata or rresp changed before the data was taken");
      end

      // Allow one write and one read in flight, each answered once
      if (aw_taken && write_address_open) report("write address taken before the previous response");
      if (w_taken && write_data_open) report("write data taken before the previous response");
      if (ar_taken && read_open) report("read address taken before the previous data");
      if (s_axi_aresetn && s_axi_bvalid === 1'b1 && !(write_address_open && write_data_open))
        report("write response without a write");
      if (s_axi_aresetn && s_axi_rvalid === 1'b1 && !read_open) report("read data without a read");
      if (b_taken) write_transfers++;
      if (r_taken) read_transfers++;
    end

    if (!s_axi_aresetn) begin
      write_address_open <= 0;
      write_data_open <= 0;
      read_open <= 0;
    end
    else begin
      if (aw_taken) write_address_open <= 1;
      else if (b_taken) write_address_open <= 0;
      if (w_taken) write_data_open <= 1;
      else if (b_taken) write_data_open <= 0;
      if (ar_taken) read_open <= 1;
      else if (r_taken) read_open <= 0;
    end
    b_held <= s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    b_held_resp <= s_axi_bresp;
    r_held <= s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    r_held_data <= s_axi_rdata;
    r_held_resp <= s_axi_rresp;
  end

endmodule
