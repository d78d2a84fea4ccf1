// Statistics records

module stats_unit (
    input  logic        clk,
    input  logic        reset,
    input  logic        record0_valid,
    input  logic [8:0]  record0_beam,
    input  logic [31:0] record0_statistic,
    input  logic [1:0]  record0_decision,
    input  logic [7:0]  record0_snapshots,
    input  logic        record1_valid,
    input  logic [8:0]  record1_beam,
    input  logic [31:0] record1_statistic,
    input  logic [1:0]  record1_decision,
    input  logic [7:0]  record1_snapshots,
    input  logic [2:0]  search_tag,
    input  logic        stats_request,
    input  logic [8:0]  stats_beam,
    output logic        stats_rvalid,
    output logic [31:0] stats_rdata
);

    // Records of each pipeline
    logic [1:0]  record_valid;
    logic [7:0]  record_address [0:1];
    logic [31:0] record_word [0:1];

    // Read request
    logic        read_macro;
    logic        issue_read;
    logic [1:0]  read_select;

    // Macro inputs, one write register each
    logic [1:0]  select_n;
    logic [1:0]  write_n;
    logic [7:0]  address [0:1];
    logic [31:0] wdata [0:1];
    logic [31:0] rdata [0:1];

    // Read pipeline
    logic        read_issued;
    logic        read_sampled;
    logic [31:0] capture [0:1];

    // Pack the record word of each pipeline
    assign record_valid      = {record1_valid, record0_valid};
    assign record_address[0] = record0_beam[8:1];
    assign record_address[1] = record1_beam[8:1];
    assign record_word[0]    = {record0_decision, record0_snapshots, search_tag, clamp(record0_statistic)};
    assign record_word[1]    = {record1_decision, record1_snapshots, search_tag, clamp(record1_statistic)};

    // Read the macro of the beam's parity in a cycle that brings it no record
    assign read_macro  = stats_beam[0];
    assign issue_read  = stats_request && !record_valid[read_macro] && !read_issued && !read_sampled && !stats_rvalid;
    assign read_select = {issue_read && read_macro, issue_read && !read_macro};

    // Register the macro inputs, a record ahead of the read
    always_ff @(posedge clk) begin
        if (reset) begin
            select_n <= 2'b11;
        end else begin
            select_n <= ~(record_valid | read_select);
        end
    end

    for (genvar m = 0; m < 2; m++) begin : g_port
        always_ff @(posedge clk) begin
            if (record_valid[m]) begin
                write_n[m] <= 1'b0;
                address[m] <= record_address[m];
                wdata[m]   <= record_word[m];
            end else if (read_select[m]) begin
                write_n[m] <= 1'b1;
                address[m] <= stats_beam[8:1];
            end
        end
    end

    // Keep the records in the lower half of each macro
    sram_512x32 #(
        .READ_PORT (1'b0)
    ) u_stats0 (
        .clk       (clk),
        .select_n  (select_n[0]),
        .write_n   (write_n[0]),
        .mask      (4'hF),
        .address   ({1'b0, address[0]}),
        .wdata     (wdata[0]),
        .rdata     (rdata[0]),
        .select1_n (1'b1),
        .address1  (9'd0),
        .rdata1    ()
    );

    sram_512x32 #(
        .READ_PORT (1'b0)
    ) u_stats1 (
        .clk       (clk),
        .select_n  (select_n[1]),
        .write_n   (write_n[1]),
        .mask      (4'hF),
        .address   ({1'b0, address[1]}),
        .wdata     (wdata[1]),
        .rdata     (rdata[1]),
        .select1_n (1'b1),
        .address1  (9'd0),
        .rdata1    ()
    );

    // Capture the read data at the macros
    always_ff @(posedge clk) begin
        capture[0] <= rdata[0];
        capture[1] <= rdata[1];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_issued  <= 1'b0;
            read_sampled <= 1'b0;
            stats_rvalid <= 1'b0;
        end else begin
            read_issued  <= issue_read;
            read_sampled <= read_issued;
            stats_rvalid <= read_sampled;
        end
    end

    // The requester holds stats_beam until stats_rvalid
    assign stats_rdata = capture[read_macro];

    // Clamp S to the signed 19-bit field, which holds every threshold that a write can set
    function automatic logic [18:0] clamp(input logic [31:0] value);
        if (value[31:18] == {14{value[31]}}) begin
            clamp = value[18:0];
        end else begin
            clamp = {value[31], {18{!value[31]}}};
        end
    endfunction

    // Check that each pipeline brings only beams of its macro's parity
    always_ff @(posedge clk) begin
        assert (reset !== 1'b0 || !record0_valid || !record0_beam[0]);
        assert (reset !== 1'b0 || !record1_valid || record1_beam[0]);
    end

    // Check that every record reaches its macro as a write at the next edge, so that one register a macro is enough, and that reset deselects the macros
    for (genvar m = 0; m < 2; m++) begin : g_check
        always_ff @(posedge clk) begin
            assert (reset !== 1'b0 || $past(reset) !== 1'b0 || !$past(record_valid[m]) || (select_n[m] === 1'b0 && write_n[m] === 1'b0 && address[m] === $past(record_address[m])));
            assert ($past(reset) !== 1'b1 || select_n[m] === 1'b1);
        end
    end

endmodule
