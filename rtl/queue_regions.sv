// Queue regions

module queue_regions #(
    parameter int LIMIT = 127
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        write_valid,
    input  logic [1:0]  write_level,
    input  logic [8:0]  write_first,
    input  logic [2:0]  write_count,
    output logic        write_ready,
    input  logic [1:0]  pop [0:3],
    output logic [3:0]  region_empty,
    output logic [3:0]  region_single,
    output logic [3:0]  region_open,
    output logic [3:0]  head_valid,
    output logic [8:0]  head_beam [0:3],
    output logic [3:0]  second_valid,
    output logic [8:0]  second_beam [0:3],
    output logic [1:0]  select_n,
    output logic [1:0]  write_n,
    output logic [7:0]  address [0:1],
    output logic [11:0] wdata [0:1],
    input  logic [11:0] rdata [0:1]
);

    localparam int BUFFER     = 7;
    localparam int COUNT_BITS = $clog2(LIMIT + 1);
    localparam int NEXT_BITS  = COUNT_BITS + 1;

    // Region bookkeeping, hypotheses in total and entries by place
    logic [COUNT_BITS-1:0] hypotheses [0:3];
    logic [6:0]  stored [0:3];
    logic [6:0]  write_pointer [0:3];
    logic [6:0]  read_pointer [0:3];
    logic [2:0]  flight [0:3];
    logic [2:0]  buffered [0:3];
    logic [8:0]  buffer_first [0:3][0:BUFFER-1];
    logic [2:0]  buffer_count [0:3][0:BUFFER-1];

    // Decisions of this cycle
    logic [3:0]  direct;
    logic [3:0]  memory_write;
    logic [3:0]  issue;
    logic [3:0]  arrive;
    logic [1:0]  port_busy;
    logic [3:0]  direct_possible;

    // Read pipeline, one per macro
    logic [1:0]  issued;
    logic [1:0]  issued_upper;
    logic [1:0]  sampled;
    logic [1:0]  sampled_upper;
    logic [1:0]  captured;
    logic [1:0]  captured_upper;
    logic [11:0] capture [0:1];

    for (genvar r = 0; r < 4; r++) begin : g_region

        logic       room;
        logic       load;
        logic [1:0] retire;
        logic [1:0] step;
        logic [2:0] buffered_after_pop;
        logic [8:0] load_first;
        logic [2:0] load_count;
        logic [NEXT_BITS-1:0] hypotheses_next;

        // Keep an entry out of the memory while nothing of its region is there
        assign direct_possible[r] = stored[r] == 7'd0 && flight[r] == 3'd0 && buffered[r] != 3'(BUFFER);
        assign direct[r]          = write_valid && write_level == 2'(r) && direct_possible[r];
        assign memory_write[r]    = write_valid && write_level == 2'(r) && !direct[r] && !port_busy[r % 2];
        assign arrive[r]          = captured[r % 2] && captured_upper[r % 2] == (r >= 2);

        // Take up to two hypotheses from the head, retiring each entry with its last one
        always_comb begin
            retire = 2'd0;
            step   = pop[r];
            if (pop[r] == 2'd1 && buffer_count[r][0] == 3'd1) begin
                retire = 2'd1;
                step   = 2'd0;
            end else if (pop[r] == 2'd2 && buffer_count[r][0] == 3'd2) begin
                retire = 2'd1;
                step   = 2'd0;
            end else if (pop[r] == 2'd2 && buffer_count[r][0] == 3'd1) begin
                retire = buffer_count[r][1] == 3'd1 ? 2'd2 : 2'd1;
                step   = buffer_count[r][1] == 3'd1 ? 2'd0 : 2'd1;
            end
        end

        // Prefetch while the buffer and the reads in flight leave room, the deeper region first
        assign room     = 4'(buffered[r]) + 4'(flight[r]) < 4'(BUFFER);
        assign issue[r] = stored[r] != 7'd0 && room && (r >= 2 || !(stored[r + 2] != 7'd0 && 4'(buffered[(r + 2) % 4]) + 4'(flight[(r + 2) % 4]) < 4'(BUFFER)));

        assign buffered_after_pop = buffered[r] - 3'(retire);
        assign load               = direct[r] || arrive[r];
        assign load_first         = direct[r] ? write_first : capture[r % 2][8:0];
        assign load_count         = direct[r] ? write_count : capture[r % 2][11:9];
        assign hypotheses_next    = NEXT_BITS'(hypotheses[r]) + (direct[r] || memory_write[r] ? NEXT_BITS'(write_count) : '0) - NEXT_BITS'(pop[r]);

        always_ff @(posedge clk) begin
            if (reset) begin
                hypotheses[r]    <= '0;
                stored[r]        <= 7'd0;
                write_pointer[r] <= 7'd0;
                read_pointer[r]  <= 7'd0;
                flight[r]        <= 3'd0;
                buffered[r]      <= 3'd0;
            end else begin
                hypotheses[r] <= hypotheses_next[COUNT_BITS-1:0];
                stored[r]     <= stored[r] + 7'(memory_write[r]) - 7'(issue[r]);
                flight[r]     <= flight[r] + 3'(issue[r]) - 3'(arrive[r]);
                buffered[r]   <= buffered_after_pop + 3'(load);
                if (memory_write[r]) begin
                    write_pointer[r] <= write_pointer[r] + 7'd1;
                end
                if (issue[r]) begin
                    read_pointer[r] <= read_pointer[r] + 7'd1;
                end
            end
        end

        always_ff @(posedge clk) begin
            for (int b = 0; b < BUFFER; b++) begin
                if (load && buffered_after_pop == 3'(b)) begin
                    buffer_first[r][b] <= load_first;
                    buffer_count[r][b] <= load_count;
                end else if (b == 0 && step != 2'd0) begin
                    buffer_first[r][b] <= buffer_first[r][retire] + 9'(step);
                    buffer_count[r][b] <= buffer_count[r][retire] - 3'(step);
                end else if (retire == 2'd1 && b + 1 < BUFFER) begin
                    buffer_first[r][b] <= buffer_first[r][(b + 1) % BUFFER];
                    buffer_count[r][b] <= buffer_count[r][(b + 1) % BUFFER];
                end else if (retire == 2'd2 && b + 2 < BUFFER) begin
                    buffer_first[r][b] <= buffer_first[r][(b + 2) % BUFFER];
                    buffer_count[r][b] <= buffer_count[r][(b + 2) % BUFFER];
                end
            end
        end

        assign region_empty[r]  = hypotheses[r] == '0;
        assign region_single[r] = hypotheses[r] == COUNT_BITS'(1);
        assign region_open[r]   = hypotheses[r] < COUNT_BITS'(4);
        assign head_valid[r]    = buffered[r] != 3'd0;
        assign head_beam[r]     = buffer_first[r][0];

        // Offer the hypothesis after the head, from the head entry or the next buffered one
        assign second_valid[r] = buffered[r] != 3'd0 && (buffer_count[r][0] != 3'd1 || buffered[r] >= 3'd2);
        assign second_beam[r]  = buffer_count[r][0] != 3'd1 ? buffer_first[r][0] + 9'd1 : buffer_first[r][1];

        // Check the region bounds of the specification and the entry format
        always_ff @(posedge clk) begin
            assert (reset !== 1'b0 || hypotheses_next <= NEXT_BITS'(LIMIT));
            assert (reset !== 1'b0 || !memory_write[r] || stored[r] != 7'd127);
            assert (reset !== 1'b0 || pop[r] == 2'd0 || buffered[r] != 3'd0);
            assert (reset !== 1'b0 || pop[r] != 2'd2 || second_valid[r]);
            assert (reset !== 1'b0 || pop[r] != 2'd3);
            assert (reset !== 1'b0 || !(direct[r] || memory_write[r]) || write_count != 3'd0);
            assert (reset !== 1'b0 || !arrive[r] || capture[r % 2][11:9] != 3'd0);
            assert (reset !== 1'b0 || buffered[r] == 3'd0 || buffer_count[r][0] != 3'd0);
            assert (reset !== 1'b0 || region_empty[r] == (buffered[r] == 3'd0 && stored[r] == 7'd0 && flight[r] == 3'd0));
            assert (reset !== 1'b0 || 9'(stored[r]) + 9'(flight[r]) + 9'(buffered[r]) <= 9'(hypotheses[r]));
        end

    end

    // Let a prefetch read go ahead of a write, since lanes may be waiting for it, and hold the write back
    assign port_busy[0] = issue[0] || issue[2];
    assign port_busy[1] = issue[1] || issue[3];
    assign write_ready  = direct_possible[write_level] || !port_busy[write_level[0]];

    // Drive each macro
    for (genvar m = 0; m < 2; m++) begin : g_macro

        logic       write_here;
        logic       write_upper;
        logic       read_upper;
        logic [6:0] pointer;

        assign write_here  = memory_write[m] || memory_write[m + 2];
        assign write_upper = memory_write[m + 2];
        assign read_upper  = issue[m + 2];
        assign pointer     = write_here ? (write_upper ? write_pointer[m + 2] : write_pointer[m]) : (read_upper ? read_pointer[m + 2] : read_pointer[m]);

        always_ff @(posedge clk) begin
            if (reset) begin
                select_n[m] <= 1'b1;
            end else begin
                select_n[m] <= !(write_here || issue[m] || issue[m + 2]);
            end
        end

        always_ff @(posedge clk) begin
            write_n[m] <= !write_here;
            address[m] <= {write_here ? write_upper : read_upper, pointer};
            wdata[m]   <= {write_count, write_first};
        end

        // Follow the read to its capture register at the macro
        always_ff @(posedge clk) begin
            if (reset) begin
                issued[m]   <= 1'b0;
                sampled[m]  <= 1'b0;
                captured[m] <= 1'b0;
            end else begin
                issued[m]   <= issue[m] || issue[m + 2];
                sampled[m]  <= issued[m];
                captured[m] <= sampled[m];
            end
        end

        always_ff @(posedge clk) begin
            issued_upper[m]   <= read_upper;
            sampled_upper[m]  <= issued_upper[m];
            captured_upper[m] <= sampled_upper[m];
            capture[m]        <= rdata[m];
        end

    end

endmodule
