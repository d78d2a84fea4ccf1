// Codebook fetch

module codebook_fetch #(
    parameter int LANES = 10
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             fetch_valid,
    input  logic [8:0]       fetch_beam,
    input  logic [1:0]       fetch_level,
    input  logic [LANES-1:0] fetch_lane,
    input  logic             codebook_request,
    input  logic             codebook_write,
    input  logic [8:0]       codebook_beam,
    input  logic [1:0]       codebook_word,
    input  logic [31:0]      codebook_wdata,
    input  logic [3:0]       codebook_wstrb,
    output logic             codebook_rvalid,
    output logic [31:0]      codebook_rdata,
    output logic [LANES-1:0] load_enable,
    output logic [8:0]       load_beam,
    output logic [1:0]       load_level,
    output logic [95:0]      load_phasors
);

    // Macro inputs
    logic [2:0]       select_n;
    logic             write_n;
    logic [3:0]       mask;
    logic [8:0]       address;
    logic [31:0]      wdata;
    logic [31:0]      rdata [0:2];
    logic [31:0]      capture [0:2];

    // Fetch pipeline
    logic             fetch_issued;
    logic             fetch_sampled;
    logic [LANES-1:0] lane_issued;
    logic [LANES-1:0] lane_sampled;
    logic [8:0]       beam_issued;
    logic [8:0]       beam_sampled;
    logic [1:0]       level_issued;
    logic [1:0]       level_sampled;

    // Register read pipeline
    logic             read_issued;
    logic             read_sampled;
    logic [1:0]       word_issued;
    logic [1:0]       word_sampled;
    logic [1:0]       word_captured;

    // Drive the macros, a lane fetch reading all three words
    always_ff @(posedge clk) begin
        if (reset) begin
            select_n <= 3'b111;
        end else if (fetch_valid) begin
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
            write_n <= fetch_valid || !codebook_request || !codebook_write;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_valid) begin
            address <= fetch_beam;
        end else begin
            address <= codebook_beam;
        end
        mask  <= codebook_wstrb;
        wdata <= codebook_wdata;
    end

    sram_512x32 u_codebook0 (
        .clk      (clk),
        .select_n (select_n[0]),
        .write_n  (write_n),
        .mask     (mask),
        .address  (address),
        .wdata    (wdata),
        .rdata    (rdata[0])
    );

    sram_512x32 u_codebook1 (
        .clk      (clk),
        .select_n (select_n[1]),
        .write_n  (write_n),
        .mask     (mask),
        .address  (address),
        .wdata    (wdata),
        .rdata    (rdata[1])
    );

    sram_512x32 u_codebook2 (
        .clk      (clk),
        .select_n (select_n[2]),
        .write_n  (write_n),
        .mask     (mask),
        .address  (address),
        .wdata    (wdata),
        .rdata    (rdata[2])
    );

    // Capture the read data at the macros
    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++) begin
            capture[m] <= rdata[m];
        end
    end

    // Follow each fetch to its lane
    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_issued  <= 1'b0;
            fetch_sampled <= 1'b0;
            load_enable   <= '0;
        end else begin
            fetch_issued  <= fetch_valid;
            fetch_sampled <= fetch_issued;
            load_enable   <= fetch_sampled ? lane_sampled : '0;
        end
    end

    always_ff @(posedge clk) begin
        lane_issued   <= fetch_lane;
        lane_sampled  <= lane_issued;
        beam_issued   <= fetch_beam;
        beam_sampled  <= beam_issued;
        load_beam     <= beam_sampled;
        level_issued  <= fetch_level;
        level_sampled <= level_issued;
        load_level    <= level_sampled;
    end

    assign load_phasors = {capture[2], capture[1], capture[0]};

    // Answer a register read three cycles after its request
    always_ff @(posedge clk) begin
        if (reset) begin
            read_issued     <= 1'b0;
            read_sampled    <= 1'b0;
            codebook_rvalid <= 1'b0;
        end else begin
            read_issued     <= codebook_request && !codebook_write && !fetch_valid;
            read_sampled    <= read_issued;
            codebook_rvalid <= read_sampled;
        end
    end

    always_ff @(posedge clk) begin
        word_issued   <= codebook_word;
        word_sampled  <= word_issued;
        word_captured <= word_sampled;
    end

    assign codebook_rdata = word_captured == 2'd0 ? capture[0] : word_captured == 2'd1 ? capture[1] : capture[2];

    // Register access and lane fetches never meet, because configuration is refused during a search
    always_ff @(posedge clk) begin
        assert (reset !== 1'b0 || !(fetch_valid && codebook_request));
    end

endmodule
