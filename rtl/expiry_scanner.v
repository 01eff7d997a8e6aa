// Right-edge tags and expiry scan
module expiry_scanner (
    input clk,
    input rst_n,
    input field_clear,
    input accepted,
    input [9:0] accepted_column,
    input finished,
    input scan_en,
    input waiting_valid,
    input [9:0] waiting_column,
    input tag_write,
    input [8:0] tag_slot,
    input [9:0] tag_value,
    output [15:0] scan_group,
    output [31:0] scan_expired,
    output epoch_end,
    output epoch_parity
);

    wire [5119:0] tag;
    reg [9:0] flight_column [0:31];
    reg [4:0] flight_write_pointer;
    reg [4:0] flight_read_pointer;
    reg [5:0] flight_count;
    reg [9:0] sweep_column;
    reg [15:0] scan_pointer;
    reg [5:0] epoch_remaining;
    reg epoch_phase;
    reg [9:0] scanned_tag [0:31];
    reg write_pending;
    reg [8:0] write_slot;
    reg [9:0] write_value;
    wire [31:0] scanned_written;
    wire [5:0] flight_left;
    integer position;
    integer group;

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

    // Queue the x column of every shot in flight, oldest at the head
    always @(posedge clk) begin
        if (accepted)
            flight_column[flight_write_pointer] <= accepted_column;
    end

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

    // Follow the oldest shot in flight, else the shot at the input
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sweep_column <= 10'd0;
        else if (flight_count != 6'd0)
            sweep_column <= flight_column[flight_read_pointer];
        else if (accepted)
            sweep_column <= accepted_column;
        else if (waiting_valid)
            sweep_column <= waiting_column;
    end

    // Scan 32 slots a cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scan_pointer <= 16'd1;
        else
            scan_pointer <= {scan_pointer[14:0], scan_pointer[15]};
    end

    always @(*) begin
        for (position = 0; position < 32; position = position + 1) begin
            scanned_tag[position] = 10'd0;
            for (group = 0; group < 16; group = group + 1)
                scanned_tag[position] = scanned_tag[position]
                                      | ({10{scan_pointer[group]}} & tag[10 * (32 * group + position) +: 10]);
        end
    end

    // A slot whose tag is still on its way is valid since the last cycle and cannot have expired
    assign scanned_written = (write_pending & scan_pointer[write_slot[8:5]]) ? (32'd1 << write_slot[4:0]) : 32'd0;

    genvar lane;
    generate
        for (lane = 0; lane < 32; lane = lane + 1) begin : g_compare
            assign scan_expired[lane] = (scanned_tag[lane] < sweep_column) & ~scanned_written[lane];
        end
    endgenerate

    assign scan_group = scan_pointer;

    // End an epoch once every shot that was in flight at its start has finished
    assign flight_left = flight_count - {5'd0, finished};
    assign epoch_end = epoch_remaining == 6'd0;
    assign epoch_parity = epoch_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_remaining <= 6'd0;
            epoch_phase <= 1'b0;
        end else if (field_clear) begin
            epoch_remaining <= 6'd0;
        end else if (epoch_end) begin
            epoch_remaining <= flight_left;
            epoch_phase <= ~epoch_phase;
        end else begin
            epoch_remaining <= epoch_remaining - {5'd0, finished};
        end
    end

endmodule
