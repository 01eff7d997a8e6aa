// Live node list between tree levels
module tree_node_list #(
    parameter ENTRY_BITS = 8
) (
    input clk,
    input rst_n,
    input advance,
    input append_valid,
    input append_moved,
    input append_two,
    input [ENTRY_BITS-1:0] append_first,
    input [ENTRY_BITS-1:0] append_second,
    input cached_valid,
    input cached_moved,
    input cached_two,
    input [ENTRY_BITS-1:0] cached_first,
    input [ENTRY_BITS-1:0] cached_second,
    input consume,
    output [8*ENTRY_BITS-1:0] entries,
    output [3:0] count,
    output over,
    output [8*ENTRY_BITS-1:0] entries_next,
    output [3:0] count_next,
    output over_next,
    output [4:0] parents,
    output [ENTRY_BITS-1:0] read_entry,
    output pending,
    output more
);

    // List being built for the op above, and list of the op at this level
    reg [3:0] upper_count;
    reg upper_over;
    reg [3:0] current_count;
    reg current_over;
    reg [3:0] read_pointer;

    // An append whose op has not moved down goes to the upper list, otherwise to the current one. The
    // compare of a cached word appends behind the compare of a read word.
    wire upper_append = append_valid & ~append_moved;
    wire current_append = append_valid & append_moved;
    wire upper_cached = cached_valid & ~cached_moved;
    wire current_cached = cached_valid & cached_moved;
    wire [4:0] added = append_two ? 5'd2 : 5'd1;
    wire [4:0] cached_added = cached_two ? 5'd2 : 5'd1;

    // Keep eight entries and flag any more
    wire [4:0] upper_base = upper_append ? {1'b0, upper_count} + added : {1'b0, upper_count};
    wire [4:0] upper_sum = upper_cached ? upper_base + cached_added : upper_base;
    wire upper_full = upper_sum > 5'd8;
    wire [3:0] upper_count_next = upper_full ? 4'd8 : upper_sum[3:0];
    wire upper_over_next = upper_over | upper_full;
    wire [4:0] current_base = current_append ? {1'b0, current_count} + added : {1'b0, current_count};
    wire [4:0] current_sum = current_cached ? current_base + cached_added : current_base;
    wire current_full = current_sum > 5'd8;
    wire [3:0] current_count_next = current_full ? 4'd8 : current_sum[3:0];
    wire current_over_next = current_over | current_full;

    // The move hands the upper list, with this cycle's append, to the current one. An append for the
    // op that moves on at the same edge is dropped, because that op leaves without extra reads here.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_count <= 4'd0;
            upper_over <= 1'b0;
            current_count <= 4'd0;
            current_over <= 1'b0;
        end else if (advance) begin
            upper_count <= 4'd0;
            upper_over <= 1'b0;
            current_count <= upper_count_next;
            current_over <= upper_over_next;
        end else begin
            upper_count <= upper_count_next;
            upper_over <= upper_over_next;
            current_count <= current_count_next;
            current_over <= current_over_next;
        end
    end

    // Step through the current list, one extra read at a time
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 4'd0;
        end else if (advance) begin
            read_pointer <= 4'd0;
        end else if (consume) begin
            read_pointer <= read_pointer + 4'd1;
        end
    end

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_entry
            reg [ENTRY_BITS-1:0] upper_entry;
            reg [ENTRY_BITS-1:0] current_entry;
            reg [ENTRY_BITS-1:0] upper_entry_next;
            reg [ENTRY_BITS-1:0] current_entry_next;

            // Write the appends at the end of their list
            always @(*) begin
                if (upper_append & (upper_count == index)) begin
                    upper_entry_next = append_first;
                end else if (upper_append & append_two & (upper_count == index - 1)) begin
                    upper_entry_next = append_second;
                end else if (upper_cached & (upper_base == index)) begin
                    upper_entry_next = cached_first;
                end else if (upper_cached & cached_two & (upper_base == index - 1)) begin
                    upper_entry_next = cached_second;
                end else begin
                    upper_entry_next = upper_entry;
                end
            end

            always @(*) begin
                if (current_append & (current_count == index)) begin
                    current_entry_next = append_first;
                end else if (current_append & append_two & (current_count == index - 1)) begin
                    current_entry_next = append_second;
                end else if (current_cached & (current_base == index)) begin
                    current_entry_next = cached_first;
                end else if (current_cached & cached_two & (current_base == index - 1)) begin
                    current_entry_next = cached_second;
                end else begin
                    current_entry_next = current_entry;
                end
            end

            always @(posedge clk) begin
                upper_entry <= upper_entry_next;
                current_entry <= advance ? upper_entry_next : current_entry_next;
            end

            assign entries[index*ENTRY_BITS +: ENTRY_BITS] = current_entry;
            assign entries_next[index*ENTRY_BITS +: ENTRY_BITS] = current_entry_next;
        end
    endgenerate

    // Held list for the candidate stream, with and without this cycle's append, and the count with it for
    // the read check
    assign count = current_count;
    assign over = current_over;
    assign count_next = current_count_next;
    assign over_next = current_over_next;
    assign parents = {1'b0, current_count_next} + {4'd0, current_over_next};
    assign pending = read_pointer < current_count_next;
    assign more = read_pointer + 4'd1 < current_count_next;

    // Read an entry appended in this cycle straight from the append, since the last compare of the level
    // above may land in the first extra cycle
    wire read_append = current_append & (read_pointer == current_count);
    wire read_cached = current_cached & ({1'b0, read_pointer} == current_base);
    assign read_entry = read_append ? append_first
                      : read_cached ? cached_first
                      : entries[read_pointer[2:0]*ENTRY_BITS +: ENTRY_BITS];

endmodule
