// Beam command queue

module command_out (
    input  logic        clk,
    input  logic        reset,
    input  logic        push0_valid,
    input  logic [31:0] push0_data,
    input  logic        push1_valid,
    input  logic [31:0] push1_data,
    input  logic        cmd_ready,
    output logic        cmd_valid,
    output logic [31:0] cmd_data,
    output logic        pop
);

    // The output register is the twenty-fourth entry
    localparam int DEPTH = 23;

    logic [31:0] storage [0:DEPTH-1];
    logic [4:0]  read_pointer;
    logic [4:0]  write_pointer;
    logic [4:0]  count;

    logic        output_free;
    logic        stored;
    logic        take;
    logic [31:0] stored_word;
    logic [4:0]  read_next;
    logic [4:0]  write_plus_one;
    logic [4:0]  write_plus_two;
    logic [5:0]  count_pushed;
    logic [5:0]  count_next;

    // Store every pushed word, so that cmd_ready only moves the read side
    assign write_plus_one = (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
    assign write_plus_two = (write_plus_one == 5'(DEPTH - 1)) ? 5'd0 : write_plus_one + 5'd1;

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (push0_valid && write_pointer == 5'(entry)) begin
                storage[entry] <= push0_data;
            end else if (push1_valid && write_plus_one == 5'(entry)) begin
                storage[entry] <= push1_data;
            end
        end
    end

    // Take the oldest word, bypassing the storage when it is empty
    assign output_free  = !cmd_valid || cmd_ready;
    assign stored       = count != 5'd0;
    assign take         = output_free && (stored || push0_valid);
    assign read_next    = (read_pointer == 5'(DEPTH - 1)) ? 5'd0 : read_pointer + 5'd1;
    assign count_pushed = {1'b0, count} + {5'b0, push0_valid} + {5'b0, push1_valid};
    assign count_next   = take ? count_pushed - 6'd1 : count_pushed;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pointer  <= 5'd0;
            write_pointer <= 5'd0;
            count         <= 5'd0;
        end else begin
            if (take) begin
                read_pointer <= read_next;
            end
            if (push1_valid) begin
                write_pointer <= write_plus_two;
            end else if (push0_valid) begin
                write_pointer <= write_plus_one;
            end
            count <= count_next[4:0];
        end
    end

    // Load the output register
    always_ff @(posedge clk) begin
        if (reset) begin
            cmd_valid <= 1'b0;
        end else if (output_free) begin
            cmd_valid <= stored || push0_valid;
        end
    end

    // Read the storage by entry, because a 5-bit index could name an entry beyond the last
    always_comb begin
        stored_word = 32'd0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (read_pointer == 5'(entry)) begin
                stored_word = storage[entry];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            cmd_data <= stored ? stored_word : push0_data;
        end
    end

    assign pop = cmd_valid && cmd_ready;

    // Check the credits once reset has acted
    always_ff @(posedge clk) begin
        assert (reset !== 1'b0 || count_next <= 6'(DEPTH));
        assert (reset !== 1'b0 || push0_valid || !push1_valid);
    end

endmodule
