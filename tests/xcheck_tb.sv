// Four-state reset simulation

`timescale 1ns / 1ps

module xcheck_tb;

    localparam real HALF_PERIOD = 6.51;
    localparam int CORE_RESET_AXI_CYCLES = 8;
    localparam int AXI_RESET_AXI_CYCLES = 4;
    localparam int RESET_REACH_AXI_EDGES = 3;
    localparam int AXI_TIMEOUT = 400;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    // Ports
    logic        clk;
    logic        rst_n;
    logic        snap_valid;
    logic        snap_start;
    logic [11:0] snap_i;
    logic [11:0] snap_q;
    wire         cmd_valid;
    wire  [31:0] cmd_data;
    logic        cmd_ready;
    logic        s_axi_aclk;
    logic        s_axi_aresetn;
    logic        s_axi_awvalid;
    wire         s_axi_awready;
    logic [13:0] s_axi_awaddr;
    logic [2:0]  s_axi_awprot;
    logic        s_axi_wvalid;
    wire         s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    wire         s_axi_bvalid;
    logic        s_axi_bready;
    wire  [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    wire         s_axi_arready;
    logic [13:0] s_axi_araddr;
    logic [2:0]  s_axi_arprot;
    wire         s_axi_rvalid;
    logic        s_axi_rready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    bsp dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .snap_valid    (snap_valid),
        .snap_start    (snap_start),
        .snap_i        (snap_i),
        .snap_q        (snap_q),
        .cmd_valid     (cmd_valid),
        .cmd_data      (cmd_data),
        .cmd_ready     (cmd_ready),
        .s_axi_aclk    (s_axi_aclk),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (s_axi_awprot),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (s_axi_arprot),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Checker state
    bit in_reset_window;
    bit after_reset;
    int errors;
    int faults [string];
    int checked_cycles;
    int command_cycles;
    int write_responses;
    int read_responses;
    int commands_taken;

    // Run the core clock, and the AXI clock rising with every second rising edge of it
    // Both change in one process so that neither clock's registers see the other's update first.
    initial begin
        clk = 1'b0;
        s_axi_aclk = 1'b0;
        forever begin
            #(HALF_PERIOD);
            clk = 1'b1;
            s_axi_aclk = ~s_axi_aclk;
            #(HALF_PERIOD);
            clk = 1'b0;
        end
    end

    // Count every fault by kind, and show the first few of each
    task automatic fault(string kind, string text);
        if (!faults.exists(kind)) begin
            faults[kind] = 0;
        end
        if (faults[kind] < 5) begin
            $display("xcheck: FAIL at %0t: %s", $time, text);
        end
        faults[kind]++;
        errors++;
    endtask

    // Check the outputs in the middle of every core cycle
    always @(negedge clk) begin
        if (in_reset_window) begin
            if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0) begin
                fault("reset", $sformatf("AXI ready and valid outputs %b during reset, all low expected",
                    {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}));
            end
        end
        if (after_reset) begin
            checked_cycles++;
            if ($isunknown({cmd_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
                fault("control", $sformatf("control output unknown: cmd_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                    cmd_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
            end
            if ($isunknown(scan_out)) begin
                fault("scan_out", $sformatf("scan_out %b unknown in function mode", scan_out));
            end
            if (cmd_valid === 1'b1) begin
                command_cycles++;
                if ($isunknown(cmd_data)) begin
                    fault("cmd_data", $sformatf("cmd_data %h unknown while cmd_valid is high", cmd_data));
                end
            end
            if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
                fault("bresp", $sformatf("bresp %b unknown while bvalid is high", s_axi_bresp));
            end
            if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) begin
                fault("rdata", $sformatf("rresp %b rdata %h unknown while rvalid is high", s_axi_rresp, s_axi_rdata));
            end
        end
    end

    // Count the commands that the serializer takes
    always @(posedge clk) begin
        if (after_reset && cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
            commands_taken++;
            $display("xcheck: command %h at %0t", cmd_data, $time);
        end
    end

    // Write one register and return its response
    task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
        bit address_done;
        bit data_done;
        int cycles;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        address_done = 0;
        data_done = 0;
        cycles = 0;
        while (!(address_done && data_done)) begin
            @(posedge s_axi_aclk);
            address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
            data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
            @(negedge clk);
            if (address_done) begin
                s_axi_awvalid = 1'b0;
                s_axi_awaddr = 'x;
            end
            if (data_done) begin
                s_axi_wvalid = 1'b0;
                s_axi_wdata = 'x;
                s_axi_wstrb = 'x;
            end
            if (++cycles > AXI_TIMEOUT) begin
                fault("access", $sformatf("write to %h not taken", address));
                response = 'x;
                return;
            end
        end
        s_axi_bready = 1'b1;
        cycles = 0;
        do begin
            @(posedge s_axi_aclk);
            if (++cycles > AXI_TIMEOUT) begin
                fault("access", $sformatf("write to %h not answered", address));
                response = 'x;
                return;
            end
        end while (s_axi_bvalid !== 1'b1);
        response = s_axi_bresp;
        write_responses++;
        @(negedge clk);
        s_axi_bready = 1'b0;
    endtask

    // Read one register
    task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
        int cycles;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        cycles = 0;
        do begin
            @(posedge s_axi_aclk);
            if (++cycles > AXI_TIMEOUT) begin
                fault("access", $sformatf("read of %h not taken", address));
                data = 'x;
                response = 'x;
                return;
            end
        end while (s_axi_arready !== 1'b1);
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
        s_axi_rready = 1'b1;
        cycles = 0;
        do begin
            @(posedge s_axi_aclk);
            if (++cycles > AXI_TIMEOUT) begin
                fault("access", $sformatf("read of %h not answered", address));
                data = 'x;
                response = 'x;
                return;
            end
        end while (s_axi_rvalid !== 1'b1);
        data = s_axi_rdata;
        response = s_axi_rresp;
        read_responses++;
        @(negedge clk);
        s_axi_rready = 1'b0;
    endtask

    // Compare a response and its data with what the interface gives
    task automatic expect_value(string what, logic [33:0] observed, logic [33:0] expected);
        if (observed !== expected) begin
            fault("value", $sformatf("%s gave response %b data %h, expected %b and %h",
                what, observed[33:32], observed[31:0], expected[33:32], expected[31:0]));
        end
    endtask

    // Send one snapshot of eight samples with known parts
    task automatic send_snapshot(int number);
        for (int subarray = 0; subarray < 8; subarray++) begin
            @(negedge clk);
            snap_valid = 1'b1;
            snap_start = subarray == 0;
            snap_i = 12'(300 + 37 * subarray + number);
            snap_q = 12'(-200 + 53 * subarray - number);
        end
        @(negedge clk);
        snap_valid = 1'b0;
        snap_start = 'x;
        snap_i = 'x;
        snap_q = 'x;
    endtask

    // Wait for a number of AXI cycles, changing nothing
    task automatic wait_axi_cycles(int count);
        repeat (count) @(posedge s_axi_aclk);
        @(negedge clk);
    endtask

    // Stimulus
    initial begin
        logic [31:0] data;
        logic [1:0] response;
        int polls;
        $timeformat(-9, 2, " ns", 0);
        errors = 0;
        in_reset_window = 0;
        after_reset = 0;

        // Start from an unknown state with both resets low, quiet controls and unknown data
`ifndef XCHECK_SKIP_CORE_RESET
        rst_n = 1'b0;
