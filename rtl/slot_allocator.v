// Window slot allocator
module slot_allocator (
    input clk,
    input rst_n,
    input field_clear,
    input alloc_enable,
    input [8:0] alloc_home,
    output alloc_found,
    output [8:0] alloc_slot,
    input [7:0] scan_group,
    input scan_round,
    input [63:0] scan_expired,
    output [511:0] slot_valid,
    output reg room
);

    // Slot state in two bits: free 0/0, valid 0/1, draining 1/parity of the scan round it expired in.
    // A draining slot is freed at the visit two rounds on, 16 cycles later, so that no shot that named it
    // as a candidate while it was valid can still read it from the window or the cache.
    reg [511:0] slot_held;
    reg [511:0] slot_mark;

    wire [511:0] slot_free;
    reg [511:0] visited;
    reg [511:0] scanned;
    wire [511:0] expire_now;
    wire [511:0] release_now;
    wire [511:0] alloc_onehot;

    wire [4:0] home_group;
    wire [3:0] home_local;
    wire [31:0] home_group_onehot;
    wire [31:0] groups_above_home;
    wire [15:0] local_at_or_above_home;
    wire [15:0] home_group_free;
    wire [15:0] home_upper_free;
    wire [15:0] home_upper_first;
    wire home_upper_found;

    reg [31:0] group_has_free;
    reg [31:0] group_had_free;
    reg [31:0] group_taken;
    wire [31:0] group_free;
    wire [31:0] groups_above_free;
    wire [31:0] first_group_above;
    wire [31:0] first_group_any;
    wire [31:0] other_group;
    wire [31:0] selected_group;
    reg [15:0] other_free;
    wire [15:0] chosen_first;
    wire taken_single;
    integer summary_group;
    integer chosen_group;
    integer scan_index;

    // Return a one-hot of the lowest set bit, through a log-depth prefix OR
    function [31:0] first_of_32;
        input [31:0] bits;
        reg [31:0] below;
        integer step;
        begin
            below = bits << 1;
            for (step = 1; step < 32; step = step * 2)
                below = below | (below << step);
            first_of_32 = bits & ~below;
        end
    endfunction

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

    // Encode a one-hot
    function [4:0] index_of_32;
        input [31:0] onehot;
        integer bit_index;
        begin
            index_of_32 = 5'd0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                if (onehot[bit_index])
                    index_of_32 = index_of_32 | bit_index[4:0];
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

    assign slot_free = ~slot_held & ~slot_mark;
    assign slot_valid = ~slot_held & slot_mark;

    // Split the home slot
    assign home_group = alloc_home[8:4];
    assign home_local = alloc_home[3:0];
    assign home_group_onehot = 32'd1 << home_group;
    assign groups_above_home = ({32{1'b1}} << home_group) << 1;
    assign local_at_or_above_home = {16{1'b1}} << home_local;

    // Summarize each group of 16 slots
    always @(*) begin
        for (summary_group = 0; summary_group < 32; summary_group = summary_group + 1)
            group_has_free[summary_group] = |slot_free[16 * summary_group +: 16];
    end

    // Pick the group from last cycle's summary, to keep the slot state off the group search. Only an
    // allocation can empty a group, so leaving out the group whose last free slot was just taken makes
    // the summary safe; a slot released in the last cycle waits one cycle more.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_had_free <= 32'd0;
            group_taken <= 32'd0;
        end else begin
            group_had_free <= group_has_free;
            group_taken <= (alloc_enable & taken_single) ? selected_group : 32'd0;
        end
    end

    assign group_free = group_had_free & ~group_taken;

    // Room for a cut's pieces whatever the next few allocations take: eight groups with a free slot. Only an
    // allocation takes a slot, one a cycle, and a store's pieces are placed within four of them.
    reg [5:0] free_groups;
    integer room_group;

    always @(*) begin
        free_groups = 6'd0;
        for (room_group = 0; room_group < 32; room_group = room_group + 1)
            free_groups = free_groups + {5'd0, group_free[room_group]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room <= 1'b0;
        end else begin
            room <= free_groups >= 6'd8;
        end
    end

    // Look at or above home inside the home group
    assign home_group_free = slot_free[16 * home_group +: 16];
    assign home_upper_free = home_group_free & local_at_or_above_home;
    assign home_upper_first = first_of_16(home_upper_free);
    assign home_upper_found = |home_upper_free;

    // Otherwise the first group above home, else the first group from slot 0
    assign groups_above_free = group_free & groups_above_home;
    assign first_group_above = first_of_32(groups_above_free);
    assign first_group_any = first_of_32(group_free);
    assign other_group = (|groups_above_free) ? first_group_above : first_group_any;
    assign selected_group = home_upper_found ? home_group_onehot : other_group;
    assign alloc_found = home_upper_found | (|group_free);

    // Free slots of that other group
    always @(*) begin
        other_free = 16'd0;
        for (chosen_group = 0; chosen_group < 32; chosen_group = chosen_group + 1)
            other_free = other_free | ({16{other_group[chosen_group]}} & slot_free[16 * chosen_group +: 16]);
    end

    // Number the chosen slot, and mark it through a decoder of that number; the group empties when that
    // slot was its only free one
    assign chosen_first = home_upper_found ? home_upper_first : first_of_16(other_free);
    assign taken_single = ~|((home_upper_found ? home_group_free : other_free) & ~chosen_first);
    assign alloc_slot = {index_of_32(selected_group), index_of_16(chosen_first)};
    assign alloc_onehot = (alloc_enable & alloc_found) ? (512'd1 << alloc_slot) : 512'd0;

    // Next slot state
    always @(*) begin
        for (scan_index = 0; scan_index < 8; scan_index = scan_index + 1) begin
            visited[64 * scan_index +: 64] = {64{scan_group[scan_index]}};
            scanned[64 * scan_index +: 64] = {64{scan_group[scan_index]}} & scan_expired;
        end
    end

    assign expire_now = slot_valid & scanned;
    assign release_now = slot_held & visited & (slot_mark ^ {512{~scan_round}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_held <= 512'd0;
            slot_mark <= 512'd0;
        end else if (field_clear) begin
            slot_held <= 512'd0;
            slot_mark <= 512'd0;
        end else begin
            slot_held <= (slot_held & ~release_now) | expire_now;
            slot_mark <= alloc_onehot | (expire_now & {512{scan_round}}) | (slot_mark & ~release_now & ~expire_now);
        end
    end

endmodule
