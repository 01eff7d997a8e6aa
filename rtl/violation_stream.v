// Violation record queue
module violation_stream #(
    parameter DEPTH = 24,
    parameter RESERVE = 20
) (
    input clk,
    input rst_n,
    input scan_en,
    input violation_valid,
    output violation_ready,
    input [31:0] violation_data,
    output reg viol_valid,
    input viol_ready,
    output [31:0] viol_data,
    output space_low
);

    localparam POINTER = $clog2(DEPTH);
    localparam COUNT = $clog2(DEPTH + 1);
    localparam [POINTER-1:0] LAST = DEPTH - 1;
    localparam [COUNT-1:0] FULL = DEPTH;
    localparam [COUNT-1:0] SPARE = DEPTH - RESERVE;

    // Bit 31 of a record is always 0, so it is not stored
    localparam WIDTH = 31;

    wire [DEPTH*WIDTH-1:0] entries;
    reg [WIDTH-1:0] head_data;
    reg [POINTER-1:0] write_pointer;
    reg [POINTER-1:0] read_pointer;
    reg [COUNT-1:0] count;

    wire push;
    wire pop;
    wire head_free;
    reg [WIDTH-1:0] head_entry;
    integer index;

    // Flow through the queue into the output register
    assign violation_ready = count != FULL;
    assign push = violation_valid & violation_ready;
    assign head_free = ~viol_valid | viol_ready;
    assign pop = head_free & (count != {COUNT{1'b0}});

    // Keep room for one record of every shot in flight
    assign space_low = count > SPARE;

    // Pointers and count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER{1'b0}};
            read_pointer <= {POINTER{1'b0}};
            count <= {COUNT{1'b0}};
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST) ? {POINTER{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST) ? {POINTER{1'b0}} : read_pointer + 1'b1;
            end
            if (push & ~pop) begin
                count <= count + 1'b1;
            end else if (pop & ~push) begin
                count <= count - 1'b1;
            end
        end
    end

    // Entries, each clocked only when it is written
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entry
            wire entry_clock;
            reg [WIDTH-1:0] data;

            clock_gate u_gate (
                .clk(clk),
                .enable(push & (write_pointer == slot)),
                .test_enable(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= violation_data[WIDTH-1:0];
            end

            assign entries[WIDTH * slot +: WIDTH] = data;
        end
    endgenerate

    // Output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            viol_valid <= 1'b0;
        end else if (head_free) begin
            viol_valid <= count != {COUNT{1'b0}};
        end
    end

    // Select the head entry by compare, so that no pointer value reads outside the array
    always @(*) begin
        head_entry = {WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (read_pointer == index[POINTER-1:0]) begin
                head_entry = entries[WIDTH * index +: WIDTH];
            end
        end
    end

    // Clock the output record only when it loads
    wire head_clock;

    clock_gate u_head_gate (
        .clk(clk),
        .enable(pop),
        .test_enable(scan_en),
        .gated_clk(head_clock)
    );

    always @(posedge head_clock) begin
        head_data <= head_entry;
    end

    assign viol_data = {1'b0, head_data};

endmodule
