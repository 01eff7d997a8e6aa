// Re-fracture unit bench
`timescale 1ns / 1ps

module refracture_tb;

    localparam int SHOTS_RANDOM = 3000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [5:0] cycle_count = 6'd0;

    always #4 clk = ~clk;

    always @(posedge clk) begin
        cycle_count <= cycle_count + 6'd1;
    end

    // limits
    logic limit_cut_enable = 1'b1;
    logic [11:0] limit_min_width = 12'd4;
    logic [11:0] limit_min_height = 12'd4;

    // decision stream
    logic dc_valid = 1'b0;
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

    // window manager side
    logic store_valid;
    logic store_ready = 1'b0;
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

    // table side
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
    logic table_full = 1'b0;
    logic table_wait;

    // records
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

    refracture dut (.*);

    // decisions and their expected outcome

    typedef struct {
        logic [11:0] seq;
        logic [5:0] age;
        logic [79:0] data;
        logic undersize;
        logic oversize;
        logic malformed;
        logic split_columns;
        logic split_rows;
        logic stored;
        logic [8:0] slot;
        logic checked;
        logic neighbors;
        logic late;
        logic [3:0] neighbor_count;
        logic [7:0] max_dose;
        logic [3:0] overdosed_count;
        logic cut_valid;
        logic [19:0] cut_x0;
        logic [19:0] cut_y0;
        logic [19:0] cut_x1;
        logic [19:0] cut_y1;
        // window manager answer and table state
        logic stored1;
        logic stored2;
        logic [8:0] slot1;
        logic [8:0] slot2;
        logic hold_table;
    } decision_t;

    typedef struct {
        int shot;
        logic [79:0] data;
    } record_t;

    typedef struct {
        logic [8:0] slot;
        logic [1:0] count;
        logic [63:0] piece [3];
        logic [15:0] side;
    } store_t;

    typedef struct {
        logic [3:0] mark;
        logic [8:0] slot0;
        logic [8:0] slot1;
        logic [8:0] slot2;
        logic valid1;
        logic valid2;
        logic [1:0] count;
        logic [63:0] piece [3];
        logic [7:0] dose;
        logic [79:0] box;
    } entry_t;

    decision_t pending[$];
    decision_t answers[$];
    record_t expect_first[$];
    record_t expect_deferred[$];
    record_t expect_violation[$];
    store_t expect_store[$];
    entry_t expect_entry[$];
    int parts_left[int];
    int kind_of[int];
    logic [5:0] stamp_of[int];
    int handover_cycle[int];
    int cycle = 0;
    int handed = 0;
    int latency_low[3] = '{99, 99, 99};
    int latency_high[3] = '{0, 0, 0};
    string kind_name[3] = '{"pass", "split", "cut"};

    always @(posedge clk) cycle <= cycle + 1;

    int shots = 0;
    int errors = 0;
    int store_number = 0;
    int first_seen = 0;
    int complete = 0;
    int finished_seen = 0;
    int violations_seen = 0;
    int issued_seen = 0;
    int cuts = 0;
    int splits = 0;
    int refused = 0;
    int gave_up = 0;

    function automatic logic [79:0] record_of(logic [63:0] geometry, logic [2:0] shape, logic [79:0] data,
                                              logic reported, logic piece, logic more);
        return {geometry, shape, data[12:3], reported, piece, more};
    endfunction

    // the rules of the interface specification, written out directly
    task automatic plan(input decision_t d);
        logic [19:0] x;
        logic [19:0] y;
        logic [11:0] w;
        logic [11:0] h;
        logic [19:0] xf;
        logic [19:0] yf;
        logic rectangle;
        logic split;
        logic [63:0] cut_pieces[$];
        logic [63:0] out_pieces[$];
        logic pieces_fit;
        logic is_cut;
        logic overdose;
        logic window_full;
        logic [6:0] reasons;
        logic [3:0] neighbor_field;
        logic [7:0] dose_field;
        logic giving_up;
        logic [11:0] lw;
        logic [11:0] rw;
        logic [11:0] lh;
        logic [11:0] hh;
        record_t r;
        store_t s;
        entry_t e;
        int shot;
        x = d.data[79:60];
        y = d.data[59:40];
        w = d.data[39:28];
        h = d.data[27:16];
        xf = x + w - 1;
        yf = y + h - 1;
        rectangle = d.data[15:13] == 3'd0;
        split = !d.malformed && rectangle && (d.split_columns || d.split_rows);
        shot = shots;
        shots++;

        // pieces left by the cut: below, above, left, right
        if (d.cut_y0 > y) cut_pieces.push_back({x, y, w, 12'(d.cut_y0 - y)});
        if (d.cut_y1 < yf) cut_pieces.push_back({x, 20'(d.cut_y1 + 1), w, 12'(yf - d.cut_y1)});
        if (d.cut_x0 > x) cut_pieces.push_back({x, d.cut_y0, 12'(d.cut_x0 - x), 12'(d.cut_y1 - d.cut_y0 + 1)});
        if (d.cut_x1 < xf) cut_pieces.push_back({20'(d.cut_x1 + 1), d.cut_y0, 12'(xf - d.cut_x1),
                                                 12'(d.cut_y1 - d.cut_y0 + 1)});
        pieces_fit = 1'b1;
        foreach (cut_pieces[i]) begin
            if (cut_pieces[i][23:12] < limit_min_width || cut_pieces[i][11:0] < limit_min_height) pieces_fit = 1'b0;
        end
        is_cut = d.cut_valid && limit_cut_enable && rectangle && !split && cut_pieces.size() >= 1
                 && cut_pieces.size() <= 3 && pieces_fit;
        giving_up = is_cut && d.stored && d.hold_table;
        overdose = d.cut_valid && (!is_cut || d.overdosed_count > 1);
        if (d.cut_valid && !is_cut) refused++;

        // pieces that leave
        if (giving_up) begin
            out_pieces.push_back(d.data[79:16]);
            gave_up++;
        end else if (is_cut) begin
            out_pieces = cut_pieces;
            cuts++;
        end else if (split) begin
            lw = d.split_columns ? (w + 1) / 2 : w;
            rw = w / 2;
            lh = d.split_rows ? (h + 1) / 2 : h;
            hh = h / 2;
            out_pieces.push_back({x, y, lw, lh});
            if (d.split_rows) out_pieces.push_back({x, 20'(y + lh), lw, hh});
            if (d.split_columns) out_pieces.push_back({20'(x + lw), y, rw, lh});
            if (d.split_columns && d.split_rows) out_pieces.push_back({20'(x + lw), 20'(y + lh), rw, hh});
            splits++;
        end else begin
            out_pieces.push_back(d.data[79:16]);
        end

        window_full = (!d.stored && !d.malformed)
                      || (is_cut && d.stored && !giving_up
                          && ((cut_pieces.size() >= 2 && !d.stored1) || (cut_pieces.size() == 3 && !d.stored2)));
        if (giving_up) begin
            reasons = {1'b1, 4'd0, d.oversize, d.undersize};
            neighbor_field = 4'd15;
            dose_field = 8'd0;
        end else begin
            reasons = {d.late, window_full, d.neighbors, overdose, d.malformed, d.oversize, d.undersize};
            neighbor_field = d.checked ? d.neighbor_count : 4'd15;
            dose_field = d.checked ? d.max_dose : 8'd0;
        end

        r.shot = shot;
        r.data = record_of(out_pieces[0], (is_cut || split) && !giving_up ? 3'd0 : d.data[15:13], d.data,
                           |reasons, 1'b0, out_pieces.size() > 1);
        expect_first.push_back(r);
        for (int i = 1; i < out_pieces.size(); i++) begin
            r.data = record_of(out_pieces[i], 3'd0, d.data, 1'b0, 1'b1, 1'b0);
            expect_deferred.push_back(r);
        end
        parts_left[shot] = out_pieces.size();
        kind_of[shot] = giving_up ? 3 : (is_cut && d.stored) ? 2 : (split || is_cut) ? 1 : 0;
        if (|reasons) begin
            r.data = {48'd0, 1'b0, reasons, d.seq, neighbor_field, dose_field};
            expect_violation.push_back(r);
            parts_left[shot] = parts_left[shot] + 1;
        end

        // store request and table entry
        if (is_cut && d.stored && !giving_up) begin
            s.slot = d.slot;
            s.count = 2'(cut_pieces.size());
            for (int i = 0; i < 3; i++) s.piece[i] = i < cut_pieces.size() ? cut_pieces[i] : 64'd0;
            s.side = {3'd0, d.data[12:5], 5'd0};
            expect_store.push_back(s);
            store_number++;
            e.mark = 4'(store_number);
            e.slot0 = d.slot;
            e.slot1 = d.slot1;
            e.slot2 = d.slot2;
            e.valid1 = d.stored1;
            e.valid2 = d.stored2;
            e.count = s.count;
            e.piece = s.piece;
            e.dose = d.data[12:5];
            e.box = {x, y, xf, yf};
            expect_entry.push_back(e);
            answers.push_back(d);
        end
        pending.push_back(d);
    endtask

    // decision builders

    function automatic decision_t blank(input logic [19:0] x, input logic [19:0] y, input logic [11:0] w,
                                        input logic [11:0] h);
        decision_t d;
        d.seq = 12'($urandom);
        d.age = 6'($urandom_range(4, 20));
        d.data = {x, y, w, h, 3'd0, 8'($urandom), 2'($urandom), 3'd0};
        d.undersize = 1'b0;
        d.oversize = 1'b0;
        d.malformed = 1'b0;
        d.split_columns = 1'b0;
        d.split_rows = 1'b0;
        d.stored = 1'b1;
        d.slot = 9'($urandom);
        d.checked = 1'b1;
        d.neighbors = 1'b0;
        d.late = 1'b0;
        d.neighbor_count = 4'($urandom_range(0, 8));
        d.max_dose = 8'($urandom);
        d.overdosed_count = 4'd0;
        d.cut_valid = 1'b0;
        d.cut_x0 = 20'd0;
        d.cut_y0 = 20'd0;
        d.cut_x1 = 20'd0;
        d.cut_y1 = 20'd0;
        d.stored1 = 1'b1;
        d.stored2 = 1'b1;
        d.slot1 = 9'($urandom);
        d.slot2 = 9'($urandom);
        d.hold_table = 1'b0;
        return d;
    endfunction

    // cut box from the margins left on each side (0 means the cut reaches that edge)
    function automatic decision_t with_cut(input decision_t d, input int below, input int above, input int left,
                                           input int right);
        logic [19:0] x = d.data[79:60];
        logic [19:0] y = d.data[59:40];
        logic [11:0] w = d.data[39:28];
        logic [11:0] h = d.data[27:16];
        d.cut_valid = 1'b1;
        d.overdosed_count = 4'd1;
        d.cut_x0 = x + left;
        d.cut_x1 = x + w - 1 - right;
        d.cut_y0 = y + below;
        d.cut_y1 = y + h - 1 - above;
        return d;
    endfunction

    function automatic logic [19:0] random_origin();
        return 20'($urandom_range(0, 1040000));
    endfunction

    function automatic decision_t random_decision();
        decision_t d;
        logic [11:0] w;
        logic [11:0] h;
        int kind;
        w = 12'($urandom_range(1, 4095));
        h = 12'($urandom_range(1, 4095));
        if ($urandom_range(0, 3) == 0) w = 12'($urandom_range(1, 40));
        if ($urandom_range(0, 3) == 0) h = 12'($urandom_range(1, 40));
        d = blank(random_origin(), random_origin(), w, h);
        d.undersize = $urandom_range(0, 9) == 0;
        d.stored = $urandom_range(0, 15) != 0;
        d.stored1 = $urandom_range(0, 7) != 0;
        d.stored2 = $urandom_range(0, 7) != 0;
        kind = $urandom_range(0, 9);
        if (kind == 0) begin
            d.split_columns = $urandom_range(0, 1);
            d.split_rows = !d.split_columns || $urandom_range(0, 1);
        end else if (kind == 1) begin
            d.data[15:13] = 3'($urandom_range(1, 4));
            d.oversize = $urandom_range(0, 1);
        end else if (kind == 2) begin
            d.malformed = 1'b1;
            d.data[15:13] = 3'($urandom_range(0, 7));
            d.split_columns = $urandom_range(0, 1);
            d.stored = 1'b0;
            d.checked = 1'b0;
        end else if (kind == 3) begin
            d.checked = 1'b0;
            d.neighbors = $urandom_range(0, 1);
            d.late = !d.neighbors;
        end
        if (d.checked && $urandom_range(0, 1) == 0) begin
            d = with_cut(d, $urandom_range(0, 1) ? 0 : $urandom_range(0, (int'(h) - 1) / 3),
                         $urandom_range(0, 1) ? 0 : $urandom_range(0, (int'(h) - 1) / 3),
                         $urandom_range(0, 1) ? 0 : $urandom_range(0, (int'(w) - 1) / 3),
                         $urandom_range(0, 1) ? 0 : $urandom_range(0, (int'(w) - 1) / 3));
            d.overdosed_count = 4'($urandom_range(1, 3));
        end
        return d;
    endfunction

    // drivers

    int ready_mode = 0;

    task automatic drain();
        int guard = 0;
        while ((pending.size() != 0 || expect_first.size() != 0 || expect_deferred.size() != 0
                || expect_violation.size() != 0 || finished_seen != shots || issued_seen != violations_seen)
               && guard < 20000) begin
            @(posedge clk);
            guard++;
        end
        if (guard >= 20000) begin
            $display("FAIL: drain timed out, %0d decisions, %0d first records left", pending.size(),
                     expect_first.size());
            errors++;
        end
    endtask

    // decision driver; the table is held full for a give-up case until its first record is out, and
    // otherwise full for single cycles now and then, which never outlasts a deadline
    logic holding_table = 1'b0;
    always @(posedge clk) begin
        decision_t d;
        logic hold;
        if (rst_n) begin
            hold = holding_table && !(first_valid && first_ready);
            if (dc_valid && dc_ready) begin
                void'(pending.pop_front());
                stamp_of[handed] = dc_stamp;
                handover_cycle[handed] = cycle;
                handed++;
            end
            if ((!dc_valid || dc_ready) && pending.size() != 0 && (ready_mode == 0 || $urandom_range(0, 2) != 0)) begin
                d = pending[0];
                dc_valid <= 1'b1;
                dc_seq <= d.seq;
                dc_stamp <= cycle_count + 6'd1 - d.age;
                dc_data <= d.data;
                dc_x_far <= d.data[79:60] + d.data[39:28] - 1;
                dc_y_far <= d.data[59:40] + d.data[27:16] - 1;
                dc_undersize <= d.undersize;
                dc_oversize <= d.oversize;
                dc_malformed <= d.malformed;
                dc_split_columns <= d.split_columns;
                dc_split_rows <= d.split_rows;
                dc_stored <= d.stored;
                dc_slot <= d.slot;
                dc_checked <= d.checked;
                dc_neighbors <= d.neighbors;
                dc_late <= d.late;
                dc_neighbor_count <= d.neighbor_count;
                dc_max_dose <= d.max_dose;
                dc_overdosed_count <= d.overdosed_count;
                dc_cut_valid <= d.cut_valid;
                dc_cut_x0 <= d.cut_x0;
                dc_cut_y0 <= d.cut_y0;
                dc_cut_x1 <= d.cut_x1;
                dc_cut_y1 <= d.cut_y1;
                hold = hold || d.hold_table;
            end else if (!dc_valid || dc_ready) begin
                dc_valid <= 1'b0;
            end
            holding_table <= hold;
            table_full <= hold || (ready_mode != 0 && !table_full && $urandom_range(0, 15) == 0);
        end
    end

    // output readiness
    always @(posedge clk) begin
        if (ready_mode == 0) begin
            first_ready <= 1'b1;
            deferred_ready <= 1'b1;
            violation_ready <= 1'b1;
            store_ready <= 1'b1;
        end else begin
            first_ready <= $urandom_range(0, 3) != 0;
            deferred_ready <= $urandom_range(0, 2) != 0;
            violation_ready <= $urandom_range(0, 3) != 0;
            store_ready <= $urandom_range(0, 2) != 0;
        end
    end

    // window manager: answer each store request in the next cycle or up to three cycles later
    int answer_delay = -1;
    always @(posedge clk) begin
        decision_t a;
        store_done <= 1'b0;
        if (store_valid && store_ready) begin
            answer_delay = ready_mode == 0 ? 0 : $urandom_range(0, 3);
        end else if (answer_delay > 0) begin
            answer_delay--;
        end
        if (answer_delay == 0) begin
            a = answers.pop_front();
            store_done <= 1'b1;
            store_slot1 <= a.slot1;
            store_slot2 <= a.slot2;
            store_stored1 <= a.stored1;
            store_stored2 <= a.stored2;
            answer_delay = -1;
        end
    end

    // monitors

    task automatic complete_part(input int shot);
        parts_left[shot] = parts_left[shot] - 1;
        if (parts_left[shot] == 0) complete++;
    endtask

    always @(posedge clk) begin
        record_t r;
        store_t s;
        entry_t e;
        int latency;
        if (rst_n) begin
            if (deferred_valid && deferred_ready) begin
                r = expect_deferred.pop_front();
                if (deferred_data !== r.data) begin
                    $display("FAIL: shot %0d deferred %h, expected %h", r.shot, deferred_data, r.data);
                    errors++;
                end
                // a piece may go at the edge that takes its first record
                if (first_seen + int'(first_valid && first_ready) <= r.shot) begin
                    $display("FAIL: shot %0d deferred record before its first record", r.shot);
                    errors++;
                end
                complete_part(r.shot);
            end
            if (first_valid && first_ready) begin
                r = expect_first.pop_front();
                if (first_data !== r.data) begin
                    $display("FAIL: shot %0d first %h, expected %h", r.shot, first_data, r.data);
                    errors++;
                end
                first_seen++;
                complete_part(r.shot);
                if (kind_of[r.shot] == 3 && 6'(cycle_count - stamp_of[r.shot]) > 6'd34) begin
                    $display("FAIL: shot %0d gave up at age %0d, after the deadline", r.shot,
                             6'(cycle_count - stamp_of[r.shot]));
                    errors++;
                end
                if (ready_mode == 0 && kind_of[r.shot] < 3) begin
                    latency = cycle - handover_cycle[r.shot];
                    if (latency < latency_low[kind_of[r.shot]]) latency_low[kind_of[r.shot]] = latency;
                    if (latency > latency_high[kind_of[r.shot]]) latency_high[kind_of[r.shot]] = latency;
                end
            end
            if (violation_valid && violation_ready) begin
                r = expect_violation.pop_front();
                if (violation_data !== r.data[31:0]) begin
                    $display("FAIL: shot %0d violation %h, expected %h", r.shot, violation_data, r.data[31:0]);
                    errors++;
                end
                violations_seen++;
                complete_part(r.shot);
            end
            if (store_valid && store_ready) begin
                s = expect_store.pop_front();
                if (store_slot !== s.slot || store_count !== s.count || store_piece0 !== s.piece[0]
                    || (s.count >= 2 && store_piece1 !== s.piece[1]) || (s.count == 3 && store_piece2 !== s.piece[2])
                    || store_side !== s.side) begin
                    $display("FAIL: store request slot %0d count %0d pieces %h %h %h, expected slot %0d count %0d %h %h %h",
                             store_slot, store_count, store_piece0, store_piece1, store_piece2, s.slot, s.count,
                             s.piece[0], s.piece[1], s.piece[2]);
                    errors++;
                end
            end
            if (table_write) begin
                e = expect_entry.pop_front();
                if (table_mark !== e.mark || table_slot0 !== e.slot0 || table_count !== e.count
                    || table_piece0 !== e.piece[0] || table_dose !== e.dose
                    || {table_x, table_y, table_x_far, table_y_far} !== e.box
                    || (e.count >= 2 && (table_slot1 !== e.slot1 || table_valid1 !== e.valid1
                                         || table_piece1 !== e.piece[1]))
                    || (e.count == 3 && (table_slot2 !== e.slot2 || table_valid2 !== e.valid2
                                         || table_piece2 !== e.piece[2]))) begin
                    $display("FAIL: table entry mark %0d slot %0d count %0d, expected mark %0d slot %0d count %0d",
                             table_mark, table_slot0, table_count, e.mark, e.slot0, e.count);
                    errors++;
                end
            end
            if (finished) begin
                finished_seen++;
                if (finished_seen > complete) begin
                    $display("FAIL: finished pulse %0d before the shot was handed over", finished_seen);
                    errors++;
                end
            end
            if (violation_issued) issued_seen++;
        end
    end

    // test sequence

    initial begin
        decision_t d;
        int margins[4];
        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        // every cut shape: margin 0 or 5 on each side
        $display("cut shapes: 16 edge patterns, two sizes, stored and not stored");
        for (int size = 0; size < 2; size++) begin
            for (int pattern = 0; pattern < 16; pattern++) begin
                for (int stored = 0; stored < 2; stored++) begin
                    d = blank(random_origin(), random_origin(), size == 0 ? 12'd40 : 12'd4095,
                              size == 0 ? 12'd30 : 12'd2000);
                    d.stored = stored;
                    for (int side = 0; side < 4; side++) margins[side] = pattern[side] ? 5 : 0;
                    d = with_cut(d, margins[0], margins[1], margins[2], margins[3]);
                    d.stored1 = $urandom_range(0, 3) != 0;
                    d.stored2 = $urandom_range(0, 3) != 0;
                    plan(d);
                end
            end
        end
        drain();

        // slivers: one piece a unit below the limit, then exactly at it
        $display("slivers against MIN_WIDTH 9 and MIN_HEIGHT 7");
        limit_min_width = 12'd9;
        limit_min_height = 12'd7;
        for (int side = 0; side < 4; side++) begin
            for (int at_limit = 0; at_limit < 2; at_limit++) begin
                d = blank(random_origin(), random_origin(), 12'd60, 12'd50);
                for (int s = 0; s < 4; s++) margins[s] = 0;
                margins[side] = (side < 2 ? 7 : 9) - 1 + at_limit;
                d = with_cut(d, margins[0], margins[1], margins[2], margins[3]);
                plan(d);
            end
        end
        // middle strip lower than MIN_HEIGHT refuses side pieces only
        d = blank(random_origin(), random_origin(), 12'd60, 12'd50);
        d = with_cut(d, 20, 24, 10, 10);
        plan(d);
        d = blank(random_origin(), random_origin(), 12'd60, 12'd50);
        d = with_cut(d, 20, 24, 0, 0);
        plan(d);
        // narrow shot: strips above and below are too narrow
        d = blank(random_origin(), random_origin(), 12'd8, 12'd50);
        d = with_cut(d, 10, 10, 0, 0);
        plan(d);
        drain();
        limit_min_width = 12'd4;
        limit_min_height = 12'd4;

        // splits in columns, rows and both, odd and even sizes, triangles over the aperture
        $display("splits, triangles and malformed shots");
        for (int columns = 0; columns < 2; columns++) begin
            for (int rows = 0; rows < 2; rows++) begin
                for (int odd = 0; odd < 2; odd++) begin
                    d = blank(random_origin(), random_origin(), odd ? 12'd4095 : 12'd4094, odd ? 12'd3001 : 12'd3000);
                    d.split_columns = columns;
                    d.split_rows = rows;
                    plan(d);
                    d.cut_valid = 1'b1;
                    d.overdosed_count = 4'd2;
                    d = with_cut(d, 5, 5, 5, 5);
                    plan(d);
                end
            end
        end
        for (int shape = 1; shape <= 4; shape++) begin
            d = blank(random_origin(), random_origin(), 12'd4095, 12'd4095);
            d.data[15:13] = 3'(shape);
            d.oversize = 1'b1;
            plan(d);
            d = with_cut(d, 5, 0, 0, 0);
            plan(d);
        end
        for (int shape = 0; shape < 8; shape++) begin
            d = blank(random_origin(), random_origin(), 12'd4095, 12'd100);
            d.data[15:13] = 3'(shape);
            d.malformed = 1'b1;
            d.stored = 1'b0;
            d.checked = 1'b0;
            d.split_columns = 1'b1;
            plan(d);
        end
        drain();

        // cutting disabled
        $display("CUT_ENABLE 0");
        limit_cut_enable = 1'b0;
        for (int pattern = 1; pattern < 8; pattern++) begin
            d = blank(random_origin(), random_origin(), 12'd100, 12'd100);
            d = with_cut(d, pattern[0] ? 10 : 0, pattern[1] ? 10 : 0, pattern[2] ? 10 : 0, 0);
            plan(d);
        end
        drain();
        limit_cut_enable = 1'b1;

        // a cut that finds the table full until its age passes the deadline
        $display("table full past the deadline");
        for (int i = 0; i < 3; i++) begin
            d = blank(random_origin(), random_origin(), 12'd100, 12'd100);
            d = with_cut(d, 10, 10, 0, 0);
            d.age = 6'd28;
            d.hold_table = 1'b1;
            d.undersize = i == 1;
            plan(d);
            drain();
        end

        // random decisions with every output held up at random
        $display("random decisions, %0d, with back-pressure", SHOTS_RANDOM);
        ready_mode = 1;
        for (int i = 0; i < SHOTS_RANDOM; i++) begin
            plan(random_decision());
            if (pending.size() > 8) begin
                while (pending.size() > 4) @(posedge clk);
            end
        end
        drain();

        for (int k = 0; k < 3; k++) begin
            $display("decision to first record (%s): %0d to %0d cycles with every ready high", kind_name[k],
                     latency_low[k], latency_high[k]);
        end
        if (latency_high[0] != 1 || latency_high[1] != 1) begin
            $display("FAIL: a pass or split took more than one cycle to its first record");
            errors++;
        end
        $display("%0d shots: %0d cut, %0d cuts refused, %0d split, %0d gave up; %0d violation records",
                 shots, cuts, refused, splits, gave_up, violations_seen);
        if (expect_store.size() != 0 || expect_entry.size() != 0) begin
            $display("FAIL: %0d store requests and %0d table entries missing", expect_store.size(),
                     expect_entry.size());
            errors++;
        end
        if (finished_seen != shots || issued_seen != violations_seen) begin
            $display("FAIL: %0d finished pulses for %0d shots, %0d violation pulses for %0d records",
                     finished_seen, shots, issued_seen, violations_seen);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS refracture_tb");
        end else begin
            $display("FAIL refracture_tb: %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #20ms;
        $display("FAIL refracture_tb: watchdog");
        $finish;
    end

endmodule
