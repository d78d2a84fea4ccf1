// SRAM, 512 x 32, one read-write and one read port

module sram_512x32 (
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

    sky130_sram_2kbyte_1rw1r_32x512_8 macro (
        .clk0   (clk),
        .csb0   (select_n),
        .web0   (write_n),
        .wmask0 (mask),
        .addr0  (address),
        .din0   (wdata),
        .dout0  (rdata),
        .clk1   (clk),
        .csb1   (select1_n),
        .addr1  (address1),
        .dout1  (rdata1)
    );

endmodule
