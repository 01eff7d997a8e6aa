// Dose checker bench, with the re-fracture unit as its consumer
`timescale 1ns / 1ps

module dose_checker_tb #(
    parameter int LANES = 4
);

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [5:0] cycle_count = 6'd0;
    int cycle = 0;

    always #4 clk = ~clk;

    always @(posedge clk) begin
        cycle_count <= cycle_count + 6'd1;
        cycle <= cycle + 1;
    end

    // limits
    logic [8:0] limit_dose = 9'd256;
    logic [23:0] limit_min_overlap = 24'd1;
    logic limit_cut_enable = 1'b0;
    logic [11:0] limit_min_width = 12'd4;
    logic [11:0] limit_min_height = 12'd4;

    // neighbor beats
    logic nb_valid = 1'b0;
    logic nb_ready;
    logic nb_first;
    logic nb_last;
    logic [LANES-1:0] nb_lane_valid;
    logic [LANES*80-1:0] nb_lane_data;
    logic [LANES*9-1:0] nb_lane_slot;
    logic [11:0] nb_seq;
    logic [5:0] nb_stamp;
    logic [79:0] nb_data;
    logic [19:0] nb_x_far;
    logic [19:0] nb_y_far;
    logic nb_undersize;
    logic nb_oversize;
    logic nb_malformed;
    logic nb_split_columns;
    logic nb_split_rows;
    logic nb_stored;
    logic [8:0] nb_slot;
    logic [3:0] nb_mark;
    logic nb_late;
    logic nb_overflow;

    // between the units
    logic table_write;
    logic [3:0] table_mark;
    logic [8:0] table_slot0;
    logic [8:0] table_slot1;
    logic [8:0] table_slot2;
    logic table_valid1;
    logic table_valid2;
    logic [1:0] table_count;
    logic [63:0] table_piece0;
    logic [63:0] table_piece1;
    logic [63:0] table_piece2;
    logic [7:0] table_dose;
    logic [19:0] table_x;
    logic [19:0] table_y;
    logic [19:0] table_x_far;
    logic [19:0] table_y_far;
    logic table_wait;
    logic table_full;
    logic dc_valid;
    logic dc_ready;
    logic [11:0] dc_seq;
    logic [5:0] dc_stamp;
    logic [79:0] dc_data;
    logic [19:0] dc_x_far;
    logic [19:0] dc_y_far;
    logic dc_undersize;
    logic dc_oversize;
    logic dc_malformed;
    logic dc_split_columns;
    logic dc_split_rows;
    logic dc_stored;
    logic [8:0] dc_slot;
    logic dc_checked;
    logic dc_neighbors;
    logic dc_late;
    logic [3:0] dc_neighbor_count;
    logic [7:0] dc_max_dose;
    logic [3:0] dc_overdosed_count;
    logic dc_cut_valid;
    logic [19:0] dc_cut_x0;
    logic [19:0] dc_cut_y0;
    logic [19:0] dc_cut_x1;
    logic [19:0] dc_cut_y1;

    // window manager and output side of the re-fracture unit
    logic store_valid;
    logic store_ready = 1'b1;
    logic store_room = 1'b0;
    logic [8:0] store_slot;
    logic [1:0] store_count;
    logic [63:0] store_piece0;
    logic [63:0] store_piece1;
    logic [63:0] store_piece2;
    logic [15:0] store_side;
    logic store_done = 1'b0;
    logic [8:0] store_slot1 = 9'd0;
    logic [8:0] store_slot2 = 9'd0;
    logic store_stored1 = 1'b0;
    logic store_stored2 = 1'b0;
    logic first_valid;
    logic first_ready = 1'b1;
    logic [79:0] first_data;
    logic deferred_valid;
    logic deferred_ready = 1'b1;
    logic [79:0] deferred_data;
    logic violation_valid;
    logic violation_ready = 1'b1;
    logic [31:0] violation_data;
    logic finished;
    logic violation_issued;

    dose_checker #(.LANES(LANES)) dut (.*);

    refracture u_refracture (.*);

    // window, as the cache sees it
    logic slot_valid [512];
    logic [63:0] slot_geometry [512];
    logic [7:0] slot_dose [512];
    logic [3:0] slot_searchable_at [512];
    logic slot_pending [512];
    logic [3:0] tree_mark = 4'd0;

    // stored pieces by the rules: every earlier shot whole, or its stored cut pieces
    typedef struct {
        logic [63:0] geometry;
        logic [7:0] dose;
    } piece_t;
    piece_t ideal[$];

    typedef struct {
        logic [79:0] data;
        logic [11:0] seq;
        logic [5:0] stamp;
        logic undersize;
        logic malformed;
        logic split_columns;
        logic split_rows;
        logic stored;
        logic [8:0] slot;
        logic [3:0] mark;
        logic overflow;
        int neighbors;
    } shot_t;

    shot_t sent[$];
    shot_t checked_shot;
    logic awaiting = 1'b0;
    logic awaiting_stored = 1'b0;
    piece_t awaiting_pieces[$];
    shot_t awaiting_shot;

    int errors = 0;
    int decisions = 0;
    int cut_shots = 0;
    int lates = 0;
    int neighbor_overflows = 0;
    int corrected = 0;
    int overdosed_seen = 0;
    int max_beats_to_decision = 0;
    logic expect_no_late = 1'b1;
    logic [5:0] age_offset = 6'd18;
    logic [5:0] old_offset = 6'd0;
    int ready_mode = 0;
    logic measure = 1'b0;

    function automatic logic [19:0] far(input logic [19:0] edge_low, input logic [11:0] size);
        return edge_low + size - 1;
    endfunction

    // positive-area overlap of two boxes and its box
    function automatic logic overlap(input logic [63:0] a, input logic [63:0] b, output logic [79:0] box,
                                     output int area);
        logic [19:0] x0;
        logic [19:0] y0;
        logic [19:0] x1;
        logic [19:0] y1;
        if (a[23:12] == 0 || a[11:0] == 0 || b[23:12] == 0 || b[11:0] == 0) return 1'b0;
        x0 = a[63:44] > b[63:44] ? a[63:44] : b[63:44];
        y0 = a[43:24] > b[43:24] ? a[43:24] : b[43:24];
        x1 = far(a[63:44], a[23:12]) < far(b[63:44], b[23:12]) ? far(a[63:44], a[23:12]) : far(b[63:44], b[23:12]);
        y1 = far(a[43:24], a[11:0]) < far(b[43:24], b[11:0]) ? far(a[43:24], a[11:0]) : far(b[43:24], b[11:0]);
        if (x0 > x1 || y0 > y1) return 1'b0;
        box = {x0, y0, x1, y1};
        area = (x1 - x0 + 1) * (y1 - y0 + 1);
        return 1'b1;
    endfunction

    // cut pieces by the interface rules; returns 0 when the cut is refused
    function automatic logic cut_pieces(input logic [79:0] data, input logic split, input logic [79:0] box,
                                        output logic [63:0] pieces[$]);
        logic [19:0] x = data[79:60];
        logic [19:0] y = data[59:40];
        logic [11:0] w = data[39:28];
        logic [11:0] h = data[27:16];
        logic [19:0] xf = far(x, w);
        logic [19:0] yf = far(y, h);
        logic [19:0] cx0 = box[79:60];
        logic [19:0] cy0 = box[59:40];
        logic [19:0] cx1 = box[39:20];
        logic [19:0] cy1 = box[19:0];
        pieces.delete();
        if (cy0 > y) pieces.push_back({x, y, w, 12'(cy0 - y)});
        if (cy1 < yf) pieces.push_back({x, 20'(cy1 + 1), w, 12'(yf - cy1)});
        if (cx0 > x) pieces.push_back({x, cy0, 12'(cx0 - x), 12'(cy1 - cy0 + 1)});
        if (cx1 < xf) pieces.push_back({20'(cx1 + 1), cy0, 12'(xf - cx1), 12'(cy1 - cy0 + 1)});
        if (!limit_cut_enable || data[15:13] != 3'd0 || split || pieces.size() == 0 || pieces.size() > 3) return 1'b0;
        foreach (pieces[i]) begin
            if (pieces[i][23:12] < limit_min_width || pieces[i][11:0] < limit_min_height) return 1'b0;
        end
        return 1'b1;
    endfunction

    // free slot, searched from a random start
    function automatic int free_slot();
        int start = $urandom_range(0, 511);
        for (int i = 0; i < 512; i++) begin
            if (!slot_valid[(start + i) % 512]) return (start + i) % 512;
        end
        return -1;
    endfunction

    // place a stored piece that no checked shot produced
    task automatic preload(input logic [63:0] geometry, input logic [7:0] dose);
        int slot;
        piece_t p;
        slot = free_slot();
        slot_valid[slot] = 1'b1;
        slot_geometry[slot] = geometry;
        slot_dose[slot] = dose;
        slot_pending[slot] = 1'b0;
        p.geometry = geometry;
        p.dose = dose;
        ideal.push_back(p);
    endtask

    // x of every shot looked up and not yet finished, as the window manager keeps it
    logic [19:0] in_flight_x[$];
    always @(posedge clk) begin
        if (rst_n && finished) void'(in_flight_x.pop_front());
    end

    // shot queue of the generator
    typedef struct {
        logic [79:0] data;
        logic malformed;
        logic stored;
        logic old;
        logic plain;
    } plan_t;
    plan_t planned[$];
    int seq_next = 0;
    logic directed = 1'b0;

    task automatic plan_shot(input logic [19:0] x, input logic [19:0] y, input logic [11:0] w, input logic [11:0] h,
                             input logic [7:0] dose, input logic [2:0] shape, input logic stored, input logic old);
        plan_t p;
        p.data = {x, y, w, h, shape, dose, 2'($urandom), 3'd0};
        p.malformed = shape > 3'd4;
        p.stored = stored && !p.malformed;
        p.old = old;
        p.plain = directed;
        planned.push_back(p);
    endtask

    // the beats of one shot
    logic [LANES*80-1:0] beat_data[$];
    logic [LANES*9-1:0] beat_slot[$];
    logic [LANES-1:0] beat_valid[$];

    task automatic look_up(input plan_t p, output shot_t s);
        logic [79:0] box;
        int area;
        int view[$];
        int slot;
        logic [19:0] sweep;
        logic [63:0] geometry;
        geometry = p.data[79:16];
        s.data = p.data;
        s.seq = 12'(seq_next);
        seq_next++;
        s.stamp = cycle_count - (p.old ? old_offset : age_offset);
        s.malformed = p.malformed;
        s.undersize = !p.plain && $urandom_range(0, 15) == 0;
        s.split_columns = !p.plain && p.data[15:13] == 3'd0 && $urandom_range(0, 15) == 0;
        s.split_rows = !p.plain && p.data[15:13] == 3'd0 && $urandom_range(0, 15) == 0;
        s.mark = tree_mark;
        s.overflow = 1'b0;

        // pieces left of the oldest shot not yet finished are gone
        in_flight_x.push_back(p.data[79:60]);
        sweep = in_flight_x[0];
        for (int i = 0; i < 512; i++) begin
            if (slot_valid[i] && far(slot_geometry[i][63:44], slot_geometry[i][23:12]) < sweep) begin
                slot_valid[i] = 1'b0;
            end
        end

        // neighbors as the search and the cache would find them; a piece placed by a store whose
        // insertion is not yet issued may or may not be found
        if (!p.malformed) begin
            for (int i = 0; i < 512; i++) begin
                if (slot_valid[i] && overlap(geometry, slot_geometry[i], box, area)
                    && (!slot_pending[i] || $urandom_range(0, 1) == 0)) begin
                    view.push_back(i);
                end
            end
        end
        view.shuffle();
        s.neighbors = view.size();
        beat_data.delete();
        beat_slot.delete();
        beat_valid.delete();
        if (view.size() > 8) begin
            s.overflow = 1'b1;
            view.delete();
        end
        for (int b = 0; b == 0 || b * LANES < view.size(); b++) begin
            logic [LANES*80-1:0] d;
            logic [LANES*9-1:0] sl;
            logic [LANES-1:0] v;
            d = '0;
            sl = '0;
            v = '0;
            for (int l = 0; l < LANES; l++) begin
                if (b * LANES + l < view.size()) begin
                    slot = view[b * LANES + l];
                    v[l] = 1'b1;
                    sl[l * 9 +: 9] = 9'(slot);
                    d[l * 80 +: 80] = {slot_geometry[slot], 3'd0, slot_dose[slot], 5'd0};
                end
            end
            beat_data.push_back(d);
            beat_slot.push_back(sl);
            beat_valid.push_back(v);
        end

        // the shot's own window write
        s.stored = p.stored;
        s.slot = 9'd0;
        if (p.stored) begin
            slot = free_slot();
            if (slot < 0) begin
                s.stored = 1'b0;
            end else begin
                s.slot = 9'(slot);
                slot_valid[slot] = 1'b1;
                slot_geometry[slot] = geometry;
                slot_dose[slot] = p.data[12:5];
                slot_pending[slot] = 1'b0;
            end
        end
    endtask

    // beat driver
    int beat = 0;
    always @(posedge clk) begin
        shot_t s;
        if (rst_n) begin
            if (nb_valid && nb_ready) begin
                beat++;
                if (beat == beat_data.size()) begin
                    beat = 0;
                    beat_data.delete();
                end
            end
            if ((!nb_valid || nb_ready) && (beat != 0 || planned.size() != 0)
                && (ready_mode == 0 || $urandom_range(0, 3) != 0)) begin
                if (beat == 0) begin
                    look_up(planned.pop_front(), s);
                    sent.push_back(s);
                    nb_seq <= s.seq;
                    nb_stamp <= s.stamp;
                    nb_data <= s.data;
                    nb_x_far <= far(s.data[79:60], s.data[39:28]);
                    nb_y_far <= far(s.data[59:40], s.data[27:16]);
                    nb_undersize <= s.undersize;
                    nb_oversize <= 1'b0;
                    nb_malformed <= s.malformed;
                    nb_split_columns <= s.split_columns;
                    nb_split_rows <= s.split_rows;
                    nb_stored <= s.stored;
                    nb_slot <= s.slot;
                    nb_mark <= s.mark;
                    nb_late <= 1'b0;
                    nb_overflow <= s.overflow;
                end
                nb_valid <= 1'b1;
                nb_first <= beat == 0;
                nb_last <= beat == beat_data.size() - 1;
                nb_lane_valid <= beat_valid[beat];
                nb_lane_data <= beat_data[beat];
                nb_lane_slot <= beat_slot[beat];
            end else if (nb_valid && nb_ready) begin
                nb_valid <= 1'b0;
            end
        end
    end

    // window manager: place the further pieces, answer, rewrite the shot's slot, then issue the insertions
    int store_state = 0;
    int store_wait = 0;
    logic [63:0] stored_pieces [3];
    logic [8:0] stored_slot0;
    int stored_slots [3];
    logic [1:0] stored_count;
    logic [7:0] stored_dose;
    logic store_request_seen = 1'b0;
    logic store_answer_1;
    logic store_answer_2;

    always @(posedge clk) begin
        store_done <= 1'b0;
        if (ready_mode != 0 && store_state == 0) store_ready <= $urandom_range(0, 2) != 0;
        case (store_state)
            0: begin
                if (store_valid && store_ready) begin
                    stored_pieces[0] = store_piece0;
                    stored_pieces[1] = store_piece1;
                    stored_pieces[2] = store_piece2;
                    stored_slot0 = store_slot;
                    stored_count = store_count;
                    stored_dose = store_side[12:5];
                    store_request_seen = 1'b1;
                    store_ready <= 1'b0;
                    store_state = 1;
                    store_wait = $urandom_range(0, 2);
                end
            end
            1: begin
                if (store_wait > 0) begin
                    store_wait--;
                end else begin
                    store_answer_1 = 1'b0;
                    store_answer_2 = 1'b0;
                    for (int k = 1; k < 3; k++) begin
                        stored_slots[k] = -1;
                        if (k < stored_count && $urandom_range(0, 9) != 0) begin
                            stored_slots[k] = free_slot();
                        end
                        if (stored_slots[k] >= 0) begin
                            slot_valid[stored_slots[k]] = 1'b1;
                            slot_geometry[stored_slots[k]] = stored_pieces[k];
                            slot_dose[stored_slots[k]] = stored_dose;
                            slot_pending[stored_slots[k]] = 1'b1;
                        end
                    end
                    store_answer_1 = stored_slots[1] >= 0;
                    store_answer_2 = stored_slots[2] >= 0;
                    store_done <= 1'b1;
                    store_slot1 <= 9'(stored_slots[1] < 0 ? $urandom : stored_slots[1]);
                    store_slot2 <= 9'(stored_slots[2] < 0 ? $urandom : stored_slots[2]);
                    store_stored1 <= store_answer_1;
                    store_stored2 <= store_answer_2;
                    store_state = 2;
                end
            end
            2: begin
                slot_geometry[stored_slot0] = stored_pieces[0];
                store_state = 3;
                store_wait = $urandom_range(0, 3);
            end
            default: begin
                if (store_wait > 0) begin
                    store_wait--;
                end else begin
                    for (int k = 1; k < 3; k++) begin
                        if (stored_slots[k] >= 0) slot_pending[stored_slots[k]] = 1'b0;
                    end
                    tree_mark = tree_mark + 4'd1;
                    store_state = 0;
                    store_ready <= ready_mode == 0 || $urandom_range(0, 2) != 0;
                end
            end
        endcase
    end

    // output side readiness
    always @(posedge clk) begin
        if (ready_mode == 0) begin
            first_ready <= 1'b1;
            deferred_ready <= 1'b1;
            violation_ready <= 1'b1;
        end else begin
            first_ready <= $urandom_range(0, 3) != 0;
            deferred_ready <= $urandom_range(0, 3) != 0;
            violation_ready <= $urandom_range(0, 3) != 0;
        end
    end

    // settle the outcome of the shot handed over before: its pieces once stored, or the whole shot
    task automatic settle();
        piece_t p;
        if (awaiting) begin
            if (awaiting_stored) begin
                if (store_request_seen) begin
                    for (int k = 0; k < awaiting_pieces.size(); k++) begin
                        if (k == 0 || stored_slots[k] >= 0) begin
                            p.geometry = awaiting_pieces[k].geometry;
                            p.dose = awaiting_shot.data[12:5];
                            ideal.push_back(p);
                        end
                    end
                end else begin
                    p.geometry = awaiting_shot.data[79:16];
                    p.dose = awaiting_shot.data[12:5];
                    ideal.push_back(p);
                end
            end
            awaiting = 1'b0;
        end
    endtask

    // reference decision of one shot against the stored pieces
    task automatic check_decision(input shot_t s);
        logic [79:0] box;
        logic [79:0] best_box;
        logic [63:0] best_key;
        int area;
        int best_area;
        int count;
        int overdosed;
        int max_dose;
        logic best;
        logic [63:0] pieces[$];
        logic is_cut;
        piece_t p;
        logic [5:0] age;
        count = 0;
        overdosed = 0;
        max_dose = 0;
        best = 1'b0;
        best_area = 0;
        age = cycle_count - s.stamp;
        decisions++;

        if (dc_seq !== s.seq || dc_stamp !== s.stamp || dc_data !== s.data || dc_stored !== s.stored
            || dc_malformed !== s.malformed || dc_undersize !== s.undersize || dc_split_columns !== s.split_columns
            || dc_split_rows !== s.split_rows || dc_x_far !== far(s.data[79:60], s.data[39:28])
            || dc_y_far !== far(s.data[59:40], s.data[27:16]) || (s.stored && dc_slot !== s.slot)) begin
            $display("FAIL: shot %0d context differs", s.seq);
            errors++;
        end
        for (int i = ideal.size() - 1; i >= 0; i--) begin
            if (far(ideal[i].geometry[63:44], ideal[i].geometry[23:12]) < s.data[79:60]) ideal.delete(i);
        end
        if (!s.malformed) begin
            foreach (ideal[i]) begin
                if (overlap(s.data[79:16], ideal[i].geometry, box, area)) begin
                    count++;
                    if (ideal[i].dose + s.data[12:5] > max_dose) max_dose = ideal[i].dose + s.data[12:5];
                    if (ideal[i].dose + s.data[12:5] > limit_dose && area >= limit_min_overlap) begin
                        overdosed++;
                        if (!best || area > best_area || (area == best_area && ideal[i].geometry < best_key)) begin
                            best = 1'b1;
                            best_area = area;
                            best_key = ideal[i].geometry;
                            best_box = box;
                        end
                    end
                end
            end
        end
        // a corrected shot issues its last correction by age 29, and its decision is ready by age 34
        if (count != s.neighbors) corrected++;
        if (count != s.neighbors && !dc_late && !s.overflow && !s.malformed && count <= 8 && ready_age > 34) begin
            $display("FAIL: shot %0d corrected after the deadline, decision ready at age %0d", s.seq, ready_age);
            errors++;
        end
        if (dc_late) begin
            lates++;
            if (age < 6'd30 || expect_no_late) begin
                $display("FAIL: shot %0d reported LATE at age %0d", s.seq, age);
                errors++;
            end
        end else if (s.malformed) begin
            if (dc_checked || dc_neighbors) begin
                $display("FAIL: malformed shot %0d checked", s.seq);
                errors++;
            end
        end else if (s.overflow || count > 8) begin
            neighbor_overflows++;
            if (dc_checked || !dc_neighbors) begin
                $display("FAIL: shot %0d with %0d pieces (%0d seen) not reported NEIGHBORS", s.seq, count,
                         s.neighbors);
                errors++;
            end
        end else begin
            if (!dc_checked || dc_neighbors || dc_neighbor_count != count
                || dc_max_dose != (max_dose > 255 ? 255 : max_dose) || dc_overdosed_count != overdosed
                || dc_cut_valid != best || (best && {dc_cut_x0, dc_cut_y0, dc_cut_x1, dc_cut_y1} != best_box)) begin
                $display("FAIL: shot %0d: checked %0d count %0d dose %0d overdosed %0d cut %0d box %h; expected count %0d dose %0d overdosed %0d cut %0d box %h",
                         s.seq, dc_checked, dc_neighbor_count, dc_max_dose, dc_overdosed_count, dc_cut_valid,
                         {dc_cut_x0, dc_cut_y0, dc_cut_x1, dc_cut_y1}, count, max_dose, overdosed, best, best_box);
                errors++;
            end
            if (best) overdosed_seen++;
        end

        // outcome for later shots
        is_cut = 1'b0;
        if (dc_cut_valid) begin
            is_cut = cut_pieces(s.data, s.split_columns || s.split_rows, {dc_cut_x0, dc_cut_y0, dc_cut_x1, dc_cut_y1},
                                pieces);
        end
        if (is_cut) cut_shots++;
        if (s.stored) begin
            awaiting = 1'b1;
            awaiting_shot = s;
            awaiting_stored = is_cut;
            awaiting_pieces.delete();
            foreach (pieces[i]) begin
                p.geometry = pieces[i];
                p.dose = s.data[12:5];
                awaiting_pieces.push_back(p);
            end
            store_request_seen = 1'b0;
            if (!is_cut) begin
                p.geometry = s.data[79:16];
                p.dose = s.data[12:5];
                ideal.push_back(p);
                awaiting = 1'b0;
            end
        end
    endtask

    // last beat of each shot, for the latency to its decision
    int last_beat_cycle[int];
    int latency_low = 99;
    int latency_high = 0;
    always @(posedge clk) begin
        if (rst_n && nb_valid && nb_ready && nb_last) last_beat_cycle[int'(nb_seq)] = cycle;
    end

    // age at which each decision became ready
    int ready_age = -1;

    // decision monitor
    always @(posedge clk) begin
        shot_t s;
        if (rst_n && dc_valid && ready_age < 0) ready_age = int'(6'(cycle_count - dc_stamp));
        if (rst_n && dc_valid && dc_ready) begin
            settle();
            s = sent.pop_front();
            check_decision(s);
            if (measure && !dc_late && !s.overflow && !s.malformed) begin
                if (cycle - last_beat_cycle[int'(s.seq)] < latency_low) latency_low = cycle - last_beat_cycle[int'(s.seq)];
                if (cycle - last_beat_cycle[int'(s.seq)] > latency_high) latency_high = cycle - last_beat_cycle[int'(s.seq)];
            end
            ready_age = -1;
        end
    end

    task automatic drain();
        int guard = 0;
        while ((planned.size() != 0 || sent.size() != 0 || nb_valid || store_state != 0 || first_valid
                || deferred_valid || violation_valid || in_flight_x.size() != 0) && guard < 50000) begin
            @(posedge clk);
            guard++;
        end
        repeat (4) @(posedge clk);
        settle();
        if (guard >= 50000) begin
            $display("FAIL: drain timed out with %0d shots planned and %0d in flight", planned.size(), sent.size());
            errors++;
        end
    endtask

    // cluster of shots near one x: many overlaps, high doses
    task automatic random_field(input int count, input int x_start, input int dose_low, input int dose_high);
        int x = x_start;
        for (int i = 0; i < count; i++) begin
            x += $urandom_range(0, 12);
            plan_shot(20'(x), 20'(100000 + $urandom_range(0, 400)), 12'($urandom_range(8, 140)),
                      12'($urandom_range(8, 140)), 8'($urandom_range(dose_low, dose_high)),
                      $urandom_range(0, 19) == 0 ? 3'($urandom_range(1, 7)) : 3'd0, $urandom_range(0, 19) != 0,
                      1'b0);
        end
    endtask

    initial begin
        int x;
        for (int i = 0; i < 512; i++) begin
            slot_valid[i] = 1'b0;
            slot_pending[i] = 1'b0;
        end
        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        // pairs without cuts
        $display("random pairs, CUT_ENABLE 0, LANES %0d", LANES);
        limit_cut_enable = 1'b0;
        measure = 1'b1;
        random_field(1500, 1000, 60, 200);
        drain();
        measure = 1'b0;
        $display("last beat to handover without corrections: %0d to %0d cycles", latency_low, latency_high);
        limit_min_overlap = 24'd400;
        random_field(1000, 200000, 60, 200);
        drain();
        limit_min_overlap = 24'd1;

        // ties of equal overlap area, decided by x, then y, width and height; low-dose pieces with larger
        // overlaps and a second beat around them
        $display("tie-break of equal areas");
        directed = 1'b1;
        for (int t = 0; t < 16; t++) begin
            x = 300000 + t * 10000;
            case (t % 4)
                0: begin
                    preload({20'(x + 30), 20'd5000, 12'd20, 12'd20}, 8'd200);
                    preload({20'(x + 10), 20'd5000, 12'd20, 12'd20}, 8'd200);
                end
                1: begin
                    preload({20'(x + 10), 20'd5030, 12'd20, 12'd20}, 8'd200);
                    preload({20'(x + 10), 20'd5000, 12'd20, 12'd20}, 8'd200);
                end
                2: begin
                    preload({20'(x + 40), 20'd5000, 12'd20, 12'd20}, 8'd200);
                    preload({20'(x + 40), 20'd5000, 12'd10, 12'd20}, 8'd200);
                end
                default: begin
                    preload({20'(x + 10), 20'd5050, 12'd20, 12'd20}, 8'd200);
                    preload({20'(x + 10), 20'd5050, 12'd20, 12'd10}, 8'd200);
                end
            endcase
            for (int extra = 0; extra < t / 4 + 1; extra++) begin
                preload({20'(x + 10 + extra), 20'd5000, 12'd40, 12'd60}, 8'd10);
            end
            plan_shot(20'(x + 10), 20'd5000, 12'd40, 12'd60, 8'd100, 3'd0, 1'b1, 1'b0);
            drain();
        end

        // cuts, and the shots behind them corrected
        directed = 1'b0;
        $display("cuts and corrections");
        limit_cut_enable = 1'b1;
        age_offset = 6'd10;
        expect_no_late = 1'b0;
        random_field(2500, 400000, 90, 200);
        drain();
        $display("%0d LATE among dense cuts, each at age 30 or more", lates);
        expect_no_late = 1'b1;
        lates = 0;

        // a shot inside the part cut from the shot just ahead sees only the pieces
        $display("shot inside the part cut from the shot ahead");
        directed = 1'b1;
        for (int t = 0; t < 40; t++) begin
            x = 700000 + t * 1000;
            preload({20'(x), 20'd8000, 12'd100, 12'd100}, 8'd120);
            plan_shot(20'(x + 50), 20'd8050, 12'd200, 12'd200, 8'd150, 3'd0, 1'b1, 1'b0);
            plan_shot(20'(x + 60 + t % 20), 20'd8060, 12'd20, 12'd20, 8'd110, 3'd0, 1'b1, 1'b0);
            if (t % 2 == 0) drain();
        end
        drain();

        // the same with the third shot past the correction deadline, and a fourth, as old, far from any cut
        $display("correction deadline");
        expect_no_late = 1'b0;
        old_offset = 6'd33;
        for (int t = 0; t < 10; t++) begin
            x = 800000 + t * 1000;
            preload({20'(x), 20'd8000, 12'd100, 12'd100}, 8'd120);
            plan_shot(20'(x + 50), 20'd8050, 12'd200, 12'd200, 8'd150, 3'd0, 1'b1, 1'b0);
            plan_shot(20'(x + 60), 20'd8060, 12'd20, 12'd20, 8'd110, 3'd0, 1'b1, 1'b1);
            plan_shot(20'(x + 900), 20'd8060, 12'd20, 12'd20, 8'd100, 3'd0, 1'b1, 1'b1);
            drain();
        end
        if (lates != 10) begin
            $display("FAIL: %0d LATE shots past the deadline, expected 10", lates);
            errors++;
        end

        // everything at once, with back-pressure
        directed = 1'b0;
        $display("cuts with back-pressure");
        ready_mode = 1;
        random_field(2500, 900000, 90, 200);
        drain();

        $display("%0d decisions: %0d overdosed, %0d cut, %0d corrected, %0d NEIGHBORS, %0d LATE", decisions,
                 overdosed_seen, cut_shots, corrected, neighbor_overflows, lates);
        if (errors == 0) begin
            $display("PASS dose_checker_tb LANES %0d", LANES);
        end else begin
            $display("FAIL dose_checker_tb LANES %0d: %0d errors", LANES, errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #50ms;
        $display("FAIL dose_checker_tb: watchdog");
        $finish;
    end

endmodule
