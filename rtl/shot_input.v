// Shot input register
module shot_input (
    input clk,
    input rst_n,
    input in_valid,
    input [79:0] in_data,
    output reg in_ready,
    input take_enable,
    input pipeline_idle,
    input [5:0] cycle_count,
    input scan_en,
    output reg shot_valid,
    input shot_ready,
    output reg [79:0] shot_data,
    output reg [11:0] shot_seq,
    output reg [5:0] shot_stamp,
    output accepted,
    output [19:0] accepted_x,
    output reg waiting_valid,
    output reg [19:0] waiting_x,
    output reg field_clear
);

    reg [19:0] last_x;
    reg [11:0] next_seq;
    reg field_cleared;

    wire [19:0] offered_x = in_data[79:60];
    wire offered_pending;
    wire offered_new_field;
    wire register_free;
    wire field_clear_next;
    wire field_cleared_next;
    wire in_ready_next;

    // Accept only after a full cycle of looking at the shot
    assign accepted = in_valid & in_ready;

    // The offered shot was seen in the last cycle, so its registered x is the accepted x
    assign accepted_x = waiting_x;

    // Look at the offered shot
    assign offered_pending = in_valid & ~accepted;
    assign offered_new_field = offered_x < last_x;
    assign register_free = ~shot_valid | shot_ready;

    // Clear the window once, when the earlier field has drained
    assign field_clear_next = offered_pending & offered_new_field & pipeline_idle & ~field_cleared;
    assign field_cleared_next = offered_pending & offered_new_field & (field_cleared | field_clear_next);

    // Decide whether the next cycle takes the shot
    assign in_ready_next = offered_pending & take_enable & register_free & (~offered_new_field | field_cleared);

    // Control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
            waiting_valid <= 1'b0;
            field_clear <= 1'b0;
            field_cleared <= 1'b0;
        end else begin
            in_ready <= in_ready_next;
            waiting_valid <= offered_pending;
            field_clear <= field_clear_next;
            field_cleared <= field_cleared_next;
        end
    end

    // Clock the registers below only when a shot is accepted
    wire accept_clock;

    clock_gate u_accept_gate (
        .clk(clk),
        .enable(accepted),
        .test_enable(scan_en),
        .gated_clk(accept_clock)
    );

    // Last accepted x and the next sequence number
    always @(posedge accept_clock or negedge rst_n) begin
        if (!rst_n) begin
            last_x <= 20'd0;
            next_seq <= 12'd0;
        end else begin
            last_x <= offered_x;
            next_seq <= next_seq + 12'd1;
        end
    end

    // Offered x for the sweep
    always @(posedge clk) begin
        waiting_x <= offered_x;
    end

    // Shot register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_valid <= 1'b0;
        end else if (accepted) begin
            shot_valid <= 1'b1;
        end else if (shot_ready) begin
            shot_valid <= 1'b0;
        end
    end

    // Stamp the accepted shot with the count of the cycle after acceptance, its age 0, and clear its output flags
    always @(posedge accept_clock) begin
        shot_data <= {in_data[79:3], 3'b000};
        shot_seq <= next_seq;
        shot_stamp <= cycle_count + 6'd1;
    end

endmodule
