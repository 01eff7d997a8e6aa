// First shot held back to a chosen cycle after the release of rst_n
`timescale 1ns/1ps

// Holds the block's in_valid low until START_HOLD core cycles after rst_n rises, then lets the bench's own
// offer through, and prints the cycle of the first acceptance counted from that release. The bench keeps
// offering its first shot meanwhile and sees in_ready low, since the block never sees the offer; the
// bench's own checks then judge the run as they would any other. It drives nothing else and checks nothing.
module start_cycle_probe (
    input clk,
    input rst_n,
    input in_valid,
    input in_ready
);

    int hold;
    longint cycles_after_release;
    bit released;
    bit first_seen;

    initial begin
        if (!$value$plusargs("start_hold=%d", hold)) hold = 0;
        released = 0;
        first_seen = 0;
        cycles_after_release = 0;
        if (hold > 0) force aquifer_dcf_tb.dut.in_valid = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            released <= 1'b1;
            cycles_after_release <= 0;
        end else if (released) begin
            cycles_after_release <= cycles_after_release + 1;
            if (hold > 0 && cycles_after_release + 1 == hold) release aquifer_dcf_tb.dut.in_valid;
            if (!first_seen && in_valid && in_ready) begin
                first_seen <= 1'b1;
                $display("PROBE first shot accepted %0d clk cycles after the release of rst_n",
                         cycles_after_release);
            end
        end
    end

endmodule

bind aquifer_dcf start_cycle_probe u_start_cycle_probe (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready)
);
