// Clock gate

module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    // Latch the enable while the clock is low
    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
