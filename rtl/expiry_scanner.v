// Right-edge tags and expiry scan
module expiry_scanner (
    input clk,
    input rst_n,
    input accepted,
    input [9:0] accepted_column,
    input finished,
    input scan_en,
    input waiting_valid,
    input [9:0] waiting_column,
    input tag_write,
    input [8:0] tag_slot,
    input [9:0] tag_value,
    output [7:0] scan_group,
    output reg scan_round,
    output [63:0] scan_expired
);

    wire [5119:0] tag;
    wire [319:0] flight_columns;
    reg [4:0] flight_write_pointer;
    reg [4:0] flight_read_pointer;
    reg [5:0] flight_count;
    reg [9:0] flight_head;
    reg [9:0] sweep_column;
    reg [7:0] scan_pointer;
    reg [9:0] scanned_tag [0:63];
    reg write_pending;
    reg [8:0] write_slot;
    reg [9:0] write_value;
    wire [63:0] scanned_written;
    integer position;
    integer group;
    integer entry;

    // Write the right-edge column of an allocated slot one cycle later, away from the allocation path
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_pending <= 1'b0;
        else
            write_pending <= tag_write;
    end

    always @(posedge clk) begin
        write_slot <= tag_slot;
        write_value <= tag_value;
    end

    // Clock each slot's tag only when it is written, instead of a load mux on each of the 5,120 flops
    genvar gate;
    generate
        for (gate = 0; gate < 512; gate = gate + 1) begin : g_tag
            wire tag_clock;
            reg [9:0] column;

            clock_gate u_gate (
                .clk(clk),
                .enable(write_pending & (write_slot == gate)),
                .test_enable(scan_en),
                .gated_clk(tag_clock)
            );

            always @(posedge tag_clock)
                column <= write_value;

            assign tag[10 * gate +: 10] = column;
        end
    endgenerate

    // Queue the x column of every shot in flight, oldest at the head, each entry clocked only when written
    genvar slot_entry;
    generate
        for (slot_entry = 0; slot_entry < 32; slot_entry = slot_entry + 1) begin : g_flight
            wire entry_clock;
            reg [9:0] column;

            clock_gate u_gate (
                .clk(clk),
                .enable(accepted & (flight_write_pointer == slot_entry)),
                .test_enable(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock)
                column <= accepted_column;

            assign flight_columns[10 * slot_entry +: 10] = column;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_write_pointer <= 5'd0;
            flight_read_pointer <= 5'd0;
            flight_count <= 6'd0;
        end else begin
            if (accepted)
                flight_write_pointer <= flight_write_pointer + 5'd1;
            if (finished)
                flight_read_pointer <= flight_read_pointer + 5'd1;
            flight_count <= flight_count + {5'd0, accepted} - {5'd0, finished};
        end
    end

    always @(*) begin
        flight_head = 10'd0;
        for (entry = 0; entry < 32; entry = entry + 1)
            if (flight_read_pointer == entry)
                flight_head = flight_columns[10 * entry +: 10];
    end

    // Follow the oldest shot in flight, else the shot at the input
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sweep_column <= 10'd0;
        else if (flight_count != 6'd0)
            sweep_column <= flight_head;
        else if (accepted)
            sweep_column <= accepted_column;
        else if (waiting_valid)
            sweep_column <= waiting_column;
    end

    // Scan 64 slots a cycle, so that each slot is looked at every eight cycles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_pointer <= 8'd1;
            scan_round <= 1'b0;
        end else begin
            scan_pointer <= {scan_pointer[6:0], scan_pointer[7]};
            if (scan_pointer[7])
                scan_round <= ~scan_round;
        end
    end

    always @(*) begin
        for (position = 0; position < 64; position = position + 1) begin
            scanned_tag[position] = 10'd0;
            for (group = 0; group < 8; group = group + 1)
                scanned_tag[position] = scanned_tag[position]
                                      | ({10{scan_pointer[group]}} & tag[10 * (64 * group + position) +: 10]);
        end
    end

    // A slot whose tag is still on its way is valid since the last cycle and cannot have expired
    assign scanned_written = (write_pending & scan_pointer[write_slot[8:6]]) ? (64'd1 << write_slot[5:0]) : 64'd0;

    genvar lane;
    generate
        for (lane = 0; lane < 64; lane = lane + 1) begin : g_compare
            assign scan_expired[lane] = (scanned_tag[lane] < sweep_column) & ~scanned_written[lane];
        end
    endgenerate

    assign scan_group = scan_pointer;

endmodule
