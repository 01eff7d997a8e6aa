// Interval tree unit bench
`timescale 1ns / 1ps

module interval_tree_tb;

    localparam TIMEOUT_CYCLES = 400000;

    // Bench ops
    typedef struct {
        bit search;
        bit insert;
        bit piece;
        int slot;
        int x;
        int y;
        int x_far;
        int y_far;
        int seq;
        int stamp_age;
    } op_t;

    // What the model expects for one shot
    typedef struct {
        op_t op;
        bit [511:0] candidates;
        bit [511:0] truth;
        bit overflow;
        int extra [9];
        int words;
        bit late_known;
        bit late;
        bit exact;
    } expect_t;

    // Ports
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg field_clear = 1'b0;
    reg [5:0] cycle_count = 6'd0;
    reg [511:0] slot_valid = 512'd0;
    reg op_valid = 1'b0;
    wire op_ready;
    reg op_search = 1'b0;
    reg op_insert = 1'b0;
    reg op_piece = 1'b0;
    reg [8:0] op_slot = 9'd0;
    reg [19:0] op_x = 20'd0;
    reg [19:0] op_y = 20'd0;
    reg [19:0] op_x_far = 20'd0;
    reg [19:0] op_y_far = 20'd0;
    reg [11:0] op_seq = 12'd0;
    reg [5:0] op_stamp = 6'd0;
    reg [79:0] op_data = 80'd0;
    reg op_undersize = 1'b0;
    reg op_oversize = 1'b0;
    reg op_malformed = 1'b0;
    reg op_split_columns = 1'b0;
    reg op_split_rows = 1'b0;
    reg op_stored = 1'b0;
    reg [3:0] op_mark = 4'd0;
    wire cand_valid;
    reg cand_ready = 1'b1;
    wire [143:0] cand_slots;
    wire [15:0] cand_mask;
    wire cand_overflow;
    wire cand_late;
    wire [11:0] cand_seq;
    wire [5:0] cand_stamp;
    wire [79:0] cand_data;
    wire [19:0] cand_x_far;
    wire [19:0] cand_y_far;
    wire cand_undersize;
    wire cand_oversize;
    wire cand_malformed;
    wire cand_split_columns;
    wire cand_split_rows;
    wire cand_stored;
    wire [8:0] cand_slot;
    wire [3:0] cand_mark;
    wire idle;

    interval_tree dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .field_clear(field_clear),
        .cycle_count(cycle_count),
        .slot_valid(slot_valid),
        .op_valid(op_valid),
        .op_ready(op_ready),
        .op_search(op_search),
        .op_insert(op_insert),
        .op_piece(op_piece),
        .op_slot(op_slot),
        .op_x(op_x),
        .op_y(op_y),
        .op_x_far(op_x_far),
        .op_y_far(op_y_far),
        .op_seq(op_seq),
        .op_stamp(op_stamp),
        .op_data(op_data),
        .op_undersize(op_undersize),
        .op_oversize(op_oversize),
        .op_malformed(op_malformed),
        .op_split_columns(op_split_columns),
        .op_split_rows(op_split_rows),
        .op_stored(op_stored),
        .op_mark(op_mark),
        .cand_valid(cand_valid),
        .cand_ready(cand_ready),
        .cand_slots(cand_slots),
        .cand_mask(cand_mask),
        .cand_overflow(cand_overflow),
        .cand_late(cand_late),
        .cand_seq(cand_seq),
        .cand_stamp(cand_stamp),
        .cand_data(cand_data),
        .cand_x_far(cand_x_far),
        .cand_y_far(cand_y_far),
        .cand_undersize(cand_undersize),
        .cand_oversize(cand_oversize),
        .cand_malformed(cand_malformed),
        .cand_split_columns(cand_split_columns),
        .cand_split_rows(cand_split_rows),
        .cand_stored(cand_stored),
        .cand_slot(cand_slot),
        .cand_mark(cand_mark),
        .idle(idle)
    );

    always #4 clk = ~clk;

    // Bench state
    int cycle;
    int errors;
    int seed;
    bit hold_counter;
    bit backpressure;
    bit late_exact;
    bit model_exact;
    int next_seq;
    op_t send_queue [$];
    op_t current_op;
    expect_t expected [$];
    int outputs;
    int candidates_seen;
    int truths_seen;
    int overflows_seen;
    int lates_seen;
    int extra_reads [9];
    int shots_with_extra;
    int accept_cycle [$];
    int output_cycle [$];

    // Model of pieces in slots, valid and inserted bits, node bounds and occupancy
    int piece_x [512];
    int piece_y [512];
    int piece_x_far [512];
    int piece_y_far [512];
    bit valid [512];
    bit inserted [512];
    int bound_x_far [511];
    int bound_y [511];
    int bound_y_far [511];
    bit occupied [511];

    function automatic int node_index(int level, int node);
        return (1 << level) - 1 + node;
    endfunction

    function automatic bit node_occupied(int level, int node);
        if (level == 8) begin
            return inserted[2*node] | inserted[2*node+1];
        end
        return occupied[node_index(level, node)];
    endfunction

    // Bounds overlap, exact in the flop levels and in rounded blocks, x modulo 4096, below
    function automatic bit node_overlaps(int level, int node, op_t op);
        int index = node_index(level, node);
        if (level < 5) begin
            return bound_x_far[index] >= op.x && bound_y[index] <= op.y_far && bound_y_far[index] >= op.y;
        end
        return ((bound_x_far[index] - (op.x >> 4)) & 4095) < 2048
            && bound_y[index] <= (op.y_far >> 10) && bound_y_far[index] >= (op.y >> 10);
    endfunction

    function automatic int path_of(op_t op);
        return op.insert ? op.slot : (op.y >> 11);
    endfunction

    // Words of levels 5 to 8 that extra reads brought into each level's word cache, one at level 5, two at
    // level 6 and three at levels 7 and 8, filled in turn. A cached word is compared without a read cycle.
    int cached_words [9][3];
    int cached_next [9];

    function automatic int copies_of(int level);
        case (level)
            5: return 1;
            6: return 2;
            default: return 3;
        endcase
    endfunction
    int written_word [9] = '{default: -1};

    // The write register of each level holds the word of the last insertion, and serves as one more copy.
    // An op that inserts writes its own path word there in its write slot, ahead of its extra reads.
    function automatic bit word_cached(int level, int word, bit own_write);
        if (!own_write && written_word[level] == word) return 1'b1;
        for (int entry = 0; entry < copies_of(level); entry++) begin
            if (cached_words[level][entry] == word) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void cache_word(int level, int word);
        cached_words[level][cached_next[level]] = word;
        cached_next[level] = (cached_next[level] + 1) % copies_of(level);
    endfunction

    // Search before insertion, as the tree does for each op
    function automatic void model_search(op_t op, inout expect_t result);
        bit live_above [256];
        bit live_here [256];
        int parents;
        int path;
        int found;
        result.candidates = '0;
        result.truth = '0;
        result.overflow = 1'b0;
        result.words = 0;
        for (int level = 0; level < 9; level++) begin
            result.extra[level] = 0;
        end
        if (!op.search) begin
            return;
        end

        // Brute-force list of stored pieces that overlap the shot
        for (int slot = 0; slot < 512; slot++) begin
            if (valid[slot] && inserted[slot] && piece_x[slot] <= op.x_far && piece_x_far[slot] >= op.x
                && piece_y[slot] <= op.y_far && piece_y_far[slot] >= op.y) begin
                result.truth[slot] = 1'b1;
            end
        end

        path = path_of(op);
        live_above[0] = node_occupied(0, 0) && node_overlaps(0, 0, op);
        for (int level = 1; level < 9; level++) begin
            parents = 0;
            for (int node = 0; node < (1 << (level - 1)); node++) begin
                parents += live_above[node];
            end
            if (level >= 5) begin
                if (parents > 8) begin
                    result.overflow = 1'b1;
                    return;
                end
                // Count and cache the words that are read, lowest parent first
                for (int node = 0; node < (1 << (level - 1)); node++) begin
                    if (live_above[node] && node != (path >> (10 - level))) begin
                        result.words++;
                        if (!word_cached(level, node, op.insert)) begin
                            result.extra[level]++;
                            cache_word(level, node);
                        end
                    end
                end
            end
            for (int node = 0; node < (1 << level); node++) begin
                live_here[node] = live_above[node >> 1] && node_occupied(level, node) && node_overlaps(level, node, op);
            end
            live_above = live_here;
        end

        found = 0;
        for (int node = 0; node < 256; node++) begin
            found += live_above[node];
        end
        if (found > 8) begin
            result.overflow = 1'b1;
            return;
        end
        for (int node = 0; node < 256; node++) begin
            if (live_above[node]) begin
                result.candidates[2*node] = inserted[2*node];
                result.candidates[2*node+1] = inserted[2*node+1];
            end
        end
    endfunction

    // x of the newest shot op, from which a piece's insertion judges a macro node's x_far
    int model_newest_x = 0;

    // Insert with fresh bounds in an empty node, widened bounds otherwise
    function automatic void model_insert(op_t op);
        int index;
        int node;
        bit was_occupied;
        int x_block;
        int x_far_block;
        int reach;
        int beyond;
        bit far_in_window;
        if (!op.insert) begin
            return;
        end
        piece_x[op.slot] = op.x;
        piece_y[op.slot] = op.y;
        piece_x_far[op.slot] = op.x_far;
        piece_y_far[op.slot] = op.y_far;
        x_block = ((op.piece ? model_newest_x : op.x) >> 4) & 4095;
        x_far_block = (op.x_far >> 4) & 4095;
        far_in_window = ((x_far_block + 1791 - x_block) & 4095) < 2048;
        for (int level = 0; level < 9; level++) begin
            node = op.slot >> (9 - level);
            index = node_index(level, node);
            was_occupied = node_occupied(level, node);
            if (level < 5) begin
                if (!was_occupied || op.x_far > bound_x_far[index]) bound_x_far[index] = op.x_far;
                if (!was_occupied || op.y < bound_y[index]) bound_y[index] = op.y;
                if (!was_occupied || op.y_far > bound_y_far[index]) bound_y_far[index] = op.y_far;
            end else begin
                reach = (bound_x_far[index] + 1791 - x_block) & 4095;
                beyond = (bound_x_far[index] - x_far_block) & 4095;
                if (!(was_occupied && reach < 2048 && (beyond < 2048 || !far_in_window))) bound_x_far[index] = x_far_block;
                if (!was_occupied || (op.y >> 10) < bound_y[index]) bound_y[index] = op.y >> 10;
                if (!was_occupied || (op.y_far >> 10) > bound_y_far[index]) bound_y_far[index] = op.y_far >> 10;
            end
            if (level < 8) begin
                occupied[index] = 1'b1;
            end
            if (level >= 5) begin
                written_word[level] = op.slot >> (10 - level);
            end
        end
        inserted[op.slot] = 1'b1;
    endfunction

    // Occupancy follows the valid bits, a cycle later in the tree
    function automatic void model_refresh();
        bit any;
        for (int level = 0; level < 8; level++) begin
            for (int node = 0; node < (1 << level); node++) begin
                any = 1'b0;
                for (int slot = node << (9 - level); slot < (node + 1) << (9 - level); slot++) begin
                    any |= valid[slot];
                end
                if (!any) occupied[node_index(level, node)] = 1'b0;
            end
        end
        for (int slot = 0; slot < 512; slot++) begin
            inserted[slot] &= valid[slot];
        end
    endfunction

    function automatic void model_clear();
        for (int level = 0; level < 9; level++) begin
            cached_next[level] = 0;
            for (int entry = 0; entry < 3; entry++) begin
                cached_words[level][entry] = -1;
            end
        end
        for (int index = 0; index < 511; index++) begin
            occupied[index] = 1'b0;
        end
        for (int slot = 0; slot < 512; slot++) begin
            valid[slot] = 1'b0;
            inserted[slot] = 1'b0;
        end
    endfunction

    // Lateness of an op alone in the tree. Level 5 reads its path word two cycles after acceptance, and
    // each extra read adds a cycle. Levels 5 to 7 read up to age 19 + 2 (L - 5), and level 8 up to 24. A
    // level without extra reads below one with them waits one cycle for the last compare above, when a read
    // could still start then.
    function automatic int last_read_age(int level);
        return level == 8 ? 24 : 19 + 2 * (level - 5);
    endfunction

    function automatic bit alone_late(int accept_age, expect_t result);
        int read_age = accept_age + 2;
        for (int level = 5; level < 9; level++) begin
            for (int extra = 0; extra < result.extra[level]; extra++) begin
                if (read_age + 2 + extra > last_read_age(level)) return 1'b1;
            end
            read_age += 2 + result.extra[level];
            if (level > 5 && result.extra[level - 1] > 0 && result.extra[level] == 0
                && read_age <= last_read_age(level)) begin
                read_age += 1;
            end
        end
        return 1'b0;
    endfunction

    // Free-running counter, held at zero where a test takes the age limit out
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!hold_counter) begin
            cycle_count <= cycle_count + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (cycle > TIMEOUT_CYCLES) begin
            $display("FAIL: timeout at cycle %0d", cycle);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // Record of an op: its box, and its age in the low bits. The tree forms the far edges of a shot
    // that leaves from the width and height of the record.
    function automatic bit [79:0] record_of(op_t op);
        bit [19:0] width = op.x_far - op.x + 1;
        bit [19:0] height = op.y_far - op.y + 1;
        return {op.x[19:0], op.y[19:0], width[11:0], height[11:0], op.stamp_age[15:0]};
    endfunction

    // Drive ops back to back from the queue, into the model at each handshake
    function automatic void present(op_t op);
        op_search <= op.search;
        op_insert <= op.insert;
        op_piece <= op.piece;
        op_slot <= op.slot[8:0];
        op_x <= op.x[19:0];
        op_y <= op.y[19:0];
        op_x_far <= op.x_far[19:0];
        op_y_far <= op.y_far[19:0];
        op_seq <= op.seq[11:0];
        op_stamp <= hold_counter ? cycle_count : cycle_count + 6'd1 - op.stamp_age[5:0];
        op_data <= record_of(op);
        op_undersize <= op.seq[0];
        op_oversize <= op.seq[1];
        op_malformed <= !op.search && !op.insert;
        op_split_columns <= op.seq[2];
        op_split_rows <= op.seq[3];
        op_stored <= op.insert;
        op_mark <= op.seq[7:4];
    endfunction

    // Age of each shot as the tree takes it, for the bound on its age as it leaves
    int taken_age [int];
    int oldest_out = 0;

    function automatic void accept(op_t op);
        expect_t result;
        result.op = op;
        taken_age[op.seq] = (cycle_count - op_stamp) & 63;
        model_search(op, result);
        result.late_known = late_exact;
        result.late = late_exact && !hold_counter && alone_late(op.stamp_age, result);
        result.exact = model_exact;
        for (int level = 5; level < 9; level++) begin
            extra_reads[level] += result.extra[level];
        end
        shots_with_extra += (result.extra[5] + result.extra[6] + result.extra[7] + result.extra[8]) > 0;
        model_insert(op);
        if (!op.piece) begin
            model_newest_x = op.x;
            expected.push_back(result);
        end
        accept_cycle.push_back(cycle);
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            if (op_valid && op_ready) begin
                accept(current_op);
            end
            if ((!op_valid || op_ready) && send_queue.size() > 0) begin
                current_op = send_queue.pop_front();
                present(current_op);
                op_valid <= 1'b1;
            end else if (op_valid && op_ready) begin
                op_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        cand_ready <= backpressure ? ($urandom_range(0, 3) != 0) : 1'b1;
    end

    // Check each shot that leaves against the model
    function automatic void check_output();
        expect_t result;
        bit [511:0] found;
        int slot;
        if (expected.size() == 0) begin
            $display("ERROR: cycle %0d: shot seq %0d left with nothing expected", cycle, cand_seq);
            errors++;
            return;
        end
        result = expected.pop_front();
        outputs++;

        // Extra reads never hold a shot past age 29, unless it came in too old for the fixed way through
        if (!hold_counter && !backpressure) begin
            int out_age = (cycle_count - cand_stamp) & 63;
            int bound = taken_age[result.op.seq] + 11 > 29 ? taken_age[result.op.seq] + 11 : 29;
            if (out_age > oldest_out) oldest_out = out_age;
            if (out_age > bound) begin
                $display("ERROR: cycle %0d: seq %0d left at age %0d, taken at %0d", cycle, cand_seq, out_age,
                    taken_age[result.op.seq]);
                errors++;
            end
        end
        output_cycle.push_back(cycle);
        if (cand_seq != result.op.seq[11:0] || cand_x_far != result.op.x_far[19:0] || cand_y_far != result.op.y_far[19:0]
            || cand_slot != result.op.slot[8:0] || cand_stored != result.op.insert
            || cand_malformed != (!result.op.search && !result.op.insert)
            || cand_data != record_of(result.op)
            || cand_undersize != result.op.seq[0] || cand_oversize != result.op.seq[1]
            || cand_split_columns != result.op.seq[2] || cand_split_rows != result.op.seq[3]
            || cand_mark != result.op.seq[7:4]) begin
            $display("ERROR: cycle %0d: context of shot seq %0d came out as seq %0d slot %0d", cycle,
                result.op.seq, cand_seq, cand_slot);
            errors++;
        end

        found = '0;
        for (int index = 0; index < 16; index++) begin
            if (cand_mask[index]) begin
                slot = cand_slots[index*9 +: 9];
                if (found[slot]) begin
                    $display("ERROR: cycle %0d: seq %0d names slot %0d twice", cycle, cand_seq, slot);
                    errors++;
                end
                found[slot] = 1'b1;
            end
        end

        if (cand_late) begin
            lates_seen++;
        end
        if (result.late_known && cand_late != result.late) begin
            $display("ERROR: cycle %0d: seq %0d late %0d, expected %0d", cycle, cand_seq, cand_late, result.late);
            errors++;
        end
        if (cand_late) begin
            if (result.exact && !result.late_known && result.words == 0) begin
                $display("ERROR: cycle %0d: seq %0d late without a word off its path", cycle, cand_seq);
                errors++;
            end
            // NEIGHBORS may come with LATE only when more than eight level-8 nodes were live
            if (found != '0 || (cand_overflow && !result.overflow)) begin
                $display("ERROR: cycle %0d: late seq %0d still names candidates %0h or overflow %0d, model overflow %0d",
                    cycle, cand_seq, found, cand_overflow, result.overflow);
                errors++;
            end
            return;
        end
        if (cand_overflow) begin
            overflows_seen++;
        end
        if (!result.exact) begin
            // With slots freed in flight, only the overlaps must be there
            if (cand_overflow && found != '0) begin
                $display("ERROR: cycle %0d: overflowed seq %0d still names candidates", cycle, cand_seq);
                errors++;
            end
            if (!cand_overflow && (result.truth & ~found) != '0) begin
                $display("ERROR: cycle %0d: seq %0d misses overlapping slots %0h", cycle, cand_seq, result.truth & ~found);
                errors++;
            end
            for (int index = 0; index < 512; index++) begin
                candidates_seen += found[index];
                truths_seen += result.truth[index];
            end
            return;
        end
        if (cand_overflow != result.overflow) begin
            $display("ERROR: cycle %0d: seq %0d overflow %0d, expected %0d", cycle, cand_seq, cand_overflow, result.overflow);
            errors++;
            return;
        end
        if (cand_overflow) begin
            if (found != '0) begin
                $display("ERROR: cycle %0d: overflowed seq %0d still names candidates", cycle, cand_seq);
                errors++;
            end
            return;
        end
        if ((result.truth & ~found) != '0) begin
            $display("ERROR: cycle %0d: seq %0d misses overlapping slots %0h", cycle, cand_seq, result.truth & ~found);
            errors++;
        end
        if (found != result.candidates) begin
            $display("ERROR: cycle %0d: seq %0d candidates %0h, model %0h", cycle, cand_seq, found, result.candidates);
            errors++;
        end
        for (int index = 0; index < 512; index++) begin
            candidates_seen += found[index];
            truths_seen += result.truth[index];
        end
    endfunction

    always @(posedge clk) begin
        if (rst_n && cand_valid && cand_ready) begin
            check_output();
        end
    end

    // Control outputs are never unknown once reset has acted
    always @(posedge clk) begin
        if (rst_n && $isunknown({op_ready, cand_valid, idle, cand_mask, cand_overflow, cand_late})) begin
            $display("ERROR: cycle %0d: unknown control output", cycle);
            errors++;
        end
    end

    // Slot allocation in y order and expiry, as the window manager does them
    function automatic int allocate(int y);
        int home = (y >> 11) & 511;
        for (int step = 0; step < 512; step++) begin
            if (!valid[(home + step) & 511]) begin
                return (home + step) & 511;
            end
        end
        return -1;
    endfunction

    function automatic void take_slot(int slot);
        valid[slot] = 1'b1;
        slot_valid[slot] <= 1'b1;
    endfunction

    function automatic op_t make_op(bit search, bit insert, bit piece, int slot, int x, int y, int width, int height);
        op_t op;
        op.search = search;
        op.insert = insert;
        op.piece = piece;
        op.slot = slot < 0 ? 0 : slot;
        op.x = x;
        op.y = y;
        op.x_far = x + width - 1;
        op.y_far = y + height - 1;
        op.seq = piece ? 0 : next_seq;
        op.stamp_age = 0;
        if (!piece) begin
            next_seq = (next_seq + 1) & 4095;
        end
        return op;
    endfunction

    // A stored shot in the slot that y allocation gives, or a search alone when the window is full
    function automatic op_t shot(int x, int y, int width, int height);
        int slot = allocate(y);
        if (slot < 0) begin
            return make_op(1'b1, 1'b0, 1'b0, 0, x, y, width, height);
        end
        take_slot(slot);
        return make_op(1'b1, 1'b1, 1'b0, slot, x, y, width, height);
    endfunction

    function automatic op_t shot_in(int slot, int x, int y, int width, int height);
        take_slot(slot);
        return make_op(1'b1, 1'b1, 1'b0, slot, x, y, width, height);
    endfunction

    function automatic op_t piece_in(int slot, int x, int y, int width, int height);
        take_slot(slot);
        return make_op(1'b0, 1'b1, 1'b1, slot, x, y, width, height);
    endfunction

    function automatic op_t search_only(int x, int y, int width, int height);
        return make_op(1'b1, 1'b0, 1'b0, 0, x, y, width, height);
    endfunction

    task automatic wait_idle();
        int quiet = 0;
        while (quiet < 4) begin
            @(posedge clk);
            if (send_queue.size() == 0 && !op_valid && idle && expected.size() == 0) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
    endtask

    task automatic run(op_t op);
        send_queue.push_back(op);
    endtask

    // Free slots with the tree idle, so that the model's occupancy matches cycle for cycle
    task automatic free_slot(int slot);
        valid[slot] = 1'b0;
        slot_valid[slot] <= 1'b0;
    endtask

    task automatic settle();
        repeat (3) @(posedge clk);
        model_refresh();
    endtask

    task automatic new_field();
        wait_idle();
        for (int slot = 0; slot < 512; slot++) begin
            slot_valid[slot] <= 1'b0;
        end
        field_clear <= 1'b1;
        @(posedge clk);
        field_clear <= 1'b0;
        model_clear();
        repeat (2) @(posedge clk);
    endtask

    // Directed checks read back what a given shot was handed
    bit [511:0] found_of [int];
    bit overflow_of [int];
    bit late_of [int];

    task automatic require(string name, bit condition);
        if (condition) begin
            $display("  ok: %s", name);
        end else begin
            $display("ERROR: %s", name);
            errors++;
        end
    endtask

    function automatic bit [511:0] slots(int first, int second = -1, int third = -1, int fourth = -1);
        bit [511:0] set = '0;
        set[first] = 1'b1;
        if (second >= 0) set[second] = 1'b1;
        if (third >= 0) set[third] = 1'b1;
        if (fourth >= 0) set[fourth] = 1'b1;
        return set;
    endfunction

    task automatic start_phase(string name, bit hold, bit pressure);
        new_field();
        hold_counter = hold;
        backpressure = pressure;
        late_exact = 1'b1;
        model_exact = 1'b1;
        candidates_seen = 0;
        truths_seen = 0;
        overflows_seen = 0;
        lates_seen = 0;
        shots_with_extra = 0;
        for (int level = 0; level < 9; level++) begin
            extra_reads[level] = 0;
        end
        $display("phase %s (cycle %0d)", name, cycle);
    endtask

    task automatic finish_phase();
        wait_idle();
        $display("  %0d shots out, %0d errors so far", outputs, errors);
    endtask

    // Neighbors in four level-2 subtrees
    task automatic test_four_subtrees();
        op_t search;
        start_phase("four subtrees", 1'b1, 1'b0);
        run(shot_in(10, 100, 0, 500, 100));
        run(shot_in(130, 100, 1000, 500, 100));
        run(shot_in(260, 100, 2000, 500, 100));
        run(shot_in(400, 100, 3000, 500, 100));
        search = shot(200, 0, 100, 3500);
        run(search);
        finish_phase();
        require("four subtrees: slots 10, 130, 260 and 400 found",
            (found_of[search.seq] & slots(10, 130, 260, 400)) == slots(10, 130, 260, 400) && !late_of[search.seq]);

        // The same shot at a real age needs 12 extra reads and misses the search deadline
        start_phase("four subtrees at age 4", 1'b0, 1'b0);
        run(shot_in(10, 100, 0, 500, 100));
        run(shot_in(130, 100, 1000, 500, 100));
        run(shot_in(260, 100, 2000, 500, 100));
        run(shot_in(400, 100, 3000, 500, 100));
        wait_idle();
        search = shot(200, 0, 100, 3500);
        search.stamp_age = 4;
        run(search);
        finish_phase();
        require("four subtrees at age 4: late, no candidates", late_of[search.seq] && found_of[search.seq] == '0);
    endtask

    // Inserts into one node and into both nodes of one word, back to back, then at random spacing
    task automatic test_forwarding(bit pressure);
        op_t search [4];
        start_phase(pressure ? "forwarding under back-pressure" : "forwarding", 1'b1, pressure);
        for (int round = 0; round < 3; round++) begin
            run(shot_in(40, 1000 + 400 * round, 20000, 300, 50));
            run(shot_in(41, 1001 + 400 * round, 24000, 300, 50));
            run(shot_in(42, 1002 + 400 * round, 28000, 300, 50));
            run(shot_in(43, 1003 + 400 * round, 32000, 300, 50));
            search[0] = search_only(1100 + 400 * round, 20010, 10, 10);
            search[1] = search_only(1100 + 400 * round, 24010, 10, 10);
            search[2] = search_only(1100 + 400 * round, 28010, 10, 10);
            search[3] = search_only(1100 + 400 * round, 32010, 10, 10);
            for (int index = 0; index < 4; index++) begin
                run(search[index]);
            end
            finish_phase();
            require("forwarding: each search finds its own piece",
                found_of[search[0].seq][40] && found_of[search[1].seq][41]
                && found_of[search[2].seq][42] && found_of[search[3].seq][43]);
        end
    endtask

    // A subtree that empties takes fresh bounds at its next insertion
    task automatic test_fresh_bounds();
        op_t search;
        start_phase("fresh bounds", 1'b1, 1'b0);
        run(shot_in(20, 100, 1000, 4000, 2000));
        run(shot_in(24, 110, 9000, 10, 10));
        wait_idle();
        free_slot(20);
        settle();
        run(shot_in(21, 200, 6000, 100, 100));
        search = search_only(250, 1500, 10, 10);
        run(search);
        finish_phase();
        require("fresh bounds: the emptied node no longer reaches the old piece", found_of[search.seq] == '0);
    endtask

    // A piece 2,087 blocks past a node's stored far x, which a plain modulo compare would take for
    // an older edge, must still widen the node
    task automatic test_x_wrap();
        op_t search;
        start_phase("far x past the modulo range", 1'b1, 1'b0);
        run(shot_in(40, 100, 100, 100, 100));
        run(shot_in(41, 32000, 100, 1600, 100));
        search = search_only(32000, 150, 10, 10);
        run(search);
        finish_phase();
        require("x wrap: the new piece is found", found_of[search.seq][41]);
    endtask

    // A cut's piece from a shot 29,600 units left of the newest shot, inserted into the subtree where that
    // newest shot widened the nodes, must leave the newest shot's far x in place
    task automatic test_piece_after_jump();
        op_t search;
        start_phase("piece after a jump in x", 1'b1, 1'b0);
        run(shot_in(40, 1000, 100, 300, 100));
        run(shot_in(42, 30600, 100, 1600, 100));
        run(piece_in(41, 1100, 150, 100, 40));
        search = search_only(31000, 150, 10, 10);
        run(search);
        finish_phase();
        require("piece after a jump: the wide shot is still found", found_of[search.seq][42]);

        // A wide shot whose far x lies more than half the modulo range past the piece's, which a plain
        // modulo compare would take for the older edge
        start_phase("piece after a jump past half the modulo range", 1'b1, 1'b0);
        run(shot_in(80, 1000, 100, 300, 100));
        run(shot_in(82, 32600, 100, 2185, 100));
        run(piece_in(81, 1100, 150, 100, 40));
        search = search_only(33000, 150, 10, 10);
        run(search);
        finish_phase();
        require("piece after a long jump: the wide shot is still found", found_of[search.seq][82]);
    endtask

    // More than eight live parents at levels 5 and 8, more than eight live level-8 nodes, and eight exactly
    task automatic test_overflow();
        op_t search;
        start_phase("overflow", 1'b1, 1'b0);
        for (int index = 0; index < 9; index++) begin
            run(piece_in(32 * index, 100, 100, 200, 100));
        end
        search = shot(150, 50, 10, 100);
        run(search);
        finish_phase();
        require("nine live level-4 nodes: overflow at level 5", overflow_of[search.seq]);

        start_phase("overflow at level 8", 1'b1, 1'b0);
        for (int index = 0; index < 9; index++) begin
            run(piece_in(4 * index, 100, 100, 200, 100));
        end
        search = shot(150, 50, 10, 100);
        run(search);
        finish_phase();
        require("nine live level-7 nodes: overflow at level 8", overflow_of[search.seq]);

        start_phase("nine live leaves", 1'b1, 1'b0);
        for (int index = 0; index < 9; index++) begin
            run(piece_in(2 * index, 100, 100, 200, 100));
        end
        search = shot(150, 50, 10, 100);
        run(search);
        finish_phase();
        require("nine live level-8 nodes: overflow", overflow_of[search.seq]);

        start_phase("sixteen candidates", 1'b1, 1'b0);
        for (int index = 0; index < 16; index++) begin
            run(piece_in(index, 100, 100, 200, 100));
        end
        search = shot(150, 50, 10, 100);
        run(search);
        finish_phase();
        require("eight live level-8 nodes: all sixteen slots, no overflow",
            !overflow_of[search.seq] && found_of[search.seq] == {496'd0, 16'hFFFF});
    endtask

    // One extra read at level 7 and three at level 8, the last one at age 24 or at age 25
    task automatic test_deadline();
        op_t search;
        start_phase("search deadline", 1'b0, 1'b0);
        for (int index = 0; index < 4; index++) begin
            run(piece_in(4 * index, 100, 100, 200, 100));
        end
        wait_idle();
        search = shot(150, 50, 10, 100);
        search.stamp_age = 11;
        run(search);
        wait_idle();
        require("deadline: extra reads up to age 24 at level 8 finish", !late_of[search.seq] && found_of[search.seq] == slots(0, 4, 8, 12));
        search = shot(151, 50, 10, 100);
        search.stamp_age = 7;
        run(search);
        wait_idle();
        require("deadline: the same words again come from the word cache in time",
            !late_of[search.seq] && found_of[search.seq] == (slots(0, 4, 8, 12) | slots(1)));

        // The same layout 64 slots up, whose words are not cached yet. A piece far away then leaves its own
        // words in the write registers.
        for (int index = 0; index < 4; index++) begin
            run(piece_in(64 + 4 * index, 200, 131172, 200, 100));
        end
        run(piece_in(300, 200, 614500, 10, 10));
        wait_idle();
        search = shot(250, 131122, 10, 100);
        search.stamp_age = 12;
        run(search);
        finish_phase();
        require("deadline: a read due at age 25 at level 8 makes the shot late",
            late_of[search.seq] && found_of[search.seq] == '0);
    endtask

    // Three held level-6 words whose two live nodes each join the level-7 list beside the live sibling of the
    // path's node, and a fourth word that is read: the last held pair lands at the list's sixth and seventh
    // entries as the path's compare lands. The insertion into slot 96 comes last and leaves level-5 word 3 and
    // level-6 word 6 in the write registers. A search over the pieces of slots 64 to 95 alone leaves level-5
    // word 2 and level-6 words 4 and 5 in the copies. The last search's path runs through slot 0, whose
    // level-6 sibling holds slot 8.
    task automatic test_held_pair_sixth();
        op_t search;
        int upper [4] = '{64, 72, 80, 88};
        start_phase("held pair at the sixth entry", 1'b1, 1'b0);
        run(piece_in(8, 100, 100, 200, 100));
        foreach (upper[index]) run(piece_in(upper[index], 100, 1100, 200, 100));
        run(piece_in(112, 100, 100, 200, 100));
        run(piece_in(104, 100, 100, 200, 100));
        run(piece_in(96, 100, 100, 200, 100));
        wait_idle();
        search = search_only(150, 1100, 10, 10);
        run(search);
        wait_idle();
        search = search_only(151, 100, 10, 1100);
        run(search);
        finish_phase();
        require("held pair at the sixth entry: all eight pieces found",
            found_of[search.seq] == (slots(8, 64, 72, 80) | slots(88, 96, 104, 112)));
    endtask

    // A new field clears every occupancy bit, so old bounds are never read again
    task automatic test_field_clear();
        op_t search;
        op_t bands [5];
        start_phase("field clear", 1'b1, 1'b0);
        for (int index = 0; index < 20; index++) begin
            run(shot(1000 + 10 * index, 5000 + 700 * index, 3000, 3000));
        end
        finish_phase();
        new_field();
        run(shot(100, 5000, 10, 10));

        // Cover y 4000 to 24474 with the tallest boxes a record holds, the first one stored
        search = shot(105, 4000, 10, 4095);
        run(search);
        for (int band = 1; band < 5; band++) begin
            bands[band] = make_op(1'b1, 1'b0, 1'b0, 0, 105, 4000 + 4095 * band, 10, 4095);
            run(bands[band]);
        end
        finish_phase();
        require("field clear: only the new field's shot is found", found_of[search.seq] == slots(2)
            && found_of[bands[1].seq] == '0 && found_of[bands[2].seq] == '0
            && found_of[bands[3].seq] == '0 && found_of[bands[4].seq] == '0);
    endtask

    // Shots with one live path go at one every two cycles
    task automatic test_throughput();
        int first_out;
        int first_in;
        int late_outputs;
        int late_inputs;
        int shots = 200;
        start_phase("throughput", 1'b1, 1'b0);
        accept_cycle.delete();
        output_cycle.delete();
        for (int index = 0; index < shots; index++) begin
            run(shot_in(index % 4, 1000 + 3 * index, 100, 40, 40));
        end
        finish_phase();
        first_in = accept_cycle[0];
        first_out = output_cycle[0];
        late_inputs = 0;
        late_outputs = 0;
        for (int index = 1; index < shots; index++) begin
            late_inputs += accept_cycle[index] - accept_cycle[index - 1] != 2;
            late_outputs += output_cycle[index] - output_cycle[index - 1] != 2;
        end
        $display("  %0d shots taken in %0d cycles and handed on in %0d cycles, first out %0d cycles after it was taken",
            shots, accept_cycle[shots - 1] - first_in + 2, output_cycle[shots - 1] - first_out + 2, first_out - first_in);
        require("throughput: one shot every two cycles in and out", late_inputs == 0 && late_outputs == 0);
    endtask

    // Random traffic with expiry, pieces, malformed and unstored shots, jumps in x and new fields
    task automatic test_random(string name, int count, bit hold, bit pressure, bit expire_in_flight);
        int x = 100;
        int y;
        int width;
        int height;
        int kind;
        int slot;
        int recent_x [8];
        int recent_y [8];
        int recent_x_far [8];
        int recent_y_far [8];
        int recent = 0;
        int start_outputs;
        start_phase(name, hold, pressure);
        late_exact = hold;
        model_exact = !expire_in_flight;
        start_outputs = outputs;
        for (int index = 0; index < 8; index++) begin
            recent_x[index] = 0;
            recent_y[index] = 0;
            recent_x_far[index] = 0;
            recent_y_far[index] = 0;
        end
        for (int index = 0; index < count; index++) begin
            // Expire slots behind the sweep's column, and a few more, with the tree idle
            if (index % 64 == 63) begin
                wait_idle();
                for (int free = 0; free < 512; free++) begin
                    if (valid[free] && ((piece_x_far[free] >> 12) < (x >> 12) || $urandom_range(0, 49) == 0)) begin
                        free_slot(free);
                    end
                end
                settle();
            end

            // Or free slots behind the oldest shot still in flight, with the tree busy
            if (expire_in_flight && index % 8 == 7) begin
                int sweep = expected.size() > 0 ? expected[0].op.x : (op_valid ? current_op.x : x);
                for (int free = 0; free < 512; free++) begin
                    if (valid[free] && inserted[free] && piece_x_far[free] < sweep && $urandom_range(0, 1) == 0) begin
                        free_slot(free);
                    end
                end
                model_refresh();
            end

            // Mostly small steps in x, now and then a jump past the modulo range, rarely a new field
            x += $urandom_range(0, 31);
            if ($urandom_range(0, 99) == 0) begin
                x += $urandom_range(4096, 70000);
            end
            if (x > 1000000 || $urandom_range(0, 999) == 0) begin
                new_field();
                x = $urandom_range(0, 5000);
                for (int index = 0; index < 8; index++) begin
                    recent_x_far[index] = 0;
                end
            end

            if ($urandom_range(0, 9) < 7) begin
                y = 16384 * $urandom_range(0, 15) + $urandom_range(0, 2047);
            end else begin
                y = $urandom_range(0, 1040000);
            end
            width = $urandom_range(0, 19) == 0 ? $urandom_range(1, 4095) : $urandom_range(1, 700);
            height = $urandom_range(0, 19) == 0 ? $urandom_range(1, 4095) : $urandom_range(1, 700);
            kind = $urandom_range(0, 99);

            if (kind < 3) begin
                run(make_op(1'b0, 1'b0, 1'b0, 0, x, y, width, height));
            end else if (kind < 9 && recent_x_far[recent] > 0) begin
                // A piece of a recent shot, which may lie right of shots that follow
                int piece_x = $urandom_range(recent_x[recent], recent_x_far[recent]);
                int piece_y = $urandom_range(recent_y[recent], recent_y_far[recent]);
                slot = allocate(piece_y);
                if (slot >= 0) begin
                    run(piece_in(slot, piece_x, piece_y, $urandom_range(1, recent_x_far[recent] - piece_x + 1),
                        $urandom_range(1, recent_y_far[recent] - piece_y + 1)));
                end
            end else begin
                op_t next = shot(x, y, width, height);
                next.stamp_age = $urandom_range(0, 4);
                run(next);
                recent = (recent + 1) % 8;
                recent_x[recent] = x;
                recent_y[recent] = y;
                recent_x_far[recent] = x + width - 1;
                recent_y_far[recent] = y + height - 1;
            end
            while (send_queue.size() > 6) begin
                @(posedge clk);
            end
        end
        finish_phase();
        $display("  %0d shots checked: %0d candidates named, %0d true overlaps, %0d overflows, %0d late",
            outputs - start_outputs, candidates_seen, truths_seen, overflows_seen, lates_seen);
        if (!hold && !pressure)
            $display("  oldest shot out at age %0d", oldest_out);
        $display("  %0d shots needed extra reads: %0d at level 5, %0d at 6, %0d at 7, %0d at 8",
            shots_with_extra, extra_reads[5], extra_reads[6], extra_reads[7], extra_reads[8]);
    endtask

    always @(posedge clk) begin
        if (rst_n && cand_valid && cand_ready) begin
            found_of[cand_seq] = '0;
            for (int index = 0; index < 16; index++) begin
                if (cand_mask[index]) found_of[cand_seq][cand_slots[index*9 +: 9]] = 1'b1;
            end
            overflow_of[cand_seq] = cand_overflow;
            late_of[cand_seq] = cand_late;
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        errors = 0;
        next_seq = 0;
        hold_counter = 1'b1;
        backpressure = 1'b0;
        late_exact = 1'b1;
        model_clear();
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        require("idle after reset", idle && op_ready && !cand_valid);

        test_four_subtrees();
        test_forwarding(1'b0);
        test_forwarding(1'b1);
        test_fresh_bounds();
        test_x_wrap();
        test_piece_after_jump();
        test_overflow();
        test_deadline();
        test_held_pair_sixth();
        test_field_clear();
        test_throughput();
        test_random("random", 3000, 1'b1, 1'b0, 1'b0);
        test_random("random under back-pressure", 3000, 1'b1, 1'b1, 1'b0);
        test_random("random with running ages", 3000, 1'b0, 1'b0, 1'b0);
        test_random("random with expiry in flight", 3000, 1'b0, 1'b1, 1'b1);

        if (expected.size() != 0) begin
            $display("ERROR: %0d shots never came out", expected.size());
            errors++;
        end
        $display("%0d shots out in %0d cycles, %0d errors", outputs, cycle, errors);
        $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
        $finish;
    end

endmodule
