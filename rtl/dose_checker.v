// Dose checker
module dose_checker #(
    parameter LANES = 4
) (
    input clk,
    input rst_n,
    input scan_en,
    input [5:0] cycle_count,
    input [8:0] limit_dose,
    input [23:0] limit_min_overlap,
    input limit_cut_enable,

    // neighbor beats
    input nb_valid,
    output nb_ready,
    input nb_first,
    input nb_last,
    input [LANES-1:0] nb_lane_valid,
    input [LANES*80-1:0] nb_lane_data,
    input [LANES*9-1:0] nb_lane_slot,
    input [11:0] nb_seq,
    input [5:0] nb_stamp,
    input [79:0] nb_data,
    input [19:0] nb_x_far,
    input [19:0] nb_y_far,
    input nb_undersize,
    input nb_oversize,
    input nb_malformed,
    input nb_split_columns,
    input nb_split_rows,
    input nb_stored,
    input [8:0] nb_slot,
    input [3:0] nb_mark,
    input nb_late,
    input nb_overflow,

    // cut table writes from the re-fracture unit
    input table_write,
    input [3:0] table_mark,
    input [8:0] table_slot0,
    input [8:0] table_slot1,
    input [8:0] table_slot2,
    input table_valid1,
    input table_valid2,
    input [1:0] table_count,
    input [7:0] table_dose,
    input [19:0] table_x,
    input [19:0] table_y,
    input [19:0] table_x_far,
    input [19:0] table_y_far,
    input table_wait,
    output table_full,

    // decisions
    output dc_valid,
    input dc_ready,
    output [11:0] dc_seq,
    output [5:0] dc_stamp,
    output [79:0] dc_data,
    output [19:0] dc_x_far,
    output [19:0] dc_y_far,
    output dc_undersize,
    output dc_oversize,
    output dc_malformed,
    output dc_split_columns,
    output dc_split_rows,
    output dc_stored,
    output [8:0] dc_slot,
    output dc_checked,
    output dc_neighbors,
    output dc_late,
    output [3:0] dc_neighbor_count,
    output [7:0] dc_max_dose,
    output [3:0] dc_overdosed_count,
    output dc_cut_valid,
    output [19:0] dc_cut_x0,
    output [19:0] dc_cut_y0,
    output [19:0] dc_cut_x1,
    output [19:0] dc_cut_y1
);

    // Last age at which a correction pair may enter its lane. A pair issued at 29 enters it at 30 and
    // merges at the end of age 32, so the shot is handed over at edge 34 and leaves at 36.
    localparam [5:0] DEADLINE = 6'd30;

    // Last age at which the last beat of a shot may merge, so that it is handed over at 34
    localparam [5:0] LAST_MERGE_AGE = 6'd33;

    // shot context: seq, stamp, data, x_far, y_far, six rule and store flags, slot, mark, late, overflow
    localparam CONTEXT = 159;

    // cut table entries
    localparam ENTRIES = 6;

    function above;
        input [3:0] a;
        input [3:0] b;
        reg [3:0] difference;
        begin
            difference = a - b;
            above = (difference != 4'd0) & ~difference[3];
        end
    endfunction

    // far edge of a box side
    function [19:0] far_edge;
        input [19:0] near;
        input [11:0] size;
        begin
            far_edge = near + {8'd0, size} - 20'd1;
        end
    endfunction

    // lane pairs i < j, numbered in order
    localparam PAIRS = LANES * (LANES - 1) / 2;

    function integer pair;
        input integer first;
        input integer second;
        begin
            pair = first * LANES - first * (first + 1) / 2 + second - first - 1;
        end
    endfunction

    integer i;
    integer j;
    integer k;

    wire [CONTEXT-1:0] nb_context = {nb_seq, nb_stamp, nb_data, nb_x_far, nb_y_far, nb_undersize, nb_oversize,
                                     nb_malformed, nb_split_columns, nb_split_rows, nb_stored, nb_slot, nb_mark,
                                     nb_late, nb_overflow};

    // beat pipeline: stage A (lane boxes) and stage B (lane areas)
    wire advance;
    wire beat_take;

    reg a_valid;
    reg a_first;
    reg a_last;
    reg [LANES-1:0] a_lane_valid;
    reg [LANES*64-1:0] a_lane_key;
    reg [LANES*8-1:0] a_lane_dose;
    reg [LANES*9-1:0] a_lane_slot;
    reg [CONTEXT-1:0] a_context;

    reg b_valid;
    reg b_first;
    reg b_last;
    reg [LANES-1:0] b_lane_valid;
    reg [LANES*64-1:0] b_lane_key;
    reg [LANES*8-1:0] b_lane_dose;
    reg [LANES*9-1:0] b_lane_slot;
    reg [CONTEXT-1:0] b_context;
    reg [PAIRS-1:0] b_key_before;

    assign advance = ~b_valid | beat_take;
    assign nb_ready = advance;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
        end else if (advance) begin
            a_valid <= nb_valid;
            b_valid <= a_valid;
        end
    end

    // Key order for equal areas: for two lanes i < j of one beat, lane i comes first when its neighbor key
    // (x, y, width, height) is smaller or equal.
    reg [PAIRS-1:0] key_before;
    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            for (j = i + 1; j < LANES; j = j + 1) begin
                key_before[pair(i, j)] = a_lane_key[i * 64 +: 64] <= a_lane_key[j * 64 +: 64];
            end
        end
    end

    // Clock both beat stages only when they advance
    wire beat_clock;

    clock_gate u_beat_gate (
        .clk(clk),
        .enable(advance),
        .test_enable(scan_en),
        .gated_clk(beat_clock)
    );

    always @(posedge beat_clock) begin
        a_first <= nb_first;
        a_last <= nb_last;
        a_lane_valid <= nb_lane_valid;
        a_lane_slot <= nb_lane_slot;
        a_context <= nb_context;
        b_first <= a_first;
        b_last <= a_last;
        b_lane_valid <= a_lane_valid;
        b_lane_key <= a_lane_key;
        b_lane_dose <= a_lane_dose;
        b_lane_slot <= a_lane_slot;
        b_context <= a_context;
        b_key_before <= key_before;
    end

    // neighbor keys and doses
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_side
            always @(posedge beat_clock) begin
                a_lane_key[lane * 64 +: 64] <= nb_lane_data[lane * 80 + 16 +: 64];
                a_lane_dose[lane * 8 +: 8] <= nb_lane_data[lane * 80 + 5 +: 8];
            end
        end
    endgenerate

    // lanes
    wire [LANES*24-1:0] lane_area;
    wire [LANES*9-1:0] lane_dose_sum;
    wire [LANES-1:0] lane_overlaps;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            overlap_lane u_lane (
                .clk(clk),
                .scan_en(scan_en),
                .enable(advance),
                .shot_x(nb_data[79:60]),
                .shot_y(nb_data[59:40]),
                .shot_x_far(nb_x_far),
                .shot_y_far(nb_y_far),
                .shot_width(nb_data[39:28]),
                .shot_height(nb_data[27:16]),
                .shot_dose(nb_data[12:5]),
                .neighbor_geometry(nb_lane_data[lane * 80 + 16 +: 64]),
                .neighbor_dose(nb_lane_data[lane * 80 + 5 +: 8]),
                .area(lane_area[lane * 24 +: 24]),
                .dose_sum(lane_dose_sum[lane * 9 +: 9]),
                .overlaps(lane_overlaps[lane])
            );
        end
    endgenerate

    // decision register
    reg dec_valid;
    reg dec_complete;
    reg [CONTEXT-1:0] dec_context;
    reg best_valid;
    reg [23:0] best_area;
    reg [63:0] best_key;
    reg [39:0] best_far;
    reg [3:0] dec_count;
    reg [8:0] dec_max_dose;
    reg [3:0] dec_od_count;
    reg dec_late_local;
    reg [ENTRIES*3-1:0] done_pieces;

    // pair with the slot of the shot ahead while that shot may still be cut
    reg suspect_active;
    reg [8:0] suspect_slot;
    reg suspect_captured;
    reg [71:0] suspect_record;

    wire [5:0] dec_stamp = dec_context[146:141];
    wire [19:0] dec_x = dec_context[140:121];
    wire [19:0] dec_y = dec_context[120:101];
    wire [11:0] dec_width = dec_context[100:89];
    wire [11:0] dec_height = dec_context[88:77];
    wire [7:0] dec_dose = dec_context[73:66];
    wire [19:0] dec_x_far = dec_context[60:41];
    wire [19:0] dec_y_far = dec_context[40:21];
    wire dec_malformed = dec_context[18];
    wire dec_stored = dec_context[15];
    wire [8:0] dec_slot = dec_context[14:6];
    wire [3:0] dec_mark = dec_context[5:2];
    wire dec_late_in = dec_context[1];
    wire dec_overflow = dec_context[0];

    wire [3:0] b_mark = b_context[5:2];

    // decision outputs
    wire count_over = dec_count > 4'd8;
    assign dc_neighbors = dec_overflow | (count_over & ~dec_malformed & ~dc_late);
    assign dc_checked = ~dec_malformed & ~dec_overflow & ~dc_late & ~count_over;
    assign dc_cut_valid = dc_checked & best_valid;
    assign dc_seq = dec_context[158:147];
    assign dc_stamp = dec_stamp;
    assign dc_data = dec_context[140:61];
    assign dc_x_far = dec_x_far;
    assign dc_y_far = dec_y_far;
    assign dc_undersize = dec_context[20];
    assign dc_oversize = dec_context[19];
    assign dc_malformed = dec_malformed;
    assign dc_split_columns = dec_context[17];
    assign dc_split_rows = dec_context[16];
    assign dc_stored = dec_stored;
    assign dc_slot = dec_slot;
    assign dc_neighbor_count = dec_count;
    assign dc_max_dose = dec_max_dose[8] ? 8'd255 : dec_max_dose[7:0];
    assign dc_overdosed_count = dec_od_count;

    // The overlap to cut is the box common to the shot and the best pair's neighbor, so only the
    // neighbor and its far edges are kept and the box is formed here.
    wire [19:0] best_x = best_key[63:44];
    wire [19:0] best_y = best_key[43:24];
    wire [19:0] best_x_far = best_far[39:20];
    wire [19:0] best_y_far = best_far[19:0];
    assign dc_cut_x0 = (dec_x >= best_x) ? dec_x : best_x;
    assign dc_cut_y0 = (dec_y >= best_y) ? dec_y : best_y;
    assign dc_cut_x1 = (dec_x_far <= best_x_far) ? dec_x_far : best_x_far;
    assign dc_cut_y1 = (dec_y_far <= best_y_far) ? dec_y_far : best_y_far;

    // a shot that the re-fracture unit may cut and store
    wire dec_rectangle = dec_context[76:74] == 3'd0;
    wire cut_candidate = dc_cut_valid & dec_stored & limit_cut_enable & dec_rectangle & ~dc_split_columns
                       & ~dc_split_rows;
    wire handover = dc_valid & dc_ready;

    // Keep the cut box of the shot handed over for a cut until its store answer writes the entry. Only a
    // hand-over while no store is unanswered can start a store. A shot taken while a store runs behind has
    // its cut given up, and loading its box would give the running store's entry the wrong overlap.
    wire store_may_start = ~table_wait;
    reg [47:0] store_cut;
    wire store_cut_clock;

    clock_gate u_store_cut_gate (
        .clk(clk),
        .enable(handover & dc_cut_valid & store_may_start),
        .test_enable(scan_en),
        .gated_clk(store_cut_clock)
    );

    always @(posedge store_cut_clock) begin
        store_cut <= {dc_cut_x0[11:0], dc_cut_y0[11:0], dc_cut_x1[11:0], dc_cut_y1[11:0]};
    end

    // cut table
    wire [ENTRIES-1:0] entry_valid;
    wire [ENTRIES*4-1:0] entry_mark;
    wire [ENTRIES*27-1:0] entry_slot;
    wire [ENTRIES*3-1:0] entry_stored;
    wire [ENTRIES*8-1:0] entry_dose;
    wire [ENTRIES*80-1:0] entry_box;
    wire [ENTRIES*48-1:0] entry_cut;
    wire expired_valid;
    wire [3:0] expired_mark;

    cut_table #(
        .ENTRIES(ENTRIES)
    ) u_table (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cycle_count(cycle_count),
        .write(table_write),
        .write_mark(table_mark),
        .write_slot0(table_slot0),
        .write_slot1(table_slot1),
        .write_slot2(table_slot2),
        .write_valid1(table_valid1),
        .write_valid2(table_valid2),
        .write_count(table_count),
        .write_dose(table_dose),
        .write_x(table_x),
        .write_y(table_y),
        .write_x_far(table_x_far),
        .write_y_far(table_y_far),
        .write_cut(store_cut),
        .pass_valid(dec_valid & ~dec_malformed),
        .pass_mark(dec_mark),
        .entry_valid(entry_valid),
        .entry_mark(entry_mark),
        .entry_slot(entry_slot),
        .entry_stored(entry_stored),
        .entry_dose(entry_dose),
        .entry_box(entry_box),
        .entry_cut(entry_cut),
        .full(table_full),
        .expired_valid(expired_valid),
        .expired_mark(expired_mark)
    );

    // entries that apply to the beat and to the held shot
    reg [ENTRIES-1:0] applies_beat;
    reg [ENTRIES-1:0] applies_held;
    reg [ENTRIES-1:0] box_hit;
    reg [ENTRIES*3-1:0] pending_pieces;
    always @(*) begin
        for (k = 0; k < ENTRIES; k = k + 1) begin
            applies_beat[k] = entry_valid[k] & above(entry_mark[4 * k +: 4], b_mark);
            applies_held[k] = entry_valid[k] & above(entry_mark[4 * k +: 4], dec_mark);
            box_hit[k] = (dec_x <= entry_box[80 * k + 20 +: 20]) & (entry_box[80 * k + 60 +: 20] <= dec_x_far)
                       & (dec_y <= entry_box[80 * k +: 20]) & (entry_box[80 * k + 40 +: 20] <= dec_y_far);
        end
        for (k = 0; k < ENTRIES * 3; k = k + 1) begin
            pending_pieces[k] = applies_held[k / 3] & box_hit[k / 3] & entry_stored[k] & ~done_pieces[k];
        end
    end

    wire expired_beat = expired_valid & above(expired_mark, b_mark);
    wire expired_held = expired_valid & above(expired_mark, dec_mark);

    // corrections: issue register, a lane of its own, then the merge
    reg c0_valid;
    reg [71:0] c0_record;
    reg c1_valid;
    reg [63:0] c1_key;
    reg c2_valid;
    reg [63:0] c2_key;

    wire [23:0] correction_area;
    wire [8:0] correction_dose_sum;
    wire correction_overlaps;

    overlap_lane u_correction_lane (
        .clk(clk),
        .scan_en(scan_en),
        .enable(c0_valid | c1_valid),
        .shot_x(dec_x),
        .shot_y(dec_y),
        .shot_x_far(dec_x_far),
        .shot_y_far(dec_y_far),
        .shot_width(dec_width),
        .shot_height(dec_height),
        .shot_dose(dec_dose),
        .neighbor_geometry(c0_record[71:8]),
        .neighbor_dose(c0_record[7:0]),
        .area(correction_area),
        .dose_sum(correction_dose_sum),
        .overlaps(correction_overlaps)
    );

    wire [5:0] age = cycle_count - dec_stamp;
    wire may_start = age < DEADLINE;
    wire held_checkable = dec_valid & dec_complete & ~dec_malformed & ~dec_overflow & ~dec_late_in & ~dec_late_local
                        & ~count_over;
    wire suspect_item = suspect_captured & ~suspect_active;
    wire work_left = suspect_captured | (|pending_pieces);
    wire issue = held_checkable & may_start & (suspect_item | (|pending_pieces));
    wire give_up = held_checkable & work_left & ~may_start;
    assign dc_late = dec_late_in | dec_late_local | give_up;
    wire corrections_idle = ~c0_valid & ~c1_valid & ~c2_valid;

    // A shot with corrections left past their deadline is offered as LATE in the same cycle
    assign dc_valid = dec_valid & dec_complete & corrections_idle & ~(held_checkable & work_left & may_start);

    // next item: the suspect pair first, then the lowest pending piece
    reg [ENTRIES*3-1:0] next_piece;
    reg [1:0] next_index;
    reg [79:0] next_box;
    reg [47:0] next_cut;
    reg [7:0] next_dose;
    always @(*) begin
        next_piece = {(ENTRIES * 3){1'b0}};
        next_index = 2'd0;
        next_box = entry_box[79:0];
        next_cut = entry_cut[47:0];
        next_dose = entry_dose[7:0];
        for (k = ENTRIES - 1; k >= 0; k = k - 1) begin
            for (j = 2; j >= 0; j = j - 1) begin
                if (pending_pieces[3 * k + j]) begin
                    next_piece = {{(ENTRIES * 3 - 1){1'b0}}, ~suspect_item} << (3 * k + j);
                    next_index = j[1:0];
                    next_box = entry_box[80 * k +: 80];
                    next_cut = entry_cut[48 * k +: 48];
                    next_dose = entry_dose[8 * k +: 8];
                end
            end
        end
    end

    // Plan the pieces of the chosen entry again. The cut box lies inside the shot, so each of its edges is
    // the shot's edge in the upper bits, or one more where its low bits have wrapped.
    wire [19:0] next_x = next_box[79:60];
    wire [19:0] next_y = next_box[59:40];
    wire [11:0] next_x_far_low = next_box[31:20];
    wire [11:0] next_y_far_low = next_box[11:0];
    wire [11:0] next_width = next_x_far_low - next_x[11:0] + 12'd1;
    wire [19:0] next_cut_y0 = {next_y[19:12] + {7'd0, next_cut[35:24] < next_y[11:0]}, next_cut[35:24]};
    wire [19:0] next_cut_x1 = {next_x[19:12] + {7'd0, next_cut[23:12] < next_x[11:0]}, next_cut[23:12]};
    wire [19:0] next_cut_y1 = {next_y[19:12] + {7'd0, next_cut[11:0] < next_y[11:0]}, next_cut[11:0]};

    wire [63:0] planned_piece0;
    wire [63:0] planned_piece1;
    wire [63:0] planned_piece2;

    cut_planner u_planner (
        .shot_x(next_x),
        .shot_y(next_y),
        .shot_width(next_width),
        .shot_x_far_low(next_x_far_low),
        .shot_y_far_low(next_y_far_low),
        .cut_x0_low(next_cut[47:36]),
        .cut_y0(next_cut_y0),
        .cut_x1(next_cut_x1),
        .cut_y1(next_cut_y1),
        .min_width(12'd0),
        .min_height(12'd0),
        .feasible(),
        .count(),
        .piece0(planned_piece0),
        .piece1(planned_piece1),
        .piece2(planned_piece2)
    );

    reg [63:0] next_geometry;
    always @(*) begin
        case (next_index)
            2'd0: next_geometry = planned_piece0;
            2'd1: next_geometry = planned_piece1;
            default: next_geometry = planned_piece2;
        endcase
    end

    wire [71:0] next_record = suspect_item ? suspect_record : {next_geometry, next_dose};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c0_valid <= 1'b0;
            c1_valid <= 1'b0;
            c2_valid <= 1'b0;
        end else begin
            c0_valid <= issue;
            c1_valid <= c0_valid;
            c2_valid <= c1_valid;
        end
    end

    wire issue_clock;
    wire correction_clock;

    clock_gate u_issue_gate (
        .clk(clk),
        .enable(issue),
        .test_enable(scan_en),
        .gated_clk(issue_clock)
    );

    clock_gate u_correction_gate (
        .clk(clk),
        .enable(c0_valid | c1_valid),
        .test_enable(scan_en),
        .gated_clk(correction_clock)
    );

    always @(posedge issue_clock) begin
        c0_record <= next_record;
    end

    always @(posedge correction_clock) begin
        c1_key <= c0_record[71:8];
        c2_key <= c1_key;
    end

    // A new shot starts as the shot ahead is handed over, or once that shot's store has settled the
    // table. A shot that starts later may have looked up the window after that store began, so a hand-over
    // while a store runs in the background waits for its answer as well. A shot that is not checked, or
    // whose box misses the cut shot's box, needs no entry and goes on. A shot that could no longer start a
    // correction gains nothing by waiting, so it goes on as LATE, which keeps its record within the bound.
    wire [5:0] b_age = cycle_count - b_context[146:141];
    wire b_overdue = b_age >= (DEADLINE - 6'd1);
    wire [19:0] b_x = b_context[140:121];
    wire [19:0] b_y = b_context[120:101];
    wire [19:0] b_x_far = b_context[60:41];
    wire [19:0] b_y_far = b_context[40:21];
    wire b_unchecked = b_context[18] | b_context[1] | b_context[0];
    wire b_meets_cut = (b_x <= table_x_far) & (table_x <= b_x_far) & (b_y <= table_y_far) & (table_y <= b_y_far);
    wire b_free = b_unchecked | ~b_meets_cut;
    wire b_passes_store = table_wait & ~b_free;
    assign beat_take = b_valid & (~b_first | ((~dec_valid | handover) & (~b_passes_store | b_overdue)));
    wire fresh = beat_take & b_first;

    // A first beat that waited for the shot ahead and whose further beats would merge too late takes the
    // shot as LATE and complete. Its further beats, already in the lane stage and stage A, then merge into a
    // decision that is no longer checked, or into an empty register that the next shot clears.
    wire [5:0] b_age_next = b_age + 6'd1;
    wire b_three_beats = ~b_last & ~a_last;
    wire b_beats_late = ~b_last & (b_three_beats ? (b_age_next > LAST_MERGE_AGE - 6'd2)
                                                 : (b_age_next > LAST_MERGE_AGE - 6'd1));

    // one correction pair merges instead of a beat
    wire merge_correction = c2_valid;

    // suspect seen by this beat
    wire beat_suspect_active = b_first ? (dec_valid & cut_candidate & store_may_start) : suspect_active;
    wire [8:0] beat_suspect_slot = b_first ? dec_slot : suspect_slot;

    // candidate pairs
    reg [LANES-1:0] dropped;
    reg [LANES-1:0] suspect_match;
    reg [LANES-1:0] candidate_valid;
    reg [LANES*24-1:0] candidate_area;
    reg [LANES*64-1:0] candidate_key;
    reg [LANES*40-1:0] candidate_far;
    reg [LANES*9-1:0] candidate_dose;
    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            dropped[i] = 1'b0;
            for (k = 0; k < ENTRIES * 3; k = k + 1) begin
                if (applies_beat[k / 3] & entry_stored[k] & (b_lane_slot[9 * i +: 9] == entry_slot[9 * k +: 9])) begin
                    dropped[i] = 1'b1;
                end
            end
            suspect_match[i] = b_lane_valid[i] & beat_suspect_active
                             & (b_lane_slot[9 * i +: 9] == beat_suspect_slot);
            candidate_valid[i] = b_lane_valid[i] & lane_overlaps[i] & ~dropped[i] & ~suspect_match[i];
        end
        candidate_area = lane_area;
        candidate_key = b_lane_key;
        for (i = 0; i < LANES; i = i + 1) begin
            candidate_far[40 * i +: 40] = {far_edge(b_lane_key[64 * i + 44 +: 20], b_lane_key[64 * i + 12 +: 12]),
                                           far_edge(b_lane_key[64 * i + 24 +: 20], b_lane_key[64 * i +: 12])};
        end
        candidate_dose = lane_dose_sum;
        if (merge_correction) begin
            candidate_valid = {{(LANES - 1){1'b0}}, correction_overlaps};
            candidate_area[23:0] = correction_area;
            candidate_key[63:0] = c2_key;
            candidate_far[39:0] = {far_edge(c2_key[63:44], c2_key[23:12]), far_edge(c2_key[43:24], c2_key[11:0])};
            candidate_dose[8:0] = correction_dose_sum;
        end
    end

    // Running values start empty for a new shot. They are chosen by the registered first-beat flag rather
    // than by the handover, which keeps the ready of the re-fracture unit out of the merge.
    wire new_shot = b_first & ~merge_correction;
    wire base_best_valid = best_valid & ~new_shot;
    wire [3:0] base_count = new_shot ? 4'd0 : dec_count;
    wire [8:0] base_max_dose = new_shot ? 9'd0 : dec_max_dose;
    wire [3:0] base_od_count = new_shot ? 4'd0 : dec_od_count;

    // overdosed pairs
    reg [LANES-1:0] overdosed;
    reg [LANES-1:0] beats_best;
    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            overdosed[i] = candidate_valid[i] & (candidate_dose[9 * i +: 9] > limit_dose)
                         & (candidate_area[24 * i +: 24] >= limit_min_overlap);
            beats_best[i] = overdosed[i] & (~base_best_valid | (candidate_area[24 * i +: 24] > best_area)
                          | ((candidate_area[24 * i +: 24] == best_area) & (candidate_key[64 * i +: 64] < best_key)));
        end
    end

    // order of two lanes: larger area, then the key order; each pair is compared once
    reg [LANES*LANES-1:0] lane_first;
    reg area_greater;
    reg area_equal;
    always @(*) begin
        lane_first = {(LANES * LANES){1'b0}};
        for (i = 0; i < LANES; i = i + 1) begin
            for (j = i + 1; j < LANES; j = j + 1) begin
                area_greater = candidate_area[24 * i +: 24] > candidate_area[24 * j +: 24];
                area_equal = candidate_area[24 * i +: 24] == candidate_area[24 * j +: 24];
                lane_first[i * LANES + j] = area_greater | (area_equal & b_key_before[pair(i, j)]);
                lane_first[j * LANES + i] = ~lane_first[i * LANES + j];
            end
        end
    end

    // best overdosed lane, taken when it also beats the running best
    reg [LANES-1:0] lane_best;
    reg [LANES-1:0] take;
    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            lane_best[i] = overdosed[i];
            for (j = 0; j < LANES; j = j + 1) begin
                if (j != i) begin
                    lane_best[i] = lane_best[i] & (~overdosed[j] | lane_first[i * LANES + j]);
                end
            end
            take[i] = lane_best[i] & beats_best[i];
        end
    end

    // new best pair
    reg merged_best_valid;
    reg [23:0] taken_area;
    reg [63:0] taken_key;
    reg [39:0] taken_far;
    always @(*) begin
        merged_best_valid = base_best_valid | (|overdosed);
        taken_area = 24'd0;
        taken_key = 64'd0;
        taken_far = 40'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            if (take[i]) begin
                taken_area = candidate_area[24 * i +: 24];
                taken_key = candidate_key[64 * i +: 64];
                taken_far = candidate_far[40 * i +: 40];
            end
        end
    end

    // largest summed dose, chosen in parallel; of equal doses the lower lane wins
    reg [LANES*LANES-1:0] dose_first;
    reg [LANES-1:0] dose_wins;
    reg [8:0] merged_max_dose;
    always @(*) begin
        dose_first = {(LANES * LANES){1'b0}};
        for (i = 0; i < LANES; i = i + 1) begin
            for (j = i + 1; j < LANES; j = j + 1) begin
                dose_first[i * LANES + j] = candidate_dose[9 * i +: 9] >= candidate_dose[9 * j +: 9];
                dose_first[j * LANES + i] = ~dose_first[i * LANES + j];
            end
        end
        merged_max_dose = base_max_dose;
        for (i = 0; i < LANES; i = i + 1) begin
            dose_wins[i] = candidate_valid[i] & (candidate_dose[9 * i +: 9] > base_max_dose);
            for (j = 0; j < LANES; j = j + 1) begin
                if (j != i) begin
                    dose_wins[i] = dose_wins[i] & (~candidate_valid[j] | dose_first[i * LANES + j]);
                end
            end
        end
        for (i = 0; i < LANES; i = i + 1) begin
            if (dose_wins[i]) begin
                merged_max_dose = candidate_dose[9 * i +: 9];
            end
        end
    end

    // pair counts, saturated at 15
    reg [4:0] merged_count;
    reg [4:0] merged_od_count;
    always @(*) begin
        merged_count = {1'b0, base_count};
        merged_od_count = {1'b0, base_od_count};
        for (i = 0; i < LANES; i = i + 1) begin
            merged_count = merged_count + {4'd0, candidate_valid[i]};
            merged_od_count = merged_od_count + {4'd0, overdosed[i]};
        end
    end
    wire [3:0] saturated_count = merged_count[4] ? 4'd15 : merged_count[3:0];
    wire [3:0] saturated_od_count = merged_od_count[4] ? 4'd15 : merged_od_count[3:0];

    // record of the pair with the suspect slot
    reg [71:0] beat_suspect_record;
    always @(*) begin
        beat_suspect_record = 72'd0;
        for (i = 0; i < LANES; i = i + 1) begin
            if (suspect_match[i]) begin
                beat_suspect_record = {b_lane_key[64 * i +: 64], b_lane_dose[8 * i +: 8]};
            end
        end
    end

    // Held shot control. A suspect is handed over while no store runs, so the next table write is its own
    // answer.
    wire resolved = suspect_active & (table_write | ~table_wait);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_complete <= 1'b0;
            dec_late_local <= 1'b0;
            suspect_active <= 1'b0;
            suspect_captured <= 1'b0;
            done_pieces <= {(ENTRIES * 3){1'b0}};
        end else if (fresh) begin
            dec_valid <= 1'b1;
            dec_complete <= b_last | b_beats_late;
            dec_late_local <= (expired_beat | b_passes_store | b_beats_late) & ~b_context[18] & ~b_context[1]
                            & ~b_context[0];
            done_pieces <= {(ENTRIES * 3){1'b0}};
            suspect_active <= dec_valid & cut_candidate & store_may_start;
            suspect_captured <= |suspect_match;
        end else begin
            if (handover) begin
                dec_valid <= 1'b0;
            end
            if (beat_take & b_last) begin
                dec_complete <= 1'b1;
            end
            if (give_up | (dec_valid & expired_held & ~dec_malformed & ~dec_late_in & ~dec_overflow)) begin
                dec_late_local <= 1'b1;
            end
            if (issue) begin
                done_pieces <= done_pieces | next_piece;
            end
            if (resolved) begin
                suspect_active <= 1'b0;
            end
            if (beat_take & (|suspect_match)) begin
                suspect_captured <= 1'b1;
            end
            if ((resolved & table_write) | (issue & suspect_item)) begin
                suspect_captured <= 1'b0;
            end
        end
    end

    // held shot data
    wire held_clock;
    wire suspect_clock;
    wire merge_clock;
    wire best_clock;

    clock_gate u_held_gate (
        .clk(clk),
        .enable(fresh),
        .test_enable(scan_en),
        .gated_clk(held_clock)
    );

    clock_gate u_suspect_gate (
        .clk(clk),
        .enable(beat_take & (|suspect_match)),
        .test_enable(scan_en),
        .gated_clk(suspect_clock)
    );

    clock_gate u_merge_gate (
        .clk(clk),
        .enable(beat_take | merge_correction),
        .test_enable(scan_en),
        .gated_clk(merge_clock)
    );

    always @(posedge held_clock) begin
        dec_context <= b_context;
        suspect_slot <= beat_suspect_slot;
    end

    always @(posedge suspect_clock) begin
        suspect_record <= beat_suspect_record;
    end

    // Clock the best pair only when a lane beats it
    clock_gate u_best_gate (
        .clk(clk),
        .enable((beat_take | merge_correction) & (|take)),
        .test_enable(scan_en),
        .gated_clk(best_clock)
    );

    always @(posedge best_clock) begin
        best_area <= taken_area;
        best_key <= taken_key;
        best_far <= taken_far;
    end

    always @(posedge merge_clock) begin
        best_valid <= merged_best_valid;
        dec_count <= saturated_count;
        dec_max_dose <= merged_max_dose;
        dec_od_count <= saturated_od_count;
    end

endmodule
