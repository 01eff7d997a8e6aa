// Interval tree level held in an SRAM macro
module tree_sram_level #(
    parameter LEVEL = 5,
    parameter WORD_BITS = LEVEL - 1,
    parameter ENTRY_BITS = (LEVEL == 8) ? LEVEL + 2 : LEVEL,
    parameter KEEP_BITS = (LEVEL == 8) ? 512 : 1 << LEVEL,
    // Copies in the level's word cache, one to four
    parameter CACHED_WORDS = 2
) (
    input clk,
    input rst_n,
    input test_mode,
    input field_clear,
    input [5:0] cycle_count,
    input read_cycle,
    input write_cycle,
    input extra_cycle,
    input advance,
    input in_valid,
    input in_insert,
    input in_search,
    input in_overflow,
    input in_late,
    input [8:0] in_path_slot,
    input [11:0] in_x_block,
    input [9:0] y_block,
    input [11:0] in_x_far_block,
    input [9:0] in_y_far_block,
    input [5:0] stamp,
    input piece,
    input window_write,
    input [8:0] window_write_slot,
    input parent_live,
    input [4:0] parent_count,
    input parent_pending,
    input parent_more,
    input parent_arriving,
    input parent_lost,
    input [WORD_BITS-1:0] parent_word,
    output parent_take,
    input extras_allowed,
    input extras_allowed_next,
    input [KEEP_BITS-1:0] keep_occupied,
    output ram_enable,
    output ram_write,
    output [WORD_BITS-1:0] ram_address,
    output [63:0] ram_write_data,
    input [63:0] ram_read_data,
    output out_valid,
    output out_insert,
    output out_search,
    output out_overflow,
    output out_late,
    output [8:0] out_path_slot,
    output [11:0] out_x_block,
    output [11:0] out_x_far_block,
    output [9:0] out_y_far_block,
    output reg path_live,
    output wants_extra,
    output in_flight_moved,
    output last_compare_moved,
    output compare_moved,
    output append_valid,
    output append_lost,
    output append_moved,
    output append_two,
    output [ENTRY_BITS-1:0] append_first,
    output [ENTRY_BITS-1:0] append_second,
    output cached_valid,
    output cached_moved,
    output cached_two,
    output [ENTRY_BITS-1:0] cached_first,
    output [ENTRY_BITS-1:0] cached_second,
    output [511:0] inserted_slots
);

    // A node in a word holds the far x block (modulo 4096) in 31:20, low y block in 19:10 and far y block in 9:0
    function node_overlaps;
        input [31:0] node;
        input [11:0] x_back;
        input [9:0] y_block;
        input [9:0] y_far_block;
        reg [11:0] reach;
        begin
            reach = node[31:20] + x_back;
            node_overlaps = ~reach[11] & (node[19:10] <= y_far_block) & (node[9:0] >= y_block);
        end
    endfunction

    // The stored far x is kept only within the 2,048 blocks that end 256 blocks past the newest shot's x,
    // as far as any piece can reach. A value outside them is stale and may have wrapped, so the piece's
    // far x replaces it rather than lose the piece to a modulo compare. A piece whose far x lies outside
    // them can meet no later shot, so it never displaces a stored value inside them.
    function [31:0] node_widened;
        input [31:0] node;
        input occupied;
        input [11:0] x_window;
        input [11:0] far_back;
        input far_in_window;
        input [11:0] x_far_block;
        input [9:0] y_block;
        input [9:0] y_far_block;
        reg [11:0] reach;
        reg [11:0] beyond;
        reg keep_x_far;
        begin
            reach = node[31:20] + x_window;
            beyond = node[31:20] + far_back;
            keep_x_far = occupied & ~reach[11] & (~beyond[11] | ~far_in_window);
            node_widened[31:20] = keep_x_far ? node[31:20] : x_far_block;
            node_widened[19:10] = (occupied & (node[19:10] < y_block)) ? node[19:10] : y_block;
            node_widened[9:0] = (occupied & (node[9:0] > y_far_block)) ? node[9:0] : y_far_block;
        end
    endfunction

    // Op at this level
    reg stage_valid;
    reg stage_insert;
    reg stage_search;
    reg stage_overflow;
    reg stage_late;
    reg [8:0] stage_path_slot;
    reg [11:0] stage_x_block;
    reg [11:0] stage_x_far_block;
    reg [9:0] stage_y_far_block;

    // Operands of the op's reads, held until its last word is compared
    reg compute_insert;
    reg compute_search;
    reg [8:0] compute_path_slot;
    reg [11:0] compute_x_back;
    reg [11:0] compute_x_window;
    reg [11:0] compute_far_back;
    reg compute_far_in_window;
    reg [11:0] compute_x_far_block;
    reg [9:0] compute_y_block;
    reg [9:0] compute_y_far_block;

    // Read pipeline from the sampled address to the compare of the captured word
    reg lookup_valid;
    reg lookup_first;
    reg lookup_moved;
    reg [WORD_BITS-1:0] lookup_word;
    reg compute_valid;
    reg compute_first;
    reg compute_moved;
    reg [3:0] compute_forward;
    reg [WORD_BITS-1:0] compute_word;
    reg [63:0] captured;

    // Path parent's liveness, held for the compare of the path word
    reg parent_live_held;

    // Node word waiting for its write slot
    wire write_load;
    reg [63:0] write_data;
    reg [WORD_BITS-1:0] write_address;
    reg write_pending;

    // Stop the search past eight live parents, or once the shot is too old for another read. The count
    // is taken in the write slot and again when the last compare of the level above adds a parent.
    reg arrival_cycle;
    wire [4:0] live_parents = parent_count + {4'd0, parent_live};
    wire count_cycle = write_cycle | arrival_cycle;
    wire overflow_now = count_cycle & stage_valid & stage_search & (live_parents > 5'd8);
    wire search_now = stage_search & ~overflow_now;
    // Own age limit for this cycle and the next, taken a cycle early: the op stays in place from its
    // write slot to the end of its beat. Up to level 7 the limit is the age up to which the level may hold a
    // shot, since a parent that a late read finds is refused by the level below. Level 8 stops a cycle
    // earlier, because the output stage waits for its last compare, so that its shots reach the cache as
    // soon as held ones.
    localparam [5:0] LAST_READ_AGE = 6'd19 + 6'd2 * (LEVEL - 5) - ((LEVEL == 8) ? 6'd1 : 6'd0);
    wire [5:0] age_next = cycle_count + 6'd1 - stamp;
    reg young_now;
    reg young_next;

    always @(posedge clk) begin
        young_now <= age_next <= LAST_READ_AGE;
        young_next <= age_next <= LAST_READ_AGE - 6'd1;
    end

    wire in_time = young_now & extras_allowed;
    wire in_time_next = young_next & extras_allowed_next;

    // The write slot asks for an extra cycle when a parent waits or the level above still compares a
    // word of this op, and an extra cycle asks for the next one only while parents remain after its read.
    // The beat thus ends with its last read, and a parent found by that read's compare is read from the
    // list as it arrives in the first extra cycle of the next beat.
    wire searching_op = stage_valid & search_now;
    wire parents_left = searching_op & parent_pending;
    wire parent_coming = searching_op & parent_arriving;

    // A parent whose word is held in the level's word cache is compared from there in any cycle of the
    // beat, beside the macro's own access, and costs no read cycle. A word that the compare of the op ahead
    // is widening in this cycle is taken a cycle later, once its copy holds the widened word.
    wire [CACHED_WORDS-1:0] word_match;
    wire head_cached = |word_match;
    // The write register holds the last widened word, so it serves as one more copy
    reg written_valid;
    reg widen_pending;
    wire head_written = written_valid & (write_address == parent_word);
    wire widening_head = write_load & (compute_word == parent_word);
    wire cached_take = parents_left & (head_cached | head_written) & ~widening_head;

    // At level 8 a write slot with no write to make reads the op's last parent when no other can still
    // arrive. The compare lands after the op has moved to the output stage, which waits for it, so the
    // second word holds no op and needs no age limit.
    wire head_held = head_cached | head_written;
    wire slot_read = (LEVEL == 8) & write_cycle & ~write_pending & parents_left & ~parent_more
                   & ~parent_coming & ~head_held;
    wire extra_read = (extra_cycle & parents_left & in_time & ~head_held) | slot_read;
    wire take_now = extra_read | cached_take;
    wire parents_after = searching_op & (take_now ? parent_more : parent_pending);
    assign wants_extra = write_cycle ? (parents_after | parent_coming) & in_time_next
                                     : extra_cycle & parents_after & in_time_next;
    wire too_late = (write_cycle & parents_after & ~in_time_next)
                  | (extra_cycle & parents_left & ((~head_held & ~in_time) | (parents_after & ~in_time_next)));
    assign parent_take = take_now;

    // A parent that a compare two levels up finds after the op has left the level between comes too late
    // to be read, and makes the op late
    wire lost = parent_lost & stage_valid & stage_search;

    // Mark the cycle in which the last compare of the level above lands for this op
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_cycle <= 1'b0;
        end else begin
            arrival_cycle <= write_cycle & parent_coming & ~advance;
        end
    end

    // Drop the insertion of a piece whose slot is written again, since the slot then has a later owner
    wire overwritten = piece & window_write & (window_write_slot == stage_path_slot);
    wire inserting = stage_insert & ~overwritten;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_insert <= 1'b0;
        end else if (advance) begin
            stage_insert <= in_insert;
        end else if (overwritten) begin
            stage_insert <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_search <= 1'b0;
            stage_overflow <= 1'b0;
            stage_late <= 1'b0;
        end else if (advance) begin
            stage_valid <= in_valid;
            stage_search <= in_search;
            stage_overflow <= in_overflow;
            stage_late <= in_late;
        end else if (overflow_now) begin
            stage_search <= 1'b0;
            stage_overflow <= 1'b1;
        end else if (too_late | lost) begin
            stage_search <= 1'b0;
            stage_late <= 1'b1;
        end
    end

    wire stage_clk;

    clock_gate u_stage_gate (
        .clk(clk),
        .enable(advance),
        .test_enable(test_mode),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_path_slot <= in_path_slot;
        stage_x_block <= in_x_block;
        stage_x_far_block <= in_x_far_block;
        stage_y_far_block <= in_y_far_block;
    end

    assign out_valid = stage_valid;
    assign out_insert = inserting;
    // A shot found late as its beat ends goes down late
    assign out_search = search_now & ~too_late;
    assign out_overflow = stage_overflow | overflow_now;
    assign out_late = stage_late | too_late;
    assign out_path_slot = stage_path_slot;
    assign out_x_block = stage_x_block;
    assign out_x_far_block = stage_x_far_block;
    assign out_y_far_block = stage_y_far_block;

    // Path word in the read cycle, pending node word in the write cycle, extra words after
    wire [WORD_BITS-1:0] path_word = stage_path_slot[8 -: WORD_BITS];
    wire path_read = read_cycle & stage_valid & (stage_insert | stage_search);
    wire write_now = write_cycle & write_pending;
    wire read_now = path_read | extra_read;

    assign ram_enable = read_now | write_now;
    assign ram_write = write_now;
    assign ram_address = write_now ? write_address : (read_cycle ? path_word : parent_word);
    assign ram_write_data = write_data;

    // Take the op's operands in its write slot, after the last compare of the op ahead
    wire [11:0] far_reach = stage_x_far_block + 12'd1791 - stage_x_block;
    wire operand_clk;

    clock_gate u_operand_gate (
        .clk(clk),
        .enable(write_cycle),
        .test_enable(test_mode),
        .gated_clk(operand_clk)
    );

    always @(posedge operand_clk) begin
        compute_insert <= stage_valid & inserting;
        compute_search <= stage_valid & stage_search;
        compute_path_slot <= stage_path_slot;
        compute_x_back <= 12'd0 - stage_x_block;
        compute_x_window <= 12'd1791 - stage_x_block;
        compute_far_back <= 12'd0 - stage_x_far_block;
        compute_far_in_window <= ~far_reach[11];
        compute_x_far_block <= stage_x_far_block;
        compute_y_block <= y_block;
        compute_y_far_block <= stage_y_far_block;
    end

    // Track each read to its compare, and whether its op has moved down meanwhile
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            compute_valid <= 1'b0;
        end else begin
            lookup_valid <= read_now;
            compute_valid <= lookup_valid;
        end
    end

    always @(posedge clk) begin
        lookup_first <= path_read;
        lookup_moved <= advance;
        lookup_word <= ram_address;
        compute_first <= lookup_first;
        compute_moved <= lookup_moved | advance;
        compute_word <= lookup_word;
        compute_forward <= {4{lookup_first & (lookup_word == write_address)}};
    end

    always @(posedge clk) begin
        parent_live_held <= parent_live;
    end

    // Capture the macro's read data with nothing in between
    always @(posedge clk) begin
        captured <= ram_read_data;
    end

    // A path read sampled before the previous op's write takes that write's data. The select is
    // held in four copies, one per quarter word, to keep its fan-out off the compare path.
    wire [63:0] node_word = {
        compute_forward[3] ? write_data[63:48] : captured[63:48],
        compute_forward[2] ? write_data[47:32] : captured[47:32],
        compute_forward[1] ? write_data[31:16] : captured[31:16],
        compute_forward[0] ? write_data[15:0] : captured[15:0]
    };
    wire [31:0] low_node = node_word[31:0];
    wire [31:0] high_node = node_word[63:32];
    wire path_high = compute_path_slot[9 - LEVEL];
    wire [1:0] node_occupied;

    // Live children of the word
    wire searching = compute_valid & compute_search & (~compute_first | parent_live_held);
    wire low_live = searching & node_occupied[0]
        & node_overlaps(low_node, compute_x_back, compute_y_block, compute_y_far_block);
    wire high_live = searching & node_occupied[1]
        & node_overlaps(high_node, compute_x_back, compute_y_block, compute_y_far_block);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_live <= 1'b0;
        end else if (compute_valid & compute_first) begin
            path_live <= path_high ? high_live : low_live;
        end
    end

    // Updated path word for the next write slot
    wire [31:0] low_widened = node_widened(low_node, node_occupied[0], compute_x_window, compute_far_back,
        compute_far_in_window, compute_x_far_block, compute_y_block, compute_y_far_block);
    wire [31:0] high_widened = node_widened(high_node, node_occupied[1], compute_x_window, compute_far_back,
        compute_far_in_window, compute_x_far_block, compute_y_block, compute_y_far_block);
    wire [63:0] next_write_data = path_high ? {high_widened, low_node} : {high_node, low_widened};
    assign write_load = compute_valid & compute_first & compute_insert;
    wire write_clk;

    clock_gate u_write_gate (
        .clk(clk),
        .enable(write_load),
        .test_enable(test_mode),
        .gated_clk(write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= next_write_data;
    end

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= {WORD_BITS{1'b0}};
        end else begin
            write_address <= compute_word;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= write_load | (write_pending & ~write_cycle);
        end
    end

    // Occupancy and the live children to hand down
    wire [1:0] head_occupied;
    wire [3:0] head_slots;
    wire [ENTRY_BITS-1:0] cached_low_entry;
    wire [ENTRY_BITS-1:0] cached_high_entry;
    wire append_low;
    wire append_high;
    wire [ENTRY_BITS-1:0] low_entry;
    wire [ENTRY_BITS-1:0] high_entry;

    genvar index;
    generate
        if (LEVEL == 8) begin : g_slots
            // A slot counts once its piece has passed this level, until the slot is freed
            reg [511:0] inserted;
            reg [3:0] compute_slots;
            reg compute_piece;
            wire [511:0] inserted_now;

            // A write of the slot in the cycle before the compare still drops a piece
            always @(posedge operand_clk) begin
                compute_piece <= piece;
            end

            wire compute_overwritten = compute_piece & window_write & (window_write_slot == compute_path_slot);
            wire inserting_slot = write_load & ~compute_overwritten;

            for (index = 0; index < 512; index = index + 1) begin : g_set
                assign inserted_now[index] = inserting_slot & (compute_path_slot == index);
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    inserted <= 512'd0;
                end else if (field_clear) begin
                    inserted <= 512'd0;
                end else begin
                    // Mask the set with the valid bits too. An insertion that passes after its slot has expired
                    // must leave no bit that a later owner of the slot would inherit.
                    inserted <= (inserted | inserted_now) & keep_occupied;
                end
            end

            always @(posedge clk) begin
                compute_slots <= inserted[lookup_word*4 +: 4];
            end

            assign inserted_slots = inserted;
            assign head_slots = inserted[parent_word*4 +: 4];
            assign head_occupied = {|head_slots[3:2], |head_slots[1:0]};
            assign cached_low_entry = {head_slots[1:0], parent_word, 1'b0};
            assign cached_high_entry = {head_slots[3:2], parent_word, 1'b1};

            // Both nodes of the word are candidates, the path node included
            assign node_occupied = {|compute_slots[3:2], |compute_slots[1:0]};
            assign append_low = low_live;
            assign append_high = high_live;
            assign low_entry = {compute_slots[1:0], compute_word, 1'b0};
            assign high_entry = {compute_slots[3:2], compute_word, 1'b1};
        end else begin : g_nodes
            reg [KEEP_BITS-1:0] occupied;
            reg [1:0] compute_occupied;
            wire [LEVEL-1:0] path_node = {compute_word, path_high};
            wire [KEEP_BITS-1:0] occupied_now;
            wire [KEEP_BITS-1:0] writing;
            wire [KEEP_BITS-1:0] occupied_next;

            for (index = 0; index < KEEP_BITS; index = index + 1) begin : g_set
                assign occupied_now[index] = write_load & (path_node == index);
                assign writing[index] = write_pending & (write_address == index / 2);
            end

            // The node word waiting for its write keeps its nodes until the op has reached the level below
            assign occupied_next = (occupied & (keep_occupied | writing)) | occupied_now;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    occupied <= {KEEP_BITS{1'b0}};
                end else if (field_clear) begin
                    occupied <= {KEEP_BITS{1'b0}};
                end else begin
                    occupied <= occupied_next;
                end
            end

            // Take the occupancy that this edge leaves, so that a node emptied in the cycle of the read is
            // written fresh
            always @(posedge clk) begin
                compute_occupied <= occupied_next[lookup_word*2 +: 2];
            end

            assign inserted_slots = 512'd0;
            assign head_slots = 4'd0;
            assign head_occupied = occupied[parent_word*2 +: 2];
            assign cached_low_entry = {parent_word, 1'b0};
            assign cached_high_entry = {parent_word, 1'b1};

            // The path child goes down as the path, so only its sibling joins the list
            assign node_occupied = compute_occupied;
            assign append_low = low_live & ~(compute_first & ~path_high);
            assign append_high = high_live & ~(compute_first & path_high);
            assign low_entry = {compute_word, 1'b0};
            assign high_entry = {compute_word, 1'b1};
        end
    endgenerate

    wire found_valid = append_low | append_high;
    wire found_two = append_low & append_high;
    wire [ENTRY_BITS-1:0] found_first = append_low ? low_entry : high_entry;

    generate
        if (LEVEL == 8) begin : g_direct
            // Candidates go straight into the list beside this macro
            assign append_valid = found_valid;
            assign append_lost = 1'b0;
            assign append_moved = compute_moved;
            assign append_two = found_two;
            assign append_first = found_first;
            assign append_second = high_entry;
        end else begin : g_registered
            // The next level's list may lie across the core, so hand the result over from flops
            reg result_valid;
            reg result_moved;
            reg result_twice;
            reg result_two;
            reg [ENTRY_BITS-1:0] result_first;
            reg [ENTRY_BITS-1:0] result_second;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    result_valid <= 1'b0;
                end else begin
                    result_valid <= found_valid;
                end
            end

            always @(posedge clk) begin
                result_moved <= compute_moved | advance;
                result_twice <= compute_moved & advance;
                result_two <= found_two;
                result_first <= found_first;
                result_second <= high_entry;
            end

            // A result whose op has moved twice meanwhile finds it a level further down
            assign append_valid = result_valid & ~result_twice;
            assign append_lost = result_valid & result_twice;
            assign append_moved = result_moved;
            assign append_two = result_two;
            assign append_first = result_first;
            assign append_second = result_second;
        end
    endgenerate

    // Word cache: copies of the words that extra reads brought in. A copy is widened from the write register
    // in the cycle after an insertion's compare, which keeps the copies off the compare path. In that cycle
    // the write register itself serves the word. New words fill the copies in turn.
    reg [CACHED_WORDS-1:0] word_valid;
    reg [WORD_BITS-1:0] word_address [0:CACHED_WORDS-1];
    reg [63:0] word_data [0:CACHED_WORDS-1];
    localparam VICTIM_BITS = (CACHED_WORDS > 2) ? 2 : 1;
    reg [VICTIM_BITS-1:0] word_victim;
    wire [CACHED_WORDS-1:0] word_filled;
    wire [CACHED_WORDS-1:0] word_fill;
    wire [CACHED_WORDS-1:0] word_widen;
    wire fill_now = compute_valid & ~compute_first;
    wire refill = |word_filled;
    wire [63:0] cached_word;

    genvar word;
    generate
        for (word = 0; word < CACHED_WORDS; word = word + 1) begin : g_word
            wire word_clk;

            assign word_match[word] = word_valid[word] & (word_address[word] == parent_word);
            assign word_filled[word] = word_valid[word] & (word_address[word] == compute_word);
            assign word_fill[word] = fill_now & (refill ? word_filled[word] : (word_victim == word));
            assign word_widen[word] = widen_pending & word_valid[word] & (word_address[word] == write_address);

            clock_gate u_word_gate (
                .clk(clk),
                .enable(word_fill[word] | word_widen[word]),
                .test_enable(test_mode),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                word_address[word] <= word_fill[word] ? compute_word : write_address;
                word_data[word] <= word_fill[word] ? captured : write_data;
            end
        end
    endgenerate

    integer select;
    reg [63:0] cached_select;

    always @(*) begin
        cached_select = 64'd0;
        for (select = 0; select < CACHED_WORDS; select = select + 1) begin
            cached_select = cached_select | ({64{word_match[select]}} & word_data[select]);
        end
    end

    assign cached_word = head_written ? write_data : cached_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            widen_pending <= 1'b0;
            written_valid <= 1'b0;
        end else begin
            widen_pending <= write_load;
            written_valid <= written_valid | write_load;
        end
    end

    // Fill in turn, or the copy of the same word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= {CACHED_WORDS{1'b0}};
            word_victim <= {VICTIM_BITS{1'b0}};
        end else if (field_clear) begin
            word_valid <= {CACHED_WORDS{1'b0}};
            word_victim <= {VICTIM_BITS{1'b0}};
        end else begin
            word_valid <= word_valid | word_fill;
            if (fill_now & ~refill) begin
                word_victim <= (word_victim == CACHED_WORDS - 1) ? {VICTIM_BITS{1'b0}} : word_victim + 1'b1;
            end
        end
    end

    // Compare of the cached word against the op at this level
    wire [11:0] stage_x_back = 12'd0 - stage_x_block;
    wire cached_low_live = cached_take & head_occupied[0]
        & node_overlaps(cached_word[31:0], stage_x_back, y_block, stage_y_far_block);
    wire cached_high_live = cached_take & head_occupied[1]
        & node_overlaps(cached_word[63:32], stage_x_back, y_block, stage_y_far_block);
    reg cached_flight;
    reg cached_flight_moved;
    reg cached_found;
    reg cached_found_two;
    reg [ENTRY_BITS-1:0] cached_found_first;
    reg [ENTRY_BITS-1:0] cached_found_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cached_flight <= 1'b0;
            cached_found <= 1'b0;
        end else begin
            cached_flight <= cached_take;
            cached_found <= cached_low_live | cached_high_live;
        end
    end

    always @(posedge clk) begin
        cached_flight_moved <= advance;
        cached_found_two <= cached_low_live & cached_high_live;
        cached_found_first <= cached_low_live ? cached_low_entry : cached_high_entry;
        cached_found_second <= cached_high_entry;
    end

    assign cached_valid = cached_found;
    assign cached_moved = cached_flight_moved;
    assign cached_two = cached_found_two;
    assign cached_first = cached_found_first;
    assign cached_second = cached_found_second;

    // A cached compare lands a cycle after its take, at the latest beside the compare of a read
    wire cached_landing = cached_flight & cached_flight_moved;
    assign in_flight_moved = (lookup_valid & lookup_moved) | (compute_valid & compute_moved) | cached_landing;
    assign last_compare_moved = ~(lookup_valid & lookup_moved) & ((compute_valid & compute_moved) | cached_landing);
    assign compare_moved = compute_valid & compute_moved & compute_search;

endmodule
