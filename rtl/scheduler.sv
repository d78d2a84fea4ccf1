// Scheduler

module scheduler #(
    parameter int LANES  = 10,
    parameter int ROUNDS = (LANES + 1) / 2
) (
    input  logic                     clk,
    input  logic                     reset,
    input  logic                     scan_en,
    input  logic [2:0]               roots,
    input  logic [1:0]               deepest,
    input  logic                     search_start,
    input  logic [15:0]              search_number,
    output logic                     search_busy,
    input  logic [1:0]               decision_final,
    input  logic [1:0]               decision_kind [0:1],
    input  logic [$clog2(LANES)-1:0] decision_lane [0:1],
    input  logic [8:0]               decision_beam [0:1],
    input  logic [1:0]               decision_level [0:1],
    input  logic [31:0]              decision_statistic [0:1],
    input  logic [7:0]               decision_snapshots [0:1],
    output logic                     push0_valid,
    output logic [31:0]              push0_data,
    output logic                     push1_valid,
    output logic [31:0]              push1_data,
    input  logic                     pop,
    output logic                     record0_valid,
    output logic [8:0]               record0_beam,
    output logic [31:0]              record0_statistic,
    output logic [1:0]               record0_decision,
    output logic [7:0]               record0_snapshots,
    output logic                     record1_valid,
    output logic [8:0]               record1_beam,
    output logic [31:0]              record1_statistic,
    output logic [1:0]               record1_decision,
    output logic [7:0]               record1_snapshots,
    output logic [LANES-1:0]         lane_credited,
    output logic [1:0]               fetch_valid,
    output logic [8:0]               fetch_beam [0:1],
    output logic [1:0]               fetch_level [0:1],
    output logic [ROUNDS-1:0]        fetch_pair [0:1],
    output logic [31:0]              accept_count,
    output logic [31:0]              decision_count,
    output logic [31:0]              early_count
);

    localparam int          INDEX_BITS  = $clog2(LANES);
    localparam int          CREDITS     = 24;
    localparam int          CANDIDATES  = 3 * LANES;
    localparam int          SKID        = 10;
    localparam logic [1:0]  ACCEPT      = 2'b01;

    // Decisions
    logic [1:0]             accepted;
    logic [1:0]             returned;
    logic [1:0]             survivor;
    logic [1:0]             final_count;
    logic [31:0]            command [0:1];
    logic [8:0]             first_child [0:1];
    logic [1:0]             child_level [0:1];
    logic [LANES-1:0]       decided;
    logic [1:0]             lane_now [0:LANES-1];

    // Search
    logic                   busy;
    logic                   start_pending;
    logic [9:0]             live;
    logic                   end_reserved;
    logic                   finish;
    logic                   ending;
    logic [9:0]             accepted_in_search;
    logic [31:0]            end_word;

    // Ranker
    logic                   early_valid;
    logic [8:0]             early_child;
    logic [1:0]             early_level;
    logic                   offer_valid;
    logic [8:0]             offer_child;
    logic [1:0]             offer_level;
    logic [1:0]             early_events;
    logic [1:0]             early_counted;
    logic [5:0]             room;
    logic                   ranker_idle;

    // Expander
    logic                   take_root;
    logic                   take_early;
    logic                   take_offer;
    logic                   emit_valid;
    logic                   emit_done;
    logic                   write_ready;
    logic                   wants_early;
    logic                   wants_offer;
    logic [8:0]             emit_child;
    logic [1:0]             emit_level;
    logic [2:0]             emit_count;
    logic [8:0]             queue_first;
    logic [2:0]             queue_count;

    // Queue regions
    logic [3:0]             region_empty;
    logic [3:0]             region_single;
    logic [3:0]             region_open;
    logic [3:0]             head_valid;
    logic [8:0]             head_beam [0:3];
    logic [3:0]             second_valid;
    logic [8:0]             second_beam [0:3];
    logic [1:0]             pop_count [0:3];
    logic [1:0]             queue_select_n;
    logic [1:0]             queue_write_n;
    logic [7:0]             queue_address [0:1];
    logic [11:0]            queue_wdata [0:1];
    logic [31:0]            queue_rdata [0:1];
    logic [11:0]            queue_entry [0:1];

    // Dispatch, the first and second hypotheses in order
    logic                   bypass;
    logic [1:0]             bypassed;
    logic [1:0]             deepest_region;
    logic [1:0]             next_region;
    logic                   next_present;
    logic                   queued;
    logic                   second_same;
    logic                   second_next;
    logic [1:0]             offered;
    logic [8:0]             offer_beam [0:1];
    logic [1:0]             offer_region [0:1];
    logic [1:0]             offer_class;
    logic [1:0]             above;
    logic [1:0]             go;
    logic [6:0]             held_above;

    // Skid registers, hypotheses in search order waiting for a lane of their class
    logic [8:0]             skid_beam [0:1][0:SKID-1];
    logic [1:0]             skid_level [0:1][0:SKID-1];
    logic [3:0]             skid_count [0:1];
    logic [1:0]             skid_open;
    logic [1:0]             arrive;
    logic [8:0]             arrive_beam [0:1];
    logic [1:0]             arrive_level [0:1];
    logic [1:0]             send;
    logic [1:0]             send_ready;
    logic                   second_taken;
    logic                   reserve_even;
    logic [1:0]             activate;

    // Lane classes, lane 2i + c in class c at place i
    logic [LANES-1:0]       empty_lanes;
    logic [LANES-1:0]       shadow_lanes;
    logic [LANES-1:0]       prefetch_lanes;
    logic [ROUNDS-1:0]      class_target [0:1];
    logic [1:0]             class_open;
    logic [1:0]             class_empty;

    // Lanes and credits
    logic [1:0]             lane_count [0:LANES-1];
    logic [LANES-1:0]       waiting;
    logic [LANES-1:0]       grant_first;
    logic [LANES-1:0]       grant_second;
    logic [LANES-1:0]       grant;
    logic [5:0]             candidates;
    logic [1:0]             final_candidates;
    logic [4:0]             free;
    logic                   reserve_end;
    logic [4:0]             available;
    logic                   activation_allowed;
    logic                   grant_one;
    logic                   grant_two;
    logic [1:0]             grant_count;
    logic [5:0]             free_next;

    // Classify the two decisions of this edge
    for (genvar p = 0; p < 2; p++) begin : g_decision
        assign accepted[p]    = decision_final[p] && decision_kind[p] == ACCEPT;
        assign returned[p]    = decision_final[p] && decision_kind[p] != ACCEPT;
        assign survivor[p]    = accepted[p] && decision_level[p] < deepest;
        assign command[p]     = {2'b01, decision_level[p], 3'b000, decision_beam[p], decision_snapshots[p], search_number[7:0]};
        assign first_child[p] = 9'({decision_beam[p], 2'b00} + 11'(roots));
        assign child_level[p] = decision_level[p] + 2'd1;
    end

    assign final_count      = 2'(decision_final[0]) + 2'(decision_final[1]);
    assign final_candidates = 2'(decision_final[0] && decision_level[0] < deepest) + 2'(decision_final[1] && decision_level[1] < deepest);

    for (genvar j = 0; j < LANES; j++) begin : g_decided
        assign decided[j] = (decision_final[j % 2] && decision_lane[j % 2] == INDEX_BITS'(j));
    end

    // Queue the commands, the lower lane first, and the end word last
    assign accepted_in_search = accept_count[31:10] != 22'd0 ? 10'h3FF : accept_count[9:0];
    assign end_word           = {2'b10, 4'b0000, accepted_in_search, search_number};

    always_ff @(posedge clk) begin
        if (reset) begin
            push0_valid <= 1'b0;
            push1_valid <= 1'b0;
        end else begin
            push0_valid <= accepted != 2'b00 || finish;
            push1_valid <= accepted == 2'b11;
        end
    end

    always_ff @(posedge clk) begin
        if (accepted[0]) begin
            push0_data <= command[0];
        end else if (accepted[1]) begin
            push0_data <= command[1];
        end else begin
            push0_data <= end_word;
        end
        push1_data <= command[1];
    end

    // Send each pipeline's final decision to the statistics macro of its beam parity
    always_ff @(posedge clk) begin
        if (reset) begin
            record0_valid <= 1'b0;
            record1_valid <= 1'b0;
        end else begin
            record0_valid <= decision_final[0];
            record1_valid <= decision_final[1];
        end
    end

    always_ff @(posedge clk) begin
        record0_beam      <= decision_beam[0];
        record0_statistic <= decision_statistic[0];
        record0_decision  <= decision_kind[0];
        record0_snapshots <= decision_snapshots[0];
        record1_beam      <= decision_beam[1];
        record1_statistic <= decision_statistic[1];
        record1_decision  <= decision_kind[1];
        record1_snapshots <= decision_snapshots[1];
    end

    // Count the search, the early expansions one edge late to keep the ranker's path short
    always_ff @(posedge clk) begin
        if (reset || search_start) begin
            accept_count   <= 32'd0;
            decision_count <= 32'd0;
            early_count    <= 32'd0;
            early_counted  <= 2'd0;
        end else begin
            accept_count   <= accept_count + 32'(accepted[0]) + 32'(accepted[1]);
            decision_count <= decision_count + 32'(final_count);
            early_count    <= early_count + 32'(early_counted);
            early_counted  <= early_events;
        end
    end

    // Rank the accepted survivors
    survivor_ranker #(
        .EARLY_DEPTH (CANDIDATES + 4)
    ) u_ranker (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .arrival_valid (survivor),
        .arrival_score (decision_statistic),
        .arrival_child (first_child),
        .arrival_level (child_level),
        .region_open   (region_open),
        .take_early    (take_early),
        .take_offer    (take_offer),
        .early_valid   (early_valid),
        .early_child   (early_child),
        .early_level   (early_level),
        .offer_valid   (offer_valid),
        .offer_child   (offer_child),
        .offer_level   (offer_level),
        .early_events  (early_events),
        .room          (room),
        .idle          (ranker_idle)
    );

    // Expand the roots at the start, then early expansions, then released survivors, a whole family a cycle
    assign wants_early = !start_pending && early_valid;
    assign wants_offer = !start_pending && !early_valid && offer_valid && region_open[offer_level];
    assign emit_valid  = start_pending || wants_early || wants_offer;
    assign emit_child  = start_pending ? 9'd0 : wants_early ? early_child : offer_child;
    assign emit_level  = start_pending ? 2'd0 : wants_early ? early_level : offer_level;
    assign emit_count  = start_pending ? roots : 3'd4;

    // Write the family when its region could take it, else hold the expander for a cycle
    assign emit_done  = emit_valid && write_ready;
    assign take_root  = start_pending && emit_done;
    assign take_early = wants_early && emit_done;
    assign take_offer = wants_offer && emit_done;

    // Queue the family, less the children that bypass the regions
    assign bypassed    = bypass ? go : 2'b00;
    assign queue_first = emit_child + 9'(bypassed[0]) + 9'(bypassed[1]);
    assign queue_count = emit_count - 3'(bypassed[0]) - 3'(bypassed[1]);

    // Hold the queue regions
    queue_regions #(
        .LIMIT (4 * (CANDIDATES + 2) + 7)
    ) u_regions (
        .clk          (clk),
        .reset        (reset),
        .write_valid  (emit_valid),
        .write_level  (emit_level),
        .write_first  (queue_first),
        .write_count  (queue_count),
        .write_ready  (write_ready),
        .pop          (pop_count),
        .region_empty (region_empty),
        .region_single (region_single),
        .region_open  (region_open),
        .head_valid   (head_valid),
        .head_beam    (head_beam),
        .second_valid (second_valid),
        .second_beam  (second_beam),
        .select_n     (queue_select_n),
        .write_n      (queue_write_n),
        .address      (queue_address),
        .wdata        (queue_wdata),
        .rdata        (queue_entry)
    );

    sram_256x32 u_queue0 (
        .clk      (clk),
        .select_n (queue_select_n[0]),
        .write_n  (queue_write_n[0]),
        .mask     (4'hF),
        .address  (queue_address[0]),
        .wdata    ({20'd0, queue_wdata[0]}),
        .rdata    (queue_rdata[0])
    );

    sram_256x32 u_queue1 (
        .clk      (clk),
        .select_n (queue_select_n[1]),
        .write_n  (queue_write_n[1]),
        .mask     (4'hF),
        .address  (queue_address[1]),
        .wdata    ({20'd0, queue_wdata[1]}),
        .rdata    (queue_rdata[1])
    );

    assign queue_entry[0] = queue_rdata[0][11:0];
    assign queue_entry[1] = queue_rdata[1][11:0];

    // Dispatch the deepest waiting hypotheses, straight from the expander when its region and every deeper one are empty
    // The bypass also waits for write_ready, which an empty region always gives, so that no child leaves before its family is taken.
    assign bypass         = emit_valid && write_ready && !start_pending && region_empty[emit_level] && (~region_empty >> (3'(emit_level) + 3'd1)) == 4'd0;
    assign deepest_region = !region_empty[3] ? 2'd3 : !region_empty[2] ? 2'd2 : !region_empty[1] ? 2'd1 : 2'd0;
    assign queued         = !bypass && region_empty != 4'hF && head_valid[deepest_region];

    // Find the next non-empty region above the deepest one
    always_comb begin
        next_region  = 2'd0;
        next_present = 1'b0;
        for (int r = 0; r < 3; r++) begin
            if (2'(r) < deepest_region && !region_empty[r]) begin
                next_region  = 2'(r);
                next_present = 1'b1;
            end
        end
    end

    // Take the second hypothesis from the deepest region, or from the next one when the deepest holds one
    // A family written in this cycle comes before the next region when it is deeper, so it keeps the next region waiting.
    assign second_same = !region_single[deepest_region] && second_valid[deepest_region];
    assign second_next = region_single[deepest_region] && next_present && head_valid[next_region] && !(emit_done && emit_level > next_region);

    assign offered[0]      = bypass || queued;
    assign offer_beam[0]   = bypass ? emit_child : head_beam[deepest_region];
    assign offer_region[0] = bypass ? emit_level : deepest_region;
    assign offered[1]      = bypass ? emit_count > 3'd1 : queued && (second_same || second_next);
    assign offer_beam[1]   = bypass ? emit_child + 9'd1 : second_same ? second_beam[deepest_region] : head_beam[next_region];
    assign offer_region[1] = bypass ? emit_level : second_same ? deepest_region : next_region;

    // Choose the lowest lane of each class with the fewest hypotheses, at most two, counting loads in flight and this edge's decisions as gone
    for (genvar j = 0; j < LANES; j++) begin : g_lane_state
        assign lane_now[j]       = lane_count[j] - 2'(decided[j]);
        assign empty_lanes[j]    = lane_now[j] == 2'd0;
        assign shadow_lanes[j]   = lane_now[j] == 2'd1;
        assign prefetch_lanes[j] = lane_now[j] == 2'd2;
        assign waiting[j]        = lane_count[j] != 2'd0 && !lane_credited[j];
    end

    for (genvar c = 0; c < 2; c++) begin : g_class

        logic [ROUNDS-1:0] empty_places;
        logic [ROUNDS-1:0] shadow_places;
        logic [ROUNDS-1:0] prefetch_places;

        for (genvar i = 0; i < ROUNDS; i++) begin : g_place
            assign empty_places[i]    = 2 * i + c < LANES && empty_lanes[(2 * i + c) % LANES];
            assign shadow_places[i]   = 2 * i + c < LANES && shadow_lanes[(2 * i + c) % LANES];
            assign prefetch_places[i] = 2 * i + c < LANES && prefetch_lanes[(2 * i + c) % LANES];
        end

        assign class_empty[c]  = empty_places != '0;
        assign class_open[c]   = empty_places != '0 || shadow_places != '0 || prefetch_places != '0;
        assign class_target[c] = class_empty[c] ? empty_places & (~empty_places + ROUNDS'(1))
                               : shadow_places != '0 ? shadow_places & (~shadow_places + ROUNDS'(1))
                               : prefetch_places & (~prefetch_places + ROUNDS'(1));

    end

    // Activate waiting hypotheses, two at most, once the end word has its entry
    assign reserve_end        = busy && !ending && !end_reserved && free != 5'd0;
    assign available          = free - 5'(reserve_end);
    assign activation_allowed = end_reserved || reserve_end;
    assign grant_first        = waiting & (~waiting + LANES'(1));
    assign grant_second       = (waiting & ~grant_first) & (~(waiting & ~grant_first) + LANES'(1));
    assign grant_one          = activation_allowed && available != 5'd0 && grant_first != '0;
    assign grant_two          = activation_allowed && available >= 5'd2 && grant_second != '0;
    assign grant              = (grant_one ? grant_first : '0) | (grant_two ? grant_second : '0);
    assign grant_count        = 2'(grant_one) + 2'(grant_two);

    // Take the first hypothesis, and the second behind it when it is of the other class
    // A hypothesis leaves the queue when a lane of its class can take a load, or as the first when the second
    // leaves, and then waits in its class's skid registers. A class whose lanes are full so never holds back
    // the other, and the queue is still read only as the lanes need it. The cap and the ranker's room count a
    // hypothesis from the moment it leaves the queue.
    for (genvar k = 0; k < 2; k++) begin : g_offer
        assign offer_class[k] = offer_beam[k][0];
        assign above[k]       = offer_region[k] < deepest;
    end

    assign held_above   = 7'(candidates) + 7'(above[0]);
    assign second_taken = offered[1] && offer_class[1] != offer_class[0] && send_ready[offer_class[1]] && skid_open[offer_class[1]]
                       && (!above[1] || (held_above < 7'(room) && held_above < 7'(CANDIDATES)));

    assign go[0] = busy && offered[0] && skid_open[offer_class[0]] && (send_ready[offer_class[0]] || second_taken)
                && (!above[0] || (candidates < room && candidates < 6'(CANDIDATES)));
    assign go[1] = go[0] && second_taken;

    // Pop what the queue gave
    for (genvar r = 0; r < 4; r++) begin : g_pop
        assign pop_count[r] = 2'(queued && go[0] && deepest_region == 2'(r))
                            + 2'(queued && go[1] && offer_region[1] == 2'(r));
    end

    // Hand each hypothesis to its class, whose lanes take them in search order
    for (genvar c = 0; c < 2; c++) begin : g_arrive
        assign arrive[c]       = (go[0] && offer_class[0] == 1'(c)) || (go[1] && offer_class[1] == 1'(c));
        assign arrive_beam[c]  = offer_class[0] == 1'(c) ? offer_beam[0] : offer_beam[1];
        assign arrive_level[c] = offer_class[0] == 1'(c) ? offer_region[0] : offer_region[1];
        assign skid_open[c]    = skid_count[c] != 4'(SKID);
    end

    // Send the oldest hypothesis of each class to a lane, the even class first to a free command entry
    // The odd class leaves an entry for the even one whenever the even class has a hypothesis at hand for an
    // empty lane, whether or not it is sent, because the sends decide what leaves the queue.
    assign reserve_even = class_empty[0] && (skid_count[0] != 4'd0 || (offered[0] && !offer_class[0]) || (offered[1] && !offer_class[1]));

    assign send_ready[0] = class_open[0] && (!class_empty[0] || (activation_allowed && 7'(available) > 7'(grant_count)));
    assign send_ready[1] = class_open[1] && (!class_empty[1] || (activation_allowed && 7'(available) > 7'(grant_count) + 7'(reserve_even)));

    for (genvar c = 0; c < 2; c++) begin : g_stream

        assign send[c]        = send_ready[c] && (skid_count[c] != 4'd0 || arrive[c]);
        assign activate[c]    = send[c] && class_empty[c];
        assign fetch_valid[c] = send[c];
        assign fetch_beam[c]  = skid_count[c] != 4'd0 ? skid_beam[c][0] : arrive_beam[c];
        assign fetch_level[c] = skid_count[c] != 4'd0 ? skid_level[c][0] : arrive_level[c];
        assign fetch_pair[c]  = class_target[c];

        always_ff @(posedge clk) begin
            if (reset) begin
                skid_count[c] <= 4'd0;
            end else begin
                skid_count[c] <= skid_count[c] + 4'(arrive[c]) - 4'(send[c]);
            end
        end

        always_ff @(posedge clk) begin
            for (int e = 0; e < SKID; e++) begin
                if (arrive[c] && 4'(e) == skid_count[c] - 4'(send[c])) begin
                    skid_beam[c][e]  <= arrive_beam[c];
                    skid_level[c][e] <= arrive_level[c];
                end else if (send[c] && e + 1 < SKID) begin
                    skid_beam[c][e]  <= skid_beam[c][(e + 1) % SKID];
                    skid_level[c][e] <= skid_level[c][(e + 1) % SKID];
                end
            end
        end

    end

    // Keep the hypotheses and credit of every lane
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int j = 0; j < LANES; j++) begin
                lane_count[j] <= 2'd0;
            end
            lane_credited <= '0;
            candidates    <= 6'd0;
        end else begin
            for (int j = 0; j < LANES; j++) begin
                lane_count[j] <= lane_count[j] + 2'(fetch_valid[j % 2] && fetch_pair[j % 2][j / 2]) - 2'(decided[j]);
                if (grant[j] || (activate[j % 2] && fetch_pair[j % 2][j / 2])) begin
                    lane_credited[j] <= 1'b1;
                end else if (decided[j]) begin
                    lane_credited[j] <= 1'b0;
                end
            end
            candidates <= candidates + 6'(go[0] && above[0]) + 6'(go[1] && above[1]) - 6'(final_candidates);
        end
    end

    // Count the free command queue entries
    assign free_next = 6'(free) - 6'(reserve_end) - 6'(grant_count) - 6'(activate[0]) - 6'(activate[1]) + 6'(returned[0]) + 6'(returned[1]) + 6'(pop);

    always_ff @(posedge clk) begin
        if (reset) begin
            free <= 5'(CREDITS);
        end else begin
            free <= free_next[4:0];
        end
    end

    // Run the search until nothing is left to decide or expand, and stay busy until the end word is in the queue
    // A record in a statistics write register is written at the next edge, before any read that follows it, so only records still on their way from here hold the end.
    assign finish = busy && !ending && !start_pending && live == 10'd0 && ranker_idle && end_reserved && !record0_valid && !record1_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            busy          <= 1'b0;
            ending        <= 1'b0;
            start_pending <= 1'b0;
            end_reserved  <= 1'b0;
            live          <= 10'd0;
        end else begin
            start_pending <= search_start || (start_pending && !take_root);
            ending        <= finish;
            if (search_start) begin
                busy <= 1'b1;
            end else if (ending) begin
                busy <= 1'b0;
            end
            if (reserve_end) begin
                end_reserved <= 1'b1;
            end else if (finish) begin
                end_reserved <= 1'b0;
            end
            if (search_start) begin
                live <= 10'(roots);
            end else begin
                live <= live + (take_early || take_offer ? 10'd4 : 10'd0) - 10'(final_count);
            end
        end
    end

    assign search_busy = busy;

    // Check the credit and lane bookkeeping
    always_ff @(posedge clk) begin
        assert (reset !== 1'b0 || free_next <= 6'(CREDITS));
        assert (reset !== 1'b0 || !free_next[5]);
        assert (reset !== 1'b0 || candidates <= 6'(CANDIDATES));
        assert (reset !== 1'b0 || search_start || live >= 10'(final_count));
        assert (reset !== 1'b0 || bypassed == 2'b00 || (emit_done && emit_count > 3'(bypassed[0]) + 3'(bypassed[1])));
        assert (reset !== 1'b0 || !take_root || roots != 3'd0);
    end

    // Check the two dispatches of a cycle
    always_ff @(posedge clk) begin
        assert (reset !== 1'b0 || !go[1] || go[0]);
        assert (reset !== 1'b0 || !go[1] || offer_class[1] != offer_class[0]);
        assert (reset !== 1'b0 || !go[1] || bypass || !second_same || offer_region[1] == offer_region[0]);
    end

    for (genvar c = 0; c < 2; c++) begin : g_dispatch_check
        always_ff @(posedge clk) begin
            assert (reset !== 1'b0 || !fetch_valid[c] || fetch_beam[c][0] == 1'(c));
            assert (reset !== 1'b0 || !fetch_valid[c] || class_target[c] != '0);
            assert (reset !== 1'b0 || skid_count[c] <= 4'(SKID));
            assert (reset !== 1'b0 || !arrive[c] || skid_open[c]);
            assert (reset !== 1'b0 || busy || (skid_count[c] == 4'd0 && !arrive[c]));
        end
    end

    for (genvar j = 0; j < LANES; j++) begin : g_lane_check
        always_ff @(posedge clk) begin
            assert (reset !== 1'b0 || !(fetch_valid[j % 2] && fetch_pair[j % 2][j / 2]) || lane_now[j] != 2'd3);
            assert (reset !== 1'b0 || !decided[j] || lane_count[j] != 2'd0);
        end
    end

endmodule
