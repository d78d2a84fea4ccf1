// SRAM, 512 x 32, one read-write and one read port

module sram_512x32 #(
    parameter bit READ_PORT = 1'b1
) (
    input  logic        clk,
    input  logic        select_n,
    input  logic        write_n,
    input  logic [3:0]  mask,
    input  logic [8:0]  address,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    input  logic        select1_n,
    input  logic [8:0]  address1,
    output logic [31:0] rdata1
);

    // Tie off the read port and its clock where it is not used
    sky130_sram_2kbyte_1rw1r_32x512_8 macro (
        .clk0   (clk),
        .csb0   (select_n),
        .web0   (write_n),
        .wmask0 (mask),
        .addr0  (address),
        .din0   (wdata),
        .dout0  (rdata),
        .clk1   (READ_PORT ? clk : 1'b0),
        .csb1   (READ_PORT ? select1_n : 1'b1),
        .addr1  (READ_PORT ? address1 : 9'd0),
        .dout1  (rdata1)
    );

endmodule
