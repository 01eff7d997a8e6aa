// Cut table of the dose checker
module cut_table #(
    parameter ENTRIES = 6
) (
    input clk,
    input rst_n,
    input scan_en,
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
    input [7:0] write_dose,
    input [19:0] write_x,
    input [19:0] write_y,
    input [19:0] write_x_far,
    input [19:0] write_y_far,
    input [47:0] write_cut,

    // shot in the decision register
    input pass_valid,
    input [3:0] pass_mark,

    // entries; piece k of entry e at index 3e + k
    output reg [ENTRIES-1:0] entry_valid,
    output [ENTRIES*4-1:0] entry_mark,
    output [ENTRIES*27-1:0] entry_slot,
    output [ENTRIES*3-1:0] entry_stored,
    output [ENTRIES*8-1:0] entry_dose,
    output [ENTRIES*80-1:0] entry_box,
    output [ENTRIES*48-1:0] entry_cut,
    output full,
    output reg expired_valid,
    output reg [3:0] expired_mark
);

    // Entries stay at most this many cycles while the table is full. Every shot that could still need such
    // an entry is then past its correction deadline.
    localparam [5:0] TIMEOUT = 6'd32;

    localparam INDEX = $clog2(ENTRIES);

    wire [ENTRIES*6-1:0] entry_age;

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
    reg [INDEX-1:0] free_entry;
    integer search;
    always @(*) begin
        free_entry = {INDEX{1'b0}};
        for (search = ENTRIES - 1; search >= 0; search = search - 1) begin
            if (!entry_valid[search]) begin
                free_entry = search[INDEX-1:0];
            end
        end
    end

    // retirement by a passing shot, or by age while full
    reg [ENTRIES-1:0] passed;
    reg [ENTRIES-1:0] timed_out;
    integer check;
    always @(*) begin
        for (check = 0; check < ENTRIES; check = check + 1) begin
            passed[check] = entry_valid[check] & pass_valid & ~above(entry_mark[4 * check +: 4], pass_mark);
            timed_out[check] = entry_valid[check] & full & (entry_age[6 * check +: 6] >= TIMEOUT);
        end
    end

    // newest timed-out mark
    reg timed_out_any;
    reg [3:0] timed_out_mark;
    integer pick;
    always @(*) begin
        timed_out_any = 1'b0;
        timed_out_mark = 4'd0;
        for (pick = 0; pick < ENTRIES; pick = pick + 1) begin
            if (timed_out[pick] & ~passed[pick]) begin
                timed_out_any = 1'b1;
                timed_out_mark = entry_mark[4 * pick +: 4];
            end
        end
    end

    // valid bits
    integer index;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= {ENTRIES{1'b0}};
        end else begin
            for (index = 0; index < ENTRIES; index = index + 1) begin
                if (passed[index] | timed_out[index]) begin
                    entry_valid[index] <= 1'b0;
                end
            end
            if (write) begin
                entry_valid[free_entry] <= 1'b1;
            end
        end
    end

    // a shot at or above the expired mark passes
    wire expired_passed = pass_valid & ~above(expired_mark, pass_mark);

    // expired mark, cleared once a shot at or above it passes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expired_valid <= 1'b0;
            expired_mark <= 4'd0;
        end else if (timed_out_any) begin
            expired_valid <= 1'b1;
            expired_mark <= timed_out_mark;
        end else if (expired_passed) begin
            expired_valid <= 1'b0;
        end
    end

    // Keep the cut box instead of the pieces. The dose checker plans the pieces again when it needs them.
    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : entries
            reg [3:0] mark;
            reg [26:0] slot;
            reg [1:0] stored;
            reg [7:0] dose;
            reg [79:0] box;
            reg [47:0] cut;
            reg [5:0] written_at;
            wire entry_clock;

            // Clock the entry only when it is written
            clock_gate u_gate (
                .clk(clk),
                .enable(write & (free_entry == entry)),
                .test_enable(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                mark <= write_mark;
                slot <= {write_slot2, write_slot1, write_slot0};
                stored <= {write_valid2 & (write_count == 2'd3), write_valid1 & (write_count >= 2'd2)};
                dose <= write_dose;
                box <= {write_x, write_y, write_x_far, write_y_far};
                cut <= write_cut;
                written_at <= cycle_count;
            end

            assign entry_mark[4 * entry +: 4] = mark;
            assign entry_slot[27 * entry +: 27] = slot;
            assign entry_stored[3 * entry +: 3] = {stored, 1'b1};
            assign entry_dose[8 * entry +: 8] = dose;
            assign entry_box[80 * entry +: 80] = box;
            assign entry_cut[48 * entry +: 48] = cut;
            assign entry_age[6 * entry +: 6] = cycle_count - written_at;
        end
    endgenerate

endmodule
