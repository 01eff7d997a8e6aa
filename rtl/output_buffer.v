// Output record buffer
module output_buffer #(
    parameter RESERVE = 64
) (
    input clk,
    input rst_n,
    input scan_en,
    input first_valid,
    output first_ready,
    input [79:0] first_data,
    input deferred_valid,
    output deferred_ready,
    input [79:0] deferred_data,
    output reg out_valid,
    input out_ready,
    output reg [79:0] out_data,
    output queue_busy,
    output space_low
);

    // Each queue takes half of the SRAM pair
    localparam [7:0] QUEUE_WORDS = 8'd128;
    localparam [7:0] QUEUE_SPARE = QUEUE_WORDS - RESERVE;
    localparam [2:0] OFFER_RUN_LIMIT = 3'd4;

    // Output register and skid register
    reg skid_valid;
    reg [79:0] skid_data;

    // First records: input register, prefetch pair, SRAM queue
    reg first_hold_valid;
    reg [79:0] first_hold_data;
    wire [159:0] prefetch_data;
    reg prefetch_head;
    reg [1:0] prefetch_count;
    reg [6:0] first_write_pointer;
    reg [6:0] first_read_pointer;
    reg [7:0] first_queue_count;

    // Deferred records: input register, four flop entries, SRAM queue
    reg deferred_hold_valid;
    reg [79:0] deferred_hold_data;
    reg [7:0] deferred_hold_tag;
    reg deferred_hold_released;
    wire [319:0] deferred_entry_data;
    wire [31:0] deferred_entry_tag;
    reg [3:0] deferred_entry_released;
    reg [1:0] deferred_head;
    reg [1:0] deferred_tail;
    reg [2:0] deferred_count;
    reg [6:0] deferred_write_pointer;
    reg [6:0] deferred_read_pointer;
    reg [7:0] deferred_queue_count;

    // First records taken in and sent on, for the release of deferred records
    reg [7:0] firsts_taken;
    reg [7:0] firsts_sent;

    // SRAM port and read pipeline
    reg last_read;
    reg last_write_deferred;
    reg read_issued;
    reg read_issued_deferred;
    reg capture_valid;
    reg capture_deferred;
    reg [79:0] capture_data;
    wire [63:0] main_read_data;
    wire [15:0] side_read_data;

    integer index;

    // Reads of each queue still on their way
    wire first_read_pending_issued = read_issued & ~read_issued_deferred;
    wire first_read_pending_captured = capture_valid & ~capture_deferred;
    wire deferred_read_pending_issued = read_issued & read_issued_deferred;
    wire deferred_read_pending_captured = capture_valid & capture_deferred;
    wire [1:0] first_reads_pending = {1'b0, first_read_pending_issued} + {1'b0, first_read_pending_captured};
    wire [1:0] deferred_reads_pending = {1'b0, deferred_read_pending_issued} + {1'b0, deferred_read_pending_captured};
    wire first_landing = first_read_pending_captured;
    wire deferred_landing = deferred_read_pending_captured;

    // Pick the record to send: queued firsts, then the new first, then a released deferred record
    wire internal_ready = ~skid_valid;
    wire prefetch_empty = prefetch_count == 2'd0;
    wire first_queue_empty = (first_queue_count == 8'd0) & (first_reads_pending == 2'd0);
    wire first_hold_head = first_hold_valid & prefetch_empty & first_queue_empty;
    wire first_path_empty = ~first_hold_valid & prefetch_empty & first_queue_empty;
    wire send_prefetch = internal_ready & ~prefetch_empty;
    wire send_hold = internal_ready & first_hold_head;
    wire send_bypass = internal_ready & first_path_empty & first_valid;
    wire send_first = send_prefetch | send_hold | send_bypass;
    wire deferred_head_released = (deferred_count != 3'd0) & deferred_entry_released[deferred_head];
    wire send_deferred = internal_ready & ~send_first & deferred_head_released;
    wire send_valid = send_first | send_deferred;
    reg [79:0] send_data;

    always @(*) begin
        if (send_prefetch) begin
            send_data = prefetch_data[80 * prefetch_head +: 80];
        end else if (send_hold) begin
            send_data = first_hold_data;
        end else if (send_bypass) begin
            send_data = first_data;
        end else begin
            send_data = deferred_entry_data[80 * deferred_head +: 80];
        end
    end

    // Move the held first record on: out, into the prefetch pair, or into the queue
    wire prefetch_room = (prefetch_count != 2'd2) | send_prefetch;
    wire hold_to_prefetch = first_hold_valid & ~send_hold & first_queue_empty & prefetch_room;
    wire first_write_request = first_hold_valid & ~send_hold & ~hold_to_prefetch & (first_queue_count != QUEUE_WORDS);

    // Move the held deferred record on: into the flops, or into the queue once released
    wire deferred_queue_empty = (deferred_queue_count == 8'd0) & (deferred_reads_pending == 2'd0);
    wire hold_to_entries = deferred_hold_valid & deferred_queue_empty & (deferred_count != 3'd4);
    wire deferred_write_request = deferred_hold_valid & ~hold_to_entries & deferred_hold_released & (deferred_queue_count != QUEUE_WORDS);

    // Refill the prefetch pair and the deferred flops, counting reads on their way
    wire [2:0] prefetch_after_send = {1'b0, prefetch_count} - {2'b00, send_prefetch};
    wire first_read_request = (first_queue_count != 8'd0) & ((prefetch_after_send + {1'b0, first_reads_pending}) <= 3'd1);
    wire deferred_read_request = (deferred_queue_count != 8'd0) & (({1'b0, deferred_count} + {2'b00, deferred_reads_pending}) <= 4'd3);

    // Alternate writes and first reads while both wait, and the two writers likewise. Deferred reads take
    // only cycles that no write needs, so that a run of split shots hands its pieces over one a cycle.
    wire write_request = first_write_request | deferred_write_request;
    wire read_request = first_read_request | deferred_read_request;
    wire do_write = write_request & (~first_read_request | last_read);
    wire do_read = read_request & ~do_write;
    wire write_first = do_write & first_write_request & (~deferred_write_request | last_write_deferred);
    wire write_deferred = do_write & ~write_first;
    wire read_first = do_read & first_read_request;
    wire read_deferred = do_read & ~first_read_request;

    // Handshakes toward the re-fracture unit
    wire first_hold_leaves = send_hold | hold_to_prefetch | write_first;
    wire deferred_hold_leaves = hold_to_entries | write_deferred;
    assign first_ready = ~first_hold_valid | first_hold_leaves;
    assign deferred_ready = ~deferred_hold_valid | deferred_hold_leaves;
    wire first_take = first_valid & first_ready;
    wire deferred_take = deferred_valid & deferred_ready;

    // A deferred record waits until every first record taken before it has been sent
    wire [7:0] firsts_taken_next = firsts_taken + {7'd0, first_take};
    wire [7:0] firsts_sent_next = firsts_sent + {7'd0, send_first};
    wire deferred_hold_released_next = deferred_hold_released | (firsts_sent_next == deferred_hold_tag);

    // Hold input flow control
    assign queue_busy = ~first_path_empty;
    assign space_low = (deferred_queue_count > QUEUE_SPARE) | (offer_run == OFFER_RUN_LIMIT);

    // Count the cycles in a row in which deferred records are offered
    reg [2:0] offer_run;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_run <= 3'd0;
        end else if (!deferred_valid) begin
            offer_run <= 3'd0;
        end else if (offer_run != OFFER_RUN_LIMIT) begin
            offer_run <= offer_run + 3'd1;
        end
    end

    // SRAM port
    wire ram_enable = do_read | do_write;
    reg [7:0] ram_address;
    wire [79:0] ram_write_data = write_first ? first_hold_data : deferred_hold_data;

    always @(*) begin
        if (write_first) begin
            ram_address = {1'b0, first_write_pointer};
        end else if (write_deferred) begin
            ram_address = {1'b1, deferred_write_pointer};
        end else if (read_first) begin
            ram_address = {1'b0, first_read_pointer};
        end else begin
            ram_address = {1'b1, deferred_read_pointer};
        end
    end

    sram_single_port #(
        .WORDS(256),
        .WIDTH(64)
    ) u_main_ram (
        .clk(clk),
        .hold(scan_en),
        .enable(ram_enable),
        .write(do_write),
        .address(ram_address),
        .write_data(ram_write_data[79:16]),
        .read_data(main_read_data)
    );

    sram_single_port #(
        .WORDS(256),
        .WIDTH(16)
    ) u_side_ram (
        .clk(clk),
        .hold(scan_en),
        .enable(ram_enable),
        .write(do_write),
        .address(ram_address),
        .write_data(ram_write_data[15:0]),
        .read_data(side_read_data)
    );

    // Capture read data at the macro pins
    always @(posedge clk) begin
        capture_data <= {main_read_data, side_read_data};
    end

    // Port order and read pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_read <= 1'b0;
            last_write_deferred <= 1'b0;
            read_issued <= 1'b0;
            read_issued_deferred <= 1'b0;
            capture_valid <= 1'b0;
            capture_deferred <= 1'b0;
        end else begin
            if (ram_enable) begin
                last_read <= do_read;
            end
            if (do_write) begin
                last_write_deferred <= write_deferred;
            end
            read_issued <= do_read;
            read_issued_deferred <= read_deferred;
            capture_valid <= read_issued;
            capture_deferred <= read_issued_deferred;
        end
    end

    // Queue pointers and counts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_write_pointer <= 7'd0;
            first_read_pointer <= 7'd0;
            first_queue_count <= 8'd0;
            deferred_write_pointer <= 7'd0;
            deferred_read_pointer <= 7'd0;
            deferred_queue_count <= 8'd0;
        end else begin
            if (write_first) begin
                first_write_pointer <= first_write_pointer + 7'd1;
                first_queue_count <= first_queue_count + 8'd1;
            end
            if (read_first) begin
                first_read_pointer <= first_read_pointer + 7'd1;
                first_queue_count <= first_queue_count - 8'd1;
            end
            if (write_deferred) begin
                deferred_write_pointer <= deferred_write_pointer + 7'd1;
                deferred_queue_count <= deferred_queue_count + 8'd1;
            end
            if (read_deferred) begin
                deferred_read_pointer <= deferred_read_pointer + 7'd1;
                deferred_queue_count <= deferred_queue_count - 8'd1;
            end
        end
    end

    // Release counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            firsts_taken <= 8'd0;
            firsts_sent <= 8'd0;
        end else begin
            firsts_taken <= firsts_taken_next;
            firsts_sent <= firsts_sent_next;
        end
    end

    // Held first record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_hold_valid <= 1'b0;
        end else if (first_take & ~send_bypass) begin
            first_hold_valid <= 1'b1;
        end else if (first_hold_leaves) begin
            first_hold_valid <= 1'b0;
        end
    end

    // The data registers below load rarely, so each is clocked only when it loads instead of taking a load
    // mux on every flop
    wire first_hold_clock;

    clock_gate u_first_hold_gate (
        .clk(clk),
        .enable(first_take & ~send_bypass),
        .test_enable(scan_en),
        .gated_clk(first_hold_clock)
    );

    always @(posedge first_hold_clock) begin
        first_hold_data <= first_data;
    end

    // Prefetch pair
    wire prefetch_write = hold_to_prefetch | first_landing;
    wire prefetch_tail = prefetch_head ^ prefetch_count[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_head <= 1'b0;
            prefetch_count <= 2'd0;
        end else begin
            if (send_prefetch) begin
                prefetch_head <= ~prefetch_head;
            end
            if (prefetch_write & ~send_prefetch) begin
                prefetch_count <= prefetch_count + 2'd1;
            end else if (send_prefetch & ~prefetch_write) begin
                prefetch_count <= prefetch_count - 2'd1;
            end
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : prefetch_slots
            wire slot_clock;
            reg [79:0] data;

            clock_gate u_gate (
                .clk(clk),
                .enable(prefetch_write & (prefetch_tail == slot)),
                .test_enable(scan_en),
                .gated_clk(slot_clock)
            );

            always @(posedge slot_clock) begin
                data <= hold_to_prefetch ? first_hold_data : capture_data;
            end

            assign prefetch_data[80 * slot +: 80] = data;
        end
    endgenerate

    // Held deferred record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred_hold_valid <= 1'b0;
            deferred_hold_released <= 1'b0;
        end else begin
            if (deferred_take) begin
                deferred_hold_valid <= 1'b1;
                deferred_hold_released <= firsts_sent_next == firsts_taken_next;
            end else begin
                if (deferred_hold_leaves) begin
                    deferred_hold_valid <= 1'b0;
                end
                deferred_hold_released <= deferred_hold_released_next;
            end
        end
    end

    wire deferred_hold_clock;

    clock_gate u_deferred_hold_gate (
        .clk(clk),
        .enable(deferred_take),
        .test_enable(scan_en),
        .gated_clk(deferred_hold_clock)
    );

    always @(posedge deferred_hold_clock) begin
        deferred_hold_data <= deferred_data;
        deferred_hold_tag <= firsts_taken_next;
    end

    // Deferred flop entries
    wire entries_write = hold_to_entries | deferred_landing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred_head <= 2'd0;
            deferred_tail <= 2'd0;
            deferred_count <= 3'd0;
            deferred_entry_released <= 4'd0;
        end else begin
            if (send_deferred) begin
                deferred_head <= deferred_head + 2'd1;
            end
            if (entries_write) begin
                deferred_tail <= deferred_tail + 2'd1;
            end
            if (entries_write & ~send_deferred) begin
                deferred_count <= deferred_count + 3'd1;
            end else if (send_deferred & ~entries_write) begin
                deferred_count <= deferred_count - 3'd1;
            end
            for (index = 0; index < 4; index = index + 1) begin
                if (entries_write && (deferred_tail == index[1:0])) begin
                    deferred_entry_released[index] <= deferred_landing | deferred_hold_released_next;
                end else if (firsts_sent_next == deferred_entry_tag[8 * index +: 8]) begin
                    deferred_entry_released[index] <= 1'b1;
                end
            end
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : deferred_entries
            wire entry_clock;
            reg [79:0] data;
            reg [7:0] tag;

            clock_gate u_gate (
                .clk(clk),
                .enable(entries_write & (deferred_tail == entry)),
                .test_enable(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= deferred_landing ? capture_data : deferred_hold_data;
                tag <= deferred_hold_tag;
            end

            assign deferred_entry_data[80 * entry +: 80] = data;
            assign deferred_entry_tag[8 * entry +: 8] = tag;
        end
    endgenerate

    // Output register with a skid register behind it, so that out_ready only steers these two
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            if (out_ready) begin
                skid_valid <= 1'b0;
            end
        end else if (~out_valid | out_ready) begin
            out_valid <= send_valid;
        end else if (send_valid) begin
            skid_valid <= 1'b1;
        end
    end

    // Clock the output record only when it loads
    wire out_load_skid = skid_valid & out_ready;
    wire out_load_send = ~skid_valid & (~out_valid | out_ready) & send_valid;
    wire out_clock;

    clock_gate u_out_gate (
        .clk(clk),
        .enable(out_load_skid | out_load_send),
        .test_enable(scan_en),
        .gated_clk(out_clock)
    );

    always @(posedge out_clock) begin
        out_data <= skid_valid ? skid_data : send_data;
    end

    wire skid_clock;

    clock_gate u_skid_gate (
        .clk(clk),
        .enable(~skid_valid & out_valid & ~out_ready & send_valid),
        .test_enable(scan_en),
        .gated_clk(skid_clock)
    );

    always @(posedge skid_clock) begin
        skid_data <= send_data;
    end

endmodule
