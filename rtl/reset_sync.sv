// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n_raw,
    input  logic scan_mode,
    output logic reset_n
);

    logic synchronized;

    sync_bit u_sync (
        .clk (clk),
        .d   (reset_n_raw),
        .q   (synchronized)
    );

    // Bypass the synchronizer so that test controls the reset directly
    assign reset_n = scan_mode ? reset_n_raw : synchronized;

endmodule