`else
        rst_n = 1'b1;
        $display("xcheck: bad case, the core reset is left out");
`endif
        s_axi_aresetn = 1'b0;
        snap_valid = 1'b0;
        snap_start = 'x;
        snap_i = 'x;
        snap_q = 'x;
        cmd_ready = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
        s_axi_awprot = 'x;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
        s_axi_arprot = 'x;
        s_axi_rready = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 'x;

        // Hold both resets for their minimum lengths in AXI cycles
        $display("xcheck: both resets low for %0d and %0d AXI cycles, both clocks running", CORE_RESET_AXI_CYCLES, AXI_RESET_AXI_CYCLES);
        for (int cycle = 1; cycle <= CORE_RESET_AXI_CYCLES; cycle++) begin
            @(posedge s_axi_aclk);
            @(negedge clk);
            if (cycle == RESET_REACH_AXI_EDGES) begin
                in_reset_window = 1;
            end
            if (cycle == AXI_RESET_AXI_CYCLES) begin
                s_axi_aresetn = 1'b1;
                $display("xcheck: AXI reset released at %0t", $time);
            end
        end
        rst_n = 1'b1;
        in_reset_window = 0;
        after_reset = 1;
        $display("xcheck: core reset released at %0t, checking every core cycle from here", $time);
        wait_axi_cycles(16);

        // Read the identifier and status, and make the two error responses
        $display("xcheck: register accesses");
        axi_read(14'h000, data, response);
        expect_value("ID read", {response, data}, {OKAY, 32'h4253_5002});
        axi_read(14'h008, data, response);
        expect_value("STATUS read", {response, data}, {OKAY, 32'h0000_0A00});
        axi_write(14'h000, 32'h1234_5678, response);
        expect_value("ID write", {response, 32'h0}, {SLVERR, 32'h0});
        axi_read(14'h030, data, response);
        expect_value("unmapped read", {response, data}, {DECERR, 32'h0});

        // Set up a search of one root that accepts on its first snapshot
        $display("xcheck: one search of one root");
        axi_write(14'h00C, 32'h0000_0001, response);
        expect_value("SETUP write", {response, 32'h0}, {OKAY, 32'h0});
        axi_write(14'h100, 32'h0000_0000, response);
        expect_value("ACCEPT_0 write", {response, 32'h0}, {OKAY, 32'h0});
        for (int word = 0; word < 3; word++) begin
            axi_write(14'h2000 + 14'(4 * word), 32'h1357_9BDF ^ (32'h0F0F_0F0F << word), response);
            expect_value("codebook write", {response, 32'h0}, {OKAY, 32'h0});
        end
        axi_write(14'h004, 32'h0000_0001, response);
        expect_value("START write", {response, 32'h0}, {OKAY, 32'h0});

        // Send snapshots until the search ends
        wait_axi_cycles(16);
        for (int number = 0; number < 3; number++) begin
            send_snapshot(number);
            wait_axi_cycles(2);
        end
        polls = 0;
        do begin
            axi_read(14'h008, data, response);
            polls++;
        end while (data[0] !== 1'b0 && polls < 20);
        expect_value("STATUS after the search", {response, data}, {OKAY, 32'h0001_0A00});

        // Read the counters and the record of the accepted beam
        axi_read(14'h010, data, response);
        expect_value("SNAPSHOT_COUNT read", {response, data}, {OKAY, 32'd3});
        axi_read(14'h020, data, response);
        expect_value("ACCEPT_COUNT read", {response, data}, {OKAY, 32'd1});
        axi_read(14'h1000, data, response);
        expect_value("record read", {response, data & 32'hFFF8_0000}, {OKAY, 32'h4048_0000});
        wait_axi_cycles(16);

        // Verdict
        if (commands_taken != 2) begin
            fault("activity", $sformatf("%0d commands taken, a beam command and an end word expected", commands_taken));
        end
        if (write_responses == 0 || read_responses == 0 || command_cycles == 0) begin
            fault("activity", "a valid output never rose, so its data went unchecked");
        end
        $display("xcheck: %0d core cycles checked, %0d write and %0d read responses, %0d commands",
            checked_cycles, write_responses, read_responses, commands_taken);
        foreach (faults[kind]) begin
            $display("xcheck: %0d faults of kind %s", faults[kind], kind);
        end
        if (errors != 0) begin
            $error("xcheck: %0d faults", errors);
        end else begin
            $display("xcheck: no control output unknown after reset");
        end
        $finish;
    end

endmodule
