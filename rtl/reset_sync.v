// Reset synchronizer

module reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n,
    output released_n
);

    wire released;

    // Assert at once, release after two edges
    sync_bit u_release (
        .clk   (clk),
        .rst_n (rst_in_n),
        .d     (1'b1),
        .q     (released)
    );

    // Hand the reset to scan in test mode
    assign rst_out_n = test_mode ? rst_in_n : released;

    // The other clock domain follows the synchronized reset in every mode
    assign released_n = released;

endmodule
