// Energy unit

module energy_unit #(
    parameter int LANES = 10
) (
    input  logic                     clk,
    input  logic                     reset,
    input  logic                     sample_last,
    input  logic [LANES-1:0]         lane_holds,
    input  logic [LANES-1:0]         lane_ready,
    input  logic [LANES-1:0]         lane_credited,
    input  logic signed [15:0]       lane_sample_i [0:LANES-1],
    input  logic signed [15:0]       lane_sample_q [0:LANES-1],
    input  logic [31:0]              lane_statistic [0:LANES-1],
    input  logic [7:0]               lane_snapshots [0:LANES-1],
    input  logic [8:0]               lane_beam [0:LANES-1],
    input  logic [1:0]               lane_level [0:LANES-1],
    input  logic [31:0]              accept_threshold [0:3],
    input  logic [31:0]              reject_threshold [0:3],
    input  logic [23:0]              bias [0:3],
    input  logic [4:0]               shift [0:3],
    input  logic [7:0]               max_snapshots [0:3],
    output logic [1:0]               decision_final,
    output logic [1:0]               decision_kind [0:1],
    output logic [$clog2(LANES)-1:0] decision_lane [0:1],
    output logic [8:0]               decision_beam [0:1],
    output logic [1:0]               decision_level [0:1],
    output logic [31:0]              decision_statistic [0:1],
    output logic [7:0]               decision_snapshots [0:1],
    output logic [LANES-1:0]         decision_strobe,
    output logic [31:0]              update_count,
    output logic [31:0]              occupancy_count
);

    localparam int ROUNDS      = (LANES + 1) / 2;
    localparam int INDEX_BITS  = $clog2(LANES);

    localparam logic [1:0] ACCEPT     = 2'b01;
    localparam logic [1:0] REJECT     = 2'b10;
    localparam logic [1:0] TRUNCATION = 2'b11;
    localparam logic [1:0] CONTINUE   = 2'b00;

    // Round of lane pairs after each complete snapshot
    logic                  last_seen;
    logic [ROUNDS-1:0]     turn;

    // Stage 1, selected lane
    logic [1:0]            stage1_update;
    logic [1:0]            stage1_occupied;
    logic [INDEX_BITS-1:0] stage1_lane [0:1];
    logic [14:0]           stage1_magnitude_i [0:1];
    logic [14:0]           stage1_magnitude_q [0:1];
    logic [31:0]           stage1_statistic [0:1];
    logic [7:0]            stage1_snapshots [0:1];
    logic [8:0]            stage1_beam [0:1];
    logic [1:0]            stage1_level [0:1];

    // Stage 2, partial squares
    logic [1:0]            stage2_update;
    logic [INDEX_BITS-1:0] stage2_lane [0:1];
    logic [15:0]           stage2_high_i [0:1];
    logic [15:0]           stage2_high_q [0:1];
    logic [14:0]           stage2_cross_i [0:1];
    logic [14:0]           stage2_cross_q [0:1];
    logic [13:0]           stage2_low_i [0:1];
    logic [13:0]           stage2_low_q [0:1];
    logic [31:0]           stage2_statistic [0:1];
    logic [1:0]            stage2_truncate;
    logic [7:0]            stage2_snapshots [0:1];
    logic [4:0]            stage2_shift [0:1];
    logic [8:0]            stage2_beam [0:1];
    logic [1:0]            stage2_level [0:1];

    // Stage 3, energy and threshold distances
    logic [1:0]            stage3_update;
    logic [INDEX_BITS-1:0] stage3_lane [0:1];
    logic [29:0]           stage3_energy [0:1];
    logic signed [32:0]    stage3_base [0:1];
    logic signed [33:0]    stage3_accept_gap [0:1];
    logic signed [33:0]    stage3_reject_gap [0:1];
    logic [1:0]            stage3_accept_always;
    logic [1:0]            stage3_reject_always;
    logic [1:0]            stage3_truncate;
    logic [7:0]            stage3_snapshots [0:1];
    logic [4:0]            stage3_shift [0:1];
    logic [8:0]            stage3_beam [0:1];
    logic [1:0]            stage3_level [0:1];

    // Start a round two edges after the broadcast of the last sample
    always_ff @(posedge clk) begin
        if (reset) begin
            last_seen <= 1'b0;
            turn      <= '0;
        end else begin
            last_seen <= sample_last;
            turn      <= {turn[ROUNDS-2:0], last_seen};
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_pipeline

        logic                  pick_ready;
        logic                  pick_holds;
        logic [INDEX_BITS-1:0] pick_lane;
        logic signed [15:0]    pick_i;
        logic signed [15:0]    pick_q;
        logic [31:0]           pick_statistic;
        logic [7:0]            pick_snapshots;
        logic [8:0]            pick_beam;
        logic [1:0]            pick_level;
        logic [14:0]           absolute_i;
        logic [14:0]           absolute_q;

        logic [7:0]            high_i;
        logic [7:0]            high_q;
        logic [6:0]            low_i;
        logic [6:0]            low_q;
        logic [7:0]            limit;
        logic [7:0]            next_snapshots;

        logic [29:0]           energy;
        logic [31:0]           accept_level;
        logic [31:0]           reject_level;
        logic [23:0]           bias_level;

        logic [29:0]           scaled;
        logic signed [34:0]    scaled_signed;
        logic signed [34:0]    sum;
        logic                  accepted;
        logic                  rejected;
        logic [31:0]           saturated;
        logic [1:0]            kind;

        // Select lane 2c + p in turn c
        always_comb begin
            pick_ready     = 1'b0;
            pick_holds     = 1'b0;
            pick_lane      = '0;
            pick_i         = '0;
            pick_q         = '0;
            pick_statistic = '0;
            pick_snapshots = '0;
            pick_beam      = '0;
            pick_level     = '0;
            for (int c = 0; c < ROUNDS; c++) begin
                if (2 * c + p < LANES && turn[c]) begin
                    pick_ready     = pick_ready | (lane_ready[2 * c + p] & lane_credited[2 * c + p]);
                    pick_holds     = pick_holds | (lane_holds[2 * c + p] & lane_credited[2 * c + p]);
                    pick_lane      = pick_lane | INDEX_BITS'(2 * c + p);
                    pick_i         = pick_i | lane_sample_i[2 * c + p];
                    pick_q         = pick_q | lane_sample_q[2 * c + p];
                    pick_statistic = pick_statistic | lane_statistic[2 * c + p];
                    pick_snapshots = pick_snapshots | lane_snapshots[2 * c + p];
                    pick_beam      = pick_beam | lane_beam[2 * c + p];
                    pick_level     = pick_level | lane_level[2 * c + p];
                end
            end
        end

        // Take the magnitude, since only the square is needed
        assign absolute_i = pick_i[15] ? 15'(-pick_i) : pick_i[14:0];
        assign absolute_q = pick_q[15] ? 15'(-pick_q) : pick_q[14:0];

        always_ff @(posedge clk) begin
            if (reset) begin
                stage1_update[p]   <= 1'b0;
                stage1_occupied[p] <= 1'b0;
            end else begin
                stage1_update[p]   <= pick_ready;
                stage1_occupied[p] <= pick_holds;
            end
        end

        always_ff @(posedge clk) begin
            stage1_lane[p]        <= pick_lane;
            stage1_magnitude_i[p] <= absolute_i;
            stage1_magnitude_q[p] <= absolute_q;
            stage1_statistic[p]   <= pick_statistic;
            stage1_snapshots[p]   <= pick_snapshots;
            stage1_beam[p]        <= pick_beam;
            stage1_level[p]       <= pick_level;
        end

        // Split each magnitude so that the square fits two stages
        assign high_i = stage1_magnitude_i[p][14:7];
        assign high_q = stage1_magnitude_q[p][14:7];
        assign low_i  = stage1_magnitude_i[p][6:0];
        assign low_q  = stage1_magnitude_q[p][6:0];

        // Count the snapshot
        assign limit          = max_snapshots[stage1_level[p]] == 8'd0 ? 8'd1 : max_snapshots[stage1_level[p]];
        assign next_snapshots = stage1_snapshots[p] + 8'd1;

        always_ff @(posedge clk) begin
            if (reset) begin
                stage2_update[p] <= 1'b0;
            end else begin
                stage2_update[p] <= stage1_update[p];
            end
        end

        always_ff @(posedge clk) begin
            stage2_lane[p]          <= stage1_lane[p];
            stage2_high_i[p]        <= high_i * high_i;
            stage2_high_q[p]        <= high_q * high_q;
            stage2_cross_i[p]       <= high_i * low_i;
            stage2_cross_q[p]       <= high_q * low_q;
            stage2_low_i[p]         <= low_i * low_i;
            stage2_low_q[p]         <= low_q * low_q;
            stage2_statistic[p]     <= stage1_statistic[p];
            stage2_truncate[p]      <= next_snapshots >= limit;
            stage2_snapshots[p]     <= next_snapshots;
            stage2_shift[p]         <= shift[stage1_level[p]];
            stage2_beam[p]          <= stage1_beam[p];
            stage2_level[p]         <= stage1_level[p];
        end

        // Look up the settings of the level
        assign accept_level = accept_threshold[stage2_level[p]];
        assign reject_level = reject_threshold[stage2_level[p]];
        assign bias_level   = bias[stage2_level[p]];

        // Add the partial squares
        assign energy = ((30'(stage2_high_i[p]) + 30'(stage2_high_q[p])) << 14)
                      + ((30'(stage2_cross_i[p]) + 30'(stage2_cross_q[p])) << 8)
                      + 30'(stage2_low_i[p]) + 30'(stage2_low_q[p]);

        always_ff @(posedge clk) begin
            if (reset) begin
                stage3_update[p] <= 1'b0;
            end else begin
                stage3_update[p] <= stage2_update[p];
            end
        end

        // Take the distances from S - BIAS to the thresholds, so that the last stage only adds and compares
        always_ff @(posedge clk) begin
            stage3_lane[p]          <= stage2_lane[p];
            stage3_energy[p]        <= energy;
            stage3_base[p]          <= 33'(signed'(stage2_statistic[p])) - 33'(bias_level);
            stage3_accept_gap[p]    <= 34'(signed'(accept_level)) - 34'(signed'(stage2_statistic[p])) + 34'(bias_level);
            stage3_reject_gap[p]    <= 34'(signed'(reject_level)) - 34'(signed'(stage2_statistic[p])) + 34'(bias_level);
            stage3_accept_always[p] <= accept_level == 32'h8000_0000;
            stage3_reject_always[p] <= reject_level == 32'h7FFF_FFFF;
            stage3_truncate[p]      <= stage2_truncate[p];
            stage3_snapshots[p]     <= stage2_snapshots[p];
            stage3_shift[p]         <= stage2_shift[p];
            stage3_beam[p]          <= stage2_beam[p];
            stage3_level[p]         <= stage2_level[p];
        end

        // Update the statistic and compare it before saturation, which keeps the order of the tests
        assign scaled        = stage3_energy[p] >> stage3_shift[p];
        assign scaled_signed = signed'(35'(scaled));
        assign sum           = 35'(stage3_base[p]) + scaled_signed;
        assign accepted      = scaled_signed >= 35'(stage3_accept_gap[p]) || stage3_accept_always[p];
        assign rejected      = scaled_signed <= 35'(stage3_reject_gap[p]) || stage3_reject_always[p];

        always_comb begin
            if (sum > 35'sh0_7FFF_FFFF) begin
                saturated = 32'h7FFF_FFFF;
            end else if (sum < -35'sh0_8000_0000) begin
                saturated = 32'h8000_0000;
            end else begin
                saturated = sum[31:0];
            end
        end

        // Decide in order of precedence
        always_comb begin
            if (accepted) begin
                kind = ACCEPT;
            end else if (rejected) begin
                kind = REJECT;
            end else if (stage3_truncate[p]) begin
                kind = TRUNCATION;
            end else begin
                kind = CONTINUE;
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                decision_final[p] <= 1'b0;
            end else begin
                decision_final[p] <= stage3_update[p] && kind != CONTINUE;
            end
        end

        always_ff @(posedge clk) begin
            decision_kind[p]      <= kind;
            decision_lane[p]      <= stage3_lane[p];
            decision_beam[p]      <= stage3_beam[p];
            decision_level[p]     <= stage3_level[p];
            decision_statistic[p] <= saturated;
            decision_snapshots[p] <= stage3_snapshots[p];
        end

    end

    // Strobe the lane of each decision
    always_ff @(posedge clk) begin
        if (reset) begin
            decision_strobe <= '0;
        end else begin
            for (int j = 0; j < LANES; j++) begin
                decision_strobe[j] <= stage3_update[j % 2] && stage3_lane[j % 2] == INDEX_BITS'(j);
            end
        end
    end

    // Count updates and occupied lanes
    always_ff @(posedge clk) begin
        if (reset) begin
            update_count    <= 32'd0;
            occupancy_count <= 32'd0;
        end else begin
            update_count    <= update_count + 32'(stage1_update[0]) + 32'(stage1_update[1]);
            occupancy_count <= occupancy_count + 32'(stage1_occupied[0]) + 32'(stage1_occupied[1]);
        end
    end

endmodule
