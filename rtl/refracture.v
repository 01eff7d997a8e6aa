// Re-fracture unit
module refracture (
    input clk,
    input rst_n,
    input scan_en,
    input [5:0] cycle_count,
    input limit_cut_enable,
    input [11:0] limit_min_width,
    input [11:0] limit_min_height,

    // decisions
    input dc_valid,
    output dc_ready,
    input [11:0] dc_seq,
    input [5:0] dc_stamp,
    input [79:0] dc_data,
    input [19:0] dc_x_far,
    input [19:0] dc_y_far,
    input dc_undersize,
    input dc_oversize,
    input dc_malformed,
    input dc_split_columns,
    input dc_split_rows,
    input dc_stored,
    input [8:0] dc_slot,
    input dc_checked,
    input dc_neighbors,
    input dc_late,
    input [3:0] dc_neighbor_count,
    input [7:0] dc_max_dose,
    input [3:0] dc_overdosed_count,
    input dc_cut_valid,
    input [19:0] dc_cut_x0,
    input [19:0] dc_cut_y0,
    input [19:0] dc_cut_x1,
    input [19:0] dc_cut_y1,

    // store request to the window manager
    output store_valid,
    input store_ready,
    input store_room,
    output reg [8:0] store_slot,
    output reg [1:0] store_count,
    output reg [63:0] store_piece0,
    output reg [63:0] store_piece1,
    output reg [63:0] store_piece2,
    output [15:0] store_side,
    input store_done,
    input [8:0] store_slot1,
    input [8:0] store_slot2,
    input store_stored1,
    input store_stored2,

    // cut table of the dose checker
    output table_write,
    output reg [3:0] table_mark,
    output [8:0] table_slot0,
    output [8:0] table_slot1,
    output [8:0] table_slot2,
    output table_valid1,
    output table_valid2,
    output [1:0] table_count,
    output [63:0] table_piece0,
    output [63:0] table_piece1,
    output [63:0] table_piece2,
    output [7:0] table_dose,
    output [19:0] table_x,
    output [19:0] table_y,
    output reg [19:0] table_x_far,
    output reg [19:0] table_y_far,
    input table_full,
    output table_wait,

    // records
    output reg first_valid,
    input first_ready,
    output reg [79:0] first_data,
    output deferred_valid,
    input deferred_ready,
    output [79:0] deferred_data,
    output reg violation_valid,
    input violation_ready,
    output [31:0] violation_data,
    output reg finished,
    output reg violation_issued
);

    // Last age of a store request that is taken at once: its first record then leaves at 36. The answer
    // comes a cycle after the request is taken, or two with three pieces, and the record two cycles after it.
    localparam [5:0] LAST_REQUEST = 6'd32;

    // Last age of a hand-over whose first record leaves by 36
    localparam [5:0] LAST_HANDOVER = 6'd34;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] WAIT_TABLE = 3'd1;
    localparam [2:0] REQUEST = 3'd2;
    localparam [2:0] WAIT_DONE = 3'd3;
    localparam [2:0] LOAD = 3'd4;

    reg [2:0] state;

    // outcome of the offered decision
    wire [19:0] shot_x = dc_data[79:60];
    wire [19:0] shot_y = dc_data[59:40];
    wire [11:0] shot_width = dc_data[39:28];
    wire [11:0] shot_height = dc_data[27:16];
    wire rectangle = dc_data[15:13] == 3'd0;

    wire feasible;
    wire [1:0] cut_count;
    wire [63:0] cut_piece0;
    wire [63:0] cut_piece1;
    wire [63:0] cut_piece2;

    cut_planner u_planner (
        .shot_x(shot_x),
        .shot_y(shot_y),
        .shot_width(shot_width),
        .shot_x_far_low(dc_x_far[11:0]),
        .shot_y_far_low(dc_y_far[11:0]),
        .cut_x0_low(dc_cut_x0[11:0]),
        .cut_y0(dc_cut_y0),
        .cut_x1(dc_cut_x1),
        .cut_y1(dc_cut_y1),
        .min_width(limit_min_width),
        .min_height(limit_min_height),
        .feasible(feasible),
        .count(cut_count),
        .piece0(cut_piece0),
        .piece1(cut_piece1),
        .piece2(cut_piece2)
    );

    wire bank_free;
    wire split = ~dc_malformed & rectangle & (dc_split_columns | dc_split_rows);
    wire cut_planned = dc_cut_valid & limit_cut_enable & rectangle & ~split & feasible;
    wire cut_store = cut_planned & dc_stored;

    // A stored cut sends its records at once when the window surely has slots for its pieces and the store,
    // the table and the deferred register are free. Otherwise it waits for the answer, and is given up at
    // once when that would come too late.
    wire [5:0] request_age = cycle_count + 6'd1 - dc_stamp;
    wire three_pieces = cut_count == 2'd3;
    wire request_in_time = request_age <= (LAST_REQUEST - {5'd0, three_pieces});
    wire deferred_fits = bank_free | (cut_count == 2'd1);
    wire store_at_once = cut_store & store_room & store_ready & ~table_full & deferred_fits;
    wire cut_busy = cut_store & (state != IDLE);

    // A cut of a shot that is not stored needs a bank for its pieces but no store. It waits for one only up
    // to its last hand-over age, and is then given up.
    wire bank_wait_in_time = request_age < LAST_HANDOVER;
    wire unstored_cut_late = dc_cut_valid & ~dc_stored & ~bank_free & ~bank_wait_in_time & (cut_count != 2'd1);
    wire cut_dropped = (cut_store & ~store_at_once & ~request_in_time) | cut_busy | (cut_planned & unstored_cut_late);
    wire cut_waits = cut_store & ~store_at_once & request_in_time;
    wire cut = cut_planned & ~cut_dropped;

    wire overdose = dc_cut_valid & (~cut_planned | (dc_overdosed_count > 4'd1));
    wire window_full = ~dc_stored & ~dc_malformed;

    // reason bits 24 to 30 of the violation record; a dropped cut leaves the shot whole and unchecked
    wire [6:0] checked_reasons = {dc_late, window_full, dc_neighbors, overdose, dc_malformed, dc_oversize, dc_undersize};
    wire [6:0] reasons = cut_dropped ? {1'b1, window_full, 3'd0, dc_oversize, dc_undersize} : checked_reasons;
    wire [3:0] neighbor_field = (dc_checked & ~cut_dropped) ? dc_neighbor_count : 4'd15;
    wire [7:0] dose_field = (dc_checked & ~cut_dropped) ? dc_max_dose : 8'd0;

    // split pieces, column by column, lower piece first
    wire [11:0] right_width = {1'b0, shot_width[11:1]};
    wire [11:0] high_height = {1'b0, shot_height[11:1]};
    wire [11:0] left_width = dc_split_columns ? right_width + {11'd0, shot_width[0]} : shot_width;
    wire [11:0] low_height = dc_split_rows ? high_height + {11'd0, shot_height[0]} : shot_height;
    wire [19:0] right_x = shot_x + {8'd0, left_width};
    wire [19:0] high_y = shot_y + {8'd0, low_height};

    wire [63:0] split_first = {shot_x, shot_y, left_width, low_height};
    wire [63:0] split_second = {right_x, shot_y, right_width, low_height};
    wire [63:0] split_above = {shot_x, high_y, left_width, high_height};
    wire [63:0] split_last = {right_x, high_y, right_width, high_height};

    // records that leave at once
    reg [63:0] now_first_geometry;
    reg [2:0] now_first_shape;
    reg [63:0] now_deferred0;
    reg [63:0] now_deferred1;
    reg [63:0] now_deferred2;
    reg [1:0] now_deferred_count;
    always @(*) begin
        now_first_geometry = dc_data[79:16];
        now_first_shape = dc_data[15:13];
        now_deferred0 = cut_piece1;
        now_deferred1 = cut_piece2;
        now_deferred2 = split_last;
        now_deferred_count = 2'd0;
        if (cut) begin
            now_first_geometry = cut_piece0;
            now_first_shape = 3'd0;
            now_deferred_count = cut_count - 2'd1;
        end else if (split) begin
            now_first_geometry = split_first;
            now_deferred0 = dc_split_rows ? split_above : split_second;
            now_deferred1 = split_second;
            now_deferred_count = (dc_split_columns & dc_split_rows) ? 2'd3 : 2'd1;
        end
    end

    // Output registers and two banks of deferred pieces. The head bank hands its pieces to the output
    // buffer, and the next bank holds the pieces of a later shot meanwhile.
    reg [1:0] head_count;
    reg [63:0] head_piece0;
    reg [63:0] head_piece1;
    reg [63:0] head_piece2;
    reg [9:0] head_dose_user;
    reg head_after_first;
    reg [1:0] next_count;
    reg [63:0] next_piece0;
    reg [63:0] next_piece1;
    reg [63:0] next_piece2;
    reg [9:0] next_dose_user;
    reg next_after_first;
    reg deferred_of_group;

    wire first_handshake = first_valid & first_ready;
    wire violation_handshake = violation_valid & violation_ready;
    wire deferred_handshake = deferred_valid & deferred_ready;
    wire first_free = ~first_valid | first_ready;
    wire violation_free = ~violation_valid | violation_ready;
    wire head_empty = head_count == 2'd0;
    wire next_empty = next_count == 2'd0;
    assign bank_free = next_empty;

    // A piece may go in the cycle that its own first record is taken, since the output buffer counts that
    // first record as taken before the piece
    assign deferred_valid = ~head_empty & (~head_after_first | first_ready);
    assign deferred_data = {head_piece0, 3'd0, head_dose_user, 3'b010};

    // A store whose records have left runs on in the background. Only a shot that may be cut waits for it,
    // and only while its own request could still be in time. Later it is taken with its cut given up.
    reg background;
    wire maybe_deferred = dc_split_columns | dc_split_rows | (dc_cut_valid & ~dc_stored & bank_wait_in_time);
    wire taking = (state == IDLE) | (background & (~dc_cut_valid | ~request_in_time));
    assign dc_ready = taking & first_free & violation_free & (bank_free | ~maybe_deferred);
    wire handover = dc_valid & dc_ready;

    // cut of a stored shot
    reg [76:0] saved_record;
    reg [11:0] saved_seq;
    reg [5:0] saved_stamp;
    reg [6:0] saved_reasons;
    reg [3:0] saved_neighbor_field;
    reg [7:0] saved_dose_field;
    reg saved_pieces_full;
    reg giving_up;

    wire [5:0] saved_age = cycle_count - saved_stamp;
    wire saved_three = store_count == 2'd3;
    wire [5:0] saved_last_request = LAST_REQUEST - {5'd0, saved_three};
    wire store_handshake = store_valid & store_ready;
    wire store_answer = (state == WAIT_DONE) & store_done;

    // A waiting cut requests its store only while a bank is free for its further pieces. No other shot is
    // handed over before its answer, so the bank is still free when its records load.
    assign store_valid = (state == REQUEST) & (background | bank_free | (store_count == 2'd1));
    assign store_side = {3'd0, saved_record[9:2], 5'd0};
    assign table_wait = (state == WAIT_TABLE) | (state == REQUEST) | (state == WAIT_DONE);

    assign table_write = store_answer;
    assign table_slot0 = store_slot;
    assign table_slot1 = store_slot1;
    assign table_slot2 = store_slot2;
    assign table_valid1 = store_stored1;
    assign table_valid2 = store_stored2;
    assign table_count = store_count;
    assign table_piece0 = store_piece0;
    assign table_piece1 = store_piece1;
    assign table_piece2 = store_piece2;
    assign table_dose = saved_record[9:2];
    assign table_x = saved_record[76:57];
    assign table_y = saved_record[56:37];

    // pieces that found no slot
    wire answer_pieces_full = ((store_count >= 2'd2) & ~store_stored1) | ((store_count == 2'd3) & ~store_stored2);
    wire pieces_full = (state == WAIT_DONE) ? answer_pieces_full : saved_pieces_full;

    // records of a stored cut, or of one given up for lack of a table entry
    wire [6:0] late_reasons = {1'b1, 4'd0, saved_reasons[1:0]};
    wire [6:0] cut_reasons = saved_reasons | {1'b0, pieces_full, 5'd0};
    wire [6:0] stored_reasons = giving_up ? late_reasons : cut_reasons;
    wire [79:0] stored_first = giving_up ? {saved_record, 3'b100}
                             : {store_piece0, 3'd0, saved_record[9:0], |cut_reasons, 1'b0, store_count != 2'd1};
    wire [31:0] stored_violation = giving_up ? {1'b0, late_reasons, saved_seq, 4'd15, 8'd0}
                                 : {1'b0, cut_reasons, saved_seq, saved_neighbor_field, saved_dose_field};
    wire [1:0] stored_deferred_count = giving_up ? 2'd0 : store_count - 2'd1;

    wire room = first_free & violation_free & (bank_free | (stored_deferred_count == 2'd0));
    wire load_stored = ((state == LOAD) | store_answer) & room & ~background;
    wire load_now = handover & ~cut_waits;

    // sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            giving_up <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (handover & cut_store & ~cut_dropped) begin
                        state <= (cut_waits & table_full) ? WAIT_TABLE : REQUEST;
                        giving_up <= 1'b0;
                    end
                end
                WAIT_TABLE: begin
                    // Give up in the last cycle from which a request could still be taken in time
                    if (!table_full && saved_age < saved_last_request) begin
                        state <= REQUEST;
                    end else if (saved_age >= saved_last_request) begin
                        state <= LOAD;
                        giving_up <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (store_handshake) begin
                        state <= WAIT_DONE;
                    end else if (~background & (saved_age >= saved_last_request)) begin
                        state <= LOAD;
                        giving_up <= 1'b1;
                    end
                end
                WAIT_DONE: begin
                    if (store_done) begin
                        state <= (room | background) ? IDLE : LOAD;
                    end
                end
                default: begin
                    if (room) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Mark a store whose records were sent at hand-over
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            background <= 1'b0;
        end else if (handover & cut_store & (state == IDLE)) begin
            background <= store_at_once;
        end else if (store_answer) begin
            background <= 1'b0;
        end
    end

    // store numbers: the n-th store request, counted from 0, carries mark n + 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_mark <= 4'd0;
        end else if (store_handshake) begin
            table_mark <= table_mark + 4'd1;
        end
    end

    // saved cut
    wire saved_clock;

    clock_gate u_saved_gate (
        .clk(clk),
        .enable(handover & cut_store & ~cut_dropped),
        .test_enable(scan_en),
        .gated_clk(saved_clock)
    );

    always @(posedge saved_clock) begin
        saved_record <= dc_data[79:3];
        saved_seq <= dc_seq;
        saved_stamp <= dc_stamp;
        saved_reasons <= reasons;
        saved_neighbor_field <= neighbor_field;
        saved_dose_field <= dose_field;
        store_slot <= dc_slot;
        store_count <= cut_count;
        store_piece0 <= cut_piece0;
        store_piece1 <= cut_piece1;
        store_piece2 <= cut_piece2;
        table_x_far <= dc_x_far;
        table_y_far <= dc_y_far;
    end

    always @(posedge clk) begin
        if (store_answer) begin
            saved_pieces_full <= answer_pieces_full;
        end
    end

    // first and violation records
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            violation_valid <= 1'b0;
        end else begin
            if (load_now | load_stored) begin
                first_valid <= 1'b1;
            end else if (first_handshake) begin
                first_valid <= 1'b0;
            end
            if (load_now) begin
                violation_valid <= |reasons;
            end else if (load_stored) begin
                violation_valid <= |stored_reasons;
            end else if (violation_handshake) begin
                violation_valid <= 1'b0;
            end
        end
    end

    // Bit 31 of a violation record is always 0, so it is not stored
    wire records_clock;
    reg [30:0] violation_record;

    clock_gate u_records_gate (
        .clk(clk),
        .enable(load_now | load_stored),
        .test_enable(scan_en),
        .gated_clk(records_clock)
    );

    always @(posedge records_clock) begin
        if (load_now) begin
            first_data <= {now_first_geometry, now_first_shape, dc_data[12:3], |reasons, 1'b0,
                           now_deferred_count != 2'd0};
            violation_record <= {reasons, dc_seq, neighbor_field, dose_field};
        end else begin
            first_data <= stored_first;
            violation_record <= stored_violation[30:0];
        end
    end

    assign violation_data = {1'b0, violation_record};

    // deferred pieces
    wire load_deferred_now = load_now & (now_deferred_count != 2'd0);
    wire load_deferred_stored = load_stored & (stored_deferred_count != 2'd0);
    wire load_deferred = load_deferred_now | load_deferred_stored;
    wire [1:0] load_count = load_deferred_now ? now_deferred_count : stored_deferred_count;

    // The pieces on offer are chosen by the state alone, which keeps the links' readies off the data
    wire stored_on_offer = ((state == LOAD) | (state == WAIT_DONE)) & ~background;
    wire [63:0] offer_piece0 = stored_on_offer ? store_piece1 : now_deferred0;
    wire [63:0] offer_piece1 = stored_on_offer ? store_piece2 : now_deferred1;
    wire [63:0] offer_piece2 = now_deferred2;
    wire [9:0] offer_dose_user = stored_on_offer ? saved_record[9:0] : dc_data[12:3];

    // The head bank takes the next bank's pieces, or new pieces, at the edge where its last piece leaves.
    // New pieces go to the next bank while the head is busy.
    wire head_leaving = (head_count == 2'd1) & deferred_handshake;
    wire head_frees = head_empty | head_leaving;
    wire head_takes_next = head_frees & ~next_empty;
    wire head_takes_load = head_frees & next_empty & load_deferred;
    wire next_takes_load = load_deferred & ~head_takes_load;

    // a first record taken now belongs to the newest pieces
    wire head_first_taken = first_handshake & next_empty;
    wire next_first_taken = first_handshake & ~next_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_count <= 2'd0;
            head_after_first <= 1'b0;
            next_count <= 2'd0;
            next_after_first <= 1'b0;
        end else begin
            if (head_takes_next) begin
                head_count <= next_count;
                head_after_first <= next_after_first & ~next_first_taken;
            end else if (head_takes_load) begin
                head_count <= load_count;
                head_after_first <= 1'b1;
            end else begin
                if (deferred_handshake) begin
                    head_count <= head_count - 2'd1;
                end
                if (head_first_taken) begin
                    head_after_first <= 1'b0;
                end
            end
            if (next_takes_load) begin
                next_count <= load_count;
                next_after_first <= 1'b1;
            end else if (head_takes_next) begin
                next_count <= 2'd0;
            end else if (next_first_taken) begin
                next_after_first <= 1'b0;
            end
        end
    end

    // The head's first two pieces also shift as a piece leaves; its last piece and dose only load
    wire head_load = head_takes_next | head_takes_load;
    wire head_shift_clock;
    wire head_load_clock;
    wire next_clock;

    clock_gate u_head_shift_gate (
        .clk(clk),
        .enable(head_load | deferred_handshake),
        .test_enable(scan_en),
        .gated_clk(head_shift_clock)
    );

    clock_gate u_head_load_gate (
        .clk(clk),
        .enable(head_load),
        .test_enable(scan_en),
        .gated_clk(head_load_clock)
    );

    clock_gate u_next_gate (
        .clk(clk),
        .enable(next_takes_load),
        .test_enable(scan_en),
        .gated_clk(next_clock)
    );

    always @(posedge head_shift_clock) begin
        if (head_takes_next) begin
            head_piece0 <= next_piece0;
            head_piece1 <= next_piece1;
        end else if (head_takes_load) begin
            head_piece0 <= offer_piece0;
            head_piece1 <= offer_piece1;
        end else begin
            head_piece0 <= head_piece1;
            head_piece1 <= head_piece2;
        end
    end

    always @(posedge head_load_clock) begin
        if (head_takes_next) begin
            head_piece2 <= next_piece2;
            head_dose_user <= next_dose_user;
        end else begin
            head_piece2 <= offer_piece2;
            head_dose_user <= offer_dose_user;
        end
    end

    always @(posedge next_clock) begin
        next_piece0 <= offer_piece0;
        next_piece1 <= offer_piece1;
        next_piece2 <= offer_piece2;
        next_dose_user <= offer_dose_user;
    end

    // shots handed over completely
    // The first and violation registers always hold records of one shot, the group. Its deferred pieces
    // are the newest, in the next bank or else the head. The head's pieces belong to the group, or to an
    // older shot whose group is already out.
    wire group_pending = first_valid | violation_valid;
    wire group_done = group_pending & first_free & violation_free;
    wire deferred_done = head_leaving;
    wire own_done = deferred_done & deferred_of_group & next_empty;
    wire finish_group = group_done & (~deferred_of_group | own_done);
    wire finish_older = deferred_done & ~own_done;
    reg [1:0] owed;
    wire [2:0] owed_total = {1'b0, owed} + {2'd0, finish_group} + {2'd0, finish_older};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred_of_group <= 1'b0;
            owed <= 2'd0;
            finished <= 1'b0;
            violation_issued <= 1'b0;
        end else begin
            if (load_now | load_stored) begin
                deferred_of_group <= load_deferred;
            end else if (group_done | own_done) begin
                deferred_of_group <= 1'b0;
            end
            finished <= owed_total != 3'd0;
            owed <= (owed_total == 3'd0) ? 2'd0 : owed_total[1:0] - 2'd1;
            violation_issued <= violation_handshake;
        end
    end

endmodule
