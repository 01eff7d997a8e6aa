// Overlap lane
module overlap_lane (
    input clk,
    input scan_en,
    input enable,
    input [19:0] shot_x,
    input [19:0] shot_y,
    input [19:0] shot_x_far,
    input [19:0] shot_y_far,
    input [11:0] shot_width,
    input [11:0] shot_height,
    input [7:0] shot_dose,
    input [63:0] neighbor_geometry,
    input [7:0] neighbor_dose,
    output reg [23:0] area,
    output reg [8:0] dose_sum,
    output reg overlaps
);

    wire [19:0] neighbor_x = neighbor_geometry[63:44];
    wire [19:0] neighbor_y = neighbor_geometry[43:24];
    wire [11:0] neighbor_width = neighbor_geometry[23:12];
    wire [11:0] neighbor_height = neighbor_geometry[11:0];

    // far-edge order from the sums, so the compares need not wait for the far edges
    wire x_high_from_shot = ({1'b0, neighbor_x} + {9'd0, neighbor_width}) > {1'b0, shot_x_far};
    wire y_high_from_shot = ({1'b0, neighbor_y} + {9'd0, neighbor_height}) > {1'b0, shot_y_far};
    wire x_reaches_shot = ({1'b0, neighbor_x} + {9'd0, neighbor_width}) > {1'b0, shot_x};
    wire y_reaches_shot = ({1'b0, neighbor_y} + {9'd0, neighbor_height}) > {1'b0, shot_y};

    // near edges of the overlap
    wire x_low_from_shot = shot_x >= neighbor_x;
    wire y_low_from_shot = shot_y >= neighbor_y;

    // positive area in both directions
    wire x_overlaps = (neighbor_x <= shot_x_far) & x_reaches_shot & (shot_width != 12'd0) & (neighbor_width != 12'd0);
    wire y_overlaps = (neighbor_y <= shot_y_far) & y_reaches_shot & (shot_height != 12'd0) & (neighbor_height != 12'd0);

    // Width and height are chosen among four candidates computed in parallel. Each candidate is exact in
    // 12 bits whenever it is the chosen one and the boxes overlap.
    wire [11:0] width_shot_neighbor = shot_x_far[11:0] - neighbor_x[11:0] + 12'd1;
    wire [11:0] width_neighbor_shot = neighbor_x[11:0] + neighbor_width - shot_x[11:0];
    wire [11:0] height_shot_neighbor = shot_y_far[11:0] - neighbor_y[11:0] + 12'd1;
    wire [11:0] height_neighbor_shot = neighbor_y[11:0] + neighbor_height - shot_y[11:0];

    reg [11:0] width;
    reg [11:0] height;

    always @(*) begin
        case ({x_high_from_shot, x_low_from_shot})
            2'b11: width = shot_width;
            2'b10: width = width_shot_neighbor;
            2'b01: width = width_neighbor_shot;
            default: width = neighbor_width;
        endcase
        case ({y_high_from_shot, y_low_from_shot})
            2'b11: height = shot_height;
            2'b10: height = height_shot_neighbor;
            2'b01: height = height_neighbor_shot;
            default: height = neighbor_height;
        endcase
    end

    // Clock both stages only when enabled
    wire stage_clock;

    clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(stage_clock)
    );

    // stage 1: sizes and dose
    reg [11:0] box_width;
    reg [11:0] box_height;
    reg [8:0] box_dose_sum;
    reg box_overlaps;

    always @(posedge stage_clock) begin
        box_width <= width;
        box_height <= height;
        box_dose_sum <= {1'b0, shot_dose} + {1'b0, neighbor_dose};
        box_overlaps <= x_overlaps & y_overlaps;
    end

    // Stage 2: area. The outputs hold the pair that was presented two enabled edges earlier.
    always @(posedge stage_clock) begin
        area <= box_width * box_height;
        dose_sum <= box_dose_sum;
        overlaps <= box_overlaps;
    end

endmodule
