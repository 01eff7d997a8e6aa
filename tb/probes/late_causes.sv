// LATE shots by cause
`timescale 1ns/1ps

// Counts only; it checks nothing and drives nothing. Shots are keyed by sequence number, so the counts hold
// for a run without a core reset and with fewer than 4,096 shots, such as the sustained workload.
module late_causes_probe #(
    parameter LANES = 3
) (
    input clk,
    input rst_n,
    input [5:0] cycle_count,

    // tree
    input [3:0] tree_extra_reads,
    input tree_held,
    input cand_valid,
    input cand_ready,
    input [11:0] cand_seq,
    input [5:0] cand_stamp,
    input [15:0] cand_mask,
    input [15:0] cand_pending,
    input [15:0] cand_missing,
    input cand_skip,
    input cand_late,

    // cache lookup and the window port
    input lookup_valid,
    input [11:0] lookup_seq,
    input read_wanted,
    input read_blocked_entry,
    input read_valid,
    input read_ready,
    input read_issue,
    input write_valid,
    input fetch_issue,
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

    // deadline of the last window read, by the candidates' lane beats
    function automatic int read_deadline(int candidates);
        if (candidates <= LANES) return 27;
        if (candidates <= 2 * LANES) return 26;
        return LANES >= 4 ? 26 : 25;
    endfunction

    // each shot
    int     tree_age [SHOTS];
    int     lookup_age [SHOTS];
    int     candidates [SHOTS];
    int     misses [SHOTS];
    int     reads [SHOTS];
    int     held_by_write [SHOTS];
    int     held_for_entry [SHOTS];
    bit     seen_at_tree [SHOTS];
    bit     late_tree [SHOTS];
    bit     late_cache [SHOTS];
    bit     late_dose [SHOTS];

    // totals
    longint cycles = 0;
    longint tree_extra_total = 0;
    longint tree_held_cycles = 0;
    longint shots_looked_up = 0;
    longint candidate_total = 0;
    longint hit_total = 0;
    longint miss_total = 0;
    longint read_total = 0;
    longint write_total = 0;
    longint fetch_total = 0;
    longint write_holds = 0;
    longint entry_holds = 0;
    longint lookup_wait = 0;
    int     late_count [5];
    int     late_too_old = 0;
    int     late_reads = 0;
    int     late_misses = 0;
    int     late_held = 0;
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

    always @(posedge clk) begin
        if (rst_n) begin
            cycles++;
            tree_extra_total += tree_extra_reads[0] + tree_extra_reads[1] + tree_extra_reads[2] + tree_extra_reads[3];
            if (tree_held) tree_held_cycles++;
            if (write_valid) write_total++;
            if (fetch_issue) fetch_total++;

            // first cycle that the tree offers the shot, and the cycles it waits for the lookup stage
            if (cand_valid && !seen_at_tree[cand_seq]) begin
                seen_at_tree[cand_seq] = 1;
                tree_age[cand_seq] = age_of(cand_stamp, 0);
            end
            if (cand_valid && !cand_ready) lookup_wait++;

            // the cache takes the shot; its age is that of its first lookup cycle
            if (cand_valid && cand_ready) begin
                int age;
                age = age_of(cand_stamp, 1);
                lookup_age[cand_seq] = age;
                candidates[cand_seq] = ones(cand_mask);
                misses[cand_seq] = cand_skip ? 0 : ones(cand_missing);
                reads[cand_seq] = 0;
                held_by_write[cand_seq] = 0;
                held_for_entry[cand_seq] = 0;
                late_tree[cand_seq] = cand_late;
                late_cache[cand_seq] = 0;
                late_dose[cand_seq] = 0;
                shots_looked_up++;
                if (!cand_skip) begin
                    candidate_total += ones(cand_mask);
                    hit_total += ones(cand_pending & ~cand_missing);
                    miss_total += ones(cand_missing);
                end
                lookup_age_histogram[age < 63 ? age : 63]++;
            end

            // reads of the shot in lookup, and what holds them
            if (lookup_valid) begin
                if (read_issue) begin
                    reads[lookup_seq]++;
                    read_total++;
                end
                if (read_valid && !read_ready) begin
                    held_by_write[lookup_seq]++;
                    write_holds++;
                end
                if (read_blocked_entry) begin
                    held_for_entry[lookup_seq]++;
                    entry_holds++;
                end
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
                if (cause == 1) begin
                    if (lookup_age[seq] > max_of(25, read_deadline(candidates[seq]) - 1)) begin
                        late_too_old++;
                    end else begin
                        late_reads += reads[seq];
                        late_misses += misses[seq];
                        late_held += held_by_write[seq];
                    end
                end
                late_lines.push_back($sformatf(
                    "PROBE late shot %4d  %-11s  at tree %2d  lookup %2d  last read %2d  candidates %2d  misses %2d  reads %2d  held by writes %2d  held for an entry %2d",
                    seq, name, tree_age[seq], lookup_age[seq], read_deadline(candidates[seq]), candidates[seq],
                    misses[seq], reads[seq], held_by_write[seq], held_for_entry[seq]));
            end
        end
    end

    final begin
        int median = 0;
        int counted = 0;
        for (int age = 0; age < 64 && counted * 2 < shots_looked_up; age++) begin
            counted += lookup_age_histogram[age];
            median = age;
        end
        $display("PROBE cycles %0d, shots looked up %0d", cycles, shots_looked_up);
        $display("PROBE candidates %0d (%.2f a shot), hits %0d, misses %0d (%.3f a shot), window reads %0d",
                 candidate_total, real'(candidate_total) / shots_looked_up, hit_total, miss_total,
                 real'(miss_total) / shots_looked_up, read_total);
        $display("PROBE window port: %0d shot and piece writes, %0d reads, %0d piece fetches, busy %.1f%% of cycles",
                 write_total, read_total, fetch_total,
                 100.0 * real'(write_total + read_total + fetch_total) / cycles);
        $display("PROBE read requests held by a write %0d cycles, reads held for a free entry %0d cycles",
                 write_holds, entry_holds);
        $display("PROBE search extra reads %0d (%.3f a shot), tree held by a full transfer queue %0d cycles",
                 tree_extra_total, real'(tree_extra_total) / shots_looked_up, tree_held_cycles);
        $display("PROBE cycles in which a shot at the tree's output waited for the lookup stage %0d", lookup_wait);
        $display("PROBE age at lookup: median %0d, 22 or less %0d, 23 to 25 %0d, over 25 %0d", median,
                 count_ages(0, 22), count_ages(23, 25), count_ages(26, 63));
        $display("PROBE LATE by step: search %0d, window read %0d, correction %0d, cut store %0d",
                 late_count[0], late_count[1], late_count[2], late_count[3]);
        $display("PROBE LATE at the window read: %0d reached lookup too old for any read, %0d read %0d of %0d misses and were held by writes %0d cycles",
                 late_too_old, late_count[1] - late_too_old, late_reads, late_misses, late_held);
        foreach (late_lines[i]) $display("%s", late_lines[i]);
    end

    function automatic int count_ages(int low, int high);
        int n = 0;
        for (int age = low; age <= high; age++) n += lookup_age_histogram[age];
        return n;
    endfunction

endmodule

// Attach the probe inside the block
bind aquifer_dcf late_causes_probe #(
    .LANES(LANES)
) u_late_causes_probe (
    .clk(clk),
    .rst_n(core_rst_n),
    .cycle_count(cycle_count),
    .tree_extra_reads({u_tree.u_level8.extra_read, u_tree.u_level7.extra_read, u_tree.u_level6.extra_read,
                       u_tree.u_level5.extra_read}),
    .tree_held(u_tree.stages_busy & ~u_tree.advance_ready & (u_tree.write_cycle | u_tree.extra_cycle)
               & ~u_tree.need_extra),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_seq(cand_seq),
    .cand_stamp(cand_stamp),
    .cand_mask(cand_mask),
    .cand_pending(u_cache.incoming_pending),
    .cand_missing(u_cache.incoming_missing),
    .cand_skip(u_cache.cand_skip),
    .cand_late(cand_late),
    .lookup_valid(u_cache.lookup_valid),
    .lookup_seq(u_cache.lookup_seq),
    .read_wanted(u_cache.request_wanted),
    .read_blocked_entry(u_cache.request_free & u_cache.request_wanted & u_cache.need_reserve & ~u_cache.victim_available
                        & ~u_cache.cand_take),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_issue(u_cache.issue_now),
    .write_valid(write_valid),
    .fetch_issue(u_window.fetch_issue),
    .move(u_cache.move),
    .cache_late(~u_cache.lookup_skip & ~u_cache.overflow_next & u_cache.late_next),
    .dc_handover(dc_valid & dc_ready),
    .dc_seq(dc_seq),
    .dc_late(dc_late),
    .dc_late_in(u_dose.dec_late_in),
    .violation_take(violation_valid & violation_ready),
    .violation_data(violation_data)
);
