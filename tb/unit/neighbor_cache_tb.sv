// Neighbor cache unit bench
`timescale 1ns / 1ps

module neighbor_cache_tb;

    parameter LANES = 4;
    localparam TIMEOUT_CYCLES = 200000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg [5:0] cycle_count = 6'd0;

    reg cand_valid = 1'b0;
    wire cand_ready;
    reg [143:0] cand_slots = 144'd0;
    reg [15:0] cand_mask = 16'd0;
    reg cand_overflow = 1'b0;
    reg cand_late = 1'b0;
    reg [11:0] cand_seq = 12'd0;
    reg [5:0] cand_stamp = 6'd0;
    reg [79:0] cand_data = 80'd0;
    reg [19:0] cand_x_far = 20'd0;
    reg [19:0] cand_y_far = 20'd0;
    reg cand_undersize = 1'b0;
    reg cand_oversize = 1'b0;
    reg cand_malformed = 1'b0;
    reg cand_split_columns = 1'b0;
    reg cand_split_rows = 1'b0;
    reg cand_stored = 1'b0;
    reg [8:0] cand_slot = 9'd0;
    reg [3:0] cand_mark = 4'd0;

    reg write_valid = 1'b0;
    reg [8:0] write_slot = 9'd0;
    reg [79:0] write_data = 80'd0;

    wire read_valid;
    wire [8:0] read_slot;
    wire read_ready;
    reg read_data_valid = 1'b0;
    reg [8:0] read_data_slot = 9'd0;
    wire [79:0] read_data;

    wire nb_valid;
    reg nb_ready = 1'b1;
    wire nb_first;
    wire nb_last;
    wire [LANES-1:0] nb_lane_valid;
    wire [LANES*80-1:0] nb_lane_data;
    wire [LANES*9-1:0] nb_lane_slot;
    wire [11:0] nb_seq;
    wire [5:0] nb_stamp;
    wire [79:0] nb_data;
    wire [19:0] nb_x_far;
    wire [19:0] nb_y_far;
    wire nb_undersize;
    wire nb_oversize;
    wire nb_malformed;
    wire nb_split_columns;
    wire nb_split_rows;
    wire nb_stored;
    wire [8:0] nb_slot;
    wire [3:0] nb_mark;
    wire nb_late;
    wire nb_overflow;
    wire looked_up;

    neighbor_cache #(
        .LANES(LANES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .cycle_count(cycle_count),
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
        .write_valid(write_valid),
        .write_slot(write_slot),
        .write_data(write_data),
        .read_valid(read_valid),
        .read_slot(read_slot),
        .read_ready(read_ready),
        .read_data_valid(read_data_valid),
        .read_data_slot(read_data_slot),
        .read_data(read_data),
        .nb_valid(nb_valid),
        .nb_ready(nb_ready),
        .nb_first(nb_first),
        .nb_last(nb_last),
        .nb_lane_valid(nb_lane_valid),
        .nb_lane_data(nb_lane_data),
        .nb_lane_slot(nb_lane_slot),
        .nb_seq(nb_seq),
        .nb_stamp(nb_stamp),
        .nb_data(nb_data),
        .nb_x_far(nb_x_far),
        .nb_y_far(nb_y_far),
        .nb_undersize(nb_undersize),
        .nb_oversize(nb_oversize),
        .nb_malformed(nb_malformed),
        .nb_split_columns(nb_split_columns),
        .nb_split_rows(nb_split_rows),
        .nb_stored(nb_stored),
        .nb_slot(nb_slot),
        .nb_mark(nb_mark),
        .nb_late(nb_late),
        .nb_overflow(nb_overflow),
        .looked_up(looked_up)
    );

    always #4 clk = ~clk;

    int errors = 0;
    int cycle = 0;
    string phase = "reset";

    task automatic fail(input string message);
        errors++;
        if (errors <= 25)
            $display("ERROR cycle %0d (%s): %s", cycle, phase, message);
    endtask

    // Last age of a miss read: 28 less the lane beats that the shot's candidates can fill, at most eight
    // neighbors
    function automatic int last_read_age(input bit [15:0] mask);
        int candidates = $countones(mask);
        int beats;
        if (candidates > 8)
            candidates = 8;
        beats = (candidates + LANES - 1) / LANES;
        if (beats < 1)
            beats = 1;
        return 28 - beats;
    endfunction

    //--------------------------------------------------------------------------------------------------------
    // Window model and its port: writes take the port, reads answer two cycles later, and a read whose slot
    // is written on its way answers with the written record

    bit [79:0] window [512];
    bit port_busy = 1'b0;
    int port_busy_rate = 0;
    int read_total = 0;
    int read_issue_age [$];

    assign read_ready = ~write_valid & ~port_busy;

    bit answer_valid;
    bit [8:0] answer_slot;
    bit [79:0] answer_data;
    bit [79:0] read_data_held;

    assign read_data = (write_valid && write_slot == read_data_slot) ? write_data : read_data_held;

    always @(posedge clk) begin
        read_data_valid <= answer_valid;
        read_data_slot <= answer_slot;
        read_data_held <= (write_valid && write_slot == answer_slot) ? write_data : answer_data;
        answer_valid <= read_valid & read_ready;
        answer_slot <= read_slot;
        answer_data <= window[read_slot];
        if (write_valid)
            window[write_slot] <= write_data;
        cycle_count <= cycle_count + 6'd1;
    end

    //--------------------------------------------------------------------------------------------------------
    // Shots

    typedef struct {
        int seq;
        bit [79:0] data;
        bit [8:0] slots [16];
        bit [15:0] mask;
        bit overflow;
        bit late;
        bit malformed;
        bit stored;
        bit [8:0] own;
        bit [5:0] stamp;
        bit [3:0] flags;
        bit [3:0] mark;
    } shot_t;

    shot_t cand_queue [$];
    shot_t cache_queue [$];

    // Own slots of stored shots on their way, which only their own window write may change
    bit protected_slot [512];

    // Records each candidate held while its shot was in the cache
    bit [79:0] seen_records [int][$];
    int accept_cycle [int];
    int first_beat_cycle [int];
    int first_beat_age [int];
    int reads_of_shot [int];
    bit checked_late [int];
    int shots_done = 0;
    int hits_total = 0;
    int late_total = 0;
    int overflow_total = 0;
    int neighbors_total = 0;

    function automatic bit [79:0] make_record(input int x, input int y, input int width, input int height,
                                              input int dose);
        make_record = {x[19:0], y[19:0], width[11:0], height[11:0], 3'd0, dose[7:0], 5'd0};
    endfunction

    function automatic bit boxes_overlap(input bit [79:0] first, input bit [79:0] second);
        longint x0;
        longint y0;
        longint x1;
        longint y1;
        if (first[39:28] == 0 || first[27:16] == 0 || second[39:28] == 0 || second[27:16] == 0)
            return 1'b0;
        x0 = (first[79:60] > second[79:60]) ? first[79:60] : second[79:60];
        y0 = (first[59:40] > second[59:40]) ? first[59:40] : second[59:40];
        x1 = ((first[79:60] + first[39:28]) < (second[79:60] + second[39:28]))
           ? (first[79:60] + first[39:28]) : (second[79:60] + second[39:28]);
        y1 = ((first[59:40] + first[27:16]) < (second[59:40] + second[27:16]))
           ? (first[59:40] + first[27:16]) : (second[59:40] + second[27:16]);
        return (x0 < x1) && (y0 < y1);
    endfunction

    function automatic int key_of(input int seq, input int candidate);
        return seq * 16 + candidate;
    endfunction

    task automatic offer(input shot_t shot);
        cand_queue.push_back(shot);
    endtask

    function automatic shot_t new_shot(input int seq, input bit [79:0] data);
        shot_t shot;
        shot.seq = seq;
        shot.data = data;
        shot.mask = 16'd0;
        shot.overflow = 1'b0;
        shot.late = 1'b0;
        shot.malformed = 1'b0;
        shot.stored = 1'b0;
        shot.own = 9'd0;
        shot.stamp = 6'd0;
        shot.flags = seq[3:0];
        shot.mark = seq[7:4];
        for (int candidate = 0; candidate < 16; candidate++)
            shot.slots[candidate] = 9'd0;
        return shot;
    endfunction

    int stamp_offset = 0;

    // Present candidates; the stamp makes the shot stamp_offset cycles old when offered
    initial begin
        forever begin
            @(posedge clk);
            #1;
            if (cand_valid && cand_ready_seen) begin
                cand_valid = 1'b0;
                void'(cand_queue.pop_front());
            end
            if (!cand_valid && cand_queue.size() != 0 && rst_n) begin
                shot_t shot;
                shot = cand_queue[0];
                cand_valid = 1'b1;
                for (int candidate = 0; candidate < 16; candidate++)
                    cand_slots[9 * candidate +: 9] = shot.slots[candidate];
                cand_mask = shot.mask;
                cand_overflow = shot.overflow;
                cand_late = shot.late;
                cand_seq = shot.seq[11:0];
                cand_stamp = cycle_count - stamp_offset[5:0];
                cand_data = shot.data;
                cand_x_far = shot.data[79:60] + shot.data[39:28] - 20'd1;
                cand_y_far = shot.data[59:40] + shot.data[27:16] - 20'd1;
                {cand_undersize, cand_oversize, cand_split_columns, cand_split_rows} = shot.flags;
                cand_malformed = shot.malformed;
                cand_stored = shot.stored;
                cand_slot = shot.own;
                cand_mark = shot.mark;
            end
        end
    end

    bit cand_ready_seen = 1'b0;
    always @(posedge clk)
        cand_ready_seen <= cand_valid & cand_ready;

    //--------------------------------------------------------------------------------------------------------
    // Monitor: records seen by shots in the cache, reads, beats

    bit [79:0] beat_records [int][$];
    bit [8:0] beat_slots [int][$];
    bit nb_valid_last = 1'b0;
    bit nb_ready_last = 1'b0;
    bit [LANES*80-1:0] lane_data_last;
    bit [LANES*9-1:0] lane_slot_last;
    bit [LANES-1:0] lane_valid_last;
    bit nb_first_last;
    bit nb_last_last;
    bit in_shot = 1'b0;
    int looked_up_total = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            // Control outputs are known from reset on
            if ($isunknown({cand_ready, read_valid, nb_valid}))
                fail("control output unknown");
            if (nb_valid && $isunknown({nb_first, nb_last, nb_lane_valid, nb_late, nb_overflow, nb_lane_slot}))
                fail("beat flags unknown");
            if (read_valid && $isunknown(read_slot))
                fail("read slot unknown");

            // Take the shot into the cache
            if (cand_valid && cand_ready) begin
                shot_t shot;
                shot = cand_queue[0];
                shot.stamp = cand_stamp;
                cache_queue.push_back(shot);
                accept_cycle[shot.seq] = cycle;
                reads_of_shot[shot.seq] = 0;
                // A slot written in the cycle the shot is taken holds the written record for it
                for (int candidate = 0; candidate < 16; candidate++) begin
                    seen_records[key_of(shot.seq, candidate)] = {};
                    if (write_valid && write_slot == shot.slots[candidate])
                        seen_records[key_of(shot.seq, candidate)].push_back(write_data);
                    else
                        seen_records[key_of(shot.seq, candidate)].push_back(window[shot.slots[candidate]]);
                end
            end

            // Every write while a shot is in the cache is a record that shot may see
            if (write_valid) begin
                foreach (cache_queue[index])
                    for (int candidate = 0; candidate < 16; candidate++)
                        if (cache_queue[index].slots[candidate] == write_slot)
                            seen_records[key_of(cache_queue[index].seq, candidate)].push_back(write_data);
            end

            // Reads start only while the shot in lookup is young enough
            if (read_valid && read_ready) begin
                int age;
                read_total++;
                if (cache_queue.size() == 0) begin
                    fail("read with no shot in the cache");
                end else begin
                    shot_t shot;
                    shot = lookup_shot();
                    age = (cycle_count - shot.stamp) & 63;
                    reads_of_shot[shot.seq]++;
                    if (age > last_read_age(shot.mask))
                        fail($sformatf("read at age %0d for seq %0d", age, shot.seq));
                end
            end

            // No slot is ever cached twice
            for (int entry = 0; entry < 8; entry++)
                for (int other = entry + 1; other < 8; other++)
                    if (dut.entry_valid[entry] && dut.entry_valid[other]
                        && dut.entry_slot[entry] == dut.entry_slot[other])
                        fail($sformatf("slot %0d cached in entries %0d and %0d", dut.entry_slot[entry], entry, other));

            // One looked_up pulse with the first presentation of each shot's first beat
            if (looked_up !== (nb_valid && nb_first && !(nb_valid_last && !nb_ready_last)))
                fail("looked_up out of step with the first beat");
            looked_up_total += looked_up;

            // Beats hold still while they wait
            if (nb_valid_last && !nb_ready_last) begin
                if (!nb_valid || nb_lane_data != lane_data_last || nb_lane_slot != lane_slot_last
                    || nb_lane_valid != lane_valid_last || nb_first != nb_first_last || nb_last != nb_last_last)
                    fail("beat changed while waiting");
            end
            nb_valid_last = nb_valid;
            nb_ready_last = nb_ready;
            lane_data_last = nb_lane_data;
            lane_slot_last = nb_lane_slot;
            lane_valid_last = nb_lane_valid;
            nb_first_last = nb_first;
            nb_last_last = nb_last;

            if (nb_valid && nb_ready)
                take_beat();
            cycle++;
        end
    end

    // Only the shot in lookup reads, and it is the last one taken
    function automatic shot_t lookup_shot();
        return cache_queue[cache_queue.size() - 1];
    endfunction

    task automatic take_beat();
        shot_t shot;
        if (cache_queue.size() == 0) begin
            fail("beat with no shot");
            return;
        end
        shot = cache_queue[0];
        if (nb_first != !in_shot)
            fail("nb_first out of place");
        if (nb_first) begin
            first_beat_cycle[shot.seq] = cycle;
            first_beat_age[shot.seq] = (cycle_count - shot.stamp) & 63;
            beat_records[shot.seq] = {};
            beat_slots[shot.seq] = {};
        end
        in_shot = !nb_last;
        if (nb_seq != shot.seq[11:0] || nb_data != shot.data || nb_stamp != shot.stamp
            || {nb_undersize, nb_oversize, nb_split_columns, nb_split_rows} != shot.flags
            || nb_malformed != shot.malformed || nb_stored != shot.stored || nb_slot != shot.own
            || nb_mark != shot.mark || nb_x_far != shot.data[79:60] + shot.data[39:28] - 20'd1
            || nb_y_far != shot.data[59:40] + shot.data[27:16] - 20'd1)
            fail($sformatf("context of seq %0d", shot.seq));
        for (int lane = 0; lane < LANES; lane++) begin
            if (nb_lane_valid[lane]) begin
                beat_records[shot.seq].push_back(nb_lane_data[80 * lane +: 80]);
                beat_slots[shot.seq].push_back(nb_lane_slot[9 * lane +: 9]);
            end
        end
        if (nb_last) begin
            check_shot(shot);
            if (shot.stored)
                protected_slot[shot.own] = 1'b0;
            void'(cache_queue.pop_front());
        end
    endtask

    // Compare what left with what the shot may have seen
    int expect_late = -1;
    int expect_overflow = -1;
    int expect_count = -1;

    task automatic check_shot(input shot_t shot);
        int required;
        int allowed;
        int reported;
        bit skip;
        bit [15:0] usable;
        shots_done++;
        reported = beat_records[shot.seq].size();
        skip = shot.malformed || shot.overflow || shot.late;
        usable = shot.mask;
        for (int candidate = 0; candidate < 16; candidate++)
            if (shot.stored && shot.slots[candidate] == shot.own)
                usable[candidate] = 1'b0;

        required = 0;
        allowed = 0;
        for (int candidate = 0; candidate < 16; candidate++) begin
            if (usable[candidate]) begin
                bit all_overlap;
                bit any_overlap;
                all_overlap = 1'b1;
                any_overlap = 1'b0;
                foreach (seen_records[key_of(shot.seq, candidate)][index]) begin
                    if (boxes_overlap(seen_records[key_of(shot.seq, candidate)][index], shot.data))
                        any_overlap = 1'b1;
                    else
                        all_overlap = 1'b0;
                end
                required += all_overlap;
                allowed += any_overlap;
            end
        end

        if (nb_late)
            late_total++;
        if (nb_overflow)
            overflow_total++;
        neighbors_total += reported;

        if (skip) begin
            if (reported != 0 || nb_late != shot.late || nb_overflow != shot.overflow)
                fail($sformatf("seq %0d not checked by the tree left with %0d neighbors", shot.seq, reported));
        end else if (nb_overflow) begin
            if (allowed <= 8)
                fail($sformatf("seq %0d overflow with at most %0d neighbors", shot.seq, allowed));
            if (reported != 0 || nb_late)
                fail("overflow beat not empty");
        end else if (nb_late) begin
            if (reported != 0)
                fail("late beat not empty");
            if (!late_allowed(shot))
                fail($sformatf("seq %0d late before its deadline", shot.seq));
        end else begin
            if (required > 8)
                fail($sformatf("seq %0d has %0d neighbors and no overflow", shot.seq, required));
            if (reported < required || reported > allowed)
                fail($sformatf("seq %0d gave %0d neighbors, expected %0d to %0d", shot.seq, reported, required,
                               allowed));
            // Each reported neighbor is a usable candidate, once, with a record it held
            foreach (beat_slots[shot.seq][index]) begin
                bit found;
                found = 1'b0;
                for (int candidate = 0; candidate < 16; candidate++) begin
                    if (usable[candidate] && shot.slots[candidate] == beat_slots[shot.seq][index]) begin
                        foreach (seen_records[key_of(shot.seq, candidate)][record])
                            if (seen_records[key_of(shot.seq, candidate)][record] == beat_records[shot.seq][index]
                                && boxes_overlap(beat_records[shot.seq][index], shot.data))
                                found = 1'b1;
                    end
                end
                if (!found)
                    fail($sformatf("seq %0d reported slot %0d with record %h", shot.seq,
                                   beat_slots[shot.seq][index], beat_records[shot.seq][index]));
                for (int other = 0; other < index; other++)
                    if (beat_slots[shot.seq][other] == beat_slots[shot.seq][index])
                        fail($sformatf("seq %0d reported slot %0d twice", shot.seq, beat_slots[shot.seq][index]));
            end
        end
        if (expect_late >= 0 && nb_late != expect_late)
            fail($sformatf("seq %0d late %0d, expected %0d", shot.seq, nb_late, expect_late));
        if (expect_overflow >= 0 && nb_overflow != expect_overflow)
            fail($sformatf("seq %0d overflow %0d, expected %0d", shot.seq, nb_overflow, expect_overflow));
        if (expect_count >= 0 && reported != expect_count)
            fail($sformatf("seq %0d gave %0d neighbors, expected %0d", shot.seq, reported, expect_count));
    endtask

    // A late shot must have passed its deadline before its beat
    function automatic bit late_allowed(input shot_t shot);
        return first_beat_age[shot.seq] > last_read_age(shot.mask);
    endfunction

    //--------------------------------------------------------------------------------------------------------
    // Stimulus helpers

    int next_seq = 0;

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic write_window(input int slot, input bit [79:0] record);
        @(posedge clk);
        #1;
        write_valid = 1'b1;
        write_slot = slot[8:0];
        write_data = record;
        @(posedge clk);
        #1;
        write_valid = 1'b0;
    endtask

    task automatic wait_quiet();
        int guard = 0;
        while ((cand_queue.size() != 0 || cache_queue.size() != 0 || cand_valid) && guard < 20000) begin
            @(posedge clk);
            guard++;
        end
        #1;
        if (guard >= 20000)
            fail("cache did not drain");
    endtask

    // A shot at (x, y) of the given size with the listed candidate slots
    function automatic shot_t shot_with(input int x, input int y, input int width, input int height,
                                        input int slots [$]);
        shot_t shot;
        int nodes [$];
        shot = new_shot(next_seq, make_record(x, y, width, height, 70));
        next_seq++;

        // Place each slot as the tree does: candidates 2k and 2k + 1 are the slots of one level-8 node
        foreach (slots[index]) begin
            int pair [$];
            pair = nodes.find_first_index(node) with (node == slots[index] / 2);
            if (pair.size() == 0) begin
                nodes.push_back(slots[index] / 2);
                pair.push_back(nodes.size() - 1);
            end
            if (pair[0] > 7) begin
                errors++;
                $display("ERROR cycle %0d (%s): more than eight level-8 nodes in one shot", cycle, phase);
            end else begin
                shot.slots[2 * pair[0]] = {nodes[pair[0]][7:0], 1'b0};
                shot.slots[2 * pair[0] + 1] = {nodes[pair[0]][7:0], 1'b1};
                shot.mask[2 * pair[0] + slots[index] % 2] = 1'b1;
            end
        end
        return shot;
    endfunction

    // A stored shot with no candidates, whose own record the cache takes when it leaves lookup
    function automatic shot_t own_shot(input int slot, input bit [79:0] record);
        shot_t shot;
        shot = new_shot(next_seq, record);
        next_seq++;
        shot.stored = 1'b1;
        shot.own = slot[8:0];
        return shot;
    endfunction

    // Write a stored shot's record as the window manager does, then send the shot
    task automatic install(input int slot, input bit [79:0] record);
        write_window(slot, record);
        offer(own_shot(slot, record));
        wait_quiet();
    endtask

    // Fill the window without telling the cache
    task automatic put_window(input int slot, input bit [79:0] record);
        window[slot] = record;
    endtask

    //--------------------------------------------------------------------------------------------------------
    // Tests

    task automatic test_all_hits();
        int slots [$];
        int first;
        int last;
        int latency;
        phase = "all hits";
        $display("test: all hits, one shot every two cycles");

        // Eight records cached by the stored shots that wrote them; each shot overlaps four to six of them
        for (int slot = 0; slot < 8; slot++)
            install(slot, make_record(1000 + 40 * slot, 5000, 100, 100, 60));
        wait_cycles(2);
        slots = {0, 1, 2, 3, 4, 5, 6, 7};
        for (int number = 0; number < 40; number++)
            offer(shot_with(1080 + (number % 4) * 40, 5050, 60 + 40 * (number % 3), 60, slots));
        first = next_seq - 40;
        wait_quiet();
        last = next_seq - 1;
        latency = first_beat_cycle[first] - accept_cycle[first];
        $display("  candidates to first beat: %0d cycles; 40 shots from beat %0d to %0d", latency,
                 first_beat_cycle[first], first_beat_cycle[last]);
        if (latency != 2)
            fail($sformatf("all-hit latency %0d, expected 2", latency));
        if (first_beat_cycle[last] - first_beat_cycle[first] > 2 * 39)
            fail($sformatf("40 all-hit shots took %0d cycles", first_beat_cycle[last] - first_beat_cycle[first]));
        for (int seq = first; seq <= last; seq++)
            if (reads_of_shot[seq] != 0)
                fail($sformatf("all-hit seq %0d read the window", seq));
    endtask

    task automatic test_eight_misses();
        int slots [$];
        int seq;
        int latency;
        phase = "eight misses";
        $display("test: eight uncached neighbors");
        for (int slot = 100; slot < 108; slot++) begin
            put_window(slot, make_record(20000 + slot, 30000, 200, 200, 50));
            slots.push_back(slot);
        end
        seq = next_seq;
        expect_count = 8;
        offer(shot_with(20050, 30100, 100, 100, slots));
        wait_quiet();
        expect_count = -1;
        latency = first_beat_cycle[seq] - accept_cycle[seq];
        $display("  8 reads, candidates to first beat: %0d cycles", latency);
        if (reads_of_shot[seq] != 8)
            fail($sformatf("%0d reads for eight misses", reads_of_shot[seq]));
        if (latency != 1 + 8 + 2)
            fail($sformatf("eight misses took %0d cycles, expected 11", latency));

        // The same neighbors again hit
        seq = next_seq;
        offer(shot_with(20060, 30100, 100, 100, slots));
        wait_quiet();
        if (reads_of_shot[seq] != 0)
            fail("kept neighbors missed again");

        // One miss costs two cycles more than a hit
        put_window(108, make_record(20000, 30000, 300, 300, 50));
        seq = next_seq;
        offer(shot_with(20050, 30100, 100, 100, {108}));
        wait_quiet();
        latency = first_beat_cycle[seq] - accept_cycle[seq];
        $display("  one miss: %0d cycles", latency);
        if (latency != 4)
            fail($sformatf("one miss took %0d cycles, expected 4", latency));
    endtask

    task automatic test_overflow();
        int slots [$];
        phase = "more than eight";
        $display("test: more than eight neighbors");
        for (int slot = 200; slot < 212; slot++) begin
            put_window(slot, make_record(40000 + slot, 50000, 300, 300, 50));
            slots.push_back(slot);
        end
        for (int slot = 200; slot < 204; slot++)
            install(slot, window[slot]);
        expect_overflow = 1;
        offer(shot_with(40250, 50100, 100, 100, slots));
        wait_quiet();

        // Nine exactly, with eight cached
        slots = {200, 201, 202, 203, 204, 205, 206, 207, 208};
        offer(shot_with(40250, 50100, 100, 100, slots));
        wait_quiet();

        // Eight overlap and four do not
        expect_overflow = 0;
        expect_count = 8;
        for (int slot = 208; slot < 212; slot++)
            write_window(slot, make_record(40000, 60000, 10, 10, 50));
        slots = {};
        for (int slot = 200; slot < 212; slot++)
            slots.push_back(slot);
        offer(shot_with(40250, 50100, 100, 100, slots));
        wait_quiet();
        expect_overflow = -1;
        expect_count = -1;
    endtask

    task automatic test_deadline();
        int slots [$];
        int seq;
        int last_age;
        int first_age;
        phase = "age deadline";
        for (int slot = 300; slot < 308; slot++) begin
            put_window(slot, make_record(60000, 70000, 300, 300, 50));
            slots.push_back(slot);
        end
        last_age = last_read_age(16'h00FF);
        $display("test: eight misses read until age %0d", last_age);

        // Old enough that two reads fit
        stamp_offset = last_age - 3;
        expect_late = 1;
        seq = next_seq;
        offer(shot_with(60100, 70100, 100, 100, slots));
        wait_quiet();
        $display("  offered at age %0d: %0d reads, late", stamp_offset, reads_of_shot[seq]);
        if (reads_of_shot[seq] == 0 || reads_of_shot[seq] >= 8)
            fail($sformatf("%0d reads before the deadline", reads_of_shot[seq]));

        // Young enough: all eight, not late
        stamp_offset = last_age - 12;
        expect_late = 0;
        slots = {};
        for (int slot = 310; slot < 318; slot++) begin
            put_window(slot, make_record(60000, 70000, 300, 300, 50));
            slots.push_back(slot);
        end
        offer(shot_with(60100, 70100, 100, 100, slots));
        wait_quiet();

        // All hits are never late
        stamp_offset = last_age + 5;
        offer(shot_with(60100, 70100, 100, 100, slots));
        wait_quiet();

        // Two misses fill one beat, so the second read may start a cycle past the first read's limit
        first_age = last_read_age(16'hFFFF);
        put_window(320, make_record(60000, 70000, 300, 300, 50));
        put_window(321, make_record(60000, 70000, 300, 300, 50));
        stamp_offset = first_age - 1;
        expect_late = 0;
        seq = next_seq;
        offer(shot_with(60100, 70100, 100, 100, {320, 321}));
        wait_quiet();
        $display("  two misses taken at age %0d: %0d reads", stamp_offset, reads_of_shot[seq]);
        if (reads_of_shot[seq] != 2)
            fail($sformatf("%0d reads for two misses before the one-beat deadline", reads_of_shot[seq]));

        // Eight misses taken at that age get one read
        slots = {};
        for (int slot = 330; slot < 338; slot++) begin
            put_window(slot, make_record(60000, 70000, 300, 300, 50));
            slots.push_back(slot);
        end
        expect_late = 1;
        seq = next_seq;
        offer(shot_with(60100, 70100, 100, 100, slots));
        wait_quiet();
        $display("  eight misses taken at age %0d: %0d reads, late", stamp_offset, reads_of_shot[seq]);
        if (reads_of_shot[seq] != 1)
            fail($sformatf("%0d reads for eight misses past the three-beat deadline", reads_of_shot[seq]));
        stamp_offset = 0;
        expect_late = -1;
    endtask

    task automatic test_reuse();
        int seq;
        phase = "slot reuse";
        $display("test: slot reuse while cached");

        // Cached record A overlaps; the new record B in the same slot does not
        write_window(400, make_record(80000, 90000, 100, 100, 50));
        expect_count = 1;
        offer(shot_with(80050, 90050, 10, 10, {400}));
        wait_quiet();
        write_window(400, make_record(80000, 95000, 100, 100, 50));
        expect_count = 0;
        offer(shot_with(80050, 90050, 10, 10, {400}));
        wait_quiet();
        write_window(400, make_record(80040, 90040, 100, 100, 50));
        expect_count = 1;
        offer(shot_with(80050, 90050, 10, 10, {400}));
        wait_quiet();

        // Rewritten while a beat holds it: the beat stays, the next shot sees the new record
        nb_ready = 1'b0;
        offer(shot_with(80050, 90050, 10, 10, {400}));
        wait_cycles(4);
        write_window(400, make_record(80000, 99000, 100, 100, 50));
        expect_count = 0;
        offer(shot_with(80050, 90050, 10, 10, {400}));
        wait_cycles(4);
        expect_count = -1;
        nb_ready = 1'b1;
        wait_quiet();
        seq = next_seq;
        expect_count = 0;
        offer(shot_with(80050, 90050, 10, 10, {400}));
        wait_quiet();

        // Rewritten while its read is in flight: the shot may see either, later shots the new one
        put_window(401, make_record(80000, 90000, 100, 100, 50));
        expect_count = -1;
        offer(shot_with(80050, 90050, 10, 10, {401}));
        wait_cycles(3);
        write_window(401, make_record(80000, 98000, 100, 100, 50));
        wait_quiet();
        expect_count = 0;
        offer(shot_with(80050, 90050, 10, 10, {401}));
        wait_quiet();
        expect_count = -1;
    endtask

    task automatic test_fill_order();
        int seq;
        int slots [$];
        shot_t shot;
        phase = "fill order";
        $display("test: filled in lookup order, window writes only update");

        // A window write alone leaves the slot uncached
        write_window(500, make_record(120000, 130000, 100, 100, 50));
        seq = next_seq;
        expect_count = 1;
        offer(shot_with(120050, 130050, 10, 10, {500}));
        wait_quiet();
        if (reads_of_shot[seq] != 1)
            fail($sformatf("%0d reads of a slot only written", reads_of_shot[seq]));
        expect_count = -1;

        // A stored shot's own record hits for the next shot
        install(501, make_record(120000, 131000, 100, 100, 50));
        seq = next_seq;
        offer(shot_with(120050, 131050, 10, 10, {501}));
        wait_quiet();
        if (reads_of_shot[seq] != 0)
            fail("a stored shot's own record missed");

        // The ninth install pushes out the least recently used entry
        for (int slot = 502; slot < 511; slot++)
            install(slot, make_record(120000, 132000 + 200 * slot, 100, 100, 50));
        seq = next_seq;
        offer(shot_with(120050, 132000 + 200 * 509 + 50, 10, 10, {509}));
        wait_quiet();
        if (reads_of_shot[seq] != 0)
            fail("the eighth newest install missed");
        seq = next_seq;
        offer(shot_with(120050, 132000 + 200 * 502 + 50, 10, 10, {502}));
        wait_quiet();
        if (reads_of_shot[seq] != 1)
            fail("the oldest of nine installs still hit");

        // A shot that keeps eight neighbors installs its own record over none of them
        slots = {};
        for (int slot = 502; slot < 510; slot++) begin
            install(slot, make_record(120000, 140000, 100, 100, 50));
            slots.push_back(slot);
        end
        shot = shot_with(120050, 140050, 10, 10, slots);
        shot.stored = 1'b1;
        shot.own = 9'd511;
        write_window(511, shot.data);
        expect_count = 8;
        offer(shot);
        wait_quiet();
        expect_count = -1;
        seq = next_seq;
        offer(shot_with(120050, 140050, 10, 10, slots));
        wait_quiet();
        if (reads_of_shot[seq] != 0)
            fail("an install pushed out a held neighbor");
        seq = next_seq;
        expect_count = 1;
        offer(shot_with(120050, 140050, 10, 10, {511}));
        wait_quiet();
        if (reads_of_shot[seq] != 1)
            fail("a shot holding eight neighbors installed its own record");
        expect_count = -1;
    endtask

    // A slot written in the very cycle a shot is taken, while a held beat keeps its entry, reads anew
    task automatic test_write_at_take();
        int seq;
        phase = "write as the shot is taken";
        $display("test: a candidate written in the cycle its shot is taken");
        install(460, make_record(125000, 150000, 100, 100, 50));
        nb_ready = 1'b0;
        offer(shot_with(125050, 150050, 10, 10, {460}));
        wait_cycles(4);
        offer(shot_with(125050, 150050, 10, 10, {460}));
        wait (cand_valid);
        write_valid = 1'b1;
        write_slot = 9'd460;
        write_data = make_record(125000, 155000, 100, 100, 50);
        @(posedge clk);
        #1;
        write_valid = 1'b0;
        wait_cycles(3);
        nb_ready = 1'b1;
        wait_quiet();

        // An entry that no shot holds takes the record written in that cycle and stays a hit
        install(461, make_record(125000, 151000, 100, 100, 50));
        seq = next_seq;
        expect_count = 1;
        offer(shot_with(125050, 152050, 10, 10, {461}));
        wait (cand_valid);
        write_valid = 1'b1;
        write_slot = 9'd461;
        write_data = make_record(125000, 152000, 100, 100, 50);
        @(posedge clk);
        #1;
        write_valid = 1'b0;
        wait_quiet();
        expect_count = -1;
        if (reads_of_shot[seq] != 0)
            fail("a slot written as its shot was taken, cached and not held, was read again");
    endtask

    // The next shot is taken at the edge where the one in lookup leaves: a shot right behind a stored shot
    // hits that shot's own record, and shots with one miss each follow every four cycles
    task automatic test_back_to_back();
        int seq;
        int first;
        int slots [$];
        phase = "back to back";
        $display("test: a shot taken as the one ahead leaves lookup");
        write_window(470, make_record(130000, 160000, 100, 100, 50));
        offer(own_shot(470, make_record(130000, 160000, 100, 100, 50)));
        seq = next_seq;
        offer(shot_with(130050, 160050, 10, 10, {470}));
        wait_quiet();
        if (reads_of_shot[seq] != 0)
            fail("the record of the shot just ahead missed");
        if (first_beat_cycle[seq] - first_beat_cycle[seq - 1] > 2)
            fail($sformatf("the shot right behind a stored shot left %0d cycles after it",
                           first_beat_cycle[seq] - first_beat_cycle[seq - 1]));

        for (int slot = 480; slot < 500; slot++)
            put_window(slot, make_record(130000, 170000 + 200 * slot, 100, 100, 50));
        first = next_seq;
        for (int slot = 480; slot < 500; slot++)
            offer(shot_with(130050, 170000 + 200 * slot + 50, 10, 10, {slot}));
        wait_quiet();
        $display("  20 shots with one miss each: first beats %0d cycles apart", first_beat_cycle[next_seq - 1]
                 - first_beat_cycle[first]);
        if (first_beat_cycle[next_seq - 1] - first_beat_cycle[first] > 3 * 19)
            fail("shots with one miss each took more than three cycles apiece");
    endtask

    task automatic test_flags();
        shot_t shot;
        phase = "flags";
        $display("test: own slot, empty boxes, malformed, tree overflow and late");
        write_window(450, make_record(100000, 100000, 100, 100, 50));
        write_window(451, make_record(100000, 100000, 100, 100, 50));
        write_window(452, make_record(100000, 100000, 0, 100, 50));
        write_window(453, make_record(100099, 100099, 1, 1, 50));
        write_window(454, make_record(100100, 100000, 1, 1, 50));

        // Own slot left out; zero width never overlaps; far edges inclusive
        shot = shot_with(100000, 100000, 100, 100, {450, 451, 452, 453, 454});
        shot.stored = 1'b1;
        shot.own = 9'd450;
        write_window(450, shot.data);
        expect_count = 2;
        offer(shot);
        wait_quiet();

        shot = shot_with(100000, 100000, 100, 100, {451});
        shot.malformed = 1'b1;
        expect_count = 0;
        offer(shot);
        shot = shot_with(100000, 100000, 100, 100, {451});
        shot.overflow = 1'b1;
        offer(shot);
        shot = shot_with(100000, 100000, 100, 100, {451});
        shot.late = 1'b1;
        offer(shot);
        shot = shot_with(100000, 100000, 100, 100, {451});
        shot.mask = 16'd0;
        offer(shot);
        wait_quiet();
        expect_count = -1;
    endtask

    // Random shots
    bit random_shots_done = 1'b0;

    task automatic random_shots();
        for (int number = 0; number < 1500; number++) begin
            int slots [$];
            int count;
            int base;
            shot_t shot;
            count = ($urandom_range(0, 9) == 0) ? 16 : $urandom_range(0, 8);
            base = $urandom_range(0, 62) * 8;
            for (int index = 0; index < count; index++)
                slots.push_back(base + $urandom_range(0, 15));
            // Distinct slots only
            slots = slots.unique();
            shot = shot_with(200000 + $urandom_range(0, 400), 300000 + $urandom_range(0, 400),
                             $urandom_range(1, 120), $urandom_range(1, 120), slots);
            if ($urandom_range(0, 3) == 0) begin
                shot.stored = 1'b1;
                shot.own = (slots.size() != 0 && $urandom_range(0, 1)) ? slots[0] : $urandom_range(0, 511);
                if (protected_slot[shot.own])
                    shot.stored = 1'b0;
            end
            shot.malformed = ($urandom_range(0, 40) == 0);
            if (shot.malformed)
                shot.stored = 1'b0;
            shot.overflow = ($urandom_range(0, 40) == 0);
            shot.late = ($urandom_range(0, 40) == 0);
            while (cand_queue.size() > 0)
                @(posedge clk);
            if (shot.stored) begin
                protected_slot[shot.own] = 1'b1;
                own_writes.push_back(shot);
                while (own_writes.size() > 0)
                    @(posedge clk);
                #1;
            end
            offer(shot);
        end
        random_shots_done = 1'b1;
    endtask

    // Random writes and stalls, while the random shots run; a stored shot's own write goes first
    bit random_running = 1'b0;
    shot_t own_writes [$];

    initial begin
        wait (random_running);
        for (int step = 0; step < 40000 && !(random_shots_done && cand_queue.size() == 0); step++) begin
            @(posedge clk);
            #1;
            nb_ready = ($urandom_range(0, 4) != 0);
            port_busy = ($urandom_range(0, 7) == 0);
            write_valid = 1'b0;
            if (own_writes.size() > 0) begin
                write_valid = 1'b1;
                write_slot = own_writes[0].own;
                write_data = own_writes[0].data;
                void'(own_writes.pop_front());
            end else if ($urandom_range(0, 3) == 0) begin
                write_valid = 1'b1;
                write_slot = $urandom_range(0, 511);
                while (protected_slot[write_slot])
                    write_slot = $urandom_range(0, 511);
                write_data = make_record(200000 + $urandom_range(0, 400), 300000 + $urandom_range(0, 400),
                                         $urandom_range(0, 150), $urandom_range(1, 150), 50);
            end
        end
        nb_ready = 1'b1;
        port_busy = 1'b0;
        write_valid = 1'b0;
        random_running = 1'b0;
    end

    // Random records, writes and shots, with stalls on both sides
    task automatic test_random();
        phase = "random";
        $display("test: random traffic");
        for (int slot = 0; slot < 512; slot++)
            write_window(slot, make_record(200000 + $urandom_range(0, 400), 300000 + $urandom_range(0, 400),
                                           $urandom_range(0, 150), $urandom_range(1, 150), 50));
        random_running = 1'b1;
        random_shots();
        wait (!random_running);
        wait_quiet();
        $display("  %0d shots, %0d neighbors, %0d window reads, %0d overflow, %0d late", shots_done,
                 neighbors_total, read_total, overflow_total, late_total);
        if (looked_up_total != shots_done)
            fail($sformatf("%0d looked_up pulses for %0d shots", looked_up_total, shots_done));
    endtask

    //--------------------------------------------------------------------------------------------------------
    // Main sequence

    initial begin
        $display("neighbor cache unit bench, LANES %0d, reads until age %0d to %0d", LANES, last_read_age(16'hFFFF),
                 last_read_age(16'h0001));
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        wait_cycles(2);
        test_all_hits();
        test_eight_misses();
        test_overflow();
        test_deadline();
        test_reuse();
        test_fill_order();
        test_write_at_take();
        test_back_to_back();
        test_flags();
        test_random();
        wait_cycles(10);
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
