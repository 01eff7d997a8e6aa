// Cut pieces of a shot
module cut_planner (
    input [19:0] shot_x,
    input [19:0] shot_y,
    input [11:0] shot_width,
    input [11:0] shot_x_far_low,
    input [11:0] shot_y_far_low,
    input [11:0] cut_x0_low,
    input [19:0] cut_y0,
    input [19:0] cut_x1,
    input [19:0] cut_y1,
    input [11:0] min_width,
    input [11:0] min_height,
    output feasible,
    output [1:0] count,
    output [63:0] piece0,
    output [63:0] piece1,
    output [63:0] piece2
);

    // The cut box lies inside the shot, so every size below fits in 12 bits and only the low bits of
    // the edges take part.
    wire [11:0] bottom_height = cut_y0[11:0] - shot_y[11:0];
    wire [11:0] top_height = shot_y_far_low - cut_y1[11:0];
    wire [11:0] left_width = cut_x0_low - shot_x[11:0];
    wire [11:0] right_width = shot_x_far_low - cut_x1[11:0];
    wire [11:0] middle_height = cut_y1[11:0] - cut_y0[11:0] + 12'd1;

    // pieces in output order
    wire [63:0] bottom = {shot_x, shot_y, shot_width, bottom_height};
    wire [63:0] top = {shot_x, cut_y1 + 20'd1, shot_width, top_height};
    wire [63:0] left = {shot_x, cut_y0, left_width, middle_height};
    wire [63:0] right = {cut_x1 + 20'd1, cut_y0, right_width, middle_height};

    wire has_bottom = bottom_height != 12'd0;
    wire has_top = top_height != 12'd0;
    wire has_left = left_width != 12'd0;
    wire has_right = right_width != 12'd0;

    // size limits of the pieces that exist
    wire wide_enough = shot_width >= min_width;
    wire bottom_fits = ~has_bottom | (wide_enough & (bottom_height >= min_height));
    wire top_fits = ~has_top | (wide_enough & (top_height >= min_height));
    wire middle_high_enough = middle_height >= min_height;
    wire left_fits = ~has_left | ((left_width >= min_width) & middle_high_enough);
    wire right_fits = ~has_right | ((right_width >= min_width) & middle_high_enough);

    // one to three pieces
    wire [2:0] total = {2'd0, has_bottom} + {2'd0, has_top} + {2'd0, has_left} + {2'd0, has_right};
    assign feasible = (total != 3'd0) & (total != 3'd4) & bottom_fits & top_fits & left_fits & right_fits;
    assign count = total[1:0];

    // pack the pieces that exist
    assign piece0 = has_bottom ? bottom : has_top ? top : has_left ? left : right;
    assign piece1 = (has_bottom & has_top) ? top : ((has_bottom ^ has_top) & has_left) ? left : right;
    assign piece2 = (has_bottom & has_top & has_left) ? left : right;

endmodule
