// Snapshot input

module snapshot_in #(
    parameter int ROUNDS = 5
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               snap_valid,
    input  logic               snap_start,
    input  logic [11:0]        snap_i,
    input  logic [11:0]        snap_q,
    output logic [ROUNDS-1:0]  sample_valid,
    output logic [2:0]         sample_index [0:ROUNDS-1],
    output logic signed [11:0] sample_i [0:ROUNDS-1],
    output logic signed [11:0] sample_q [0:ROUNDS-1],
    output logic               sample_last,
    output logic [31:0]        snapshot_count,
    output logic [31:0]        malformed_count
);

    logic        valid_in;
    logic        start_in;
    logic [11:0] i_in;
    logic [11:0] q_in;

    logic        open;
    logic [2:0]  next_index;
    logic        restart;
    logic        orphan;
    logic        accepted;
    logic        malformed;
    logic [2:0]  index;

    // Register the pins
    always_ff @(posedge clk) begin
        valid_in <= snap_valid;
        start_in <= snap_start;
        i_in     <= snap_i;
        q_in     <= snap_q;
    end

    // Classify the sample
    assign restart  = valid_in && start_in && open;
    assign orphan   = valid_in && !start_in && !open;
    assign accepted = valid_in && (start_in || open);
    assign index    = start_in ? 3'd0 : next_index;

    // Track the open snapshot
    always_ff @(posedge clk) begin
        if (reset) begin
            open       <= 1'b0;
            next_index <= 3'd0;
        end else if (accepted) begin
            open       <= index != 3'd7;
            next_index <= index + 3'd1;
        end
    end

    // Broadcast to the lanes, one stage later for each lane pair
    // Pair c so completes its sample in the energy unit's turn c and sees its decision in time to move its prefetched hypothesis.
    always_ff @(posedge clk) begin
        if (reset) begin
            sample_valid <= '0;
            sample_last  <= 1'b0;
        end else begin
            sample_valid <= {sample_valid[ROUNDS-2:0], accepted};
            sample_last  <= accepted && index == 3'd7;
        end
    end

    always_ff @(posedge clk) begin
        if (accepted) begin
            sample_index[0] <= index;
            sample_i[0]     <= i_in;
            sample_q[0]     <= q_in;
        end
        for (int c = 1; c < ROUNDS; c++) begin
            sample_index[c] <= sample_index[c-1];
            sample_i[c]     <= sample_i[c-1];
            sample_q[c]     <= sample_q[c-1];
        end
    end

    // Count snapshots from registered events to keep the adders alone in their cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            malformed <= 1'b0;
        end else begin
            malformed <= restart || orphan;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            snapshot_count  <= 32'd0;
            malformed_count <= 32'd0;
        end else begin
            if (sample_last) begin
                snapshot_count <= snapshot_count + 32'd1;
            end
            if (malformed) begin
                malformed_count <= malformed_count + 32'd1;
            end
        end
    end

endmodule
