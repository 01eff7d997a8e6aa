// Window manager unit bench
`timescale 1ns / 1ps

module window_manager_tb;

    localparam TIMEOUT_CYCLES = 400000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    reg rule_valid = 1'b0;
    wire rule_ready;
    reg [79:0] rule_data = 80'd0;
    reg [11:0] rule_seq = 12'd0;
    reg [5:0] rule_stamp = 6'd0;
    reg [19:0] rule_x_far = 20'd0;
    reg [19:0] rule_y_far = 20'd0;
    reg rule_undersize = 1'b0;
    reg rule_oversize = 1'b0;
    reg rule_malformed = 1'b0;
    reg rule_split_columns = 1'b0;
    reg rule_split_rows = 1'b0;

    reg accepted = 1'b0;
    reg [19:0] accepted_x = 20'd0;
    reg finished = 1'b0;
    reg waiting_valid = 1'b0;
    reg [19:0] waiting_x = 20'd0;
    reg field_clear = 1'b0;

    reg store_valid = 1'b0;
    wire store_ready;
    reg [8:0] store_slot = 9'd0;
    reg [1:0] store_count = 2'd1;
    reg [63:0] store_piece0 = 64'd0;
    reg [63:0] store_piece1 = 64'd0;
    reg [63:0] store_piece2 = 64'd0;
    reg [15:0] store_side = 16'd0;
    wire store_done;
    wire [8:0] store_slot1;
    wire [8:0] store_slot2;
    wire store_stored1;
    wire store_stored2;

    wire op_valid;
    reg op_ready = 1'b1;
    wire op_search;
    wire op_insert;
    wire op_piece;
    wire [8:0] op_slot;
    wire [19:0] op_x;
    wire [19:0] op_y;
    wire [19:0] op_x_far;
    wire [19:0] op_y_far;
    wire [11:0] op_seq;
    wire [5:0] op_stamp;
    wire [79:0] op_data;
    wire op_undersize;
    wire op_oversize;
    wire op_malformed;
    wire op_split_columns;
    wire op_split_rows;
    wire op_stored;
    wire [3:0] op_mark;
    wire [511:0] slot_valid;

    reg read_valid = 1'b0;
    reg [8:0] read_slot = 9'd0;
    wire read_ready;
    wire read_data_valid;
    wire [8:0] read_data_slot;
    wire [79:0] read_data;

    wire write_valid;
    wire [8:0] write_slot;
    wire [79:0] write_data;
    wire idle;
    wire pieces_waiting;
    wire window_full_seen;

    window_manager dut (
        .clk(clk),
        .rst_n(rst_n),
        .rule_valid(rule_valid),
        .rule_ready(rule_ready),
        .rule_data(rule_data),
        .rule_seq(rule_seq),
        .rule_stamp(rule_stamp),
        .rule_x_far(rule_x_far),
        .rule_y_far(rule_y_far),
        .rule_undersize(rule_undersize),
        .rule_oversize(rule_oversize),
        .rule_malformed(rule_malformed),
        .rule_split_columns(rule_split_columns),
        .rule_split_rows(rule_split_rows),
        .accepted(accepted),
        .accepted_x(accepted_x),
        .finished(finished),
        .waiting_valid(waiting_valid),
        .waiting_x(waiting_x),
        .field_clear(field_clear),
        .scan_en(1'b0),
        .store_valid(store_valid),
        .store_ready(store_ready),
        .store_slot(store_slot),
        .store_count(store_count),
        .store_piece0(store_piece0),
        .store_piece1(store_piece1),
        .store_piece2(store_piece2),
        .store_side(store_side),
        .store_done(store_done),
        .store_slot1(store_slot1),
        .store_slot2(store_slot2),
        .store_stored1(store_stored1),
        .store_stored2(store_stored2),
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
        .slot_valid(slot_valid),
        .read_valid(read_valid),
        .read_slot(read_slot),
        .read_ready(read_ready),
        .read_data_valid(read_data_valid),
        .read_data_slot(read_data_slot),
        .read_data(read_data),
        .write_valid(write_valid),
        .write_slot(write_slot),
        .write_data(write_data),
        .idle(idle),
        .pieces_waiting(pieces_waiting),
        .window_full_seen(window_full_seen)
    );

    always #4 clk = ~clk;

    //--------------------------------------------------------------------------------------------------------
    // Bookkeeping

    int errors = 0;
    int cycle = 0;
    string phase = "reset";

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d (%s): %s", cycle, phase, message);
    endtask

    function automatic [19:0] far_edge(input [19:0] start, input [11:0] size);
        far_edge = start + {8'd0, size} - 20'd1;
    endfunction

    function automatic [79:0] window_record(input [79:0] shot);
        window_record = {shot[79:5], 5'd0};
    endfunction

    //--------------------------------------------------------------------------------------------------------
    // Reference model of the slots: valid, expired and waiting for release, or free

    bit model_valid [512];
    bit model_held [512];
    bit model_second [512];
    int passed_cycle [512];
    int free_cycle [512];
    int hold_most = 0;
    int release_serial [512];
    int replaced_pieces = 0;
    bit [9:0] model_tag [512];
    bit [79:0] model_record [512];
    bit model_written [512];
    bit [511:0] free_history [0:63];
    int taken_now = -1;

    int flight_seq [$];
    bit [9:0] flight_column [$];
    int next_seq = 0;
    int accepted_seq = 0;
    bit [9:0] sweep = 10'd0;
    int scan_index = 0;
    bit model_full_seen = 1'b0;
    bit [3:0] model_mark = 4'd0;

    function automatic bit [511:0] model_free();
        bit [511:0] free;
        for (int slot = 0; slot < 512; slot++)
            free[slot] = !model_valid[slot] && !model_held[slot];
        return free;
    endfunction

    int alloc_at [0:63];

    // First free slot at or above home, wrapping; -1 when none. Outside the home group the group is
    // chosen from the cycle before, less a group whose last free slot that cycle took.
    function automatic int first_free(input int at, input int home);
        bit [511:0] live;
        bit [511:0] earlier;
        bit [31:0] groups;
        int taken;
        int home_group;
        int chosen;
        live = free_history[at % 64];
        earlier = free_history[(at + 63) % 64];
        taken = alloc_at[(at + 63) % 64];
        home_group = home / 16;
        for (int slot = home; slot < 16 * home_group + 16; slot++)
            if (live[slot])
                return slot;
        for (int group = 0; group < 32; group++)
            groups[group] = |earlier[16 * group +: 16];
        if (taken >= 0 && $countones(earlier[16 * (taken / 16) +: 16]) == 1)
            groups[taken / 16] = 1'b0;
        chosen = -1;
        for (int step = 1; step <= 32 && chosen < 0; step++)
            if (home_group + step < 32 && groups[home_group + step])
                chosen = home_group + step;
        for (int group = 0; group < 32 && chosen < 0; group++)
            if (groups[group])
                chosen = group;
        if (chosen < 0)
            return -1;
        for (int slot = 16 * chosen; slot < 16 * chosen + 16; slot++)
            if (live[slot])
                return slot;
        return -2;
    endfunction

    // Check one allocation made in cycle at against the model's view of that cycle
    task automatic check_allocation(input string what, input int at, input int home, input bit stored,
                                    input int slot);
        int expected;
        expected = first_free(at, home);
        if (expected == -2)
            fail($sformatf("%s: the chosen group has no free slot", what));
        if (expected < 0 && stored)
            fail($sformatf("%s stored in slot %0d with no free slot", what, slot));
        else if (expected >= 0 && !stored)
            fail($sformatf("%s not stored though slot %0d was free", what, expected));
        else if (stored && slot != expected)
            fail($sformatf("%s home %0d got slot %0d, expected %0d", what, home, slot, expected));
        if (!stored)
            model_full_seen = 1'b1;
        else
            allocation_count++;
        alloc_at[at % 64] = stored ? slot : -1;
    endtask

    task automatic take_slot(input int slot, input bit [9:0] tag, input bit [79:0] record);
        if (model_valid[slot] || model_held[slot])
            fail($sformatf("slot %0d given while taken", slot));
        model_valid[slot] = 1'b1;
        model_held[slot] = 1'b0;
        model_tag[slot] = tag;
        model_record[slot] = record;
        passed_cycle[slot] = (tag < sweep) ? cycle : -1;
        model_written[slot] = 1'b1;
        taken_now = slot;
    endtask

    //--------------------------------------------------------------------------------------------------------
    // Shots in and operations out

    typedef struct {
        bit [79:0] data;
        bit malformed;
        int seq;
    } shot_t;

    shot_t accept_queue [$];
    shot_t rule_queue [$];
    shot_t op_expect [$];
    int accept_gap = 2;

    typedef struct {
        bit [8:0] slot;
        bit [1:0] count;
        bit [63:0] piece [3];
        bit [15:0] side;
    } store_t;

    store_t store_queue [$];
    store_t store_current;
    bit store_busy = 1'b0;
    bit [8:0] store_got_slot [3];
    bit store_got [3];

    int op_count = 0;
    int rule_cycle [int];
    int op_latency_least = 1000;
    int op_latency_most = 0;
    int expiry_count = 0;
    int release_count = 0;
    int read_count = 0;
    int allocation_count = 0;
    int op_cycles [$];
    int write_count = 0;

    function automatic bit [79:0] make_shot(input int x, input int y, input int width, input int height,
                                            input int dose);
        make_shot = {x[19:0], y[19:0], width[11:0], height[11:0], 3'd0, dose[7:0], 2'b11, 3'd0};
    endfunction

    task automatic offer(input bit [79:0] data, input bit malformed = 1'b0);
        shot_t shot;
        shot.data = data;
        shot.malformed = malformed;
        shot.seq = next_seq;
        next_seq++;
        accept_queue.push_back(shot);
    endtask

    // Accept shots as shot_input would, then hand them to rule_* two cycles later
    initial begin
        forever begin
            @(posedge clk);
            #1;
            accepted = 1'b0;
            if (rst_n && accept_queue.size() != 0 && flight_seq.size() < 30) begin
                shot_t shot;
                shot = accept_queue.pop_front();
                accepted = 1'b1;
                accepted_x = shot.data[79:60];
                accepted_seq = shot.seq;
                rule_queue.push_back(shot);
                op_expect.push_back(shot);
                repeat (accept_gap - 1) begin
                    @(posedge clk);
                    #1;
                    accepted = 1'b0;
                end
            end
        end
    end

    initial begin
        forever begin
            @(posedge clk);
            #1;
            if (rule_valid && rule_ready_seen) begin
                rule_valid = 1'b0;
                void'(rule_queue.pop_front());
            end
            if (!rule_valid && rule_queue.size() != 0 && rule_delay_done()) begin
                shot_t shot;
                shot = rule_queue[0];
                rule_valid = 1'b1;
                rule_data = shot.data;
                rule_seq = shot.seq[11:0];
                rule_stamp = shot.seq[5:0];
                rule_x_far = far_edge(shot.data[79:60], shot.data[39:28]);
                rule_y_far = far_edge(shot.data[59:40], shot.data[27:16]);
                rule_undersize = shot.seq[0];
                rule_oversize = shot.seq[1];
                rule_malformed = shot.malformed;
                rule_split_columns = shot.seq[2];
                rule_split_rows = shot.seq[3];
            end
        end
    end

    bit rule_ready_seen = 1'b0;
    int rule_random_gap = 0;
    always @(posedge clk)
        rule_ready_seen <= rule_valid & rule_ready;

    function automatic bit rule_delay_done();
        return (rule_random_gap == 0) || ($urandom_range(0, rule_random_gap) == 0);
    endfunction

    //--------------------------------------------------------------------------------------------------------
    // Per-cycle monitor and model step

    // Insertion queue of the window manager: pieces by slot, and a mark after each store
    typedef struct {
        bit mark;
        int slot;
        bit [63:0] piece;
        int releases;
    } queued_t;
    queued_t model_queue [$];
    queued_t fetched [$];
    int fetch_cycle [$];
    bit fetch_last = 1'b0;
    bit fetch_before = 1'b0;
    bit shot_blocked_last = 1'b0;

    bit op_valid_last = 1'b0;
    int store_transfer_cycle = 0;
    bit [8:0] read_issue_slot [$];
    int read_issue_cycle [$];
    bit [79:0] read_expect [$];

    always @(posedge clk) begin
        if (rst_n) begin
            bit new_op;
            bit [511:0] dut_valid;
            int count_now;

            // Control outputs are known from reset on
            if ($isunknown({rule_ready, store_ready, store_done, op_valid, read_ready, read_data_valid, write_valid,
                            idle, pieces_waiting, window_full_seen, slot_valid}))
                fail("control output unknown");
            if (op_valid && $isunknown({op_search, op_insert, op_piece, op_slot, op_mark}))
                fail("operation flags unknown");

            // An operation carries the mark of the cycle it leaves in
            if (op_valid && op_ready && op_mark != model_mark)
                fail($sformatf("operation leaves with mark %0d, expected %0d", op_mark, model_mark));

            // Allocations of the last cycle show as a new operation and a window write now
            new_op = op_valid && !op_valid_last;
            if (new_op && !op_piece && shot_blocked_last)
                fail("shot operation while a piece read back or a store step needed the op register or port");
            if (new_op && !op_piece) begin
                shot_t shot;
                if (op_expect.size() == 0) begin
                    fail("operation with no shot");
                end else begin
                    shot = op_expect.pop_front();
                    op_count++;
                    if (cycle - rule_cycle[shot.seq] < op_latency_least)
                        op_latency_least = cycle - rule_cycle[shot.seq];
                    if (cycle - rule_cycle[shot.seq] > op_latency_most)
                        op_latency_most = cycle - rule_cycle[shot.seq];
                    op_cycles.push_back(cycle);
                    if (op_seq != shot.seq[11:0] || op_data != shot.data)
                        fail($sformatf("operation of seq %0d, expected %0d", op_seq, shot.seq));
                    if (op_x_far != far_edge(shot.data[79:60], shot.data[39:28])
                        || op_y_far != far_edge(shot.data[59:40], shot.data[27:16])
                        || op_stamp != shot.seq[5:0] || op_undersize != shot.seq[0] || op_oversize != shot.seq[1]
                        || op_split_columns != shot.seq[2] || op_split_rows != shot.seq[3]
                        || op_malformed != shot.malformed || op_x != shot.data[79:60] || op_y != shot.data[59:40])
                        fail($sformatf("context of seq %0d", shot.seq));
                    if (shot.malformed) begin
                        if (op_search || op_insert || op_stored)
                            fail("malformed shot searches or inserts");
                    end else begin
                        if (!op_search)
                            fail("shot does not search");
                        if (op_insert != op_stored)
                            fail("insert and stored differ");
                        check_allocation($sformatf("shot seq %0d", shot.seq), cycle - 1,
                                         shot.data[59:51], op_stored, op_slot);
                        if (op_stored) begin
                            if (!write_valid || write_slot != op_slot || write_data != window_record(shot.data))
                                fail($sformatf("window write of seq %0d", shot.seq));
                            else
                                take_slot(op_slot, op_x_far[19:10], window_record(shot.data));
                        end else if (write_valid) begin
                            fail("unstored shot written");
                        end
                    end
                end
            end else if (new_op && op_piece) begin
                // A piece read back from the window two cycles before
                if (fetched.size() == 0) begin
                    fail("unexpected piece insertion");
                end else begin
                    queued_t entry;
                    entry = fetched.pop_front();
                    if (cycle - fetch_cycle.pop_front() != 3)
                        fail("piece insertion not three cycles after its read");
                    if (op_search || !op_insert || op_slot != entry.slot || op_data[79:16] != entry.piece
                        || op_x_far != far_edge(entry.piece[63:44], entry.piece[23:12])
                        || op_y_far != far_edge(entry.piece[43:24], entry.piece[11:0]))
                        fail($sformatf("insertion of the piece in slot %0d", entry.slot));
                end
            end

            // Window writes of a store: pieces 1 and 2 in new slots, piece 0 in the shot's own slot
            if (write_valid && !(new_op && !op_piece && op_stored)) begin
                write_count++;
                if (!store_busy) begin
                    fail($sformatf("window write of slot %0d outside a shot or store", write_slot));
                end else begin
                    bit matched;
                    matched = 1'b0;
                    for (int number = 2; number >= 0; number--) begin
                        if (!matched && number < store_current.count && !store_got[number]
                            && write_data == {store_current.piece[number], store_current.side[15:5], 5'd0}) begin
                            matched = 1'b1;
                            store_got[number] = 1'b1;
                            store_got_slot[number] = write_slot;
                            if (number == 0) begin
                                queued_t mark_entry;
                                if (write_slot != store_current.slot)
                                    fail("piece 0 not written to the shot's own slot");
                                model_record[write_slot] = write_data;
                                mark_entry.mark = 1'b1;
                                mark_entry.slot = 0;
                                mark_entry.piece = 64'd0;
                                mark_entry.releases = 0;
                                model_queue.push_back(mark_entry);
                                store_busy = 1'b0;
                            end else begin
                                queued_t piece_entry;
                                check_allocation($sformatf("piece %0d", number), cycle - 1,
                                                 store_current.piece[number][43:35], 1'b1, write_slot);
                                take_slot(write_slot, far_edge(store_current.piece[number][63:44],
                                                               store_current.piece[number][23:12]) >> 10,
                                          write_data);
                                piece_entry.mark = 1'b0;
                                piece_entry.slot = write_slot;
                                piece_entry.piece = store_current.piece[number];
                                piece_entry.releases = release_serial[write_slot];
                                model_queue.push_back(piece_entry);
                            end
                        end
                    end
                    if (!matched)
                        fail($sformatf("window write of slot %0d matches no piece", write_slot));
                end
            end

            // The answer of a store
            if (store_done) begin
                if (!store_busy)
                    fail("store_done with no store");
                if (store_current.count >= 2 && store_stored1 != store_got[1])
                    fail("store_stored1 disagrees with the writes");
                if (store_current.count == 3 && store_stored2 != store_got[2])
                    fail("store_stored2 disagrees with the writes");
                if (store_current.count < 2 && store_stored1)
                    fail("store_stored1 without piece 1");
                if (store_current.count < 3 && store_stored2)
                    fail("store_stored2 without piece 2");
                if (store_stored1 && store_slot1 != store_got_slot[1])
                    fail("store_slot1");
                if (store_stored2 && store_slot2 != store_got_slot[2])
                    fail("store_slot2");
                for (int number = 1; number < store_current.count; number++)
                    if (!store_got[number])
                        check_allocation($sformatf("piece %0d", number), cycle - 1,
                                         store_current.piece[number][43:35], 1'b0, 0);
                store_done_count[store_current.count]++;
                store_answered = 1'b1;
                // Piece 1 is placed as the request is taken, piece 2 in the next cycle
                if (cycle - store_transfer_cycle != (store_current.count == 3 ? 2 : 1))
                    fail($sformatf("store of %0d pieces answered after %0d cycles", store_current.count,
                                   cycle - store_transfer_cycle));
            end

            // Read answers two cycles after the request
            if (read_valid && read_ready) begin
                read_issue_slot.push_back(read_slot);
                read_issue_cycle.push_back(cycle);
                read_expect.push_back(model_record[read_slot]);
            end
            if (read_data_valid) begin
                if (read_issue_slot.size() == 0) begin
                    fail("read answer with no request");
                end else begin
                    int issued;
                    bit [8:0] slot;
                    bit [79:0] expected;
                    slot = read_issue_slot.pop_front();
                    issued = read_issue_cycle.pop_front();
                    expected = read_expect.pop_front();
                    if (cycle - issued != 2)
                        fail($sformatf("read answered after %0d cycles", cycle - issued));
                    read_count++;
                    // A write that met the read on its way, this cycle's included, is what the read returns
                    if (read_written_since[slot] || (write_valid && write_slot == slot)) begin
                        expected = model_record[slot];
                        overtaken_reads++;
                    end
                    if (read_data_slot != slot || read_data != expected)
                        fail($sformatf("read of slot %0d gave %h, expected %h", slot, read_data, expected));
                end
            end
            if (read_ready && write_valid)
                fail("read_ready high in a write cycle");

            // pieces_waiting while an insertion is known to wait, and low once nothing is left
            begin
                bit insertion_waits;
                insertion_waits = fetched.size() != 0 || (op_valid && op_piece);
                foreach (model_queue[index])
                    insertion_waits |= !model_queue[index].mark;
                if (insertion_waits && !pieces_waiting)
                    fail("pieces_waiting low while an insertion waits");
                if (!store_busy && model_queue.size() == 0 && !insertion_waits && pieces_waiting)
                    fail("pieces_waiting high with nothing left");
            end

            // Insertion queue: a mark at its head counts at once, a piece leaves it with its window read
            begin
                bit fetch_now;
                bit head_insertion;
                fetch_now = dut.fetch_issue;
                if (fetch_now && (write_valid || read_valid))
                    fail("window read of a piece in a cycle that a write or a cache read needs");
                head_insertion = model_queue.size() != 0 && !model_queue[0].mark;
                if (model_queue.size() != 0 && model_queue[0].mark) begin
                    if (fetch_now)
                        fail("window read of a piece with a mark at the head of the queue");
                    void'(model_queue.pop_front());
                    model_mark = model_mark + 4'd1;
                end else if (head_insertion && fetch_now) begin
                    queued_t entry;
                    entry = model_queue.pop_front();
                    // A piece that expired and whose slot was freed and taken again before its read
                    // is read back as the slot's new record, which that record's own insertion covers
                    if (release_serial[entry.slot] != entry.releases) begin
                        entry.piece = model_record[entry.slot][79:16];
                        replaced_pieces++;
                    end
                    fetched.push_back(entry);
                    fetch_cycle.push_back(cycle);
                end else if (fetch_now) begin
                    fail("window read of a piece with none queued");
                end
                if (fetch_now && dut.shot_valid)
                    fail("window read of a piece while a shot waits for the op register");
                shot_blocked_last = fetch_last || fetch_before || dut.store_step;
                fetch_before = fetch_last;
                fetch_last = fetch_now;
            end

            if (write_valid)
                read_written_since[write_slot] = 1'b1;
            if (read_valid && read_ready)
                read_written_since[read_slot] = 1'b0;


            // The model and the block agree on the valid bits
            for (int slot = 0; slot < 512; slot++)
                dut_valid[slot] = model_valid[slot];
            if (slot_valid != dut_valid) begin
                for (int slot = 0; slot < 512; slot++)
                    if (slot_valid[slot] != dut_valid[slot])
                        fail($sformatf("slot %0d valid %0d, model %0d", slot, slot_valid[slot], dut_valid[slot]));
            end

            // Keep this cycle's free slots for the allocations made in it
            free_history[cycle % 64] = model_free();
            alloc_at[cycle % 64] = -1;

            // Step the model through the rest of this cycle: expiry and release at the visit, sweep, field
            // clear. A visited slot expires when its tag is below the sweep, drains through the next visit
            // and is free after the one after that, 16 cycles on.
            count_now = flight_seq.size();
            for (int position = 0; position < 64; position++) begin
                int slot;
                slot = 64 * scan_index + position;
                if (model_held[slot] && model_second[slot]) begin
                    release_count++;
                    model_held[slot] = 1'b0;
                    model_second[slot] = 1'b0;
                    free_cycle[slot] = cycle + 1;
                    release_serial[slot]++;
                    // Free again at most 32 cycles after the sweep passed its tag, counted from the cycle
                    // before the model's sweep moved
                    if (passed_cycle[slot] >= 0) begin
                        if (free_cycle[slot] - passed_cycle[slot] + 1 > hold_most)
                            hold_most = free_cycle[slot] - passed_cycle[slot] + 1;
                        if (free_cycle[slot] - passed_cycle[slot] + 1 > 32)
                            fail($sformatf("slot %0d free %0d cycles after the sweep passed it", slot,
                                           free_cycle[slot] - passed_cycle[slot] + 1));
                    end
                end else if (model_held[slot]) begin
                    model_second[slot] = 1'b1;
                // The tag of a slot taken in the last cycle is still being written
                end else if (model_valid[slot] && model_tag[slot] < sweep && slot != taken_now) begin
                    expiry_count++;
                    model_valid[slot] = 1'b0;
                    model_held[slot] = 1'b1;
                    model_second[slot] = 1'b0;
                end
            end
            if (field_clear) begin
                for (int slot = 0; slot < 512; slot++) begin
                    model_valid[slot] = 1'b0;
                    model_held[slot] = 1'b0;
                    model_second[slot] = 1'b0;
                end
            end
            begin
                bit [9:0] sweep_before;
                sweep_before = sweep;
                if (count_now != 0)
                    sweep = flight_column[0];
                else if (accepted)
                    sweep = accepted_x[19:10];
                else if (waiting_valid)
                    sweep = waiting_x[19:10];
                if (sweep != sweep_before)
                    for (int slot = 0; slot < 512; slot++)
                        if (model_valid[slot] && passed_cycle[slot] < 0 && model_tag[slot] < sweep)
                            passed_cycle[slot] = cycle;
            end
            if (accepted) begin
                flight_seq.push_back(accepted_seq);
                flight_column.push_back(accepted_x[19:10]);
            end
            if (finished) begin
                if (flight_seq.size() == 0)
                    fail("finished with nothing in flight");
                else begin
                    void'(flight_seq.pop_front());
                    void'(flight_column.pop_front());
                end
            end
            scan_index = (scan_index + 1) % 8;

            if (rule_valid && rule_ready)
                rule_cycle[rule_queue[0].seq] = cycle;


            // Store handshake
            if (store_valid && store_ready) begin
                store_current = store_queue.pop_front();
                store_busy = 1'b1;
                store_answered = 1'b0;
                store_transfer_cycle = cycle;
                for (int number = 0; number < 3; number++)
                    store_got[number] = 1'b0;
            end

            op_valid_last = op_valid && !(op_valid && op_ready);
            taken_now = -1;
            cycle++;
        end
    end

    int store_done_count [4];
    bit store_answered = 1'b0;
    bit read_written_since [512];
    int overtaken_reads = 0;

    //--------------------------------------------------------------------------------------------------------
    // Stimulus helpers

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic finish_one();
        @(posedge clk);
        #1;
        finished = 1'b1;
        @(posedge clk);
        #1;
        finished = 1'b0;
    endtask

    task automatic wait_quiet();
        int guard = 0;
        while ((accept_queue.size() != 0 || rule_queue.size() != 0 || op_expect.size() != 0 || op_valid
                || !idle || store_queue.size() != 0 || store_valid) && guard < 5000) begin
            @(posedge clk);
            guard++;
        end
        #1;
        if (guard >= 5000)
            fail("pipeline did not drain");
        if (window_full_seen != model_full_seen)
            fail("window_full_seen disagrees with the model");
    endtask

    task automatic finish_all();
        while (flight_seq.size() != 0)
            finish_one();
    endtask

    task automatic clear_field();
        wait_quiet();
        finish_all();
        @(posedge clk);
        #1;
        field_clear = 1'b1;
        @(posedge clk);
        #1;
        field_clear = 1'b0;
        wait_cycles(2);
    endtask

    task automatic send_store(input int slot, input int count, input bit [63:0] piece0, input bit [63:0] piece1,
                              input bit [63:0] piece2, input bit [7:0] dose);
        store_t request;
        request.slot = slot[8:0];
        request.count = count[1:0];
        request.piece[0] = piece0;
        request.piece[1] = piece1;
        request.piece[2] = piece2;
        request.side = {3'd0, dose, 5'd0};
        store_queue.push_back(request);
        @(posedge clk);
        #1;
        store_valid = 1'b1;
        store_slot = request.slot;
        store_count = request.count;
        store_piece0 = piece0;
        store_piece1 = piece1;
        store_piece2 = piece2;
        store_side = request.side;
        while (1) begin
            @(posedge clk);
            if (store_ready)
                break;
        end
        #1;
        store_valid = 1'b0;
    endtask

    //--------------------------------------------------------------------------------------------------------
    // Tests

    task automatic test_allocation_order();
        int free_left;
        phase = "allocation order";
        $display("test: allocation in y order, wrap and full window");

        // Column 0 for every shot: nothing can expire
        for (int number = 0; number < 200; number++) begin
            offer(make_shot(number, $urandom_range(0, 20'hFFFFF - 200), 10, 10, 40));
            if (number % 20 == 19) begin
                wait_quiet();
                finish_all();
            end
        end
        wait_quiet();
        finish_all();

        // Wrap: fill the top of the window, then ask near it
        for (int number = 0; number < 20; number++)
            offer(make_shot(300, 511 << 11, 10, 10, 40));
        wait_quiet();
        finish_all();

        // Fill the rest, then one more
        free_left = 0;
        for (int slot = 0; slot < 512; slot++)
            free_left += model_free()[slot];
        for (int number = 0; number < free_left; number++) begin
            offer(make_shot(400, $urandom_range(0, 20'hFFFFF - 200), 10, 10, 40));
            if (number % 20 == 19) begin
                wait_quiet();
                finish_all();
            end
        end
        wait_quiet();
        finish_all();
        if (model_free() != 512'd0)
            fail("window not full after filling every free slot");
        if (window_full_seen)
            fail("window_full_seen before the window was full");
        offer(make_shot(500, 1000, 10, 10, 40));
        wait_quiet();
        if (!window_full_seen)
            fail("513th shot did not set window_full_seen");
        finish_all();
    endtask

    task automatic test_field_clear();
        phase = "field clear";
        $display("test: field_clear");
        clear_field();
        if (slot_valid != 512'd0)
            fail("valid bits left after field_clear");
        offer(make_shot(10, 77 << 11, 10, 10, 40));
        offer(make_shot(11, 77 << 11, 10, 10, 40));
        wait_quiet();
        finish_all();
    endtask

    task automatic test_subtree();
        int base;
        phase = "level-5 subtree";
        $display("test: fill one level-5 subtree to 16 and free it");
        clear_field();
        base = 16 * 21;
        for (int number = 0; number < 17; number++)
            offer(make_shot(100 + number, (base << 11) + number, 10, 10, 40));
        wait_quiet();
        if (slot_valid[base +: 16] != 16'hFFFF || !slot_valid[base + 16])
            fail("subtree not filled in order");
        finish_all();

        // Move the sweep to the next column through the waiting shot
        @(posedge clk);
        #1;
        waiting_valid = 1'b1;
        waiting_x = 20'd5000;
        wait_cycles(20);
        if (slot_valid[base +: 17] != 17'd0)
            fail("subtree not freed by the sweep");
        waiting_valid = 1'b0;
        wait_cycles(4);

        // The freed slots are given again from the subtree's first slot
        offer(make_shot(5000, base << 11, 10, 10, 40));
        wait_quiet();
        if (!slot_valid[base])
            fail("freed subtree not reused");
        finish_all();
    endtask

    task automatic test_sweep_rule();
        int slot_a;
        phase = "sweep rule";
        $display("test: the sweep follows the oldest shot in flight, not the waiting shot");
        clear_field();

        // A at column 1, B overlapping A, both accepted; the waiting shot far ahead
        offer(make_shot(4096 + 100, 3 << 11, 50, 50, 40));
        offer(make_shot(4096 + 120, 3 << 11, 50, 50, 40));
        wait_quiet();
        @(posedge clk);
        #1;
        waiting_valid = 1'b1;
        waiting_x = 20'd200000;
        finish_one();
        wait_cycles(40);
        if (slot_valid[3] !== 1'b1 || slot_valid[4] !== 1'b1)
            fail("a shot overlapped by an unfinished shot expired");

        // Once B has finished, the waiting shot moves the sweep
        finish_one();
        wait_cycles(20);
        if (slot_valid[3] || slot_valid[4])
            fail("shots did not expire behind the waiting shot");

        // No waiting shot: the sweep holds
        waiting_valid = 1'b0;
        wait_cycles(4);
        offer(make_shot(200000, 5 << 11, 50, 50, 40));
        wait_quiet();
        finish_all();
        wait_cycles(40);
        if (!slot_valid[5])
            fail("shot expired with no shot in flight or waiting");
    endtask

    // A piece expires once its far x lies left of the sweep's 1,024-unit column, also inside one 4,096 column
    task automatic test_column_width();
        phase = "column width";
        $display("test: expiry by 1,024-unit columns");
        clear_field();
        offer(make_shot(8192, 30 << 11, 101, 50, 40));
        wait_quiet();
        finish_all();
        @(posedge clk);
        #1;
        waiting_valid = 1'b1;
        waiting_x = 20'd9215;
        wait_cycles(40);
        if (slot_valid[30] !== 1'b1)
            fail("a piece expired inside the sweep's own column");
        waiting_x = 20'd10240;
        wait_cycles(40);
        if (slot_valid[30] !== 1'b0)
            fail("a piece left of the sweep's column did not expire");
        waiting_valid = 1'b0;
        wait_cycles(4);
    endtask

    task automatic test_stores();
        int slot_of_shot [4];
        int stores_of_three;
        phase = "stores";
        $display("test: store requests with 1 to 3 pieces and the cut mark");
        clear_field();
        for (int number = 0; number < 4; number++)
            offer(make_shot(8192 + number * 10, (100 << 11) + number, 400, 300, 60));
        wait_quiet();
        for (int number = 0; number < 4; number++)
            slot_of_shot[number] = 100 + number;

        // One piece: only the rewrite of the shot's own slot
        send_store(slot_of_shot[0], 1, {20'd8192, 20'd204800, 12'd400, 12'd100}, 64'd0, 64'd0, 8'd60);
        wait_quiet();

        // Two pieces
        send_store(slot_of_shot[1], 2, {20'd8202, 20'd204801, 12'd400, 12'd100},
                   {20'd8202, 20'd204951, 12'd400, 12'd150}, 64'd0, 8'd60);

        // A shot offered while the store runs goes ahead of its steps and insertions
        offer(make_shot(8300, 101 << 11, 10, 10, 40));
        wait_quiet();

        // Three pieces
        stores_of_three = store_done_count[3] + 2;
        send_store(slot_of_shot[2], 3, {20'd8212, 20'd204802, 12'd400, 12'd50},
                   {20'd8212, 20'd205002, 12'd400, 12'd100}, {20'd8212, 20'd204852, 12'd100, 12'd150}, 8'd60);
        offer(make_shot(8310, 101 << 11, 10, 10, 40));
        wait_quiet();

        // Stores back to back, with the op stream held up
        op_ready = 1'b0;
        fork
            send_store(slot_of_shot[3], 3, {20'd8222, 20'd204803, 12'd400, 12'd50},
                       {20'd8222, 20'd205003, 12'd400, 12'd100}, {20'd8222, 20'd204853, 12'd100, 12'd150}, 8'd60);
            begin
                wait_cycles(12);
                op_ready = 1'b1;
            end
        join
        wait_quiet();
        send_store(slot_of_shot[0], 2, {20'd8192, 20'd204800, 12'd400, 12'd10},
                   {20'd8192, 20'd204810, 12'd400, 12'd10}, 64'd0, 8'd60);
        wait_quiet();
        if (model_mark != 4'd5)
            fail("cut mark did not count five stores");

        // Three stores answered while the tree takes nothing, their insertions queued behind
        op_ready = 1'b0;
        for (int number = 1; number < 4; number++)
            send_store(slot_of_shot[number], 3, {20'd8192 + 20'(number), 20'd204800, 12'd400, 12'd20},
                       {20'd8192 + 20'(number), 20'd204900, 12'd400, 12'd20},
                       {20'd8192 + 20'(number), 20'd205000, 12'd400, 12'd20}, 8'd60);
        wait_cycles(4);
        if (store_done_count[3] != stores_of_three + 3)
            fail("stores waited for the tree");
        if (!pieces_waiting)
            fail("pieces_waiting low with six insertions queued");
        op_ready = 1'b1;
        wait_quiet();
        if (model_mark != 4'd8)
            fail("cut mark did not count eight stores");
        finish_all();
    endtask

    // Reads of a slot in every cycle while its piece 0 is rewritten: the reads on their way return it
    task automatic test_overtaken_read();
        int overtaken_start;
        phase = "read overtaken by a write";
        $display("test: reads of a slot that is rewritten on their way");
        clear_field();
        offer(make_shot(12000, 60 << 11, 400, 300, 60));
        wait_quiet();
        overtaken_start = overtaken_reads;
        fork
            begin
                for (int step = 0; step < 12; step++) begin
                    @(posedge clk);
                    #1;
                    read_valid = 1'b1;
                    read_slot = 9'd60;
                end
                @(posedge clk);
                #1;
                read_valid = 1'b0;
            end
            begin
                wait_cycles(3);
                send_store(60, 1, {20'd12000, 20'd122880, 12'd400, 12'd100}, 64'd0, 64'd0, 8'd60);
            end
        join
        wait_quiet();
        wait_cycles(3);
        $display("  %0d reads returned the record written on their way", overtaken_reads - overtaken_start);
        if (overtaken_reads - overtaken_start != 2)
            fail($sformatf("%0d reads overtaken by the piece 0 write, expected 2", overtaken_reads - overtaken_start));
        finish_all();
    endtask

    // Two pieces in a row into a group with one free slot: the second must leave the group
    task automatic test_last_slot_of_group();
        phase = "last slot of a group";
        $display("test: back-to-back allocations that empty a group");
        clear_field();
        for (int number = 0; number < 31; number++) begin
            offer(make_shot(30000 + number, (144 << 11) + number, 10, 10, 40));
            if (number == 15) begin
                wait_quiet();
                finish_all();
            end
        end
        wait_quiet();
        finish_all();

        // Piece 1 takes slot 175, the last of its group; piece 2 from the full group below must skip it
        send_store(144, 3, {20'd30000, 20'd294912, 12'd10, 12'd5}, {20'd30000, 20'd348160, 12'd1, 12'd1},
                   {20'd30001, 20'd307200, 12'd1, 12'd1}, 8'd40);
        wait_quiet();
        if (!slot_valid[175] || !slot_valid[176])
            fail("pieces did not take slots 175 and 176");
        finish_all();
    endtask

    task automatic test_throughput();
        int first;
        int last;
        phase = "throughput";
        $display("test: one shot every two cycles");
        clear_field();
        op_cycles.delete();
        op_latency_least = 1000;
        op_latency_most = 0;
        for (int number = 0; number < 25; number++)
            offer(make_shot(9000 + number, $urandom_range(0, 20'hFFFFF - 200), 10, 10, 40));
        wait_quiet();
        first = op_cycles[0];
        last = op_cycles[op_cycles.size() - 1];
        $display("  25 shots, operations from cycle %0d to %0d, %0d to %0d cycles after rule_*", first, last,
                 op_latency_least, op_latency_most);
        if (op_latency_least != 2 || op_latency_most != 2)
            fail("operation not two cycles after its shot");
        if (last - first != 2 * 24)
            fail($sformatf("25 operations took %0d cycles, expected %0d", last - first, 2 * 24));
        finish_all();
    endtask

    task automatic test_malformed();
        phase = "malformed";
        $display("test: malformed shots keep their place and take no slot");
        clear_field();
        offer(make_shot(20000, 7 << 11, 10, 10, 40));
        offer(make_shot(20001, 7 << 11, 10, 10, 40), 1'b1);
        offer(make_shot(20002, 7 << 11, 10, 10, 40));
        wait_quiet();
        if (slot_valid[9:7] != 3'b011)
            fail("malformed shot took a slot");
        finish_all();
    endtask

    // Random traffic: rising x, random finishes, stores on shots in flight, reads, held-up operations
    task automatic test_random();
        int x = 40000;
        int stores = 0;
        phase = "random";
        $display("test: random traffic against the model");
        clear_field();
        rule_random_gap = 3;
        fork
            begin
                for (int number = 0; number < 1500; number++) begin
                    int width = $urandom_range(16, 1500);
                    x = x + $urandom_range(0, 40);
                    while (accept_queue.size() > 4)
                        @(posedge clk);
                    offer(make_shot(x, ($urandom_range(0, 7) * 65 + 3) << 11 | $urandom_range(0, 4095), width,
                                    $urandom_range(16, 800), 50), ($urandom_range(0, 30) == 0));
                end
            end
            begin
                for (int step = 0; step < 9000; step++) begin
                    @(posedge clk);
                    #1;
                    op_ready = ($urandom_range(0, 3) != 0);
                    finished = 1'b0;
                    if (flight_seq.size() > op_expect.size() + 1
                        && (flight_seq.size() > 12 || $urandom_range(0, 2) == 0))
                        finished = 1'b1;
                end
                finished = 1'b0;
                op_ready = 1'b1;
            end
            begin
                for (int step = 0; step < 9000; step++) begin
                    @(posedge clk);
                    #1;
                    read_valid = 1'b0;
                    if ($urandom_range(0, 1) == 0) begin
                        int slot = $urandom_range(0, 511);
                        if (model_written[slot]) begin
                            read_valid = 1'b1;
                            read_slot = slot[8:0];
                        end
                    end
                end
                read_valid = 1'b0;
            end
            begin
                for (int step = 0; step < 60; step++) begin
                    int slot;
                    wait_cycles($urandom_range(50, 150));
                    slot = $urandom_range(0, 511);
                    for (int step = 0; step < 512 && !model_valid[slot]; step++)
                        slot = (slot + 1) % 512;
                    if (model_valid[slot] && !store_valid) begin
                        bit [79:0] record = model_record[slot];
                        int count = $urandom_range(1, 3);
                        send_store(slot, count, {record[79:40], record[39:28], 12'd1},
                                   {record[79:60], record[59:40] + 20'd1, 12'd1, 12'd1},
                                   {record[79:60] + 20'd1, record[59:40] + 20'd2, 12'd1, 12'd1}, record[12:5]);
                        stores++;
                    end
                end
            end
        join
        rule_random_gap = 0;
        wait_quiet();
        finish_all();
        $display("  %0d shots, %0d allocations, %0d expiries, %0d releases, %0d stores, %0d piece writes, %0d reads",
                 op_count, allocation_count, expiry_count, release_count, stores, write_count, read_count);
        $display("  %0d reads returned a record written on their way", overtaken_reads);
        $display("  slots free again at most %0d cycles after the sweep passed them", hold_most);
        $display("  %0d pieces read back after their slot was freed and taken again", replaced_pieces);
    endtask

    //--------------------------------------------------------------------------------------------------------
    // Main sequence

    initial begin
        $display("window manager unit bench");
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        wait_cycles(2);
        test_allocation_order();
        test_field_clear();
        test_subtree();
        test_sweep_rule();
        test_column_width();
        test_stores();
        test_overtaken_read();
        test_last_slot_of_group();
        test_throughput();
        test_malformed();
        test_random();
        wait_cycles(10);
        $display("stores answered after 1, 2 and 3 cycles: %0d, %0d and %0d of 1, 2 and 3 pieces",
                 store_done_count[1], store_done_count[2], store_done_count[3]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(TIMEOUT_CYCLES * 8);
        $display("ERROR watchdog expired in %s", phase);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
