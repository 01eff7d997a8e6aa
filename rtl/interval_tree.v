// Interval tree over the window slots
module interval_tree (
    input clk,
    input rst_n,
    input scan_en,
    input test_mode,
    input field_clear,
    input [5:0] cycle_count,
    input [511:0] slot_valid,
    input window_write,
    input [8:0] window_write_slot,
    input op_valid,
    output op_ready,
    input op_search,
    input op_insert,
    input op_piece,
    input [8:0] op_slot,
    input [19:0] op_x,
    input [19:0] op_y,
    input [19:0] op_x_far,
    input [19:0] op_y_far,
    input [11:0] op_seq,
    input [5:0] op_stamp,
    input [79:0] op_data,
    input op_undersize,
    input op_oversize,
    input op_malformed,
    input op_split_columns,
    input op_split_rows,
    input op_stored,
    input [3:0] op_mark,
    output cand_valid,
    input cand_ready,
    output [143:0] cand_slots,
    output [15:0] cand_mask,
    output cand_overflow,
    output cand_late,
    output [11:0] cand_seq,
    output [5:0] cand_stamp,
    output [79:0] cand_data,
    output [19:0] cand_x_far,
    output [19:0] cand_y_far,
    output cand_undersize,
    output cand_oversize,
    output cand_malformed,
    output cand_split_columns,
    output cand_split_rows,
    output cand_stored,
    output [8:0] cand_slot,
    output [3:0] cand_mark,
    output idle
);

    // Context carried with each op, the piece flag above the candidate stream's fields. The far edges
    // stay in the entry stage and are formed again from the record as the shot leaves.
    localparam CONTEXT_BITS = 118;
    localparam STAMP_LOW = 99;
    localparam DATA_LOW = 19;

    wire [CONTEXT_BITS-1:0] op_context = {
        op_piece, op_seq, op_stamp, op_data,
        op_undersize, op_oversize, op_malformed, op_split_columns, op_split_rows, op_stored,
        op_slot, op_mark
    };

    // Last age of a shot at each stage at which an extra read may still hold it. An extra read holds
    // every op in the tree, the beat ends with its last read, and a shot at level L then reaches the
    // cache 2 x (8 - L) + 2 cycles later, so by age 27 at the latest.
    localparam [5:0] ENTRY_LAST_HELD = 6'd17;
    localparam [5:0] LEVEL5_LAST_HELD = 6'd19;
    localparam [5:0] LEVEL6_LAST_HELD = 6'd21;
    localparam [5:0] LEVEL7_LAST_HELD = 6'd23;
    localparam [5:0] LEVEL8_LAST_HELD = 6'd25;

    // Beat phases, each giving every SRAM level a path read, a write slot and any extra reads. A beat
    // that cannot end waits in the extra phase, where a parent that arrives late can still be read.
    localparam [1:0] PHASE_READ = 2'd1;
    localparam [1:0] PHASE_WRITE = 2'd2;
    localparam [1:0] PHASE_EXTRA = 2'd3;

    reg [1:0] phase;
    wire read_cycle = phase == PHASE_READ;
    wire write_cycle = phase == PHASE_WRITE;
    wire extra_cycle = phase == PHASE_EXTRA;
    wire advance;

    // Occupancy keeps a node while any slot below it is valid
    wire [255:0] node_valid8;
    wire [127:0] node_valid7;
    wire [63:0] node_valid6;
    wire [31:0] node_valid5;
    wire [15:0] node_valid4;
    wire [7:0] node_valid3;
    wire [3:0] node_valid2;
    wire [1:0] node_valid1;
    wire node_valid0 = node_valid1[0] | node_valid1[1];

    genvar index;
    generate
        for (index = 0; index < 256; index = index + 1) begin : g_valid8
            assign node_valid8[index] = slot_valid[2*index] | slot_valid[2*index+1];
        end
        for (index = 0; index < 128; index = index + 1) begin : g_valid7
            assign node_valid7[index] = node_valid8[2*index] | node_valid8[2*index+1];
        end
        for (index = 0; index < 64; index = index + 1) begin : g_valid6
            assign node_valid6[index] = node_valid7[2*index] | node_valid7[2*index+1];
        end
        for (index = 0; index < 32; index = index + 1) begin : g_valid5
            assign node_valid5[index] = node_valid6[2*index] | node_valid6[2*index+1];
        end
        for (index = 0; index < 16; index = index + 1) begin : g_valid4
            assign node_valid4[index] = node_valid5[2*index] | node_valid5[2*index+1];
        end
        for (index = 0; index < 8; index = index + 1) begin : g_valid3
            assign node_valid3[index] = node_valid4[2*index] | node_valid4[2*index+1];
        end
        for (index = 0; index < 4; index = index + 1) begin : g_valid2
            assign node_valid2[index] = node_valid3[2*index] | node_valid3[2*index+1];
        end
        for (index = 0; index < 2; index = index + 1) begin : g_valid1
            assign node_valid1[index] = node_valid2[2*index] | node_valid2[2*index+1];
        end
    endgenerate

    // Entry stage, where the op waits for the next beat and passes the flop levels as it leaves
    reg entry_valid;
    reg entry_search;
    reg entry_insert;
    reg [8:0] entry_path_slot;
    reg [1:0] entry_select1;
    reg [3:0] entry_select2;
    reg [7:0] entry_select3;
    reg [15:0] entry_select4;
    reg [19:0] entry_x;
    reg [19:0] entry_x_far;
    reg [19:0] entry_y_far;
    reg [CONTEXT_BITS-1:0] entry_context;
    wire entry_clk;
    wire op_take = op_valid & ~entry_valid;

    wire [8:0] op_path_slot = op_insert ? op_slot : op_y[19:11];

    // x of the newest shot op. A cut piece enters after later shots, which may lie far right of it, so its
    // insertion judges a macro node's x_far from there: every shot still to come starts at or right of it.
    reg [19:0] newest_x;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_x <= 20'd0;
        end else if (op_take & ~op_piece) begin
            newest_x <= op_x;
        end
    end

    assign op_ready = ~entry_valid;

    clock_gate u_entry_gate (
        .clk(clk),
        .enable(op_take),
        .test_enable(test_mode),
        .gated_clk(entry_clk)
    );

    // Take the path slot, the op's own slot or else the home slot of its y, decoded per flop level
    always @(posedge entry_clk) begin
        entry_search <= op_search;
        entry_path_slot <= op_path_slot;
        entry_select1 <= 2'd1 << op_path_slot[8];
        entry_select2 <= 4'd1 << op_path_slot[8:7];
        entry_select3 <= 8'd1 << op_path_slot[8:6];
        entry_select4 <= 16'd1 << op_path_slot[8:5];
        entry_x <= op_piece ? newest_x : op_x;
        entry_x_far <= op_x_far;
        entry_y_far <= op_y_far;
        entry_context <= op_context;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else if (op_take) begin
            entry_valid <= 1'b1;
        end else if (advance) begin
            entry_valid <= 1'b0;
        end
    end

    // A piece whose slot is written again after its read-back has expired, and the slot has a later owner, so
    // the piece's insertion is dropped before it sets the slot's inserted bit at level 8
    wire op_overwritten = op_piece & window_write & (window_write_slot == op_slot);
    wire entry_overwritten = entry_context[CONTEXT_BITS-1] & window_write & (window_write_slot == entry_path_slot);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_insert <= 1'b0;
        end else if (op_take) begin
            entry_insert <= op_insert & ~op_overwritten;
        end else if (entry_overwritten) begin
            entry_insert <= 1'b0;
        end
    end

    wire [19:0] entry_y = entry_context[DATA_LOW+40 +: 20];
    wire entry_searching = entry_valid & entry_search;
    wire entry_commit = advance & entry_valid;


    // Flop levels 0 to 4
    wire live0;
    wire [1:0] live1;
    wire [3:0] live2;
    wire [7:0] live3;
    wire [15:0] live4;

    tree_flop_level #(.LEVEL(0)) u_level0 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .field_clear(field_clear),
        .commit(entry_commit),
        .insert(entry_insert),
        .path_select(1'b1),
        .x(entry_x),
        .y(entry_y),
        .x_far(entry_x_far),
        .y_far(entry_y_far),
        .parent_live(entry_searching),
        .keep_occupied(node_valid0),
        .live(live0)
    );

    tree_flop_level #(.LEVEL(1)) u_level1 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .field_clear(field_clear),
        .commit(entry_commit),
        .insert(entry_insert),
        .path_select(entry_select1),
        .x(entry_x),
        .y(entry_y),
        .x_far(entry_x_far),
        .y_far(entry_y_far),
        .parent_live(live0),
        .keep_occupied(node_valid1),
        .live(live1)
    );

    tree_flop_level #(.LEVEL(2)) u_level2 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .field_clear(field_clear),
        .commit(entry_commit),
        .insert(entry_insert),
        .path_select(entry_select2),
        .x(entry_x),
        .y(entry_y),
        .x_far(entry_x_far),
        .y_far(entry_y_far),
        .parent_live(live1),
        .keep_occupied(node_valid2),
        .live(live2)
    );

    tree_flop_level #(.LEVEL(3)) u_level3 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .field_clear(field_clear),
        .commit(entry_commit),
        .insert(entry_insert),
        .path_select(entry_select3),
        .x(entry_x),
        .y(entry_y),
        .x_far(entry_x_far),
        .y_far(entry_y_far),
        .parent_live(live2),
        .keep_occupied(node_valid3),
        .live(live3)
    );

    tree_flop_level #(.LEVEL(4)) u_level4 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .field_clear(field_clear),
        .commit(entry_commit),
        .insert(entry_insert),
        .path_select(entry_select4),
        .x(entry_x),
        .y(entry_y),
        .x_far(entry_x_far),
        .y_far(entry_y_far),
        .parent_live(live3),
        .keep_occupied(node_valid4),
        .live(live4)
    );

    // Live level-4 nodes other than the path node, read one a cycle by level 5
    reg [15:0] level5_parents;
    reg level4_path_live;
    reg level4_path_live_read;
    wire [15:0] level5_lowest = level5_parents & (~level5_parents + 16'd1);
    wire level5_take;
    wire [3:0] level5_word = {
        |(level5_lowest & 16'hFF00),
        |(level5_lowest & 16'hF0F0),
        |(level5_lowest & 16'hCCCC),
        |(level5_lowest & 16'hAAAA)
    };

    reg [4:0] level5_ones;
    reg [4:0] level5_count;
    integer bit_index;

    always @(*) begin
        level5_ones = 5'd0;
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            level5_ones = level5_ones + {4'd0, level5_parents[bit_index]};
        end
    end

    // Count the parents during the read cycle for the overflow check in the write cycle
    always @(posedge clk) begin
        level5_count <= level5_ones;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level5_parents <= 16'd0;
        end else if (advance) begin
            level5_parents <= live4 & ~entry_select4;
        end else if (level5_take) begin
            level5_parents <= level5_parents & ~level5_lowest;
        end
    end

    // Hold the path node's liveness until level 5 compares its path word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level4_path_live <= 1'b0;
            level4_path_live_read <= 1'b0;
        end else begin
            if (advance) begin
                level4_path_live <= |(live4 & entry_select4);
            end
            if (read_cycle) begin
                level4_path_live_read <= level4_path_live;
            end
        end
    end

    // Context of the op at each SRAM level and at the output
    wire level5_valid;
    wire level6_valid;
    wire level7_valid;
    wire level8_valid;
    reg [CONTEXT_BITS-1:0] level5_context;
    reg [CONTEXT_BITS-1:0] level6_context;
    reg [CONTEXT_BITS-1:0] level7_context;
    reg [CONTEXT_BITS-1:0] level8_context;
    reg [CONTEXT_BITS-1:0] result_context;
    wire level5_context_clk;
    wire level6_context_clk;
    wire level7_context_clk;
    wire level8_context_clk;
    wire result_context_clk;

    clock_gate u_level5_context_gate (
        .clk(clk),
        .enable(advance & entry_valid),
        .test_enable(test_mode),
        .gated_clk(level5_context_clk)
    );

    clock_gate u_level6_context_gate (
        .clk(clk),
        .enable(advance & level5_valid),
        .test_enable(test_mode),
        .gated_clk(level6_context_clk)
    );

    clock_gate u_level7_context_gate (
        .clk(clk),
        .enable(advance & level6_valid),
        .test_enable(test_mode),
        .gated_clk(level7_context_clk)
    );

    clock_gate u_level8_context_gate (
        .clk(clk),
        .enable(advance & level7_valid),
        .test_enable(test_mode),
        .gated_clk(level8_context_clk)
    );

    clock_gate u_result_context_gate (
        .clk(clk),
        .enable(advance & level8_valid),
        .test_enable(test_mode),
        .gated_clk(result_context_clk)
    );

    always @(posedge level5_context_clk) begin
        level5_context <= entry_context;
    end

    always @(posedge level6_context_clk) begin
        level6_context <= level5_context;
    end

    always @(posedge level7_context_clk) begin
        level7_context <= level6_context;
    end

    always @(posedge level8_context_clk) begin
        level8_context <= level7_context;
    end

    always @(posedge result_context_clk) begin
        result_context <= level8_context;
    end

    // Extra reads one and two cycles ahead, allowed only while every shot in the tree can wait a cycle
    // more. The ops stay in place from a write slot to the end of its beat, so last cycle's ages serve.
    wire [5:0] cycle_next = cycle_count + 6'd1;
    wire [5:0] cycle_after = cycle_count + 6'd2;
    wire [5:0] entry_stamp = entry_context[STAMP_LOW +: 6];
    wire [5:0] level5_stamp = level5_context[STAMP_LOW +: 6];
    wire [5:0] level6_stamp = level6_context[STAMP_LOW +: 6];
    wire [5:0] level7_stamp = level7_context[STAMP_LOW +: 6];
    wire [5:0] level8_stamp = level8_context[STAMP_LOW +: 6];
    wire entry_shot = entry_valid & ~entry_context[CONTEXT_BITS-1];
    wire level5_shot = level5_valid & ~level5_context[CONTEXT_BITS-1];
    wire level6_shot = level6_valid & ~level6_context[CONTEXT_BITS-1];
    wire level7_shot = level7_valid & ~level7_context[CONTEXT_BITS-1];
    wire level8_shot = level8_valid & ~level8_context[CONTEXT_BITS-1];
    wire shots_wait_next = (~entry_shot | ((cycle_next - entry_stamp) <= ENTRY_LAST_HELD))
        & (~level5_shot | ((cycle_next - level5_stamp) <= LEVEL5_LAST_HELD))
        & (~level6_shot | ((cycle_next - level6_stamp) <= LEVEL6_LAST_HELD))
        & (~level7_shot | ((cycle_next - level7_stamp) <= LEVEL7_LAST_HELD))
        & (~level8_shot | ((cycle_next - level8_stamp) <= LEVEL8_LAST_HELD));
    wire shots_wait_after = (~entry_shot | ((cycle_after - entry_stamp) <= ENTRY_LAST_HELD))
        & (~level5_shot | ((cycle_after - level5_stamp) <= LEVEL5_LAST_HELD))
        & (~level6_shot | ((cycle_after - level6_stamp) <= LEVEL6_LAST_HELD))
        & (~level7_shot | ((cycle_after - level7_stamp) <= LEVEL7_LAST_HELD))
        & (~level8_shot | ((cycle_after - level8_stamp) <= LEVEL8_LAST_HELD));
    reg extras_allowed;
    reg extras_allowed_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            extras_allowed <= 1'b0;
            extras_allowed_next <= 1'b0;
        end else begin
            extras_allowed <= shots_wait_next;
            extras_allowed_next <= shots_wait_after;
        end
    end

    // SRAM levels 5 to 8
    wire [31:0] keep5;
    wire [63:0] keep6;
    wire [127:0] keep7;
    wire [511:0] slot_inserted;
    wire level5_insert;
    wire level5_search;
    wire level5_overflow;
    wire level5_late;
    wire [8:0] level5_path_slot;
    wire [11:0] level5_x_block;
    wire [11:0] level5_x_far_block;
    wire [9:0] level5_y_far_block;
    wire level5_path_live;
    wire level5_wants;
    wire level5_compare_moved;
    wire level5_append_lost;
    wire level5_append_valid;
    wire level5_append_moved;
    wire level5_append_two;
    wire [4:0] level5_append_first;
    wire [4:0] level5_append_second;
    wire level5_cached_valid;
    wire level5_cached_moved;
    wire level5_cached_two;
    wire [4:0] level5_cached_first;
    wire [4:0] level5_cached_second;
    wire level5_ram_enable;
    wire level5_ram_write;
    wire [3:0] level5_ram_address;
    wire [63:0] level5_ram_write_data;
    wire [63:0] level5_ram_read_data;

    wire level6_insert;
    wire level6_search;
    wire level6_overflow;
    wire level6_late;
    wire [8:0] level6_path_slot;
    wire [11:0] level6_x_block;
    wire [11:0] level6_x_far_block;
    wire [9:0] level6_y_far_block;
    wire level6_path_live;
    wire level6_wants;
    wire level6_compare_moved;
    wire level6_append_lost;
    wire level6_take;
    wire level6_append_valid;
    wire level6_append_moved;
    wire level6_append_two;
    wire [5:0] level6_append_first;
    wire [5:0] level6_append_second;
    wire level6_cached_valid;
    wire level6_cached_moved;
    wire level6_cached_two;
    wire [5:0] level6_cached_first;
    wire [5:0] level6_cached_second;
    wire level6_ram_enable;
    wire level6_ram_write;
    wire [4:0] level6_ram_address;
    wire [63:0] level6_ram_write_data;
    wire [63:0] level6_ram_read_data;
    wire [4:0] level6_parent_total;
    wire [4:0] level6_parent_word;
    wire level6_parent_pending;
    wire level6_parent_more;

    wire level7_insert;
    wire level7_search;
    wire level7_overflow;
    wire level7_late;
    wire [8:0] level7_path_slot;
    wire [11:0] level7_x_block;
    wire [11:0] level7_x_far_block;
    wire [9:0] level7_y_far_block;
    wire level7_path_live;
    wire level7_wants;
    wire level7_compare_moved;
    wire level7_append_lost;
    wire level7_take;
    wire level7_append_valid;
    wire level7_append_moved;
    wire level7_append_two;
    wire [6:0] level7_append_first;
    wire [6:0] level7_append_second;
    wire level7_cached_valid;
    wire level7_cached_moved;
    wire level7_cached_two;
    wire [6:0] level7_cached_first;
    wire [6:0] level7_cached_second;
    wire level7_ram_enable;
    wire level7_ram_write;
    wire [5:0] level7_ram_address;
    wire [63:0] level7_ram_write_data;
    wire [63:0] level7_ram_read_data;
    wire [4:0] level7_parent_total;
    wire [5:0] level7_parent_word;
    wire level7_parent_pending;
    wire level7_parent_more;

    wire level8_insert;
    wire level8_search;
    wire [8:0] level8_path_slot;
    wire level8_overflow;
    wire level8_late;
    wire level8_wants;
    wire level8_moved;
    wire level8_landing;
    wire level8_take;
    wire level8_append_valid;
    wire level8_append_moved;
    wire level8_append_two;
    wire [9:0] level8_append_first;
    wire [9:0] level8_append_second;
    wire level8_cached_valid;
    wire level8_cached_moved;
    wire level8_cached_two;
    wire [9:0] level8_cached_first;
    wire [9:0] level8_cached_second;
    wire level8_ram_enable;
    wire level8_ram_write;
    wire [6:0] level8_ram_address;
    wire [63:0] level8_ram_write_data;
    wire [63:0] level8_ram_read_data;
    wire [4:0] level8_parent_total;
    wire [6:0] level8_parent_word;
    wire level8_parent_pending;
    wire level8_parent_more;

    // A level-5 word covers 32 slots, so the pieces beside a run of shots seldom lie under more than one
    // word off the shots' paths
    tree_sram_level #(.LEVEL(5), .CACHED_WORDS(1)) u_level5 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .field_clear(field_clear),
        .cycle_count(cycle_count),
        .read_cycle(read_cycle),
        .write_cycle(write_cycle),
        .extra_cycle(extra_cycle),
        .advance(advance),
        .in_valid(entry_valid),
        .in_insert(entry_insert & ~entry_overwritten),
        .in_search(entry_search),
        .in_overflow(1'b0),
        .in_late(1'b0),
        .in_path_slot(entry_path_slot),
        .in_x_block(entry_x[15:4]),
        .y_block(level5_context[DATA_LOW+50 +: 10]),
        .in_x_far_block(entry_x_far[15:4]),
        .in_y_far_block(entry_y_far[19:10]),
        .stamp(level5_context[STAMP_LOW +: 6]),
        .piece(level5_context[CONTEXT_BITS-1]),
        .window_write(window_write),
        .window_write_slot(window_write_slot),
        .parent_live(level4_path_live_read),
        .parent_count(level5_count),
        .parent_pending(|level5_parents),
        .parent_more(|(level5_parents & ~level5_lowest)),
        .parent_arriving(1'b0),
        .parent_lost(1'b0),
        .parent_word(level5_word),
        .parent_take(level5_take),
        .extras_allowed(extras_allowed),
        .extras_allowed_next(extras_allowed_next),
        .keep_occupied(keep5),
        .ram_enable(level5_ram_enable),
        .ram_write(level5_ram_write),
        .ram_address(level5_ram_address),
        .ram_write_data(level5_ram_write_data),
        .ram_read_data(level5_ram_read_data),
        .out_valid(level5_valid),
        .out_insert(level5_insert),
        .out_search(level5_search),
        .out_overflow(level5_overflow),
        .out_late(level5_late),
        .out_path_slot(level5_path_slot),
        .out_x_block(level5_x_block),
        .out_x_far_block(level5_x_far_block),
        .out_y_far_block(level5_y_far_block),
        .path_live(level5_path_live),
        .wants_extra(level5_wants),
        .in_flight_moved(),
        .last_compare_moved(),
        .compare_moved(level5_compare_moved),
        .append_valid(level5_append_valid),
        .append_lost(level5_append_lost),
        .append_moved(level5_append_moved),
        .append_two(level5_append_two),
        .append_first(level5_append_first),
        .append_second(level5_append_second),
        .cached_valid(level5_cached_valid),
        .cached_moved(level5_cached_moved),
        .cached_two(level5_cached_two),
        .cached_first(level5_cached_first),
        .cached_second(level5_cached_second),
        .inserted_slots()
    );

    tree_node_list #(.ENTRY_BITS(5)) u_level6_parents (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .append_valid(level5_append_valid),
        .append_moved(level5_append_moved),
        .append_two(level5_append_two),
        .append_first(level5_append_first),
        .append_second(level5_append_second),
        .cached_valid(level5_cached_valid),
        .cached_moved(level5_cached_moved),
        .cached_two(level5_cached_two),
        .cached_first(level5_cached_first),
        .cached_second(level5_cached_second),
        .consume(level6_take),
        .entries(),
        .count(),
        .over(),
        .entries_next(),
        .count_next(),
        .over_next(),
        .parents(level6_parent_total),
        .read_entry(level6_parent_word),
        .pending(level6_parent_pending),
        .more(level6_parent_more)
    );

    tree_sram_level #(.LEVEL(6)) u_level6 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .field_clear(field_clear),
        .cycle_count(cycle_count),
        .read_cycle(read_cycle),
        .write_cycle(write_cycle),
        .extra_cycle(extra_cycle),
        .advance(advance),
        .in_valid(level5_valid),
        .in_insert(level5_insert),
        .in_search(level5_search),
        .in_overflow(level5_overflow),
        .in_late(level5_late),
        .in_path_slot(level5_path_slot),
        .in_x_block(level5_x_block),
        .y_block(level6_context[DATA_LOW+50 +: 10]),
        .in_x_far_block(level5_x_far_block),
        .in_y_far_block(level5_y_far_block),
        .stamp(level6_context[STAMP_LOW +: 6]),
        .piece(level6_context[CONTEXT_BITS-1]),
        .window_write(window_write),
        .window_write_slot(window_write_slot),
        .parent_live(level5_path_live),
        .parent_count(level6_parent_total),
        .parent_pending(level6_parent_pending),
        .parent_more(level6_parent_more),
        .parent_arriving(level5_compare_moved),
        .parent_lost(1'b0),
        .parent_word(level6_parent_word),
        .parent_take(level6_take),
        .extras_allowed(extras_allowed),
        .extras_allowed_next(extras_allowed_next),
        .keep_occupied(keep6),
        .ram_enable(level6_ram_enable),
        .ram_write(level6_ram_write),
        .ram_address(level6_ram_address),
        .ram_write_data(level6_ram_write_data),
        .ram_read_data(level6_ram_read_data),
        .out_valid(level6_valid),
        .out_insert(level6_insert),
        .out_search(level6_search),
        .out_overflow(level6_overflow),
        .out_late(level6_late),
        .out_path_slot(level6_path_slot),
        .out_x_block(level6_x_block),
        .out_x_far_block(level6_x_far_block),
        .out_y_far_block(level6_y_far_block),
        .path_live(level6_path_live),
        .wants_extra(level6_wants),
        .in_flight_moved(),
        .last_compare_moved(),
        .compare_moved(level6_compare_moved),
        .append_valid(level6_append_valid),
        .append_lost(level6_append_lost),
        .append_moved(level6_append_moved),
        .append_two(level6_append_two),
        .append_first(level6_append_first),
        .append_second(level6_append_second),
        .cached_valid(level6_cached_valid),
        .cached_moved(level6_cached_moved),
        .cached_two(level6_cached_two),
        .cached_first(level6_cached_first),
        .cached_second(level6_cached_second),
        .inserted_slots()
    );

    tree_node_list #(.ENTRY_BITS(6)) u_level7_parents (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .append_valid(level6_append_valid),
        .append_moved(level6_append_moved),
        .append_two(level6_append_two),
        .append_first(level6_append_first),
        .append_second(level6_append_second),
        .cached_valid(level6_cached_valid),
        .cached_moved(level6_cached_moved),
        .cached_two(level6_cached_two),
        .cached_first(level6_cached_first),
        .cached_second(level6_cached_second),
        .consume(level7_take),
        .entries(),
        .count(),
        .over(),
        .entries_next(),
        .count_next(),
        .over_next(),
        .parents(level7_parent_total),
        .read_entry(level7_parent_word),
        .pending(level7_parent_pending),
        .more(level7_parent_more)
    );

    // Levels 7 and 8 hold three words each: eight pieces beside a run of stored shots can lie under three
    // words off the shots' paths at both levels
    tree_sram_level #(.LEVEL(7), .CACHED_WORDS(3)) u_level7 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .field_clear(field_clear),
        .cycle_count(cycle_count),
        .read_cycle(read_cycle),
        .write_cycle(write_cycle),
        .extra_cycle(extra_cycle),
        .advance(advance),
        .in_valid(level6_valid),
        .in_insert(level6_insert),
        .in_search(level6_search),
        .in_overflow(level6_overflow),
        .in_late(level6_late),
        .in_path_slot(level6_path_slot),
        .in_x_block(level6_x_block),
        .y_block(level7_context[DATA_LOW+50 +: 10]),
        .in_x_far_block(level6_x_far_block),
        .in_y_far_block(level6_y_far_block),
        .stamp(level7_context[STAMP_LOW +: 6]),
        .piece(level7_context[CONTEXT_BITS-1]),
        .window_write(window_write),
        .window_write_slot(window_write_slot),
        .parent_live(level6_path_live),
        .parent_count(level7_parent_total),
        .parent_pending(level7_parent_pending),
        .parent_more(level7_parent_more),
        .parent_arriving(level6_compare_moved),
        .parent_lost(level5_append_lost),
        .parent_word(level7_parent_word),
        .parent_take(level7_take),
        .extras_allowed(extras_allowed),
        .extras_allowed_next(extras_allowed_next),
        .keep_occupied(keep7),
        .ram_enable(level7_ram_enable),
        .ram_write(level7_ram_write),
        .ram_address(level7_ram_address),
        .ram_write_data(level7_ram_write_data),
        .ram_read_data(level7_ram_read_data),
        .out_valid(level7_valid),
        .out_insert(level7_insert),
        .out_search(level7_search),
        .out_overflow(level7_overflow),
        .out_late(level7_late),
        .out_path_slot(level7_path_slot),
        .out_x_block(level7_x_block),
        .out_x_far_block(level7_x_far_block),
        .out_y_far_block(level7_y_far_block),
        .path_live(level7_path_live),
        .wants_extra(level7_wants),
        .in_flight_moved(),
        .last_compare_moved(),
        .compare_moved(level7_compare_moved),
        .append_valid(level7_append_valid),
        .append_lost(level7_append_lost),
        .append_moved(level7_append_moved),
        .append_two(level7_append_two),
        .append_first(level7_append_first),
        .append_second(level7_append_second),
        .cached_valid(level7_cached_valid),
        .cached_moved(level7_cached_moved),
        .cached_two(level7_cached_two),
        .cached_first(level7_cached_first),
        .cached_second(level7_cached_second),
        .inserted_slots()
    );

    tree_node_list #(.ENTRY_BITS(7)) u_level8_parents (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .append_valid(level7_append_valid),
        .append_moved(level7_append_moved),
        .append_two(level7_append_two),
        .append_first(level7_append_first),
        .append_second(level7_append_second),
        .cached_valid(level7_cached_valid),
        .cached_moved(level7_cached_moved),
        .cached_two(level7_cached_two),
        .cached_first(level7_cached_first),
        .cached_second(level7_cached_second),
        .consume(level8_take),
        .entries(),
        .count(),
        .over(),
        .entries_next(),
        .count_next(),
        .over_next(),
        .parents(level8_parent_total),
        .read_entry(level8_parent_word),
        .pending(level8_parent_pending),
        .more(level8_parent_more)
    );

    tree_sram_level #(.LEVEL(8), .CACHED_WORDS(3)) u_level8 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .field_clear(field_clear),
        .cycle_count(cycle_count),
        .read_cycle(read_cycle),
        .write_cycle(write_cycle),
        .extra_cycle(extra_cycle),
        .advance(advance),
        .in_valid(level7_valid),
        .in_insert(level7_insert),
        .in_search(level7_search),
        .in_overflow(level7_overflow),
        .in_late(level7_late),
        .in_path_slot(level7_path_slot),
        .in_x_block(level7_x_block),
        .y_block(level8_context[DATA_LOW+50 +: 10]),
        .in_x_far_block(level7_x_far_block),
        .in_y_far_block(level7_y_far_block),
        .stamp(level8_context[STAMP_LOW +: 6]),
        .piece(level8_context[CONTEXT_BITS-1]),
        .window_write(window_write),
        .window_write_slot(window_write_slot),
        .parent_live(level7_path_live),
        .parent_count(level8_parent_total),
        .parent_pending(level8_parent_pending),
        .parent_more(level8_parent_more),
        .parent_arriving(level7_compare_moved),
        .parent_lost(level6_append_lost),
        .parent_word(level8_parent_word),
        .parent_take(level8_take),
        .extras_allowed(extras_allowed),
        .extras_allowed_next(extras_allowed_next),
        .keep_occupied(slot_valid),
        .ram_enable(level8_ram_enable),
        .ram_write(level8_ram_write),
        .ram_address(level8_ram_address),
        .ram_write_data(level8_ram_write_data),
        .ram_read_data(level8_ram_read_data),
        .out_valid(level8_valid),
        .out_insert(level8_insert),
        .out_search(level8_search),
        .out_overflow(level8_overflow),
        .out_late(level8_late),
        .out_path_slot(level8_path_slot),
        .out_x_block(),
        .out_x_far_block(),
        .out_y_far_block(),
        .path_live(),
        .wants_extra(level8_wants),
        .in_flight_moved(level8_moved),
        .last_compare_moved(level8_landing),
        .compare_moved(),
        .append_valid(level8_append_valid),
        .append_lost(),
        .append_moved(level8_append_moved),
        .append_two(level8_append_two),
        .append_first(level8_append_first),
        .append_second(level8_append_second),
        .cached_valid(level8_cached_valid),
        .cached_moved(level8_cached_moved),
        .cached_two(level8_cached_two),
        .cached_first(level8_cached_first),
        .cached_second(level8_cached_second),
        .inserted_slots(slot_inserted)
    );

    // Tree macros
    sram_single_port #(.WORDS(64), .WIDTH(64)) u_level5_ram (
        .clk(clk),
        .hold(scan_en),
        .enable(level5_ram_enable),
        .write(level5_ram_write),
        .address({2'b00, level5_ram_address}),
        .write_data(level5_ram_write_data),
        .read_data(level5_ram_read_data)
    );

    sram_single_port #(.WORDS(64), .WIDTH(64)) u_level6_ram (
        .clk(clk),
        .hold(scan_en),
        .enable(level6_ram_enable),
        .write(level6_ram_write),
        .address({1'b0, level6_ram_address}),
        .write_data(level6_ram_write_data),
        .read_data(level6_ram_read_data)
    );

    sram_single_port #(.WORDS(256), .WIDTH(64)) u_level7_ram (
        .clk(clk),
        .hold(scan_en),
        .enable(level7_ram_enable),
        .write(level7_ram_write),
        .address({2'b00, level7_ram_address}),
        .write_data(level7_ram_write_data),
        .read_data(level7_ram_read_data)
    );

    sram_single_port #(.WORDS(256), .WIDTH(64)) u_level8_ram (
        .clk(clk),
        .hold(scan_en),
        .enable(level8_ram_enable),
        .write(level8_ram_write),
        .address({1'b0, level8_ram_address}),
        .write_data(level8_ram_write_data),
        .read_data(level8_ram_read_data)
    );

    // Live level-8 nodes and the slots below them that hold inserted pieces
    wire [79:0] candidate_entries;
    wire [3:0] candidate_count;
    wire candidate_over;
    wire [79:0] landing_entries;
    wire [3:0] landing_count;
    wire landing_over;

    tree_node_list #(.ENTRY_BITS(10)) u_candidates (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .append_valid(level8_append_valid),
        .append_moved(level8_append_moved),
        .append_two(level8_append_two),
        .append_first(level8_append_first),
        .append_second(level8_append_second),
        .cached_valid(level8_cached_valid),
        .cached_moved(level8_cached_moved),
        .cached_two(level8_cached_two),
        .cached_first(level8_cached_first),
        .cached_second(level8_cached_second),
        .consume(1'b0),
        .entries(candidate_entries),
        .count(candidate_count),
        .over(candidate_over),
        .entries_next(landing_entries),
        .count_next(landing_count),
        .over_next(landing_over),
        .parents(),
        .read_entry(),
        .pending(),
        .more()
    );

    // Output stage, held until the last level-8 word is compared and the transfer queue has room. A level-8
    // parent that the last compare of level 7 finds after the shot has left level 8 makes the shot late.
    // The stage also leaves in the cycle of its last compare, into the queue with that compare's nodes, so
    // that a word read in level 8's write slot holds no beat.
    reg result_valid;
    reg result_insert;
    reg result_search;
    reg result_overflow;
    reg result_late;
    reg [1:0] transfer_count;
    wire result_lost = level7_append_lost & result_search;
    wire result_late_now = result_late | result_lost;
    wire result_piece = result_context[CONTEXT_BITS-1];
    wire result_complete = ~level8_moved;
    wire result_done = result_complete | level8_landing;
    wire result_leave = result_valid & result_done & (result_piece | (transfer_count != 2'd2));
    wire advance_ready = ~result_valid | result_leave;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_insert <= 1'b0;
            result_search <= 1'b0;
            result_overflow <= 1'b0;
            result_late <= 1'b0;
        end else if (advance) begin
            result_valid <= level8_valid;
            result_insert <= level8_insert;
            result_search <= level8_search;
            result_overflow <= level8_overflow;
            result_late <= level8_late;
        end else begin
            if (result_leave) begin
                result_valid <= 1'b0;
            end
            if (result_lost) begin
                result_late <= 1'b1;
            end
        end
    end

    // Occupancy of levels 5 to 7, kept by the slots that hold inserted pieces and by the insertions that
    // have passed the level and not yet level 8. Each level keeps the nodes of its own pending write. A
    // slot that is taken but not yet inserted keeps no node, so a node whose pieces have all expired is
    // written fresh by the next insertion below it, even when a new shot took a slot below it in the
    // cycle that the last piece left.
    wire [255:0] inserted8;
    wire [127:0] inserted7;
    wire [63:0] inserted6;
    wire [31:0] inserted5;

    generate
        for (index = 0; index < 256; index = index + 1) begin : g_inserted8
            assign inserted8[index] = slot_inserted[2*index] | slot_inserted[2*index+1];
        end
        for (index = 0; index < 128; index = index + 1) begin : g_inserted7
            assign inserted7[index] = inserted8[2*index] | inserted8[2*index+1];
        end
        for (index = 0; index < 64; index = index + 1) begin : g_inserted6
            assign inserted6[index] = inserted7[2*index] | inserted7[2*index+1];
        end
        for (index = 0; index < 32; index = index + 1) begin : g_inserted5
            assign inserted5[index] = inserted6[2*index] | inserted6[2*index+1];
        end
    endgenerate

    // Insertions on their way, by the stage that holds them
    wire level6_inserting = level6_valid & level6_insert;
    wire level7_inserting = level7_valid & level7_insert;
    wire level8_inserting = level8_valid & level8_insert;
    wire result_inserting = result_valid & result_insert;
    wire [8:0] result_slot = result_context[12:4];

    assign keep5 = inserted5
        | ({31'd0, level6_inserting} << level6_path_slot[8:4])
        | ({31'd0, level7_inserting} << level7_path_slot[8:4])
        | ({31'd0, level8_inserting} << level8_path_slot[8:4])
        | ({31'd0, result_inserting} << result_slot[8:4]);
    assign keep6 = inserted6
        | ({63'd0, level7_inserting} << level7_path_slot[8:3])
        | ({63'd0, level8_inserting} << level8_path_slot[8:3])
        | ({63'd0, result_inserting} << result_slot[8:3]);
    assign keep7 = inserted7
        | ({127'd0, level8_inserting} << level8_path_slot[8:2])
        | ({127'd0, result_inserting} << result_slot[8:2]);

    // A beat ends after its write slot, or with its last extra read. All ops then move down one level
    // together.
    wire need_extra = level5_wants | level6_wants | level7_wants | level8_wants;
    wire beat_end = (write_cycle | extra_cycle) & ~need_extra;
    wire stages_busy = entry_valid | level5_valid | level6_valid | level7_valid | level8_valid;

    assign advance = beat_end & stages_busy & advance_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_EXTRA;
        end else if (advance) begin
            phase <= PHASE_READ;
        end else if (read_cycle) begin
            phase <= PHASE_WRITE;
        end else begin
            phase <= PHASE_EXTRA;
        end
    end

    // Candidates of the shot in the output stage: the level-8 nodes of the list and the inserted slots below
    wire result_dropped = result_overflow | candidate_over | result_late_now;
    wire [63:0] result_nodes;
    wire [15:0] result_mask;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_candidate
            assign result_nodes[index*8 +: 8] = candidate_entries[index*10 +: 8];
            assign result_mask[2*index +: 2] = {2{(candidate_count > index) & ~result_dropped}}
                & candidate_entries[index*10 + 8 +: 2];
        end
    endgenerate

    // The same with this cycle's compare, for the queue only, since the cache's ready comes from far away
    wire landing_dropped = result_overflow | landing_over | result_late_now;
    wire [63:0] landing_nodes;
    wire [15:0] landing_mask;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_landing
            assign landing_nodes[index*8 +: 8] = landing_entries[index*10 +: 8];
            assign landing_mask[2*index +: 2] = {2{(landing_count > index) & ~landing_dropped}}
                & landing_entries[index*10 + 8 +: 2];
        end
    endgenerate

    // Transfer queue of two shots toward the cache, across the core. The output stage leaves whenever the
    // queue has room, so the tree never waits on the cache's ready within a cycle; an empty queue passes
    // the shot straight on.
    localparam TRANSFER_BITS = CONTEXT_BITS - 1 + 64 + 16 + 2;

    reg [TRANSFER_BITS-1:0] transfer_first;
    reg [TRANSFER_BITS-1:0] transfer_second;
    wire transfer_first_clk;
    wire transfer_second_clk;
    reg transfer_head;
    reg transfer_tail;
    wire result_shot = result_valid & result_complete & ~result_piece;
    wire transfer_empty = transfer_count == 2'd0;
    wire [TRANSFER_BITS-1:0] result_word = {
        result_context[CONTEXT_BITS-2:0], result_nodes, result_mask, result_overflow | candidate_over, result_late_now
    };
    wire [TRANSFER_BITS-1:0] push_word = {
        result_context[CONTEXT_BITS-2:0], landing_nodes, landing_mask, result_overflow | landing_over, result_late_now
    };
    wire [TRANSFER_BITS-1:0] transfer_word_head = transfer_head ? transfer_second : transfer_first;

    // Far edges of the output stage's shot from its record, ahead of the queue so that the adders stay off
    // the queue's select
    wire [79:0] result_data = result_context[DATA_LOW +: 80];
    // A zero size at coordinate 0 keeps its far edge at 0 instead of wrapping
    wire [20:0] result_x_end = {1'b0, result_data[79:60]} + {9'd0, result_data[39:28]};
    wire [20:0] result_y_end = {1'b0, result_data[59:40]} + {9'd0, result_data[27:16]};
    wire [19:0] result_x_far = result_x_end[19:0] - {19'd0, result_x_end != 21'd0};
    wire [19:0] result_y_far = result_y_end[19:0] - {19'd0, result_y_end != 21'd0};
    wire [39:0] result_far = {result_x_far, result_y_far};
    reg [39:0] transfer_first_far;
    reg [39:0] transfer_second_far;
    wire [39:0] transfer_far_head = transfer_head ? transfer_second_far : transfer_first_far;
    wire [TRANSFER_BITS-1:0] cand_word = transfer_empty ? result_word : transfer_word_head;
    wire cand_take = cand_valid & cand_ready;
    wire transfer_push = result_valid & result_done & ~result_piece & (transfer_count != 2'd2)
        & ~(transfer_empty & cand_ready & result_complete);
    wire transfer_pop = cand_take & ~transfer_empty;

    // Clock each entry only when the shot goes into it
    clock_gate u_transfer_first_gate (
        .clk(clk),
        .enable(transfer_push & ~transfer_tail),
        .test_enable(test_mode),
        .gated_clk(transfer_first_clk)
    );

    clock_gate u_transfer_second_gate (
        .clk(clk),
        .enable(transfer_push & transfer_tail),
        .test_enable(test_mode),
        .gated_clk(transfer_second_clk)
    );

    always @(posedge transfer_first_clk) begin
        transfer_first <= push_word;
        transfer_first_far <= result_far;
    end

    always @(posedge transfer_second_clk) begin
        transfer_second <= push_word;
        transfer_second_far <= result_far;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer_head <= 1'b0;
            transfer_tail <= 1'b0;
            transfer_count <= 2'd0;
        end else begin
            if (transfer_push) begin
                transfer_tail <= ~transfer_tail;
            end
            if (transfer_pop) begin
                transfer_head <= ~transfer_head;
            end
            transfer_count <= transfer_count + {1'b0, transfer_push} - {1'b0, transfer_pop};
        end
    end

    // Candidate stream
    wire [63:0] cand_nodes;

    generate
        for (index = 0; index < 16; index = index + 1) begin : g_slots
            assign cand_slots[index*9 +: 9] = {cand_nodes[(index/2)*8 +: 8], index % 2 == 1};
        end
    endgenerate

    assign cand_valid = ~transfer_empty | result_shot;
    assign {
        cand_seq, cand_stamp, cand_data,
        cand_undersize, cand_oversize, cand_malformed, cand_split_columns, cand_split_rows, cand_stored,
        cand_slot, cand_mark, cand_nodes, cand_mask, cand_overflow, cand_late
    } = cand_word;

    assign {cand_x_far, cand_y_far} = transfer_empty ? result_far : transfer_far_head;

    assign idle = ~stages_busy & ~result_valid & transfer_empty;

endmodule
