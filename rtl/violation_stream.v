// Violation record queue
module violation_stream #(
    parameter DEPTH = 24,
    parameter RESERVE = 20
) (
    input clk,
    input rst_n,
    input violation_valid,
    output violation_ready,
    input [31:0] violation_data,
    output reg viol_valid,
    input viol_ready,
    output reg [31:0] viol_data,
    output space_low
);

    localparam POINTER = $clog2(DEPTH);
    localparam COUNT = $clog2(DEPTH + 1);
    localparam [POINTER-1:0] LAST = DEPTH - 1;
    localparam [COUNT-1:0] FULL = DEPTH;
    localparam [COUNT-1:0] SPARE = DEPTH - RESERVE;

    reg [31:0] entry [0:DEPTH-1];
    reg [POINTER-1:0] write_pointer;
    reg [POINTER-1:0] read_pointer;
    reg [COUNT-1:0] count;

    wire push;
    wire pop;
    wire head_free;
    reg [31:0] head_entry;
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

    // Entries
    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= violation_data;
        end
    end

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
        head_entry = 32'd0;
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (read_pointer == index[POINTER-1:0]) begin
                head_entry = entry[index];
            end
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            viol_data <= head_entry;
        end
    end

endmodule
