// Cut table of the dose checker
module cut_table (
    input clk,
    input rst_n,
    input [5:0] cycle_count,

    // entry write
    input write,
    input [3:0] write_mark,
    input [8:0] write_slot0,
    input [8:0] write_slot1,
    input [8:0] write_slot2,
    input write_valid1,
    input write_valid2,
    input [1:0] write_count,
    input [63:0] write_piece0,
    input [63:0] write_piece1,
    input [63:0] write_piece2,
    input [7:0] write_dose,
    input [19:0] write_x,
    input [19:0] write_y,
    input [19:0] write_x_far,
    input [19:0] write_y_far,

    // shot in the decision register
    input pass_valid,
    input [3:0] pass_mark,

    // entries, piece k of entry e at index 3e + k
    output reg [3:0] entry_valid,
    output [15:0] entry_mark,
    output [107:0] entry_slot,
    output [11:0] entry_stored,
    output [767:0] entry_piece,
    output [31:0] entry_dose,
    output [319:0] entry_box,
    output full,
    output reg expired_valid,
    output reg [3:0] expired_mark
);

    // Entries stay at most this many cycles while the table is full. Every shot that could still need such
    // an entry is then past its correction deadline.
    localparam [5:0] TIMEOUT = 6'd32;

    reg [3:0] mark [0:3];
    reg [8:0] slot [0:11];
    reg [11:0] stored;
    reg [63:0] piece [0:11];
    reg [7:0] dose [0:3];
    reg [79:0] box [0:3];
    reg [5:0] written_at [0:3];

    // mark a lies above mark b, modulo 16
    function above;
        input [3:0] a;
        input [3:0] b;
        reg [3:0] difference;
        begin
            difference = a - b;
            above = (difference != 4'd0) & ~difference[3];
        end
    endfunction

    assign full = &entry_valid;

    // free entry for the next write
    reg [1:0] free_entry;
    integer search;
    always @(*) begin
        free_entry = 2'd0;
        for (search = 3; search >= 0; search = search - 1) begin
            if (!entry_valid[search]) begin
                free_entry = search[1:0];
            end
        end
    end

    // retirement by a passing shot, or by age while full
    reg [3:0] passed;
    reg [3:0] timed_out;
    integer check;
    always @(*) begin
        for (check = 0; check < 4; check = check + 1) begin
            passed[check] = entry_valid[check] & pass_valid & ~above(mark[check], pass_mark);
            timed_out[check] = entry_valid[check] & full & ((cycle_count - written_at[check]) >= TIMEOUT);
        end
    end

    // newest timed-out mark
    reg timed_out_any;
    reg [3:0] timed_out_mark;
    integer pick;
    always @(*) begin
        timed_out_any = 1'b0;
        timed_out_mark = 4'd0;
        for (pick = 0; pick < 4; pick = pick + 1) begin
            if (timed_out[pick] & ~passed[pick]) begin
                timed_out_any = 1'b1;
                timed_out_mark = mark[pick];
            end
        end
    end

    // valid bits
    integer index;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 4'd0;
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                if (passed[index] | timed_out[index]) begin
                    entry_valid[index] <= 1'b0;
                end
            end
            if (write) begin
                entry_valid[free_entry] <= 1'b1;
            end
        end
    end

    // expired mark, cleared once a shot at or above it passes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expired_valid <= 1'b0;
            expired_mark <= 4'd0;
        end else if (timed_out_any) begin
            expired_valid <= 1'b1;
            expired_mark <= timed_out_mark;
        end else if (pass_valid & ~above(expired_mark, pass_mark)) begin
            expired_valid <= 1'b0;
        end
    end

    // entry contents
    always @(posedge clk) begin
        if (write) begin
            mark[free_entry] <= write_mark;
            slot[3 * free_entry] <= write_slot0;
            slot[3 * free_entry + 1] <= write_slot1;
            slot[3 * free_entry + 2] <= write_slot2;
            stored[3 * free_entry] <= 1'b1;
            stored[3 * free_entry + 1] <= write_valid1 & (write_count >= 2'd2);
            stored[3 * free_entry + 2] <= write_valid2 & (write_count == 2'd3);
            piece[3 * free_entry] <= write_piece0;
            piece[3 * free_entry + 1] <= write_piece1;
            piece[3 * free_entry + 2] <= write_piece2;
            dose[free_entry] <= write_dose;
            box[free_entry] <= {write_x, write_y, write_x_far, write_y_far};
            written_at[free_entry] <= cycle_count;
        end
    end

    // flat views
    genvar entry;
    genvar slot_index;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : entries
            assign entry_mark[4 * entry +: 4] = mark[entry];
            assign entry_dose[8 * entry +: 8] = dose[entry];
            assign entry_box[80 * entry +: 80] = box[entry];
        end
        for (slot_index = 0; slot_index < 12; slot_index = slot_index + 1) begin : pieces
            assign entry_slot[9 * slot_index +: 9] = slot[slot_index];
            assign entry_piece[64 * slot_index +: 64] = piece[slot_index];
            assign entry_stored[slot_index] = stored[slot_index];
        end
    endgenerate

endmodule
