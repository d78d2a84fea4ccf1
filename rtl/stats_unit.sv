// Statistics records

module stats_unit (
    input  logic        clk,
    input  logic        reset,
    input  logic        record0_valid,
    input  logic [8:0]  record0_beam,
    input  logic [31:0] record0_statistic,
    input  logic [1:0]  record0_decision,
    input  logic [1:0]  record0_level,
    input  logic [7:0]  record0_snapshots,
    input  logic        record1_valid,
    input  logic [8:0]  record1_beam,
    input  logic [31:0] record1_statistic,
    input  logic [1:0]  record1_decision,
    input  logic [1:0]  record1_level,
    input  logic [7:0]  record1_snapshots,
    input  logic [15:0] search_number,
    input  logic        stats_request,
    input  logic [8:0]  stats_beam,
    input  logic        stats_word,
    output logic        stats_rvalid,
    output logic [31:0] stats_rdata,
    output logic        busy
);

    localparam int DEPTH = 16;
    localparam int POINTER_BITS = $clog2(DEPTH);

    // Write buffer
    logic [8:0]  buffer_beam       [0:DEPTH-1];
    logic [31:0] buffer_statistic  [0:DEPTH-1];
    logic [1:0]  buffer_decision   [0:DEPTH-1];
    logic [1:0]  buffer_level      [0:DEPTH-1];
    logic [7:0]  buffer_snapshots  [0:DEPTH-1];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS:0]   count;
    logic [POINTER_BITS+1:0] count_next;
    logic        write_macro;
    logic        issue_read;

    // Macro inputs
    logic        select0_n;
    logic        select1_n;
    logic        write_n;
    logic [8:0]  address;
    logic [31:0] wdata0;
    logic [31:0] wdata1;
    logic [31:0] rdata0;
    logic [31:0] rdata1;

    // Read pipeline
    logic        read_issued;
    logic        read_sampled;
    logic [31:0] capture0;
    logic [31:0] capture1;

    // Fill the write buffer
    always_ff @(posedge clk) begin
        if (record0_valid) begin
            buffer_beam[write_pointer]      <= record0_beam;
            buffer_statistic[write_pointer] <= record0_statistic;
            buffer_decision[write_pointer]  <= record0_decision;
            buffer_level[write_pointer]     <= record0_level;
            buffer_snapshots[write_pointer] <= record0_snapshots;
        end
        if (record1_valid) begin
            buffer_beam[write_pointer + POINTER_BITS'(1)]      <= record1_beam;
            buffer_statistic[write_pointer + POINTER_BITS'(1)] <= record1_statistic;
            buffer_decision[write_pointer + POINTER_BITS'(1)]  <= record1_decision;
            buffer_level[write_pointer + POINTER_BITS'(1)]     <= record1_level;
            buffer_snapshots[write_pointer + POINTER_BITS'(1)] <= record1_snapshots;
        end
    end

    // Drain one record a cycle, ahead of any read
    assign write_macro = count != '0;
    assign issue_read  = stats_request && !write_macro && !read_issued && !read_sampled && !stats_rvalid;
    assign count_next  = (POINTER_BITS+2)'(count) + (POINTER_BITS+2)'(record0_valid) + (POINTER_BITS+2)'(record1_valid) - (POINTER_BITS+2)'(write_macro);

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
        end else begin
            if (write_macro) begin
                read_pointer <= read_pointer + POINTER_BITS'(1);
            end
            write_pointer <= write_pointer + POINTER_BITS'(record0_valid) + POINTER_BITS'(record1_valid);
            count         <= count_next[POINTER_BITS:0];
        end
    end

    assign busy = write_macro || record0_valid;

    // Register the macro inputs
    always_ff @(posedge clk) begin
        if (reset) begin
            select0_n <= 1'b1;
            select1_n <= 1'b1;
        end else begin
            select0_n <= !(write_macro || (issue_read && !stats_word));
            select1_n <= !(write_macro || (issue_read && stats_word));
        end
    end

    always_ff @(posedge clk) begin
        if (write_macro) begin
            write_n <= 1'b0;
            address <= buffer_beam[read_pointer];
            wdata0  <= buffer_statistic[read_pointer];
            wdata1  <= {search_number, buffer_decision[read_pointer], buffer_level[read_pointer], 4'b0, buffer_snapshots[read_pointer]};
        end else if (issue_read) begin
            write_n <= 1'b1;
            address <= stats_beam;
        end
    end

    sram_512x32 u_stats0 (
        .clk      (clk),
        .select_n (select0_n),
        .write_n  (write_n),
        .mask     (4'hF),
        .address  (address),
        .wdata    (wdata0),
        .rdata    (rdata0),
        .select1_n (1'b1),
        .address1  (9'd0),
        .rdata1    ()
    );

    sram_512x32 u_stats1 (
        .clk      (clk),
        .select_n (select1_n),
        .write_n  (write_n),
        .mask     (4'hF),
        .address  (address),
        .wdata    (wdata1),
        .rdata    (rdata1),
        .select1_n (1'b1),
        .address1  (9'd0),
        .rdata1    ()
    );

    // Capture the read data at the macros
    always_ff @(posedge clk) begin
        capture0 <= rdata0;
        capture1 <= rdata1;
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

    // The requester holds stats_word until stats_rvalid
    assign stats_rdata = stats_word ? capture1 : capture0;

    // Check the buffer depth once reset has acted
    always_ff @(posedge clk) begin
        assert (reset !== 1'b0 || count_next <= (POINTER_BITS+2)'(DEPTH));
        assert (reset !== 1'b0 || record0_valid || !record1_valid);
    end

endmodule
