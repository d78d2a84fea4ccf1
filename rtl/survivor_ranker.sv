// Survivor ranker

module survivor_ranker #(
    parameter int EARLY_DEPTH = 32
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [1:0]  arrival_valid,
    input  logic [31:0] arrival_score [0:1],
    input  logic [8:0]  arrival_child [0:1],
    input  logic [1:0]  arrival_level [0:1],
    input  logic [3:0]  region_open,
    input  logic        take_early,
    input  logic        take_offer,
    output logic        early_valid,
    output logic [8:0]  early_child,
    output logic [1:0]  early_level,
    output logic        offer_valid,
    output logic [8:0]  offer_child,
    output logic [1:0]  offer_level,
    output logic [1:0]  early_events,
    output logic [5:0]  room,
    output logic        idle
);

    localparam int SIZE      = 16;
    localparam int FILL_BITS = $clog2(EARLY_DEPTH + 1);

    logic                 gated_clk;
    logic                 clock_enable;

    // Arrivals, one cycle before insertion
    logic [1:0]           held_valid;
    logic signed [31:0]   held_score [0:1];
    logic [8:0]           held_child [0:1];
    logic [1:0]           held_level [0:1];

    // Entries, best score first, equal scores in order of arrival
    logic [SIZE-1:0]      valid;
    logic signed [31:0]   score [0:SIZE-1];
    logic [8:0]           child [0:SIZE-1];
    logic [1:0]           level [0:SIZE-1];
    logic [4:0]           count;

    // Insertion
    logic [1:0]           insert;
    logic [SIZE-1:0]      removed;
    logic [SIZE-1:0]      kept;
    logic [SIZE-1:0]      removed_before;
    logic [SIZE-1:0]      ahead_of_a;
    logic [SIZE-1:0]      ahead_of_b;
    logic [1:0]           pushed_down [0:SIZE-1];
    logic                 a_first;
    logic                 b_first;
    logic [4:0]           boundary_a;
    logic [4:0]           boundary_b;
    logic                 removed_ahead_of_a;
    logic                 removed_ahead_of_b;
    logic [4:0]           position_a;
    logic [4:0]           position_b;
    logic [SIZE+1:0]      merged_valid;
    logic signed [31:0]   merged_score [0:SIZE+1];
    logic [8:0]           merged_child [0:SIZE+1];
    logic [1:0]           merged_level [0:SIZE+1];
    logic [5:0]           total;

    // Early expansion queue, head first, its newest two in the staging registers
    logic [8:0]           early_child_queue [0:EARLY_DEPTH-1];
    logic [1:0]           early_level_queue [0:EARLY_DEPTH-1];
    logic [FILL_BITS-1:0] fill;
    logic [1:0]           staged;
    logic [8:0]           staged_child [0:1];
    logic [1:0]           staged_level [0:1];
    logic [FILL_BITS-1:0] queued;
    logic                 pop_queue;
    logic                 pop_staged;
    logic [FILL_BITS-1:0] queued_after_pop;
    logic [1:0]           moving;
    logic [8:0]           moving_child [0:1];
    logic [1:0]           moving_level [0:1];

    // Offer
    logic [3:1]           present;
    logic [3:1]           eligible;
    logic [1:0]           deepest_level;
    logic                 list_offer;
    logic [SIZE-1:0]      best_match;
    logic [8:0]           list_child;
    logic                 pair_offer;
    logic [8:0]           pair_child;
    logic [1:0]           pair_level;
    logic                 pair_valid_a;
    logic                 pair_valid_b;
    logic signed [31:0]   pair_score_a;
    logic signed [31:0]   pair_score_b;
    logic [8:0]           pair_child_a;
    logic [8:0]           pair_child_b;
    logic [1:0]           pair_level_a;
    logic [1:0]           pair_level_b;
    logic                 pair_eligible_a;
    logic                 pair_eligible_b;
    logic                 pair_pick_b;

    // Clock the entries and the early queue only when they change
    assign clock_enable = reset || held_valid[0] || held_valid[1] || take_offer || take_early || staged != 2'd0;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Hold the arrivals for one cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            held_valid <= 2'b00;
        end else begin
            held_valid <= arrival_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            held_score[p] <= arrival_score[p];
            held_child[p] <= arrival_child[p];
            held_level[p] <= arrival_level[p];
        end
    end

    // Remove the survivor that the expander takes, wherever it waits
    for (genvar p = 0; p < 2; p++) begin : g_insert
        assign insert[p] = held_valid[p] && !(take_offer && held_child[p] == offer_child);
    end

    for (genvar k = 0; k < SIZE; k++) begin : g_compare
        assign removed[k]    = take_offer && valid[k] && child[k] == offer_child;
        assign kept[k]       = valid[k] && !removed[k];
        assign ahead_of_a[k] = valid[k] && score[k] >= held_score[0];
        assign ahead_of_b[k] = valid[k] && score[k] >= held_score[1];
        assign pushed_down[k] = 2'(insert[0] && !ahead_of_a[k]) + 2'(insert[1] && !ahead_of_b[k]);
    end

    assign removed_before[0] = 1'b0;

    for (genvar k = 1; k < SIZE; k++) begin : g_prefix
        assign removed_before[k] = removed_before[k-1] || removed[k-1];
    end

    // Place the arrivals behind every entry of equal score, and the first arrival ahead of the second
    assign a_first = insert[0] && held_score[0] >= held_score[1];
    assign b_first = insert[1] && held_score[1] > held_score[0];

    always_comb begin
        boundary_a = 5'd0;
        boundary_b = 5'd0;
        for (int k = 0; k < SIZE; k++) begin
            boundary_a = boundary_a + 5'(ahead_of_a[k]);
            boundary_b = boundary_b + 5'(ahead_of_b[k]);
        end
    end

    assign removed_ahead_of_a = |(removed & ahead_of_a);
    assign removed_ahead_of_b = |(removed & ahead_of_b);
    assign position_a         = boundary_a - 5'(removed_ahead_of_a) + 5'(b_first);
    assign position_b         = boundary_b - 5'(removed_ahead_of_b) + 5'(a_first);

    // Merge, each position taking an arrival or an entry moved by at most two places
    for (genvar k = 0; k < SIZE + 2; k++) begin : g_merge

        logic take_a;
        logic take_b;
        logic take_below;
        logic take_same;
        logic take_above;
        logic take_two_above;

        assign take_a = insert[0] && position_a == 5'(k);
        assign take_b = insert[1] && position_b == 5'(k);

        if (k + 1 < SIZE) begin : g_below
            assign take_below = kept[k+1] && removed_before[k+1] && pushed_down[k+1] == 2'd0;
        end else begin : g_no_below
            assign take_below = 1'b0;
        end

        if (k < SIZE) begin : g_same
            assign take_same = kept[k] && ((!removed_before[k] && pushed_down[k] == 2'd0) || (removed_before[k] && pushed_down[k] == 2'd1));
        end else begin : g_no_same
            assign take_same = 1'b0;
        end

        if (k >= 1 && k - 1 < SIZE) begin : g_above
            assign take_above = kept[k-1] && ((!removed_before[k-1] && pushed_down[k-1] == 2'd1) || (removed_before[k-1] && pushed_down[k-1] == 2'd2));
        end else begin : g_no_above
            assign take_above = 1'b0;
        end

        if (k >= 2 && k - 2 < SIZE) begin : g_two_above
            assign take_two_above = kept[k-2] && !removed_before[k-2] && pushed_down[k-2] == 2'd2;
        end else begin : g_no_two_above
            assign take_two_above = 1'b0;
        end

        assign merged_valid[k] = take_a || take_b || take_below || take_same || take_above || take_two_above;

        always_comb begin
            merged_score[k] = '0;
            merged_child[k] = '0;
            merged_level[k] = '0;
            if (take_a) begin
                merged_score[k] = held_score[0];
                merged_child[k] = held_child[0];
                merged_level[k] = held_level[0];
            end
            if (take_b) begin
                merged_score[k] = merged_score[k] | held_score[1];
                merged_child[k] = merged_child[k] | held_child[1];
                merged_level[k] = merged_level[k] | held_level[1];
            end
            if (take_below) begin
                merged_score[k] = merged_score[k] | score[(k+1) % SIZE];
                merged_child[k] = merged_child[k] | child[(k+1) % SIZE];
                merged_level[k] = merged_level[k] | level[(k+1) % SIZE];
            end
            if (take_same) begin
                merged_score[k] = merged_score[k] | score[k % SIZE];
                merged_child[k] = merged_child[k] | child[k % SIZE];
                merged_level[k] = merged_level[k] | level[k % SIZE];
            end
            if (take_above) begin
                merged_score[k] = merged_score[k] | score[(k+SIZE-1) % SIZE];
                merged_child[k] = merged_child[k] | child[(k+SIZE-1) % SIZE];
                merged_level[k] = merged_level[k] | level[(k+SIZE-1) % SIZE];
            end
            if (take_two_above) begin
                merged_score[k] = merged_score[k] | score[(k+SIZE-2) % SIZE];
                merged_child[k] = merged_child[k] | child[(k+SIZE-2) % SIZE];
                merged_level[k] = merged_level[k] | level[(k+SIZE-2) % SIZE];
            end
        end

    end

    // Keep the best sixteen, and expand the two places below them at once
    assign total        = 6'(count) - 6'(take_offer && |removed) + 6'(insert[0]) + 6'(insert[1]);
    assign early_events = {merged_valid[SIZE+1], merged_valid[SIZE] && !merged_valid[SIZE+1]};

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            valid <= '0;
            count <= 5'd0;
        end else begin
            valid <= merged_valid[SIZE-1:0];
            count <= total > 6'(SIZE) ? 5'(SIZE) : total[4:0];
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int k = 0; k < SIZE; k++) begin
            score[k] <= merged_score[k];
            child[k] <= merged_child[k];
            level[k] <= merged_level[k];
        end
    end

    // Queue the early expansions behind those already waiting
    // New early expansions wait an edge in the staging registers, still counted in the fill and
    // offered from there when the queue is empty, and then join the queue. The merge's late
    // result so drives two registers instead of every queue place, and the order and the fill
    // stay those of a single queue.
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            fill   <= '0;
            staged <= 2'd0;
        end else begin
            fill   <= fill - FILL_BITS'(take_early) + FILL_BITS'(merged_valid[SIZE]) + FILL_BITS'(merged_valid[SIZE+1]);
            staged <= 2'(merged_valid[SIZE]) + 2'(merged_valid[SIZE+1]);
        end
    end

    always_ff @(posedge gated_clk) begin
        staged_child[0] <= merged_child[SIZE];
        staged_level[0] <= merged_level[SIZE];
        staged_child[1] <= merged_child[SIZE+1];
        staged_level[1] <= merged_level[SIZE+1];
    end

    // Move the staged survivors into the queue, less one that the expander takes
    assign queued           = fill - FILL_BITS'(staged);
    assign pop_queue        = take_early && queued != '0;
    assign pop_staged       = take_early && queued == '0;
    assign queued_after_pop = queued - FILL_BITS'(pop_queue);
    assign moving           = staged - 2'(pop_staged);
    assign moving_child[0]  = pop_staged ? staged_child[1] : staged_child[0];
    assign moving_level[0]  = pop_staged ? staged_level[1] : staged_level[0];
    assign moving_child[1]  = staged_child[1];
    assign moving_level[1]  = staged_level[1];

    always_ff @(posedge gated_clk) begin
        for (int e = 0; e < EARLY_DEPTH; e++) begin
            if (moving != 2'd0 && queued_after_pop == FILL_BITS'(e)) begin
                early_child_queue[e] <= moving_child[0];
                early_level_queue[e] <= moving_level[0];
            end else if (moving == 2'd2 && queued_after_pop + FILL_BITS'(1) == FILL_BITS'(e)) begin
                early_child_queue[e] <= moving_child[1];
                early_level_queue[e] <= moving_level[1];
            end else if (pop_queue && e + 1 < EARLY_DEPTH) begin
                early_child_queue[e] <= early_child_queue[(e+1) % EARLY_DEPTH];
                early_level_queue[e] <= early_level_queue[(e+1) % EARLY_DEPTH];
            end
        end
    end

    assign early_valid = fill != '0;
    assign early_child = queued != '0 ? early_child_queue[0] : staged_child[0];
    assign early_level = queued != '0 ? early_level_queue[0] : staged_level[0];

    // Find the best survivor of the deepest level whose child region has room
    always_comb begin
        present = 3'b000;
        for (int k = 0; k < SIZE; k++) begin
            for (int l = 1; l < 4; l++) begin
                if (valid[k] && level[k] == 2'(l)) begin
                    present[l] = 1'b1;
                end
            end
        end
    end

    assign eligible      = present & region_open[3:1];
    assign deepest_level = eligible[3] ? 2'd3 : eligible[2] ? 2'd2 : 2'd1;
    assign list_offer    = |eligible;

    always_comb begin
        best_match = '0;
        list_child  = '0;
        for (int k = SIZE - 1; k >= 0; k--) begin
            if (valid[k] && level[k] == deepest_level) begin
                best_match = '0;
                best_match[k] = 1'b1;
            end
        end
        for (int k = 0; k < SIZE; k++) begin
            if (best_match[k]) begin
                list_child = list_child | child[k];
            end
        end
    end

    // Offer an arrival at once while the list is empty
    assign pair_valid_a    = held_valid != 2'b00 ? held_valid[0] : arrival_valid[0];
    assign pair_valid_b    = held_valid != 2'b00 ? held_valid[1] : arrival_valid[1];
    assign pair_score_a    = held_valid != 2'b00 ? held_score[0] : arrival_score[0];
    assign pair_score_b    = held_valid != 2'b00 ? held_score[1] : arrival_score[1];
    assign pair_child_a    = held_valid != 2'b00 ? held_child[0] : arrival_child[0];
    assign pair_child_b    = held_valid != 2'b00 ? held_child[1] : arrival_child[1];
    assign pair_level_a    = held_valid != 2'b00 ? held_level[0] : arrival_level[0];
    assign pair_level_b    = held_valid != 2'b00 ? held_level[1] : arrival_level[1];
    assign pair_eligible_a = pair_valid_a && region_open[pair_level_a];
    assign pair_eligible_b = pair_valid_b && region_open[pair_level_b];
    assign pair_pick_b     = pair_eligible_b && (!pair_eligible_a || pair_level_b > pair_level_a || (pair_level_b == pair_level_a && pair_score_b > pair_score_a));
    assign pair_offer      = pair_eligible_a || pair_eligible_b;
    assign pair_child      = pair_pick_b ? pair_child_b : pair_child_a;
    assign pair_level      = pair_pick_b ? pair_level_b : pair_level_a;

    // Register the offer, and leave a gap after each take so that a taken survivor is never offered again
    always_ff @(posedge clk) begin
        if (reset || take_offer) begin
            offer_valid <= 1'b0;
        end else if (valid != '0) begin
            offer_valid <= list_offer;
        end else begin
            offer_valid <= pair_offer;
        end
    end

    always_ff @(posedge clk) begin
        if (valid != '0) begin
            offer_child <= list_child;
            offer_level <= deepest_level;
        end else begin
            offer_child <= pair_child;
            offer_level <= pair_level;
        end
    end

    // Leave room for the survivors that the hypotheses in the lanes can still become
    assign room = 6'(SIZE + EARLY_DEPTH) - 6'(count) - 6'(held_valid[0]) - 6'(held_valid[1]) - 6'(fill);
    assign idle   = count == 5'd0 && held_valid == 2'b00 && fill == '0;

    // Check the early queue bound
    always_ff @(posedge clk) begin
        assert (reset !== 1'b0 || 32'(fill) <= EARLY_DEPTH);
        assert (reset !== 1'b0 || fill >= FILL_BITS'(staged));
        assert (reset !== 1'b0 || !merged_valid[SIZE+1] || merged_valid[SIZE]);
    end

endmodule
