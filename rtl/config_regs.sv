// Configuration and status registers

module config_regs #(
    parameter int LANES = 10
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        request_valid,
    input  logic        request_write,
    input  logic [13:2] request_address,
    input  logic [31:0] request_wdata,
    input  logic [3:0]  request_wstrb,
    output logic        request_done,
    output logic [1:0]  request_resp,
    output logic [31:0] request_rdata,
    input  logic        core_hold,
    output logic        core_running,
    output logic        reset,
    output logic [2:0]  roots,
    output logic [1:0]  deepest,
    output logic [31:0] accept_threshold [0:3],
    output logic [31:0] reject_threshold [0:3],
    output logic [23:0] bias [0:3],
    output logic [4:0]  shift [0:3],
    output logic [7:0]  max_snapshots [0:3],
    output logic        search_start,
    output logic [15:0] search_number,
    input  logic        search_busy,
    input  logic [31:0] snapshot_count,
    input  logic [31:0] malformed_count,
    input  logic [31:0] update_count,
    input  logic [31:0] occupancy_count,
    input  logic [31:0] accept_count,
    input  logic [31:0] decision_count,
    input  logic [31:0] early_count,
    output logic        codebook_request,
    output logic        codebook_write,
    output logic [8:0]  codebook_beam,
    output logic [1:0]  codebook_word,
    output logic [31:0] codebook_wdata,
    output logic [3:0]  codebook_wstrb,
    input  logic        codebook_rvalid,
    input  logic [31:0] codebook_rdata,
    output logic        stats_request,
    output logic [8:0]  stats_beam,
    input  logic        stats_rvalid,
    input  logic [31:0] stats_rdata
);

    localparam logic [31:0] IDENTIFIER = 32'h4253_5002;
    localparam logic [1:0]  OKAY       = 2'b00;
    localparam logic [1:0]  SLVERR     = 2'b10;
    localparam logic [1:0]  DECERR     = 2'b11;

    typedef enum logic [1:0] {
        IDLE,
        EXECUTE,
        WAIT_CODEBOOK,
        WAIT_STATS
    } state_t;

    state_t      state;
    logic        hold_stage;
    logic        running;

    // Decoded request
    logic        target_control;
    logic        target_setup;
    logic        target_level;
    logic        target_readonly;
    logic        target_stats;
    logic        target_codebook;
    logic        target_unmapped;
    logic        low_block;
    logic        level_block;

    // Execution
    logic [1:0]  level;
    logic [1:0]  level_register;
    logic [2:0]  new_roots;
    logic        roots_invalid;
    logic [31:0] new_threshold;
    logic        threshold_invalid;
    logic        refused;
    logic        write_setup;
    logic        write_level;
    logic        write_config;
    logic        spare_word;
    logic        start_search;
    logic        memory_read;
    logic [31:0] read_data;
    logic [31:0] register_data;
    logic [31:0] level_data;
    logic [1:0]  response;
    logic        config_clk;

    // Enter reset one AXI cycle after the interface closes
    always_ff @(posedge clk) begin
        hold_stage <= core_hold;
        reset      <= hold_stage;
    end

    assign core_running = !reset;

    // Decode the address a cycle ahead, while the request is held
    assign low_block   = request_address[13:8] == 6'd0;
    assign level_block = request_address[13:8] == 6'd1 && request_address[7:6] == 2'd0;

    always_ff @(posedge clk) begin
        target_control  <= low_block && request_address[7:2] == 6'd1;
        target_setup    <= low_block && request_address[7:2] == 6'd3;
        target_readonly <= low_block && request_address[7:2] <= 6'd10 && request_address[7:2] != 6'd1 && request_address[7:2] != 6'd3;
        target_level    <= level_block;
        target_stats    <= request_address[13:11] == 3'b010;
        target_codebook <= request_address[13];
        target_unmapped <= (low_block && request_address[7:2] > 6'd10) || (!low_block && !level_block && request_address[13:12] == 2'b00) || request_address[13:11] == 3'b011;
    end

    // Judge the request
    assign running        = search_start || search_busy;
    assign level          = request_address[5:4];
    assign level_register = request_address[3:2];
    assign new_roots      = request_wstrb[0] ? request_wdata[2:0] : roots;
    assign roots_invalid  = new_roots == 3'd0 || new_roots > 3'd6;
    assign spare_word     = request_address[3:2] == 2'd3;

    // Refuse a threshold that leaves the signed 19-bit range once the strobes have merged it
    assign new_threshold     = merge_bytes(level_data, request_wdata, request_wstrb);
    assign threshold_invalid = target_level && !level_register[1] && new_threshold[31:18] != {14{new_threshold[31]}};

    always_comb begin
        if (target_unmapped) begin
            response = DECERR;
        end else if (request_write && (target_readonly || target_stats)) begin
            response = SLVERR;
        end else if (running && (request_write || target_codebook) && (target_control || target_setup || target_level || target_codebook)) begin
            response = SLVERR;
        end else if (request_write && ((target_setup && roots_invalid) || threshold_invalid)) begin
            response = SLVERR;
        end else begin
            response = OKAY;
        end
    end

    assign refused      = response != OKAY;
    assign write_setup  = state == EXECUTE && request_write && target_setup && !refused;
    assign write_level  = state == EXECUTE && request_write && target_level && !refused;
    assign write_config = write_setup || write_level;
    assign start_search = state == EXECUTE && request_write && target_control && !running && request_wstrb[0] && request_wdata[0];

    // Select the register read data
    always_comb begin
        case (level_register)
            2'd0: level_data = accept_threshold[level];
            2'd1: level_data = reject_threshold[level];
            2'd2: level_data = {8'd0, bias[level]};
            default: level_data = {16'd0, max_snapshots[level], 3'd0, shift[level]};
        endcase
    end

    always_comb begin
        if (target_level) begin
            register_data = level_data;
        end else begin
            case (request_address[5:2])
                4'd0: register_data = IDENTIFIER;
                4'd2: register_data = {search_number, 8'(LANES), 7'd0, running};
                4'd3: register_data = {26'd0, deepest, 1'b0, roots};
                4'd4: register_data = snapshot_count;
                4'd5: register_data = malformed_count;
                4'd6: register_data = update_count;
                4'd7: register_data = occupancy_count;
                4'd8: register_data = accept_count;
                4'd9: register_data = decision_count;
                4'd10: register_data = early_count;
                default: register_data = 32'd0;
            endcase
        end
    end

    // Execute one request at a time
    always_ff @(posedge clk) begin
        if (reset) begin
            state            <= IDLE;
            codebook_request <= 1'b0;
            stats_request    <= 1'b0;
        end else begin
            codebook_request <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_valid && !request_done) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (!refused && target_codebook && !spare_word) begin
                        codebook_request <= 1'b1;
                    end
                    if (memory_read && target_codebook) begin
                        state <= WAIT_CODEBOOK;
                    end else if (memory_read) begin
                        stats_request <= 1'b1;
                        state         <= WAIT_STATS;
                    end else begin
                        state <= IDLE;
                    end
                end
                WAIT_CODEBOOK: begin
                    if (codebook_rvalid) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    if (stats_rvalid) begin
                        stats_request <= 1'b0;
                        state         <= IDLE;
                    end
                end
            endcase
        end
    end

    // Answer the request; while in reset, refuse whatever arrives
    assign memory_read = !request_write && !refused && (target_stats || (target_codebook && !spare_word));
    assign read_data   = (request_write || refused || target_codebook) ? 32'd0 : register_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_done <= request_valid;
            if (request_valid && !request_done) begin
                request_resp  <= SLVERR;
                request_rdata <= 32'd0;
            end
        end else if (request_done && !request_valid) begin
            request_done <= 1'b0;
        end else if (state == EXECUTE && !memory_read) begin
            request_done  <= 1'b1;
            request_resp  <= response;
            request_rdata <= read_data;
        end else if (state == WAIT_CODEBOOK && codebook_rvalid) begin
            request_done  <= 1'b1;
            request_resp  <= OKAY;
            request_rdata <= codebook_rdata;
        end else if (state == WAIT_STATS && stats_rvalid) begin
            request_done  <= 1'b1;
            request_resp  <= OKAY;
            request_rdata <= stats_rdata;
        end
    end

    // Pass memory accesses straight from the held request
    assign codebook_write = request_write;
    assign codebook_beam  = request_address[12:4];
    assign codebook_word  = request_address[3:2];
    assign codebook_wdata = request_wdata;
    assign codebook_wstrb = request_wstrb;
    assign stats_beam     = request_address[10:2];

    // Start a search
    always_ff @(posedge clk) begin
        if (reset) begin
            search_start  <= 1'b0;
            search_number <= 16'd0;
        end else begin
            search_start <= start_search;
            if (start_search) begin
                search_number <= search_number + 16'd1;
            end
        end
    end

    // Clock the configuration only when it changes
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (reset || write_config),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (reset) begin
            roots   <= 3'd1;
            deepest <= 2'd0;
        end else if (write_setup && request_wstrb[0]) begin
            roots   <= request_wdata[2:0];
            deepest <= request_wdata[5:4];
        end
    end

    always_ff @(posedge config_clk) begin
        for (int index = 0; index < 4; index++) begin
            if (reset) begin
                accept_threshold[index] <= 32'h0003_FFFF;
                reject_threshold[index] <= 32'hFFFC_0000;
                bias[index]             <= 24'd0;
                shift[index]            <= 5'd0;
                max_snapshots[index]    <= 8'd1;
            end else if (write_level && level == 2'(index)) begin
                case (level_register)
                    2'd0: accept_threshold[index] <= new_threshold;
                    2'd1: reject_threshold[index] <= new_threshold;
                    2'd2: bias[index] <= 24'(merge_bytes({8'd0, bias[index]}, request_wdata, request_wstrb));
                    default: begin
                        if (request_wstrb[0]) begin
                            shift[index] <= request_wdata[4:0];
                        end
                        if (request_wstrb[1]) begin
                            max_snapshots[index] <= request_wdata[15:8];
                        end
                    end
                endcase
            end
        end
    end

    function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobes);
        for (int lane = 0; lane < 4; lane++) begin
            merge_bytes[8*lane +: 8] = strobes[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
        end
    endfunction

endmodule
