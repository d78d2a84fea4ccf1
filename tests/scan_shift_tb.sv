// Scan shift simulation

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD = 50.0;
    localparam int EXTRA_BITS = 64;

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

    // Chains of the netlist
    int lengths [CHAINS];
    bit inverted [CHAINS];
    int longest;
    int flush_edges;
    int pattern_bits;
    int total_edges;
    int first_known [CHAINS];
    int errors [CHAINS];

    // Bits shifted in, by edge
    bit stream [CHAINS][$];
    logic [15:0] lfsr [CHAINS];

    // Run both clocks at the shift rate with aligned edges
    initial begin
        clk = 1'b0;
        s_axi_aclk = 1'b0;
        forever begin
            #(PERIOD / 2);
            clk = ~clk;
            s_axi_aclk = ~s_axi_aclk;
        end
    end

    // Read the chain lengths that the netlist gives
    task automatic read_chains();
        string path;
        int file;
        int index;
        int flops;
        int inversion;
        int count;
        if (!$value$plusargs("scan_chains=%s", path)) begin
            $fatal(1, "scan: no +scan_chains=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan: cannot read %s", path);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            lengths[chain] = -1;
        end
        count = 0;
        while ($fscanf(file, "chain %d flops %d inverted %d\n", index, flops, inversion) == 3) begin
            if (index < 0 || index >= CHAINS || lengths[index] >= 0 || flops < 1) begin
                $fatal(1, "scan: bad line for chain %0d in %s", index, path);
            end
            lengths[index] = flops;
            inverted[index] = inversion[0];
            count++;
        end
        if (!$feof(file)) begin
            $fatal(1, "scan: unparsed line in %s after %0d chains", path, count);
        end
        $fclose(file);
        if (count != CHAINS) begin
            $fatal(1, "scan: %s lists %0d chains, %0d expected", path, count, CHAINS);
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = lengths[chain] > longest ? lengths[chain] : longest;
        end
    endtask

    // Choose the next bit of a chain's pattern, a different sequence for each chain
    function automatic bit next_bit(int chain);
        bit feedback;
        feedback = lfsr[chain][15] ^ lfsr[chain][14] ^ lfsr[chain][12] ^ lfsr[chain][3];
        lfsr[chain] = {lfsr[chain][14:0], feedback};
        return feedback;
    endfunction

    // Compare each scan output with the bit shifted in one chain length earlier
    // The first edge after which an output is known gives the chain's length, since every flop
    // starts unknown and the flush fills the chain with zeros from the input end.
    task automatic check_outputs(int edge_count);
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic expected;
            logic observed;
            int position;
            observed = scan_out[chain];
            position = edge_count - lengths[chain];
            if (first_known[chain] < 0 && !$isunknown(observed)) begin
                first_known[chain] = edge_count;
            end
            if (position < 0) begin
                continue;
            end
            expected = stream[chain][position] ^ inverted[chain];
            if (observed !== expected) begin
                if (errors[chain] < 5) begin
                    $display("scan: chain %0d after edge %0d gave %b, expected %b", chain, edge_count, observed, expected);
                end
                errors[chain]++;
            end
        end
    endtask

    // Shift
    initial begin
        int edge_count;
        int failed;
        read_chains();
        flush_edges = longest + 8;
        pattern_bits = longest + EXTRA_BITS;
        total_edges = flush_edges + pattern_bits + longest;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 16'hACE1 + 16'(chain * 4099);
            first_known[chain] = -1;
            errors[chain] = 0;
            $display("scan: chain %0d has %0d flops in the netlist", chain, lengths[chain]);
        end

        // Hold the function inputs quiet and the resets inactive
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        snap_valid = 1'b0;
        snap_start = 1'b0;
        snap_i = '0;
        snap_q = '0;
        cmd_ready = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
        s_axi_awprot = '0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        s_axi_arprot = '0;
        s_axi_rready = 1'b0;
        scan_en = 1'b1;
        scan_mode = 1'b1;
        scan_in = '0;

        // Shift zeros, then the pattern, then zeros until every chain has given the whole pattern back
        // The inputs change at falling edges.
        edge_count = 0;
        $display("scan: %0d zeros, a pattern of %0d bits and %0d zeros, at %0.0f ns a cycle", flush_edges, pattern_bits, longest, PERIOD);
        while (edge_count < total_edges) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                bit value;
                value = edge_count >= flush_edges && edge_count < flush_edges + pattern_bits ? next_bit(chain) : 1'b0;
                scan_in[chain] = value;
                stream[chain].push_back(value);
            end
            @(posedge clk);
            edge_count++;
            @(negedge clk);
            check_outputs(edge_count);
            if (edge_count % 500 == 0) begin
                $display("scan: %0d of %0d edges", edge_count, total_edges);
            end
        end

        // Report each chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (first_known[chain] != lengths[chain]) begin
                $display("scan: chain %0d output known after edge %0d, the netlist has %0d flops", chain, first_known[chain], lengths[chain]);
                errors[chain]++;
            end
            if (errors[chain] == 0) begin
                $display("scan: chain %0d ok, %0d flops, the pattern of %0d bits out intact", chain, lengths[chain], pattern_bits);
            end else begin
                $display("scan: chain %0d FAIL, %0d mismatches", chain, errors[chain]);
                failed++;
            end
        end
        if (failed != 0) begin
            $error("scan: %0d of %0d chains failed", failed, CHAINS);
        end else begin
            $display("scan: all %0d chains shift", CHAINS);
        end
        $finish;
    end

endmodule
