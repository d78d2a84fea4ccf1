// Hypothesis lane

module lane (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic               sample_valid,
    input  logic [2:0]         sample_index,
    input  logic signed [11:0] sample_i,
    input  logic signed [11:0] sample_q,
    input  logic               load_enable,
    input  logic [8:0]         load_beam,
    input  logic [1:0]         load_level,
    input  logic [95:0]        load_phasors,
    input  logic               decision_valid,
    input  logic               decision_final,
    input  logic [31:0]        decision_statistic,
    input  logic [7:0]         decision_snapshots,
    output logic               holds,
    output logic               ready,
    output logic signed [15:0] beam_sample_i,
    output logic signed [15:0] beam_sample_q,
    output logic [31:0]        statistic,
    output logic [7:0]         snapshots,
    output logic [8:0]         beam,
    output logic [1:0]         level
);

    logic               gated_clk;
    logic               clock_enable;

    // Slots
    logic [1:0]         slot_valid;
    logic               active;
    logic [8:0]         slot_beam [0:1];
    logic [1:0]         slot_level [0:1];
    logic [95:0]        slot_phasors [0:1];
    logic [1:0]         clear;

    // Prefetch register
    logic               prefetch_valid;
    logic [8:0]         prefetch_beam;
    logic [1:0]         prefetch_level;
    logic [95:0]        prefetch_phasors;

    // Positions after this edge's move
    logic               free;
    logic               next_active;
    logic [1:0]         move;
    logic [1:0]         occupied;
    logic               target;
    logic               load_slot;
    logic               load_prefetch;

    // Input stage
    logic               input_valid;
    logic               input_first;
    logic               input_last;
    logic signed [11:0] x_i;
    logic signed [11:0] x_q;

    // Accumulation
    logic [1:0]         aged;
    logic [1:0]         settled;
    logic [1:0]         collecting;
    logic [1:0]         complete;
    logic signed [15:0] held_i [0:1];
    logic signed [15:0] held_q [0:1];

    // Run the lane only while it holds or takes a hypothesis, and in reset so that the reset reaches it
    assign clock_enable = reset || load_enable || slot_valid[0] || slot_valid[1] || prefetch_valid;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Free the active slot at a final decision and move the prefetched hypothesis into it
    assign free        = decision_valid && decision_final;
    assign next_active = free ? !active : active;

    for (genvar s = 0; s < 2; s++) begin : g_move
        assign move[s]     = free && active == 1'(s) && prefetch_valid;
        assign occupied[s] = (free && active == 1'(s)) ? prefetch_valid : slot_valid[s];
    end

    // Place a load by the positions after the move, the active slot first, then the shadow slot, then the prefetch register
    assign target        = occupied[next_active] ? !next_active : next_active;
    assign load_slot     = load_enable && occupied != 2'b11;
    assign load_prefetch = load_enable && occupied == 2'b11;

    // Track the active and shadow slots
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            slot_valid <= 2'b00;
            active     <= 1'b0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                slot_valid[s] <= occupied[s] || (load_slot && target == 1'(s));
            end
            active <= next_active;
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int s = 0; s < 2; s++) begin
            if (load_slot && target == 1'(s)) begin
                slot_beam[s]    <= load_beam;
                slot_level[s]   <= load_level;
                slot_phasors[s] <= load_phasors;
            end else if (move[s]) begin
                slot_beam[s]    <= prefetch_beam;
                slot_level[s]   <= prefetch_level;
                slot_phasors[s] <= prefetch_phasors;
            end
        end
    end

    // Hold the third hypothesis
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            prefetch_valid <= 1'b0;
        end else begin
            prefetch_valid <= (prefetch_valid && !free) || load_prefetch;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (load_prefetch) begin
            prefetch_beam    <= load_beam;
            prefetch_level   <= load_level;
            prefetch_phasors <= load_phasors;
        end
    end

    // Keep the statistic of the active hypothesis
    always_ff @(posedge gated_clk) begin
        if (reset || free) begin
            statistic <= 32'd0;
            snapshots <= 8'd0;
        end else if (decision_valid) begin
            statistic <= decision_statistic;
            snapshots <= decision_snapshots;
        end
    end

    // Register the broadcast sample
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= sample_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        input_first <= sample_index == 3'd0;
        input_last  <= sample_index == 3'd7;
        x_i         <= sample_i;
        x_q         <= sample_q;
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot

        logic [11:0]        phasor;
        logic signed [5:0]  w_i;
        logic signed [5:0]  w_q;
        logic signed [17:0] product_ii;
        logic signed [17:0] product_qq;
        logic signed [17:0] product_qi;
        logic signed [17:0] product_iq;
        logic signed [21:0] accumulator_i;
        logic signed [21:0] accumulator_q;
        logic signed [21:0] base_i;
        logic signed [21:0] base_q;
        logic signed [21:0] sum_i;
        logic signed [21:0] sum_q;

        assign clear[s] = (free && active == 1'(s)) || (load_slot && target == 1'(s));

        // Select the phasor of the incoming subarray
        always_ff @(posedge gated_clk) begin
            phasor <= slot_phasors[s][12 * sample_index +: 12];
        end

        // Multiply and accumulate the conjugate product
        assign w_i        = phasor[5:0];
        assign w_q        = phasor[11:6];
        assign product_ii = x_i * w_i;
        assign product_qq = x_q * w_q;
        assign product_qi = x_q * w_i;
        assign product_iq = x_i * w_q;
        assign base_i     = input_first ? 22'sd0 : accumulator_i;
        assign base_q     = input_first ? 22'sd0 : accumulator_q;
        assign sum_i      = base_i + 22'(product_ii) + 22'(product_qq);
        assign sum_q      = base_q + 22'(product_qi) - 22'(product_iq);

        always_ff @(posedge gated_clk) begin
            if (input_valid) begin
                accumulator_i <= sum_i;
                accumulator_q <= sum_q;
            end
            if (input_valid && input_last) begin
                held_i[s] <= sum_i[21:6];
                held_q[s] <= sum_q[21:6];
            end
        end

        // Count a slot in a snapshot only if it was loaded by the edge of the first sample
        always_ff @(posedge gated_clk) begin
            if (reset || clear[s]) begin
                aged[s]    <= 1'b0;
                settled[s] <= 1'b0;
            end else begin
                aged[s]    <= slot_valid[s];
                settled[s] <= aged[s];
            end
        end

        always_ff @(posedge gated_clk) begin
            if (reset || clear[s]) begin
                collecting[s] <= 1'b0;
                complete[s]   <= 1'b0;
            end else if (input_valid && input_first) begin
                collecting[s] <= settled[s];
            end else if (input_valid && input_last) begin
                complete[s] <= collecting[s];
            end
        end

    end

    // Offer the active slot to the energy unit
    assign holds         = slot_valid[active];
    assign ready         = slot_valid[active] && complete[active];
    assign beam_sample_i = held_i[active];
    assign beam_sample_q = held_q[active];
    assign beam          = slot_beam[active];
    assign level         = slot_level[active];

    // Check that the positions fill in order and that no load finds them all held
    always_ff @(posedge clk) begin
        assert (reset !== 1'b0 || !prefetch_valid || slot_valid == 2'b11);
        assert (reset !== 1'b0 || !load_prefetch || free || !prefetch_valid);
        assert (reset !== 1'b0 || !decision_valid || slot_valid[active]);
    end

endmodule
