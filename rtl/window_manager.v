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
    output reg [79:0] op_data,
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
    reg [63:0] piece1;
    reg [63:0] piece2;
    reg [10:0] piece_side;
    reg place_piece1;
    reg place_piece2;
    reg write_piece0;
    reg issue_piece1;
    reg issue_piece2;
    wire placing_piece1;
    wire placing_piece2;
    wire writing_piece0;
    wire store_accept;
    wire store_complete;
    wire issuing_piece1;
    wire issuing_piece2;
    reg [19:0] piece1_x_far;
    reg [19:0] piece1_y_far;
    reg [19:0] piece2_x_far;
    reg [19:0] piece2_y_far;
    reg [3:0] cut_mark;

    // allocation
    wire alloc_enable;
    wire [8:0] alloc_home;
    wire alloc_found;
    wire [8:0] alloc_slot;
    wire [7:0] tag_value;
    wire [15:0] scan_group;
    wire [31:0] scan_expired;
    wire epoch_end;
    wire epoch_parity;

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
    wire [63:0] main_read_data;
    wire [15:0] side_read_data;
    wire op_transfer;
    wire op_load_piece;

    //--------------------------------------------------------------------------------------------------------
    // Shot register

    // Cut pieces go first, then a shot moves on once the op register is empty
    assign shot_leaving = shot_valid & ~op_valid & ~store_active;
    assign shot_allocating = shot_leaving & ~shot_malformed;
    assign rule_ready = ~shot_valid | shot_leaving;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            shot_valid <= 1'b0;
        else if (rule_ready)
            shot_valid <= rule_valid;
    end

    always @(posedge clk) begin
        if (rule_valid & rule_ready) begin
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
    end

    //--------------------------------------------------------------------------------------------------------
    // Store requests

    // Place pieces 1 and 2 first, so the answer leaves early, then rewrite the shot's own slot with piece 0
    assign store_ready = ~store_active;
    assign store_accept = store_valid & ~store_active;
    assign placing_piece1 = place_piece1;
    assign placing_piece2 = ~place_piece1 & place_piece2;
    assign writing_piece0 = ~place_piece1 & ~place_piece2 & write_piece0;

    // Issue the insertions of the stored pieces ahead of any shot
    assign op_load_piece = ~op_valid & ~place_piece1 & ~place_piece2 & (issue_piece1 | issue_piece2);
    assign issuing_piece1 = op_load_piece & issue_piece1;
    assign issuing_piece2 = op_load_piece & ~issue_piece1;

    // The store ends when its last insertion has left for the tree
    assign store_complete = store_active & ~place_piece1 & ~place_piece2 & ~write_piece0
                          & ~issue_piece1 & ~issue_piece2 & ~(op_valid & op_piece);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_active <= 1'b0;
            place_piece1 <= 1'b0;
            place_piece2 <= 1'b0;
            write_piece0 <= 1'b0;
            issue_piece1 <= 1'b0;
            issue_piece2 <= 1'b0;
            store_done <= 1'b0;
            store_stored1 <= 1'b0;
            store_stored2 <= 1'b0;
            cut_mark <= 4'd0;
        end else begin
            store_done <= (store_accept & (store_count == 2'd1))
                        | (placing_piece1 & ~place_piece2)
                        | placing_piece2;
            if (store_accept) begin
                store_active <= 1'b1;
                place_piece1 <= store_count[1];
                place_piece2 <= store_count == 2'd3;
                write_piece0 <= 1'b1;
                store_stored1 <= 1'b0;
                store_stored2 <= 1'b0;
            end else begin
                if (store_complete) begin
                    store_active <= 1'b0;
                    cut_mark <= cut_mark + 4'd1;
                end
                if (placing_piece1) begin
                    place_piece1 <= 1'b0;
                    issue_piece1 <= alloc_found;
                    store_stored1 <= alloc_found;
                end
                if (placing_piece2) begin
                    place_piece2 <= 1'b0;
                    issue_piece2 <= alloc_found;
                    store_stored2 <= alloc_found;
                end
                if (writing_piece0)
                    write_piece0 <= 1'b0;
                if (issuing_piece1)
                    issue_piece1 <= 1'b0;
                if (issuing_piece2)
                    issue_piece2 <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (store_accept) begin
            store_slot0 <= store_slot;
            piece0 <= store_piece0;
            piece1 <= store_piece1;
            piece2 <= store_piece2;
            piece_side <= store_side[15:5];
            piece1_x_far <= store_piece1[63:44] + {8'd0, store_piece1[23:12]} - 20'd1;
            piece1_y_far <= store_piece1[43:24] + {8'd0, store_piece1[11:0]} - 20'd1;
            piece2_x_far <= store_piece2[63:44] + {8'd0, store_piece2[23:12]} - 20'd1;
            piece2_y_far <= store_piece2[43:24] + {8'd0, store_piece2[11:0]} - 20'd1;
        end
        if (placing_piece1)
            store_slot1 <= alloc_slot;
        if (placing_piece2)
            store_slot2 <= alloc_slot;
    end

    assign op_mark = cut_mark;
    assign idle = ~store_active;

    //--------------------------------------------------------------------------------------------------------
    // Slots, tags and expiry

    assign alloc_enable = placing_piece1 | placing_piece2 | shot_allocating;
    assign alloc_home = placing_piece1 ? piece1[43:35]
                      : placing_piece2 ? piece2[43:35]
                      : shot_data[59:51];
    assign tag_value = placing_piece1 ? piece1_x_far[19:12]
                     : placing_piece2 ? piece2_x_far[19:12]
                     : shot_x_far[19:12];

    slot_allocator u_allocator (
        .clk(clk),
        .rst_n(rst_n),
        .field_clear(field_clear),
        .alloc_enable(alloc_enable),
        .alloc_home(alloc_home),
        .alloc_found(alloc_found),
        .alloc_slot(alloc_slot),
        .scan_group(scan_group),
        .scan_expired(scan_expired),
        .epoch_end(epoch_end),
        .epoch_parity(epoch_parity),
        .slot_valid(slot_valid)
    );

    expiry_scanner u_expiry (
        .clk(clk),
        .rst_n(rst_n),
        .field_clear(field_clear),
        .accepted(accepted),
        .accepted_column(accepted_x[19:12]),
        .finished(finished),
        .scan_en(scan_en),
        .waiting_valid(waiting_valid),
        .waiting_column(waiting_x[19:12]),
        .tag_write(alloc_enable & alloc_found),
        .tag_slot(alloc_slot),
        .tag_value(tag_value),
        .scan_group(scan_group),
        .scan_expired(scan_expired),
        .epoch_end(epoch_end),
        .epoch_parity(epoch_parity)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_full_seen <= 1'b0;
        else if (alloc_enable & ~alloc_found)
            window_full_seen <= 1'b1;
    end

    //--------------------------------------------------------------------------------------------------------
    // Tree operations

    assign op_transfer = op_valid & op_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_search <= 1'b0;
            op_insert <= 1'b0;
            op_piece <= 1'b0;
            op_stored <= 1'b0;
        end else if (op_load_piece) begin
            op_valid <= 1'b1;
            op_search <= 1'b0;
            op_insert <= 1'b1;
            op_piece <= 1'b1;
        end else if (shot_leaving) begin
            op_valid <= 1'b1;
            op_search <= ~shot_malformed;
            op_insert <= shot_allocating & alloc_found;
            op_piece <= 1'b0;
            op_stored <= shot_allocating & alloc_found;
        end else if (op_transfer) begin
            op_valid <= 1'b0;
        end
    end

    // A piece insertion carries only its slot and box
    always @(posedge clk) begin
        if (op_load_piece) begin
            op_slot <= issue_piece1 ? store_slot1 : store_slot2;
            op_data[79:16] <= issue_piece1 ? piece1 : piece2;
            op_x_far <= issue_piece1 ? piece1_x_far : piece2_x_far;
            op_y_far <= issue_piece1 ? piece1_y_far : piece2_y_far;
        end else if (shot_leaving) begin
            op_slot <= alloc_slot;
            op_data <= shot_data;
            op_x_far <= shot_x_far;
            op_y_far <= shot_y_far;
            op_seq <= shot_seq;
            op_stamp <= shot_stamp;
            op_undersize <= shot_undersize;
            op_oversize <= shot_oversize;
            op_malformed <= shot_malformed;
            op_split_columns <= shot_split_columns;
            op_split_rows <= shot_split_rows;
        end
    end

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

    always @(posedge clk) begin
        if (placing_piece1) begin
            write_slot <= alloc_slot;
            write_main <= piece1;
            write_side <= piece_side;
        end else if (placing_piece2) begin
            write_slot <= alloc_slot;
            write_main <= piece2;
            write_side <= piece_side;
        end else if (writing_piece0) begin
            write_slot <= store_slot0;
            write_main <= piece0;
            write_side <= piece_side;
        end else if (shot_allocating) begin
            write_slot <= alloc_slot;
            write_main <= shot_data[79:16];
            write_side <= shot_data[15:5];
        end
    end

    assign write_data = {write_main, write_side, 5'd0};

    //--------------------------------------------------------------------------------------------------------
    // Window port: writes first, cache reads in the other cycles

    assign read_ready = ~write_valid;
    assign read_issue = read_valid & ~write_valid;
    assign port_enable = write_valid | read_valid;
    assign port_address = write_valid ? write_slot : read_slot;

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
        end else begin
            read_pending <= read_issue;
            read_data_valid <= read_pending;
        end
    end

    assign read_data = {read_main, read_side, 5'd0};

endmodule
