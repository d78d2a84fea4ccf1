// Single-port SRAM, 256 x 32

module sram_256x32 (
    input  logic        clk,
    input  logic        select_n,
    input  logic        write_n,
    input  logic [3:0]  mask,
    input  logic [7:0]  address,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] unused_rdata;

    // Tie off the read-only port
    sky130_sram_1kbyte_1rw1r_32x256_8 macro (
        .clk0   (clk),
        .csb0   (select_n),
        .web0   (write_n),
        .wmask0 (mask),
        .addr0  (address),
        .din0   (wdata),
        .dout0  (rdata),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  (unused_rdata)
    );

endmodule
