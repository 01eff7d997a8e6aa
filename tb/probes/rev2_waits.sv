// Shot write waits and LATE shots
`timescale 1ns/1ps

// Counts only; it checks nothing and drives nothing. It binds into the block of the second stepping and reads
// the window manager's write sources. Shots are keyed by sequence number, so the counts hold for a run without a
// core reset and with fewer than 4,096 shots, such as the sustained workload.
module rev2_waits_probe #(
    parameter LANES = 3
) (
    input clk,
    input rst_n,
    input [5:0] cycle_count,

    // input
    input offered,
    input take_next,
    input register_free,
    input lookup_room,
    input take_enable,

    // window port
    input shot_write_valid,
    input shot_write_grant,
    input shot_write_ahead,
    input piece_write_valid,
    input read_valid,
    input read_issue,
    input fetch_issue,
    input store_held,
    input [11:0] write_seq,
    input op_full,
    input op_valid,
    input op_ready,

    // tree
    input [3:0] tree_extra_reads,
    input tree_held,
    input cand_valid,
    input cand_ready,
    input [11:0] cand_seq,
    input [5:0] cand_stamp,
    input [15:0] cand_mask,
    input [15:0] cand_missing,
    input cand_skip,
    input cand_late,

    // cache lookup
    input lookup_valid,
    input [11:0] lookup_seq,
    input read_early,
    input move,
    input cache_late,

    // dose checker and re-fracture
    input dc_handover,
    input [11:0] dc_seq,
    input dc_late,
    input dc_late_in,
    input violation_take,
    input [31:0] violation_data
);

    localparam int SHOTS = 4096;
    localparam int LONGEST = 16;

    // deadline of the last window read, by the candidates' lane beats
    function automatic int read_deadline(int candidates);
        if (candidates <= LANES) return 27;
        if (candidates <= 2 * LANES) return 26;
        return LANES >= 4 ? 26 : 25;
    endfunction

    // each shot
    int     write_wait [SHOTS];
    int     tree_age [SHOTS];
    int     lookup_age [SHOTS];
    int     candidates [SHOTS];
    int     misses [SHOTS];
    int     reads [SHOTS];
    bit     seen_at_tree [SHOTS];
    bit     late_tree [SHOTS];
    bit     late_cache [SHOTS];
    bit     late_dose [SHOTS];

    // totals
    longint cycles = 0;
    longint shot_writes = 0;
    longint piece_writes = 0;
    longint read_total = 0;
    longint fetch_total = 0;
    longint lost_to_reads = 0;
    longint lost_to_pieces = 0;
    longint reads_held = 0;
    longint writes_ahead = 0;
    longint store_holds = 0;
    longint op_held_by_write = 0;
    longint tree_extra_total = 0;
    longint tree_held_cycles = 0;
    longint lookup_wait = 0;
    longint input_held = 0;
    longint input_held_full = 0;
    longint input_held_lookup = 0;
    longint input_held_other = 0;
    longint shots_looked_up = 0;
    int     wait_now = 0;
    int     wait_largest = 0;
    int     wait_histogram [LONGEST + 1];
    int     late_count [4];
    int     late_too_old = 0;
    int     lookup_age_histogram [64];
    string  late_lines [$];

    function automatic int max_of(int a, int b);
        return a > b ? a : b;
    endfunction

    function automatic int ones(bit [15:0] bits);
        int n = 0;
        for (int i = 0; i < 16; i++) n += bits[i];
        return n;
    endfunction

    function automatic int age_of(bit [5:0] stamp, int ahead);
        return int'(6'(cycle_count + 6'(ahead) - stamp));
    endfunction

    function automatic int count_ages(int low, int high);
        int n = 0;
        for (int age = low; age <= high; age++) n += lookup_age_histogram[age];
        return n;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            cycles++;
            if (piece_write_valid) piece_writes++;
            if (read_issue) read_total++;
            if (fetch_issue) fetch_total++;
            if (store_held) store_holds++;
            if (read_valid && !read_issue) reads_held++;
            if (op_full && !op_valid && op_ready) op_held_by_write++;
            tree_extra_total += tree_extra_reads[0] + tree_extra_reads[1] + tree_extra_reads[2] + tree_extra_reads[3];
            if (tree_held) tree_held_cycles++;
            if (cand_valid && !cand_ready) lookup_wait++;

            // cycles in which an offered shot is refused for the next cycle, by the first reason
            if (offered && !take_next) begin
                input_held++;
                if (!register_free) input_held_full++;
                else if (!lookup_room) input_held_lookup++;
                else if (!take_enable) input_held_other++;
            end

            // each shot write from its first cycle at the port to its grant, by what it lost to
            if (shot_write_valid) begin
                if (shot_write_grant) begin
                    shot_writes++;
                    if (shot_write_ahead) writes_ahead++;
                    wait_histogram[wait_now < LONGEST ? wait_now : LONGEST]++;
                    if (wait_now > wait_largest) wait_largest = wait_now;
                    write_wait[write_seq] = wait_now;
                    wait_now = 0;
                end else begin
                    if (piece_write_valid) lost_to_pieces++;
                    else lost_to_reads++;
                    wait_now++;
                end
            end

            // first cycle that the tree offers the shot
            if (cand_valid && !seen_at_tree[cand_seq]) begin
                seen_at_tree[cand_seq] = 1;
                tree_age[cand_seq] = age_of(cand_stamp, 0);
            end

            // the cache takes the shot; its age is that of its first lookup cycle
            if (cand_valid && cand_ready) begin
                int age;
                age = age_of(cand_stamp, 1);
                lookup_age[cand_seq] = age;
                candidates[cand_seq] = ones(cand_mask);
                misses[cand_seq] = cand_skip ? 0 : ones(cand_missing) + int'(read_early);
                reads[cand_seq] = int'(read_early && read_issue);
                late_tree[cand_seq] = cand_late;
                late_cache[cand_seq] = 0;
                late_dose[cand_seq] = 0;
                shots_looked_up++;
                lookup_age_histogram[age < 63 ? age : 63]++;
            end

            if (lookup_valid) begin
                if (read_issue && !read_early) reads[lookup_seq]++;
                if (move && cache_late) late_cache[lookup_seq] = 1;
            end

            if (dc_handover && dc_late && !dc_late_in) late_dose[dc_seq] = 1;

            // LATE as the violation record leaves re-fracture, by the first step that gave up
            if (violation_take && violation_data[30]) begin
                int seq;
                int cause;
                string name;
                seq = int'(violation_data[23:12]);
                if (late_tree[seq]) begin
                    cause = 0;
                    name = "search";
                end else if (late_cache[seq]) begin
                    cause = 1;
                    name = "window read";
                end else if (late_dose[seq]) begin
                    cause = 2;
                    name = "correction";
                end else begin
                    cause = 3;
                    name = "cut store";
                end
                late_count[cause]++;

                // the first lookup cycle may read up to age 25, later ones up to the shot's last read age
                if (cause == 1 && lookup_age[seq] > max_of(25, read_deadline(candidates[seq]) - 1)) late_too_old++;
                late_lines.push_back($sformatf(
                    "PROBE late shot %4d  %-11s  write wait %2d  at tree %2d  lookup %2d  last read %2d  candidates %2d  misses %2d  reads %2d",
                    seq, name, write_wait[seq], tree_age[seq], lookup_age[seq], read_deadline(candidates[seq]),
                    candidates[seq], misses[seq], reads[seq]));
            end
        end
    end

    final begin
        int median = 0;
        int counted = 0;
        string histogram = "";
        for (int age = 0; age < 64 && counted * 2 < shots_looked_up; age++) begin
            counted += lookup_age_histogram[age];
            median = age;
        end
        for (int cycles_waited = 0; cycles_waited < LONGEST; cycles_waited++)
            if (wait_histogram[cycles_waited] != 0)
                histogram = {histogram, $sformatf(" %0d:%0d", cycles_waited, wait_histogram[cycles_waited])};
        if (wait_histogram[LONGEST] != 0)
            histogram = {histogram, $sformatf(" %0d or more:%0d", LONGEST, wait_histogram[LONGEST])};
        $display("PROBE cycles %0d, shots looked up %0d", cycles, shots_looked_up);
        $display("PROBE window port: %0d shot writes, %0d piece writes, %0d reads, %0d piece fetches, busy %.1f%% of cycles",
                 shot_writes, piece_writes, read_total, fetch_total,
                 100.0 * real'(shot_writes + piece_writes + read_total + fetch_total) / cycles);
        $display("PROBE shot write waits: largest %0d cycles, %0d cycles lost to reads and %0d to piece writes, %0d writes went ahead of reads",
                 wait_largest, lost_to_reads, lost_to_pieces, writes_ahead);
        $display("PROBE shot write wait histogram (cycles:writes)%s", histogram);
        $display("PROBE stores held behind a shot write that went ahead of the reads %0d cycles", store_holds);
        $display("PROBE read requests held %0d cycles, tree entry free while its op waited for the write %0d cycles",
                 reads_held, op_held_by_write);
        $display("PROBE search extra reads %0d, tree held by a full transfer queue %0d cycles, shot at the tree's output waiting for lookup %0d cycles",
                 tree_extra_total, tree_held_cycles, lookup_wait);
        $display("PROBE input refused %0d cycles: shot register full %0d, lookup limit %0d, other limits %0d",
                 input_held, input_held_full, input_held_lookup, input_held_other);
        $display("PROBE age at lookup: median %0d, 22 or less %0d, 23 to 25 %0d, over 25 %0d", median,
                 count_ages(0, 22), count_ages(23, 25), count_ages(26, 63));
        $display("PROBE LATE by step: search %0d, window read %0d, correction %0d, cut store %0d",
                 late_count[0], late_count[1], late_count[2], late_count[3]);
        $display("PROBE LATE at the window read: %0d reached lookup too old for any read", late_too_old);
        foreach (late_lines[i]) $display("%s", late_lines[i]);
    end

endmodule

// Attach the probe inside the block
bind aquifer_dcf rev2_waits_probe #(
    .LANES(LANES)
) u_rev2_waits_probe (
    .clk(clk),
    .rst_n(core_rst_n),
    .cycle_count(cycle_count),
    .offered(u_input.offered_pending),
    .take_next(u_input.in_ready_next),
    .register_free(u_input.register_free),
    .lookup_room(lookup_room),
    .take_enable(take_enable),
    .shot_write_valid(u_window.shot_write_valid),
    .shot_write_grant(u_window.shot_write_grant),
    .shot_write_ahead(u_window.shot_write_ahead),
    .piece_write_valid(u_window.piece_write_valid),
    .read_valid(read_valid),
    .read_issue(u_window.read_issue),
    .fetch_issue(u_window.fetch_issue),
    .store_held(u_window.store_valid & ~u_window.store_active & u_window.queue_room & u_window.shot_write_valid
                & u_window.shot_write_ahead),
    .write_seq(u_window.op_unwritten ? op_seq : u_window.shot_seq),
    .op_full(u_window.op_full),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .tree_extra_reads({u_tree.u_level8.extra_read, u_tree.u_level7.extra_read, u_tree.u_level6.extra_read,
                       u_tree.u_level5.extra_read}),
    .tree_held(u_tree.stages_busy & ~u_tree.advance_ready & (u_tree.write_cycle | u_tree.extra_cycle)
               & ~u_tree.need_extra),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_seq(cand_seq),
    .cand_stamp(cand_stamp),
    .cand_mask(cand_mask),
    .cand_missing(u_cache.incoming_missing),
    .cand_skip(u_cache.cand_skip),
    .cand_late(cand_late),
    .lookup_valid(u_cache.lookup_valid),
    .lookup_seq(u_cache.lookup_seq),
    .read_early(u_cache.request_early),
    .move(u_cache.move),
    .cache_late(~u_cache.lookup_skip & ~u_cache.overflow_next & u_cache.late_next),
    .dc_handover(dc_valid & dc_ready),
    .dc_seq(dc_seq),
    .dc_late(dc_late),
    .dc_late_in(u_dose.dec_late_in),
    .violation_take(violation_valid & violation_ready),
    .violation_data(violation_data)
);
