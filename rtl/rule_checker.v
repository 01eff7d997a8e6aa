// Shot rule checker
module rule_checker (
    input clk,
    input rst_n,
    input shot_valid,
    output shot_ready,
    input [79:0] shot_data,
    input [11:0] shot_seq,
    input [5:0] shot_stamp,
    input [11:0] limit_min_width,
    input [11:0] limit_min_height,
    input [11:0] limit_max_width,
    input [11:0] limit_max_height,
    input scan_en,
    output reg rule_valid,
    input rule_ready,
    output reg [79:0] rule_data,
    output reg [11:0] rule_seq,
    output reg [5:0] rule_stamp,
    output reg [19:0] rule_x_far,
    output reg [19:0] rule_y_far,
    output reg rule_undersize,
    output reg rule_oversize,
    output reg rule_malformed,
    output reg rule_split_columns,
    output reg rule_split_rows
);

    wire [19:0] x = shot_data[79:60];
    wire [19:0] y = shot_data[59:40];
    wire [11:0] width = shot_data[39:28];
    wire [11:0] height = shot_data[27:16];
    wire [2:0] shape = shot_data[15:13];

    wire [20:0] x_end;
    wire [20:0] y_end;
    wire rectangle;
    wire triangle;
    wire past_field;
    wire wide;
    wire tall;
    wire undersize;
    wire oversize;
    wire malformed;
    wire take;

    // Far edges, exclusive and inclusive
    // A zero size at coordinate 0 would put the inclusive edge at -1, which wraps to the top of the field and
    // stretches the shot's search box over every live node. It is kept at 0 instead.
    assign x_end = {1'b0, x} + {9'd0, width};
    assign y_end = {1'b0, y} + {9'd0, height};

    // Shape classes
    assign rectangle = shape == 3'd0;
    assign triangle = (shape != 3'd0) & (shape <= 3'd4);

    // An exclusive edge beyond 2^20 leaves the field
    assign past_field = (x_end[20] & (x_end[19:0] != 20'd0)) | (y_end[20] & (y_end[19:0] != 20'd0));

    // Size rules; a malformed shot is reported as malformed alone
    assign wide = width > limit_max_width;
    assign tall = height > limit_max_height;
    assign undersize = (width < limit_min_width) | (height < limit_min_height) | (width == 12'd0) | (height == 12'd0);
    assign oversize = triangle & (wide | tall);
    assign malformed = (shape > 3'd4) | (triangle & (width != height)) | past_field;

    // Stage register
    assign shot_ready = ~rule_valid | rule_ready;
    assign take = shot_valid & shot_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rule_valid <= 1'b0;
        end else if (shot_ready) begin
            rule_valid <= shot_valid;
        end
    end

    // Clock the stage's data only when it takes a shot
    wire take_clock;

    clock_gate u_take_gate (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(take_clock)
    );

    always @(posedge take_clock) begin
        rule_data <= shot_data;
        rule_seq <= shot_seq;
        rule_stamp <= shot_stamp;
        rule_x_far <= x_end[19:0] - {19'd0, x_end != 21'd0};
        rule_y_far <= y_end[19:0] - {19'd0, y_end != 21'd0};
        rule_undersize <= undersize & ~malformed;
        rule_oversize <= oversize & ~malformed;
        rule_malformed <= malformed;
        rule_split_columns <= rectangle & wide & ~malformed;
        rule_split_rows <= rectangle & tall & ~malformed;
    end

endmodule
