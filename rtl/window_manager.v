// Window manager
module window_manager (
    input clk,
    input rst_n,

    // checked shots
    input rule_valid,
    output rule_ready,
    input [79:0] rule_data,
    input [11:0] rule_seq,
    input [5:0] rule_stamp,
    input [19:0] rule_x_far,
    input [19:0] rule_y_far,
    input rule_undersize,
    input rule_oversize,
    input rule_malformed,
    input rule_split_columns,
    input rule_split_rows,

    // sweep and field
    input accepted,
    input [19:0] accepted_x,
    input finished,
    input waiting_valid,
    input [19:0] waiting_x,
    input field_clear,
    input scan_en,

    // store requests of cut pieces
    input store_valid,
    output store_ready,
    output store_room,
    input [8:0] store_slot,
    input [1:0] store_count,
    input [63:0] store_piece0,
    input [63:0] store_piece1,
    input [63:0] store_piece2,
    input [15:0] store_side,
    output reg store_done,
    output reg [8:0] store_slot1,
    output reg [8:0] store_slot2,
    output reg store_stored1,
    output reg store_stored2,

    // tree operations
    output reg op_valid,
    input op_ready,
    output reg op_search,
    output reg op_insert,
    output reg op_piece,
    output reg [8:0] op_slot,
    output [19:0] op_x,
    output [19:0] op_y,
    output reg [19:0] op_x_far,
    output reg [19:0] op_y_far,
    output reg [11:0] op_seq,
    output reg [5:0] op_stamp,
    output [79:0] op_data,
    output reg op_undersize,
    output reg op_oversize,
    output reg op_malformed,
    output reg op_split_columns,
    output reg op_split_rows,
    output reg op_stored,
    output [3:0] op_mark,
    output [511:0] slot_valid,

    // window reads for the cache
    input read_valid,
    input [8:0] read_slot,
    output read_ready,
    output reg read_data_valid,
    output reg [8:0] read_data_slot,
    output [79:0] read_data,

    // window writes for the cache
    output reg write_valid,
    output reg [8:0] write_slot,
    output [79:0] write_data,

    output idle,
    output pieces_waiting,
    output reg window_full_seen
);

    // shot waiting for its slot
    reg shot_valid;
    reg [79:0] shot_data;
    reg [11:0] shot_seq;
    reg [5:0] shot_stamp;
    reg [19:0] shot_x_far;
    reg [19:0] shot_y_far;
    reg shot_undersize;
    reg shot_oversize;
    reg shot_malformed;
    reg shot_split_columns;
    reg shot_split_rows;
    wire shot_leaving;
    wire shot_allocating;

    // store request in progress
    reg store_active;
    reg [8:0] store_slot0;
    reg [63:0] piece0;
    reg [63:0] piece2;
    reg [10:0] piece_side;
    reg place_piece2;
    reg write_piece0;
    wire placing_piece1;
    wire placing_piece2;
    wire writing_piece0;
    wire store_accept;
    wire store_step;
    reg [3:0] cut_mark;

    // Tree insertions of stored pieces, each by its slot, and a cut mark after the last one of each store
    wire [159:0] queue;
    reg [3:0] queue_head;
    reg [3:0] queue_tail;
    reg [4:0] queue_count;
    reg queue_room;
    wire [4:0] queue_count_next;
    wire queue_push;
    wire [9:0] queue_entry;
    wire queue_pop;
    wire [9:0] queue_first;
    wire head_mark;
    wire head_insertion;
    wire fetch_issue;
    reg fetch_pending;
    reg fetch_arrived;
    reg [8:0] fetch_slot;
    reg fetch_void;

    // allocation
    wire alloc_enable;
    wire [63:0] placed_piece;
    wire [19:0] placed_x_far;
    wire [8:0] alloc_home;
    wire alloc_found;
    wire [8:0] alloc_slot;
    wire [9:0] tag_value;
    wire [7:0] scan_group;
    wire scan_round;
    wire [63:0] scan_expired;

    // window port
    reg [63:0] write_main;
    reg [10:0] write_side;
    wire port_enable;
    wire [8:0] port_address;
    wire read_issue;
    reg read_pending;
    reg [8:0] read_pending_slot;
    reg [63:0] read_main;
    reg [10:0] read_side;
    reg read_overtaken;
    reg [63:0] overtaking_main;
    reg [10:0] overtaking_side;
    wire read_written;
    wire [63:0] main_read_data;
    wire [15:0] side_read_data;
    wire op_transfer;

    //--------------------------------------------------------------------------------------------------------
    // Shot register

    // A shot moves on once the op register is empty, no cut piece read back from the window needs it, and no
    // store takes the allocator or the window port
    assign shot_leaving = shot_valid & ~op_valid & ~fetch_pending & ~fetch_arrived & ~store_step;
    assign shot_allocating = shot_leaving & ~shot_malformed;
    assign rule_ready = ~shot_valid | shot_leaving;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            shot_valid <= 1'b0;
        else if (rule_ready)
            shot_valid <= rule_valid;
    end

    // Clock the shot register only when it takes a shot
    wire shot_clock;

    clock_gate u_shot_gate (
        .clk(clk),
        .enable(rule_valid & rule_ready),
        .test_enable(scan_en),
        .gated_clk(shot_clock)
    );

    always @(posedge shot_clock) begin
        shot_data <= rule_data;
        shot_seq <= rule_seq;
        shot_stamp <= rule_stamp;
        shot_x_far <= rule_x_far;
        shot_y_far <= rule_y_far;
        shot_undersize <= rule_undersize;
        shot_oversize <= rule_oversize;
        shot_malformed <= rule_malformed;
        shot_split_columns <= rule_split_columns;
        shot_split_rows <= rule_split_rows;
    end

    //--------------------------------------------------------------------------------------------------------
    // Store requests

    // Piece 1 takes its slot as the request is taken and piece 2 in the next cycle, so the answer leaves
    // early, then piece 0 rewrites the shot's own slot. These steps go ahead of a new shot's allocation,
    // because the cut shot is old and re-fracture waits for the answer. A store waits for room in the
    // insertion queue, never for the tree: the tree takes the queued insertions only once the shots ahead
    // of them have moved on through re-fracture.
    assign store_ready = ~store_active & queue_room;
    assign store_accept = store_valid & store_ready;
    assign placing_piece1 = store_accept & store_count[1];
    assign placing_piece2 = place_piece2;
    assign writing_piece0 = ~place_piece2 & write_piece0;
    assign store_step = placing_piece1 | placing_piece2 | writing_piece0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_active <= 1'b0;
            place_piece2 <= 1'b0;
            write_piece0 <= 1'b0;
            store_done <= 1'b0;
            store_stored1 <= 1'b0;
            store_stored2 <= 1'b0;
        end else begin
            store_done <= (store_accept & (store_count != 2'd3)) | placing_piece2;
            if (store_accept) begin
                store_active <= 1'b1;
                place_piece2 <= store_count == 2'd3;
                write_piece0 <= 1'b1;
                store_stored1 <= placing_piece1 & alloc_found;
                store_stored2 <= 1'b0;
            end else begin
                if (placing_piece2) begin
                    place_piece2 <= 1'b0;
                    store_stored2 <= alloc_found;
                end
                if (writing_piece0) begin
                    write_piece0 <= 1'b0;
                    store_active <= 1'b0;
                end
            end
        end
    end

    // Clock the request's pieces only when a request is taken
    wire store_clock;

    clock_gate u_store_gate (
        .clk(clk),
        .enable(store_accept),
        .test_enable(scan_en),
        .gated_clk(store_clock)
    );

    always @(posedge store_clock) begin
        store_slot0 <= store_slot;
        piece0 <= store_piece0;
        piece2 <= store_piece2;
        piece_side <= store_side[15:5];
    end

    always @(posedge clk) begin
        if (placing_piece1)
            store_slot1 <= alloc_slot;
        if (placing_piece2)
            store_slot2 <= alloc_slot;
    end

    //--------------------------------------------------------------------------------------------------------
    // Insertions of the stored pieces

    // Queue each placed piece, then the mark of its store
    assign queue_push = ((placing_piece1 | placing_piece2) & alloc_found) | writing_piece0;
    assign queue_entry = {writing_piece0, alloc_slot};
    assign queue_first = queue[10 * queue_head +: 10];
    assign head_mark = (queue_count != 5'd0) & queue_first[9];
    assign head_insertion = (queue_count != 5'd0) & ~queue_first[9];

    // Read a piece back from the window once no shot waits for the op register, in a port cycle that neither
    // a write nor a cache read needs; pieces_waiting keeps further shots out meanwhile
    assign fetch_issue = head_insertion & ~op_valid & ~shot_valid & ~fetch_pending & ~fetch_arrived
                       & ~write_valid & ~read_valid;
    assign queue_pop = head_mark | fetch_issue;
    assign queue_count_next = queue_count + {4'd0, queue_push} - {4'd0, queue_pop};

    // Clock each queue entry only when it is written
    genvar queue_index;
    generate
        for (queue_index = 0; queue_index < 16; queue_index = queue_index + 1) begin : g_queue
            wire entry_clock;

            clock_gate u_gate (
                .clk(clk),
                .enable(queue_push & (queue_tail == queue_index)),
                .test_enable(scan_en),
                .gated_clk(entry_clock)
            );

            reg [9:0] entry;

            always @(posedge entry_clock)
                entry <= queue_entry;

            assign queue[10 * queue_index +: 10] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (fetch_issue)
            fetch_slot <= queue_first[8:0];
    end

    // A slot written after its piece was read back has a later owner, and the piece has expired, so its
    // insertion is dropped. The tree does the same for the pieces that it holds.
    wire fetch_overwritten = write_valid & (write_slot == fetch_slot);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_count <= 5'd0;
            queue_room <= 1'b1;
            fetch_pending <= 1'b0;
            fetch_arrived <= 1'b0;
            fetch_void <= 1'b0;
            cut_mark <= 4'd0;
        end else begin
            if (queue_push)
                queue_tail <= queue_tail + 4'd1;
            if (queue_pop)
                queue_head <= queue_head + 4'd1;
            queue_count <= queue_count_next;
            queue_room <= queue_count_next <= 5'd13;
            fetch_pending <= fetch_issue;
            fetch_arrived <= fetch_pending;
            fetch_void <= fetch_pending & fetch_overwritten;
            if (head_mark)
                cut_mark <= cut_mark + 4'd1;
        end
    end

    assign op_mark = cut_mark;
    assign pieces_waiting = place_piece2 | (queue_count != 5'd0) | fetch_pending | fetch_arrived
                          | (op_valid & op_piece);
    assign idle = ~store_active & ~pieces_waiting;

    //--------------------------------------------------------------------------------------------------------
    // Slots, tags and expiry

    // A shot of zero width or height overlaps nothing, so it takes no slot. It still looks for one, so that it
    // finds the window full exactly when another shot would.
    wire shot_empty = (shot_data[39:28] == 12'd0) | (shot_data[27:16] == 12'd0);

    assign alloc_enable = placing_piece1 | placing_piece2 | (shot_allocating & ~shot_empty);

    assign alloc_home = placing_piece1 ? store_piece1[43:35]
                      : placing_piece2 ? piece2[43:35]
                      : shot_data[59:51];

    // Tag each piece by its own far x edge. Piece 0 rewrites its shot's tag, because the part left of a cut
    // can end a column left of the shot.
    assign placed_piece = placing_piece1 ? store_piece1
                        : placing_piece2 ? piece2
                        : piece0;
    assign placed_x_far = placed_piece[63:44] + {8'd0, placed_piece[23:12]} - 20'd1;
    assign tag_value = store_step ? placed_x_far[19:10] : shot_x_far[19:10];

    slot_allocator u_allocator (
        .clk(clk),
        .rst_n(rst_n),
        .field_clear(field_clear),
        .alloc_enable(alloc_enable),
        .alloc_home(alloc_home),
        .alloc_found(alloc_found),
        .alloc_slot(alloc_slot),
        .scan_group(scan_group),
        .scan_round(scan_round),
        .scan_expired(scan_expired),
        .slot_valid(slot_valid),
        .room(store_room)
    );

    expiry_scanner u_expiry (
        .clk(clk),
        .rst_n(rst_n),
        .accepted(accepted),
        .accepted_column(accepted_x[19:10]),
        .finished(finished),
        .scan_en(scan_en),
        .waiting_valid(waiting_valid),
        .waiting_column(waiting_x[19:10]),
        .tag_write((alloc_enable & alloc_found) | writing_piece0),
        .tag_slot(writing_piece0 ? store_slot0 : alloc_slot),
        .tag_value(tag_value),
        .scan_group(scan_group),
        .scan_round(scan_round),
        .scan_expired(scan_expired)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_full_seen <= 1'b0;
        else if ((alloc_enable | shot_allocating) & ~alloc_found)
            window_full_seen <= 1'b1;
    end

    //--------------------------------------------------------------------------------------------------------
    // Tree operations

    assign op_transfer = op_valid & op_ready;

    // A piece whose slot is written again after its read-back no longer owns that slot
    wire op_overwritten = op_piece & write_valid & (write_slot == op_slot);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_search <= 1'b0;
            op_insert <= 1'b0;
            op_piece <= 1'b0;
            op_stored <= 1'b0;
        end else if (fetch_arrived) begin
            op_valid <= 1'b1;
            op_search <= 1'b0;
            op_insert <= ~fetch_void & ~fetch_overwritten;
            op_piece <= 1'b1;
        end else if (shot_leaving) begin
            op_valid <= 1'b1;
            op_search <= ~shot_malformed;
            op_insert <= shot_allocating & alloc_found & ~shot_empty;
            op_piece <= 1'b0;
            op_stored <= shot_allocating & alloc_found;
        end else if (op_transfer) begin
            op_valid <= 1'b0;
        end else if (op_overwritten) begin
            op_insert <= 1'b0;
        end
    end

    // A piece insertion carries only its slot and box, as read back from the window. Its box and slot are
    // clocked with either load, the shot's other fields only with a shot.
    wire op_box_clock;
    wire op_shot_clock;
    reg [63:0] op_box;
    reg [15:0] op_tail;

    clock_gate u_op_box_gate (
        .clk(clk),
        .enable(fetch_arrived | shot_leaving),
        .test_enable(scan_en),
        .gated_clk(op_box_clock)
    );

    clock_gate u_op_shot_gate (
        .clk(clk),
        .enable(shot_leaving & ~fetch_arrived),
        .test_enable(scan_en),
        .gated_clk(op_shot_clock)
    );

    always @(posedge op_box_clock) begin
        if (fetch_arrived) begin
            op_slot <= fetch_slot;
            op_box <= read_main;
            op_x_far <= read_main[63:44] + {8'd0, read_main[23:12]} - 20'd1;
            op_y_far <= read_main[43:24] + {8'd0, read_main[11:0]} - 20'd1;
        end else begin
            op_slot <= alloc_slot;
            op_box <= shot_data[79:16];
            op_x_far <= shot_x_far;
            op_y_far <= shot_y_far;
        end
    end

    always @(posedge op_shot_clock) begin
        op_tail <= shot_data[15:0];
        op_seq <= shot_seq;
        op_stamp <= shot_stamp;
        op_undersize <= shot_undersize;
        op_oversize <= shot_oversize;
        op_malformed <= shot_malformed;
        op_split_columns <= shot_split_columns;
        op_split_rows <= shot_split_rows;
    end

    assign op_data = {op_box, op_tail};
    assign op_x = op_data[79:60];
    assign op_y = op_data[59:40];

    //--------------------------------------------------------------------------------------------------------
    // Window writes: at most one a cycle, from the allocation of that cycle or piece 0

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= writing_piece0 | (alloc_enable & alloc_found);
    end

    // Clock the written record only when it loads
    wire write_clock;

    clock_gate u_write_gate (
        .clk(clk),
        .enable(store_step | shot_allocating),
        .test_enable(scan_en),
        .gated_clk(write_clock)
    );

    always @(posedge write_clock) begin
        if (placing_piece1) begin
            write_main <= store_piece1;
            write_side <= store_side[15:5];
        end else if (placing_piece2) begin
            write_main <= piece2;
            write_side <= piece_side;
        end else if (writing_piece0) begin
            write_main <= piece0;
            write_side <= piece_side;
        end else begin
            write_main <= shot_data[79:16];
            write_side <= shot_data[15:5];
        end
    end

    // Keep the slot on the free clock: it feeds the overtaking compare of the read path
    always @(posedge clk) begin
        if (writing_piece0)
            write_slot <= store_slot0;
        else if (store_step | shot_allocating)
            write_slot <= alloc_slot;
    end

    assign write_data = {write_main, write_side, 5'd0};

    //--------------------------------------------------------------------------------------------------------
    // Window port: writes first, then cache reads, then the read of a piece for its insertion

    assign read_ready = ~write_valid;
    assign read_issue = read_valid & read_ready;
    assign port_enable = write_valid | fetch_issue | read_valid;
    assign port_address = write_valid ? write_slot : (fetch_issue ? queue_first[8:0] : read_slot);

    sram_single_port #(
        .WORDS(512),
        .WIDTH(64)
    ) u_main_ram (
        .clk(clk),
        .hold(scan_en),
        .enable(port_enable),
        .write(write_valid),
        .address(port_address),
        .write_data(write_main),
        .read_data(main_read_data)
    );

    sram_single_port #(
        .WORDS(512),
        .WIDTH(16)
    ) u_side_ram (
        .clk(clk),
        .hold(scan_en),
        .enable(port_enable),
        .write(write_valid),
        .address(port_address),
        .write_data({write_side, 5'd0}),
        .read_data(side_read_data)
    );

    // Capture read data straight from the macros
    always @(posedge clk) begin
        read_main <= main_read_data;
        read_side <= side_read_data[15:5];
        read_pending_slot <= read_slot;
        read_data_slot <= read_pending_slot;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_data_valid <= 1'b0;
            read_overtaken <= 1'b0;
        end else begin
            read_pending <= read_issue;
            read_data_valid <= read_pending;
            read_overtaken <= read_pending & write_valid & (write_slot == read_pending_slot);
        end
    end

    // A read whose slot is written on its way returns the written record, the newest first
    always @(posedge clk) begin
        overtaking_main <= write_main;
        overtaking_side <= write_side;
    end

    assign read_written = write_valid & (write_slot == read_data_slot);
    assign read_data = read_written ? write_data
                     : read_overtaken ? {overtaking_main, overtaking_side, 5'd0}
                     : {read_main, read_side, 5'd0};

endmodule
