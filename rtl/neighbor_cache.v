// Neighbor cache
module neighbor_cache #(
    parameter LANES = 4
) (
    input clk,
    input rst_n,
    input scan_en,
    input [5:0] cycle_count,

    // candidates from the tree, where candidates 2k and 2k + 1 are the two slots of one level-8 node
    input cand_valid,
    output cand_ready,
    input [143:0] cand_slots,
    input [15:0] cand_mask,
    input cand_overflow,
    input cand_late,
    input [11:0] cand_seq,
    input [5:0] cand_stamp,
    input [79:0] cand_data,
    input [19:0] cand_x_far,
    input [19:0] cand_y_far,
    input cand_undersize,
    input cand_oversize,
    input cand_malformed,
    input cand_split_columns,
    input cand_split_rows,
    input cand_stored,
    input [8:0] cand_slot,
    input [3:0] cand_mark,

    // window writes
    input write_valid,
    input [8:0] write_slot,
    input [79:0] write_data,

    // window reads
    output read_valid,
    output reg [8:0] read_slot,
    input read_ready,
    input read_data_valid,
    input [8:0] read_data_slot,
    input [79:0] read_data,

    // neighbors to the dose checker
    output nb_valid,
    input nb_ready,
    output reg nb_first,
    output reg nb_last,
    output reg [LANES-1:0] nb_lane_valid,
    output reg [LANES*80-1:0] nb_lane_data,
    output reg [LANES*9-1:0] nb_lane_slot,
    output reg [11:0] nb_seq,
    output reg [5:0] nb_stamp,
    output reg [79:0] nb_data,
    output reg [19:0] nb_x_far,
    output reg [19:0] nb_y_far,
    output reg nb_undersize,
    output reg nb_oversize,
    output reg nb_malformed,
    output reg nb_split_columns,
    output reg nb_split_rows,
    output reg nb_stored,
    output reg [8:0] nb_slot,
    output reg [3:0] nb_mark,
    output reg nb_late,
    output reg nb_overflow,
    output reg looked_up,
    output lookup_leaving,
    output reg lanes_three_beats
);

    // Last age for a window read. After a read at age a the first record leaves at a + 8 plus one cycle for
    // each lane beat: the read, the data at the macro pins, the overlap test, the beats, the box and area
    // stages of the dose checker, the decision, re-fracture and the output register. So the limit is 28 less
    // the most beats that the shot's candidates can fill.
    localparam [3:0] LANE_COUNT = LANES;
    localparam [5:0] MOST_AGE = (LANES >= 4) ? 6'd26 : 6'd25;
    localparam [4:0] ONE_BEAT = LANES;
    localparam [4:0] TWO_BEATS = 2 * LANES;

    // Last sum of the age at the hand-over to the lanes and the beats, since a shot moved at age m with b
    // beats leaves at m + b + 5
    localparam [5:0] LAST_LANE_AGE = 6'd31;
    localparam [3:0] TWO_LANE_COUNT = 2 * LANES;

    // Entries: slot tag and window record without its zero low bits
    reg [7:0] entry_valid;
    reg [8:0] entry_slot [0:7];
    reg [74:0] entry_record [0:7];
    reg [27:0] entry_newer;

    // Lookup stage
    reg lookup_valid;
    reg lookup_first;
    reg lookup_skip;
    reg [11:0] lookup_seq;
    reg [5:0] lookup_stamp;
    reg [79:0] lookup_data;
    reg [19:0] lookup_x_far;
    reg [19:0] lookup_y_far;
    reg lookup_undersize;
    reg lookup_oversize;
    reg lookup_malformed;
    reg lookup_split_columns;
    reg lookup_split_rows;
    reg lookup_stored;
    reg [8:0] lookup_slot;
    reg [3:0] lookup_mark;
    reg lookup_tree_late;
    reg lookup_tree_overflow;
    reg lookup_nonempty;
    reg [7:0] candidate_node [0:7];
    reg [15:0] pending;
    reg [7:0] first_hits;
    reg [7:0] kept;
    reg [7:0] reserved;
    reg lookup_overflow;
    reg lookup_late;
    reg may_read;
    reg lookup_one_beat;
    reg lookup_two_beats;

    // Read request and reads in flight
    reg request_valid;
    reg [7:0] request_entry;
    reg flight_valid;
    reg [7:0] flight_entry;
    reg [7:0] arrival_entry;

    // Lane stage
    reg lane_valid;
    reg [LANES*8-1:0] lane_select;
    reg [7:0] lane_rest;
    reg [7:0] lane_hold;

    //--------------------------------------------------------------------------------------------------------
    // Helpers

    // Carry out of a 21-bit sum from its generate and propagate bits, reduced as a tree rather than a
    // ripple, which keeps the overlap tests short
    function carry_out_21;
        input [20:0] generate_bits;
        input [20:0] propagate_bits;
        input carry_in;
        reg [31:0] g;
        reg [31:0] p;
        integer width;
        integer pair;
        begin
            g = {11'd0, generate_bits};
            p = {{11{1'b1}}, propagate_bits};
            g[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
            for (width = 16; width >= 1; width = width / 2)
                for (pair = 0; pair < width; pair = pair + 1) begin
                    g[pair] = g[2 * pair + 1] | (p[2 * pair + 1] & g[2 * pair]);
                    p[pair] = p[2 * pair + 1] & p[2 * pair];
                end
            carry_out_21 = g[0];
        end
    endfunction

    // low <= high
    function at_most;
        input [19:0] low;
        input [19:0] high;
        begin
            // high - low does not borrow: the carry out of high + ~low + 1
            at_most = carry_out_21({1'b0, high & ~low}, {1'b1, high | ~low}, 1'b1);
        end
    endfunction

    // point < start + length
    function below_end;
        input [19:0] point;
        input [19:0] start;
        input [11:0] length;
        reg [20:0] a;
        reg [20:0] b;
        reg [20:0] c;
        reg [20:0] sum_bits;
        reg [21:0] carry_bits;
        begin
            // start + length + (2^21 - 1 - point) reaches 2^21, found from its carry-save form
            a = {1'b0, start};
            b = {9'd0, length};
            c = ~{1'b0, point};
            sum_bits = a ^ b ^ c;
            carry_bits = {(a & b) | (a & c) | (b & c), 1'b0};
            below_end = carry_bits[21] ^ carry_out_21(sum_bits & carry_bits[20:0], sum_bits | carry_bits[20:0], 1'b0);
        end
    endfunction

    // True when a stored box and the shot share a cell
    function overlaps;
        input [63:0] geometry;
        input [19:0] shot_x;
        input [19:0] shot_y;
        input [19:0] shot_x_far;
        input [19:0] shot_y_far;
        input shot_nonempty;
        reg [19:0] record_x;
        reg [19:0] record_y;
        reg [11:0] record_width;
        reg [11:0] record_height;
        begin
            record_x = geometry[63:44];
            record_y = geometry[43:24];
            record_width = geometry[23:12];
            record_height = geometry[11:0];
            overlaps = shot_nonempty & (record_width != 12'd0) & (record_height != 12'd0)
                     & at_most(record_x, shot_x_far) & below_end(shot_x, record_x, record_width)
                     & at_most(record_y, shot_y_far) & below_end(shot_y, record_y, record_height);
        end
    endfunction

    // Lowest set bit
    function [15:0] first_of_16;
        input [15:0] bits;
        reg [15:0] below;
        integer step;
        begin
            below = bits << 1;
            for (step = 1; step < 16; step = step * 2)
                below = below | (below << step);
            first_of_16 = bits & ~below;
        end
    endfunction

    function [7:0] first_of_8;
        input [7:0] bits;
        reg [7:0] below;
        integer step;
        begin
            below = bits << 1;
            for (step = 1; step < 8; step = step * 2)
                below = below | (below << step);
            first_of_8 = bits & ~below;
        end
    endfunction

    function [3:0] index_of_16;
        input [15:0] onehot;
        integer bit_index;
        begin
            index_of_16 = 4'd0;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
                if (onehot[bit_index])
                    index_of_16 = index_of_16 | bit_index[3:0];
        end
    endfunction

    // Entry a was used more recently than entry b
    function newer;
        input [27:0] order;
        input integer a;
        input integer b;
        integer low;
        integer high;
        begin
            low = (a < b) ? a : b;
            high = (a < b) ? b : a;
            newer = order[low * (15 - low) / 2 + high - low - 1] ^ (a > b);
        end
    endfunction

    // Split a neighbor mask into the lanes of one beat and the rest
    function [LANES*8+7:0] beat_of;
        input [7:0] mask;
        reg [3:0] rank;
        integer position;
        integer slot_lane;
        begin
            beat_of = {(LANES*8+8){1'b0}};
            for (position = 0; position < 8; position = position + 1) begin
                rank = 4'd0;
                for (slot_lane = 0; slot_lane < position; slot_lane = slot_lane + 1)
                    rank = rank + {3'd0, mask[slot_lane]};
                for (slot_lane = 0; slot_lane < LANES; slot_lane = slot_lane + 1)
                    beat_of[8 + slot_lane * 8 + position] = mask[position] & (rank == slot_lane[3:0]);
                beat_of[position] = mask[position] & (rank >= LANE_COUNT);
            end
        end
    endfunction

    //--------------------------------------------------------------------------------------------------------
    // Hits of a shot as the cache takes it, so that its first miss read starts in its first cycle. A held
    // entry whose slot is written in that cycle loses its tag, so its slot counts as a miss and the read
    // brings the new record; an entry that no shot holds takes the written record and stays a hit.

    reg [7:0] write_match;
    reg [7:0] install_match;
    wire install;
    wire [7:0] install_target;
    wire [7:0] install_entry;
    wire [7:0] arrival_fill;
    wire [7:0] held;
    wire write_update;
    wire write_orphan;
    wire install_room;
    wire [7:0] install_evicts;
    reg [15:0] incoming_pending;
    reg [15:0] incoming_hit_candidate;
    reg [7:0] incoming_hit_entry;
    reg [15:0] incoming_install_candidate;
    reg [15:0] incoming_arrival_candidate;
    reg [7:0] entry_overlaps;
    wire cand_take;
    wire overlap_take;
    wire cand_skip;
    wire [15:0] incoming_missing;
    wire [7:0] hit_entry;
    wire [7:0] hit_neighbors;
    wire [15:0] missing;

    always @(*) begin : write_lookup
        integer entry;
        for (entry = 0; entry < 8; entry = entry + 1)
            write_match[entry] = entry_valid[entry] & (entry_slot[entry] == write_slot);
    end

    // A stored shot leaving lookup puts its own record in the cache, over a stale copy of its slot if any
    always @(*) begin : install_lookup
        integer entry;
        for (entry = 0; entry < 8; entry = entry + 1)
            install_match[entry] = entry_valid[entry] & (entry_slot[entry] == lookup_slot);
    end

    // A shot of zero width or height takes no slot, though it counts as stored when it found one free, so it
    // installs no record
    wire lookup_installs = lookup_stored & lookup_nonempty;

    // Entries whose record a shot coming in may count as a hit
    wire [7:0] entry_usable;
    reg [127:0] incoming_match;

    assign entry_usable = entry_valid & ~(write_valid ? write_match & held : 8'd0) & ~install_evicts;

    always @(*) begin : incoming_compares
        integer entry;
        integer candidate;
        for (candidate = 0; candidate < 16; candidate = candidate + 1) begin
            incoming_pending[candidate] = cand_mask[candidate]
                                        & ~(cand_stored & (cand_slots[9 * candidate +: 9] == cand_slot));
        end
        for (entry = 0; entry < 8; entry = entry + 1)
            for (candidate = 0; candidate < 16; candidate = candidate + 1)
                incoming_match[16 * entry + candidate] = incoming_pending[candidate]
                                                       & (entry_slot[entry] == cand_slots[9 * candidate +: 9]);
    end

    always @(*) begin : incoming_hits
        integer entry;
        integer candidate;
        incoming_hit_entry = 8'd0;
        incoming_hit_candidate = 16'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            incoming_hit_entry[entry] = entry_usable[entry] & |incoming_match[16 * entry +: 16];
            for (candidate = 0; candidate < 16; candidate = candidate + 1)
                incoming_hit_candidate[candidate] = incoming_hit_candidate[candidate]
                                                  | (entry_usable[entry] & incoming_match[16 * entry + candidate]);
        end
    end

    // A shot may come in at the edge where the one in lookup leaves, whose own record is then a hit for it
    // The record arriving for the leaving shot fills its entry at the same edge, also a hit for the shot
    // coming in, so that no slot is ever cached twice
    always @(*) begin : incoming_installs
        integer candidate;
        for (candidate = 0; candidate < 16; candidate = candidate + 1) begin
            incoming_install_candidate[candidate] = overlap_take & lookup_installs & install_room
                                                  & incoming_pending[candidate]
                                                  & (cand_slots[9 * candidate +: 9] == lookup_slot);
            incoming_arrival_candidate[candidate] = overlap_take & (|arrival_fill) & incoming_pending[candidate]
                                                  & (cand_slots[9 * candidate +: 9] == read_data_slot);
        end
    end

    // Passed slots. Shots come in x order within a field, so a stored record whose far x edge lies left of
    // a shot overlaps neither that shot nor any later one until a window write gives its slot a new record.
    // Such a slot is kept in a list of two when a read brings its record, and the stored shot that left
    // lookup last is kept with its far x edge. A candidate in the list, or that shot when it lies left of the
    // shot coming in, is no neighbor and is not read. A shot whose x is smaller than that of the shot before
    // it, as the first shot of a new field, empties the list and uses none of it.
    localparam PASSED = 2;

    reg [PASSED-1:0] passed_valid;
    reg [8:0] passed_slot [0:PASSED-1];
    reg passed_pointer;
    reg [PASSED-1:0] passed_written;
    reg [PASSED-1:0] passed_arrival_known;
    reg [PASSED-1:0] passed_last_known;
    reg [15:0] incoming_list_passed;
    reg [15:0] incoming_last_passed;
    reg last_valid;
    reg [8:0] last_slot;
    reg [19:0] last_x_far;

    // A shot in lookup leaves as the next one comes in, so it counts as the last one for that shot. The
    // compares below hold for a shot coming in, and only registers choose between the two.
    wire leaving_installs = lookup_valid & lookup_installs;
    wire [8:0] last_now_slot = leaving_installs ? lookup_slot : last_slot;
    wire [19:0] last_now_x_far = leaving_installs ? lookup_x_far : last_x_far;
    wire last_now_valid = leaving_installs | last_valid;
    wire last_left = last_now_valid & ~at_most(cand_data[79:60], last_now_x_far);

    // The shot coming in lies left of the shot taken before it, whose record lookup_data still holds once
    // a shot has been taken since the reset
    reg shot_taken;
    wire left_of_last = shot_taken & ~at_most(lookup_data[79:60], cand_data[79:60]);
    wire went_back = cand_take & left_of_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            shot_taken <= 1'b0;
        else if (cand_take)
            shot_taken <= 1'b1;
    end

    always @(*) begin : passed_compares
        integer entry;
        integer candidate;
        for (candidate = 0; candidate < 16; candidate = candidate + 1) begin
            incoming_last_passed[candidate] = cand_mask[candidate] & last_left
                                            & (cand_slots[9 * candidate +: 9] == last_now_slot);
            incoming_list_passed[candidate] = 1'b0;
            for (entry = 0; entry < PASSED; entry = entry + 1)
                incoming_list_passed[candidate] = incoming_list_passed[candidate]
                    | (passed_valid[entry] & (passed_slot[entry] == cand_slots[9 * candidate +: 9]));
        end
        for (entry = 0; entry < PASSED; entry = entry + 1) begin
            passed_written[entry] = write_valid & (passed_slot[entry] == write_slot);
            passed_arrival_known[entry] = passed_valid[entry] & (passed_slot[entry] == read_data_slot);
            passed_last_known[entry] = passed_valid[entry] & (passed_slot[entry] == last_now_slot);
        end
    end

    wire [15:0] incoming_passed = (left_of_last ? 16'd0 : incoming_list_passed) | incoming_last_passed;

    // A read record left of the shot in lookup joins the list, unless its slot is written in that cycle.
    // Otherwise the last shot joins it once a shot coming in finds it passed.
    wire arrival_passed = read_data_valid & ~below_end(lookup_data[79:60], read_data[79:60], read_data[39:28])
                        & ~(write_valid & (write_slot == read_data_slot)) & ~|passed_arrival_known;
    wire last_joins = cand_take & (|incoming_last_passed) & ~arrival_passed & ~|passed_last_known
                    & ~(write_valid & (write_slot == last_now_slot));
    wire passed_insert = (arrival_passed | last_joins) & ~went_back;
    wire [8:0] passed_insert_slot = arrival_passed ? read_data_slot : last_now_slot;
    wire [PASSED-1:0] passed_free = ~passed_valid;
    wire [PASSED-1:0] passed_target = passed_free[0] ? 2'b01 : passed_free[1] ? 2'b10
                                    : (passed_pointer ? 2'b10 : 2'b01);

    always @(posedge clk or negedge rst_n) begin : passed_list
        integer entry;
        if (!rst_n) begin
            passed_valid <= {PASSED{1'b0}};
            passed_pointer <= 1'b0;
        end else begin
            for (entry = 0; entry < PASSED; entry = entry + 1) begin
                if (went_back | passed_written[entry])
                    passed_valid[entry] <= 1'b0;
                else if (passed_insert & passed_target[entry])
                    passed_valid[entry] <= 1'b1;
            end
            if (passed_insert & ~|passed_free)
                passed_pointer <= ~passed_pointer;
        end
    end

    always @(posedge clk) begin : passed_slots
        integer entry;
        for (entry = 0; entry < PASSED; entry = entry + 1)
            if (passed_insert & passed_target[entry])
                passed_slot[entry] <= passed_insert_slot;
    end

    // Count the candidates, which bound the lane beats
    reg [4:0] candidate_count;

    always @(*) begin : candidate_counting
        integer candidate;
        candidate_count = 5'd0;
        for (candidate = 0; candidate < 16; candidate = candidate + 1)
            candidate_count = candidate_count + {4'd0, cand_mask[candidate]};
    end

    assign cand_take = cand_valid & cand_ready;
    assign overlap_take = cand_take & lookup_valid;
    assign cand_skip = cand_malformed | cand_overflow | cand_late;
    assign incoming_missing = incoming_pending & ~incoming_hit_candidate & ~incoming_install_candidate
                            & ~incoming_arrival_candidate & ~incoming_passed;

    // Test the hits for overlap in the first cycle of the shot
    always @(*) begin : hit_tests
        integer entry;
        for (entry = 0; entry < 8; entry = entry + 1)
            entry_overlaps[entry] = overlaps(entry_record[entry][74:11], lookup_data[79:60], lookup_data[59:40],
                                             lookup_x_far, lookup_y_far, lookup_nonempty);
    end

    assign hit_entry = lookup_first ? first_hits : 8'd0;
    assign hit_neighbors = hit_entry & entry_overlaps;

    // Misses to read: those of the shot coming in, else those of the shot in lookup
    assign missing = cand_take ? (cand_skip ? 16'd0 : incoming_missing) : (lookup_valid ? pending : 16'd0);

    //--------------------------------------------------------------------------------------------------------
    // Read results, already carrying any window write that met the read on its way

    wire arrival_overlaps;
    wire [7:0] kept_before;
    wire kept_full;
    wire arrival_keep;
    wire arrival_overflow;
    wire [7:0] kept_next;
    wire overflow_next;

    assign arrival_overlaps = overlaps(read_data[79:16], lookup_data[79:60], lookup_data[59:40],
                                       lookup_x_far, lookup_y_far, lookup_nonempty);

    assign kept_before = kept | hit_neighbors;

    // Count the kept neighbors, so that only the arriving record's keep is added late
    reg [3:0] kept_before_count;

    always @(*) begin : kept_counting
        integer entry;
        kept_before_count = 4'd0;
        for (entry = 0; entry < 8; entry = entry + 1)
            kept_before_count = kept_before_count + {3'd0, kept_before[entry]};
    end

    assign kept_full = &kept_before;
    assign arrival_keep = read_data_valid & arrival_overlaps & ~lookup_overflow & ~kept_full;
    assign arrival_overflow = read_data_valid & arrival_overlaps & ~lookup_overflow & kept_full;
    assign kept_next = kept_before | (arrival_keep ? arrival_entry : 8'd0);
    assign overflow_next = lookup_overflow | arrival_overflow;

    //--------------------------------------------------------------------------------------------------------
    // Window writes update a cached slot in place. An entry that a shot holds keeps the record that shot
    // tested and loses its tag instead, so later shots read the new record.

    wire [7:0] write_update_entry;

    assign held = kept | hit_entry | reserved | lane_hold;
    assign write_update = write_valid & |(write_match & ~held);
    assign write_orphan = write_valid & |(write_match & held);
    assign write_update_entry = write_update ? write_match : 8'd0;

    //--------------------------------------------------------------------------------------------------------
    // Victim for a miss read or for the record of the shot leaving lookup: an entry that no shot holds and
    // no write touches, an empty one first, else the least recently used

    wire lane_leaving;
    wire [7:0] victim_candidates;
    wire [7:0] install_candidates;
    wire install_new;
    wire [7:0] reserve_candidates;
    wire victim_available;
    reg [7:0] victim;
    reg [7:0] reserve_victim;

    // Entries of a lane stage that hands over its last beat are free at this edge for a miss read. The
    // install's victim does not depend on the shot coming in, nor on the lane's ready, which keeps the
    // candidate compares off the choice.
    assign lane_leaving = nb_ready & nb_last;
    assign victim_candidates = ~kept & ~reserved & ~(lane_leaving ? 8'd0 : lane_hold) & ~hit_entry
                             & ~(write_valid ? write_match : 8'd0) & ~(lookup_stored ? install_match : 8'd0);
    assign install_candidates = ~kept & ~reserved & ~lane_hold & ~hit_entry & ~(write_valid ? write_match : 8'd0)
                              & ~(lookup_stored ? install_match : 8'd0);
    assign install_room = |install_match | |install_candidates;

    // The record of a stored shot leaving lookup goes to the victim unless its slot is cached already; a
    // shot coming in at that edge does not count that victim's old record as a hit
    assign install_new = lookup_valid & lookup_installs & ~|install_match;
    assign install_evicts = install_new ? victim : 8'd0;

    // A read reserved as a shot comes in takes an entry that is neither one of its hits nor the install's
    assign reserve_candidates = victim_candidates & ~(cand_take ? incoming_hit_entry : 8'd0)
                              & ~(overlap_take ? install_evicts : 8'd0);
    assign victim_available = |reserve_candidates;

    always @(*) begin : victim_pick
        integer entry;
        integer other;
        victim = 8'd0;
        if (|(install_candidates & ~entry_valid)) begin
            victim = first_of_8(install_candidates & ~entry_valid);
        end else begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                victim[entry] = install_candidates[entry];
                for (other = 0; other < 8; other = other + 1)
                    if (other != entry)
                        victim[entry] = victim[entry] & (~install_candidates[other] | newer(entry_newer, other, entry));
            end
        end
    end

    always @(*) begin : reserve_victim_pick
        integer entry;
        integer other;
        reserve_victim = 8'd0;
        if (|(reserve_candidates & ~entry_valid)) begin
            reserve_victim = first_of_8(reserve_candidates & ~entry_valid);
        end else begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                reserve_victim[entry] = reserve_candidates[entry];
                for (other = 0; other < 8; other = other + 1)
                    if (other != entry)
                        reserve_victim[entry] = reserve_victim[entry]
                                              & (~reserve_candidates[other] | newer(entry_newer, other, entry));
            end
        end
    end

    //--------------------------------------------------------------------------------------------------------
    // Reads of the misses, one a cycle while the shot is young enough

    wire [5:0] age_next;
    wire may_read_next;
    wire issue_now;
    wire request_cancel;
    wire request_free;
    wire request_wanted;
    wire need_reserve;
    wire request_load;
    wire [15:0] request_pick;
    wire [15:0] pending_next;
    wire request_stays;
    wire request_valid_next;
    wire request_valid_after;
    wire lane_empty_next;
    wire move_certain_next;
    reg move_certain;
    wire work_left;
    wire late_next;
    wire reads_in_flight;
    wire lookup_done;
    wire lane_free;
    wire move;
    wire move_empty;
    wire [7:0] move_mask;
    wire beat_transfer;
    wire [LANES*8+7:0] move_beat;
    wire [LANES*8+7:0] next_beat;

    // Age of the shot in the next cycle. The later limits of a shot with few candidates apply from its second
    // cycle, so that the candidate count stays off the first cycle's read request.
    assign age_next = cycle_count + 6'd1 - (cand_take ? cand_stamp : lookup_stamp);
    assign may_read_next = (age_next <= MOST_AGE)
                         | (~cand_take & lookup_two_beats & (age_next <= 6'd26))
                         | (~cand_take & lookup_one_beat & (age_next <= 6'd27));

    assign read_valid = request_valid & may_read;
    assign issue_now = read_valid & read_ready;
    assign request_cancel = request_valid & ~issue_now & (~may_read | lookup_overflow);
    assign request_free = ~request_valid | issue_now | request_cancel;

    assign request_wanted = |missing & may_read_next & (cand_take | (~overflow_next & ~lookup_late));
    assign need_reserve = cand_take | ~&kept_next;
    assign request_load = request_free & request_wanted & (~need_reserve | victim_available);
    assign request_pick = first_of_16(missing);
    assign pending_next = missing & ~(request_load ? request_pick : 16'd0);
    assign request_stays = request_valid & ~issue_now & ~request_cancel;
    assign request_valid_next = request_stays | request_load;

    // A miss left is either still pending or in the request, whichever way the request goes
    assign work_left = |pending | request_stays;

    // Give up once no read may start and work is left; more than eight neighbors wins at the lane stage
    assign late_next = lookup_late | (lookup_valid & ~lookup_skip & ~may_read_next & work_left);

    // Done when nothing is left to read and nothing is on its way. An arriving record that makes more than
    // eight neighbors ends the reads a cycle later, which keeps its overlap test off the hand-over.
    assign reads_in_flight = flight_valid | issue_now;
    assign lookup_done = lookup_valid
                       & (lookup_skip | (~reads_in_flight & (~work_left | lookup_overflow | late_next)));

    //--------------------------------------------------------------------------------------------------------
    // Hand-over to the lane stage

    assign beat_transfer = lane_valid & nb_ready;
    assign lane_free = ~lane_valid | (nb_ready & nb_last);
    assign move = lookup_done & lane_free;

    // A shot whose beats would leave its record past the bound, most often after a wait for the lanes, goes
    // on as LATE with one empty beat when that beat still leaves in time. The ages come from registers, and
    // the count is judged both ways ahead of the arriving record's overlap test, which then only picks one.
    wire [5:0] move_age = cycle_count + 6'd1 - lookup_stamp;
    wire age_fits_one = move_age <= LAST_LANE_AGE - 6'd1;
    wire [3:0] kept_more_count = kept_before_count + 4'd1;
    wire age_past_two = move_age > LAST_LANE_AGE - 6'd2;
    wire age_past_three = move_age > LAST_LANE_AGE - 6'd3;
    wire before_three_beats = kept_before_count > TWO_LANE_COUNT;
    wire more_three_beats = kept_more_count > TWO_LANE_COUNT;
    wire before_too_late = before_three_beats ? age_past_three : (kept_before_count > LANE_COUNT) & age_past_two;
    wire more_too_late = more_three_beats ? age_past_three : (kept_more_count > LANE_COUNT) & age_past_two;
    wire move_three_beats = arrival_keep ? more_three_beats : before_three_beats;
    wire lanes_too_late = arrival_keep ? more_too_late : before_too_late;
    wire lane_late = ~lookup_skip & ~overflow_next & age_fits_one & lanes_too_late;

    // Split the beats before the flags are known, and drop them at the register
    assign move_empty = lookup_skip | overflow_next | late_next | lane_late;
    assign move_mask = move_empty ? 8'd0 : kept_next;
    // Split both ways ahead of the arriving record's overlap test, which then only picks one
    assign move_beat = arrival_keep ? beat_of(kept_before | arrival_entry) : beat_of(kept_before);
    assign next_beat = beat_of(lane_rest);

    // Take the next shot at the edge where the one in lookup is sure to leave: no read is left to start or
    // on its way, and the lane stage is empty. Known a cycle ahead, so the tree sees a register.
    assign request_valid_after = cand_take ? request_load : (request_valid_next & ~move);
    assign lane_empty_next = ~move & lane_free;
    assign move_certain_next = (cand_take | (lookup_valid & ~move)) & ~issue_now & ~request_valid_after
                             & ~|pending_next & lane_empty_next;
    assign cand_ready = ~lookup_valid | move_certain;

    // Tell the input side a cycle early that a shot leaves lookup at the coming edge
    assign lookup_leaving = move_certain;

    //--------------------------------------------------------------------------------------------------------
    // Lookup stage registers

    always @(posedge clk or negedge rst_n) begin : lookup_control
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            lookup_first <= 1'b0;
            pending <= 16'd0;
            first_hits <= 8'd0;
            kept <= 8'd0;
            reserved <= 8'd0;
            lookup_overflow <= 1'b0;
            lookup_late <= 1'b0;
            may_read <= 1'b0;
            request_valid <= 1'b0;
            flight_valid <= 1'b0;
            move_certain <= 1'b0;
        end else begin
            may_read <= may_read_next;
            flight_valid <= issue_now;
            request_valid <= request_valid_after;
            move_certain <= move_certain_next;
            if (cand_take) begin
                lookup_valid <= 1'b1;
                lookup_first <= 1'b1;
                pending <= pending_next;
                first_hits <= cand_skip ? 8'd0
                            : (incoming_hit_entry | ((|incoming_install_candidate) ? install_target : 8'd0)
                               | ((|incoming_arrival_candidate) ? arrival_fill : 8'd0));
                kept <= 8'd0;
                reserved <= (request_load & need_reserve) ? reserve_victim : 8'd0;
                lookup_overflow <= 1'b0;
                lookup_late <= 1'b0;
            end else begin
                lookup_first <= 1'b0;
                pending <= pending_next;
                lookup_overflow <= overflow_next;
                lookup_late <= late_next;
                if (move) begin
                    lookup_valid <= 1'b0;
                    kept <= 8'd0;
                    reserved <= 8'd0;
                end else begin
                    kept <= kept_next;
                    reserved <= (reserved & ~(read_data_valid ? arrival_entry : 8'd0)
                                          & ~(request_cancel ? request_entry : 8'd0))
                              | ((request_load & need_reserve) ? reserve_victim : 8'd0);
                end
            end
        end
    end

    // Clock the shot's registers only when a shot is taken
    wire lookup_clk;

    clock_gate u_lookup_gate (
        .clk(clk),
        .enable(cand_take),
        .test_enable(scan_en),
        .gated_clk(lookup_clk)
    );

    always @(posedge lookup_clk) begin : lookup_context
        integer candidate;
        lookup_skip <= cand_skip;
        lookup_seq <= cand_seq;
        lookup_stamp <= cand_stamp;
        lookup_data <= cand_data;
        lookup_x_far <= cand_x_far;
        lookup_y_far <= cand_y_far;
        lookup_undersize <= cand_undersize;
        lookup_oversize <= cand_oversize;
        lookup_malformed <= cand_malformed;
        lookup_split_columns <= cand_split_columns;
        lookup_split_rows <= cand_split_rows;
        lookup_stored <= cand_stored;
        lookup_slot <= cand_slot;
        lookup_mark <= cand_mark;
        lookup_tree_late <= cand_late;
        lookup_tree_overflow <= cand_overflow;
        lookup_nonempty <= (cand_data[39:28] != 12'd0) & (cand_data[27:16] != 12'd0);
        lookup_one_beat <= candidate_count <= ONE_BEAT;
        lookup_two_beats <= candidate_count <= TWO_BEATS;
        for (candidate = 0; candidate < 8; candidate = candidate + 1)
            candidate_node[candidate] <= cand_slots[18 * candidate + 1 +: 8];
    end

    // Read request, whose slot is the node of its pair and the candidate's low bit
    wire [3:0] request_index = index_of_16(request_pick);

    always @(posedge clk) begin
        if (request_load) begin
            read_slot[8:1] <= cand_take ? cand_slots[18 * request_index[3:1] + 1 +: 8]
                                        : candidate_node[request_index[3:1]];
            read_slot[0] <= request_index[0];
            request_entry <= need_reserve ? reserve_victim : 8'd0;
        end
        flight_entry <= request_entry;
        arrival_entry <= flight_valid ? flight_entry : 8'd0;
    end

    //--------------------------------------------------------------------------------------------------------
    // Entries

    wire [7:0] entry_use;

    assign install = move & lookup_installs;
    assign install_target = (|install_match) ? install_match : victim;
    assign install_entry = install ? install_target : 8'd0;

    assign arrival_fill = read_data_valid ? arrival_entry : 8'd0;
    assign entry_use = hit_entry | write_update_entry | arrival_fill | install_entry;

    always @(posedge clk or negedge rst_n) begin : entry_tags
        integer entry;
        if (!rst_n) begin
            entry_valid <= 8'd0;
        end else begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (request_load & need_reserve & reserve_victim[entry])
                    entry_valid[entry] <= 1'b0;
                else if (arrival_fill[entry] | install_entry[entry])
                    entry_valid[entry] <= 1'b1;
                else if (write_orphan & write_match[entry])
                    entry_valid[entry] <= 1'b0;
            end
        end
    end

    // Clock each entry only when a fill, an install or a window write loads it
    genvar gate_entry;
    generate
        for (gate_entry = 0; gate_entry < 8; gate_entry = gate_entry + 1) begin : g_entry_gate
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(arrival_fill[gate_entry] | install_entry[gate_entry] | write_update_entry[gate_entry]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                if (arrival_fill[gate_entry]) begin
                    entry_slot[gate_entry] <= read_data_slot;
                    entry_record[gate_entry] <= read_data[79:5];
                end else if (install_entry[gate_entry]) begin
                    entry_slot[gate_entry] <= lookup_slot;
                    entry_record[gate_entry] <= lookup_data[79:5];
                end else begin
                    entry_record[gate_entry] <= write_data[79:5];
                end
            end
        end
    endgenerate

    // Keep the use order: entries used this cycle become newer than the others
    always @(posedge clk or negedge rst_n) begin : use_order
        integer entry;
        integer other;
        if (!rst_n) begin
            entry_newer <= {28{1'b1}};
        end else begin
            for (entry = 0; entry < 8; entry = entry + 1)
                for (other = entry + 1; other < 8; other = other + 1)
                    if (entry_use[entry] != entry_use[other])
                        entry_newer[entry * (15 - entry) / 2 + other - entry - 1] <= entry_use[entry];
        end
    end

    // The last stored shot that left lookup, with its far x edge, for the passed slots. A window write to
    // its slot clears it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_valid <= 1'b0;
        else if (move & lookup_installs)
            last_valid <= 1'b1;
        else if (write_valid & (write_slot == last_slot))
            last_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (move & lookup_installs) begin
            last_slot <= lookup_slot;
            last_x_far <= lookup_x_far;
        end
    end

    // Tell the input side that a shot has left lookup
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            looked_up <= 1'b0;
        else
            looked_up <= move;
    end

    // Tell the input side that the last shot handed to the lanes takes three beats
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lanes_three_beats <= 1'b0;
        else if (move)
            lanes_three_beats <= move_three_beats & ~move_empty;
    end

    //--------------------------------------------------------------------------------------------------------
    // Lane stage: neighbors leave LANES a beat and stay held until the last beat is taken

    assign nb_valid = lane_valid;

    always @(posedge clk or negedge rst_n) begin : lane_control
        integer lane;
        if (!rst_n) begin
            lane_valid <= 1'b0;
            lane_hold <= 8'd0;
            nb_first <= 1'b0;
            nb_last <= 1'b0;
            nb_lane_valid <= {LANES{1'b0}};
        end else if (move) begin
            lane_valid <= 1'b1;
            lane_hold <= move_mask;
            nb_first <= 1'b1;
            nb_last <= move_empty | (move_beat[7:0] == 8'd0);
            for (lane = 0; lane < LANES; lane = lane + 1)
                nb_lane_valid[lane] <= ~move_empty & |move_beat[8 + lane * 8 +: 8];
        end else if (beat_transfer) begin
            if (nb_last) begin
                lane_valid <= 1'b0;
                lane_hold <= 8'd0;
            end
            nb_first <= 1'b0;
            nb_last <= next_beat[7:0] == 8'd0;
            for (lane = 0; lane < LANES; lane = lane + 1)
                nb_lane_valid[lane] <= |next_beat[8 + lane * 8 +: 8];
        end
    end

    always @(posedge clk) begin
        if (move) begin
            lane_select <= move_beat[LANES*8+7:8] & {(LANES*8){~move_empty}};
            lane_rest <= move_beat[7:0] & {8{~move_empty}};
        end else if (beat_transfer) begin
            lane_select <= next_beat[LANES*8+7:8];
            lane_rest <= next_beat[7:0];
        end
    end

    // Clock the shot's registers only when it moves to the lanes
    wire lane_shot_clk;

    clock_gate u_lane_shot_gate (
        .clk(clk),
        .enable(move),
        .test_enable(scan_en),
        .gated_clk(lane_shot_clk)
    );

    always @(posedge lane_shot_clk) begin
        nb_seq <= lookup_seq;
        nb_stamp <= lookup_stamp;
        nb_data <= lookup_data;
        nb_x_far <= lookup_x_far;
        nb_y_far <= lookup_y_far;
        nb_undersize <= lookup_undersize;
        nb_oversize <= lookup_oversize;
        nb_malformed <= lookup_malformed;
        nb_split_columns <= lookup_split_columns;
        nb_split_rows <= lookup_split_rows;
        nb_stored <= lookup_stored;
        nb_slot <= lookup_slot;
        nb_mark <= lookup_mark;
        nb_late <= lookup_tree_late | (~lookup_skip & ~overflow_next & (late_next | lane_late));
        nb_overflow <= lookup_tree_overflow | (~lookup_skip & overflow_next);
    end

    // Lane data from the held entries
    always @(*) begin : lane_data
        integer lane;
        integer entry;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            nb_lane_data[lane * 80 +: 80] = 80'd0;
            nb_lane_slot[lane * 9 +: 9] = 9'd0;
            for (entry = 0; entry < 8; entry = entry + 1) begin
                nb_lane_data[lane * 80 +: 80] = nb_lane_data[lane * 80 +: 80]
                                              | ({80{lane_select[lane * 8 + entry]}} & {entry_record[entry], 5'd0});
                nb_lane_slot[lane * 9 +: 9] = nb_lane_slot[lane * 9 +: 9]
                                            | ({9{lane_select[lane * 8 + entry]}} & entry_slot[entry]);
            end
        end
    end

endmodule
