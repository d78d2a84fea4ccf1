// Codebook fetch

module codebook_fetch #(
    parameter int ROUNDS = 5
) (
    input  logic              clk,
    input  logic              reset,
    input  logic [1:0]        fetch_valid,
    input  logic [8:0]        fetch_beam [0:1],
    input  logic [1:0]        fetch_level [0:1],
    input  logic [ROUNDS-1:0] fetch_pair [0:1],
    input  logic              codebook_request,
    input  logic              codebook_write,
    input  logic [8:0]        codebook_beam,
    input  logic [1:0]        codebook_word,
    input  logic [31:0]       codebook_wdata,
    input  logic [3:0]        codebook_wstrb,
    output logic              codebook_rvalid,
    output logic [31:0]       codebook_rdata,
    output logic [ROUNDS-1:0] load_enable [0:1],
    output logic [8:0]        load_beam [0:1],
    output logic [1:0]        load_level [0:1],
    output logic [95:0]       load_phasors [0:1]
);

    // Port 0 inputs, stream A and the register access
    logic [2:0]        select_n;
    logic              write_n;
    logic [3:0]        mask;
    logic [8:0]        address;
    logic [31:0]       wdata;

    // Port 1 inputs, stream B
    logic              select1_n;
    logic [8:0]        address1;

    // Read data and its capture registers, by stream
    logic [31:0]       rdata [0:1][0:2];
    logic [31:0]       capture [0:1][0:2];

    // Fetch pipelines, by stream
    logic [1:0]        fetch_issued;
    logic [1:0]        fetch_sampled;
    logic [ROUNDS-1:0] pair_issued [0:1];
    logic [ROUNDS-1:0] pair_sampled [0:1];
    logic [8:0]        beam_issued [0:1];
    logic [8:0]        beam_sampled [0:1];
    logic [1:0]        level_issued [0:1];
    logic [1:0]        level_sampled [0:1];

    // Register read pipeline
    logic              read_issued;
    logic              read_sampled;
    logic [1:0]        word_issued;
    logic [1:0]        word_sampled;
    logic [1:0]        word_captured;

    // Drive port 0, a stream A fetch reading all three words
    always_ff @(posedge clk) begin
        if (reset) begin
            select_n <= 3'b111;
        end else if (fetch_valid[0]) begin
            select_n <= 3'b000;
        end else if (codebook_request) begin
            for (int m = 0; m < 3; m++) begin
                select_n[m] <= codebook_word != 2'(m);
            end
        end else begin
            select_n <= 3'b111;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_n <= 1'b1;
        end else begin
            write_n <= fetch_valid[0] || !codebook_request || !codebook_write;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_valid[0]) begin
            address <= fetch_beam[0];
        end else begin
            address <= codebook_beam;
        end
        mask  <= codebook_wstrb;
        wdata <= codebook_wdata;
    end

    // Drive port 1 for stream B
    always_ff @(posedge clk) begin
        if (reset) begin
            select1_n <= 1'b1;
        end else begin
            select1_n <= !fetch_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        address1 <= fetch_beam[1];
    end

    sram_512x32 u_codebook0 (
        .clk       (clk),
        .select_n  (select_n[0]),
        .write_n   (write_n),
        .mask      (mask),
        .address   (address),
        .wdata     (wdata),
        .rdata     (rdata[0][0]),
        .select1_n (select1_n),
        .address1  (address1),
        .rdata1    (rdata[1][0])
    );

    sram_512x32 u_codebook1 (
        .clk       (clk),
        .select_n  (select_n[1]),
        .write_n   (write_n),
        .mask      (mask),
        .address   (address),
        .wdata     (wdata),
        .rdata     (rdata[0][1]),
        .select1_n (select1_n),
        .address1  (address1),
        .rdata1    (rdata[1][1])
    );

    sram_512x32 u_codebook2 (
        .clk       (clk),
        .select_n  (select_n[2]),
        .write_n   (write_n),
        .mask      (mask),
        .address   (address),
        .wdata     (wdata),
        .rdata     (rdata[0][2]),
        .select1_n (select1_n),
        .address1  (address1),
        .rdata1    (rdata[1][2])
    );

    // Capture the read data at each port's pins
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            for (int m = 0; m < 3; m++) begin
                capture[s][m] <= rdata[s][m];
            end
        end
    end

    // Follow each fetch to its lane, stream A to the even lanes and stream B to the odd ones
    for (genvar s = 0; s < 2; s++) begin : g_stream

        always_ff @(posedge clk) begin
            if (reset) begin
                fetch_issued[s]  <= 1'b0;
                fetch_sampled[s] <= 1'b0;
                load_enable[s]   <= '0;
            end else begin
                fetch_issued[s]  <= fetch_valid[s];
                fetch_sampled[s] <= fetch_issued[s];
                load_enable[s]   <= fetch_sampled[s] ? pair_sampled[s] : '0;
            end
        end

        always_ff @(posedge clk) begin
            pair_issued[s]   <= fetch_pair[s];
            pair_sampled[s]  <= pair_issued[s];
            beam_issued[s]   <= fetch_beam[s];
            beam_sampled[s]  <= beam_issued[s];
            load_beam[s]     <= beam_sampled[s];
            level_issued[s]  <= fetch_level[s];
            level_sampled[s] <= level_issued[s];
            load_level[s]    <= level_sampled[s];
        end

        assign load_phasors[s] = {capture[s][2], capture[s][1], capture[s][0]};

        // Check that a stream carries only beams of its own parity and loads one lane at a time
        always_ff @(posedge clk) begin
            assert (reset !== 1'b0 || !fetch_valid[s] || fetch_beam[s][0] == 1'(s));
            assert (reset !== 1'b0 || !fetch_valid[s] || (fetch_pair[s] != '0 && (fetch_pair[s] & (fetch_pair[s] - ROUNDS'(1))) == '0));
            assert (reset !== 1'b0 || (load_enable[s] & (load_enable[s] - ROUNDS'(1))) == '0);
        end

    end

    // Answer a register read three cycles after its request
    always_ff @(posedge clk) begin
        if (reset) begin
            read_issued     <= 1'b0;
            read_sampled    <= 1'b0;
            codebook_rvalid <= 1'b0;
        end else begin
            read_issued     <= codebook_request && !codebook_write && !fetch_valid[0];
            read_sampled    <= read_issued;
            codebook_rvalid <= read_sampled;
        end
    end

    always_ff @(posedge clk) begin
        word_issued   <= codebook_word;
        word_sampled  <= word_issued;
        word_captured <= word_sampled;
    end

    assign codebook_rdata = word_captured == 2'd0 ? capture[0][0] : word_captured == 2'd1 ? capture[0][1] : capture[0][2];

    // Register access and lane fetches never meet, because configuration is refused during a search
    always_ff @(posedge clk) begin
        assert (reset !== 1'b0 || !(fetch_valid != 2'b00 && codebook_request));
    end

endmodule
