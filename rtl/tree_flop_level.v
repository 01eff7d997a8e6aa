// Interval tree level held in flops
module tree_flop_level #(
    parameter LEVEL = 0,
    parameter NODES = 1 << LEVEL,
    parameter PARENTS = (LEVEL == 0) ? 1 : NODES / 2
) (
    input clk,
    input rst_n,
    input test_mode,
    input field_clear,
    input commit,
    input insert,
    input [NODES-1:0] path_select,
    input [19:0] x,
    input [19:0] y,
    input [19:0] x_far,
    input [19:0] y_far,
    input [PARENTS-1:0] parent_live,
    input [NODES-1:0] keep_occupied,
    output [NODES-1:0] live
);

    // Exact node bounds, far x in 59:40, low y in 39:20 and far y in 19:0
    wire [60*NODES-1:0] selected_bounds;
    wire [NODES-1:0] occupied;

    // Read the path node through its one-hot select
    reg [59:0] path_bounds;
    integer select_index;

    always @(*) begin
        path_bounds = 60'd0;
        for (select_index = 0; select_index < NODES; select_index = select_index + 1) begin
            path_bounds = path_bounds | selected_bounds[select_index*60 +: 60];
        end
    end

    wire path_occupied = |(occupied & path_select);

    // Widen it to take in the piece, or start it fresh when empty
    wire keep_x_far = path_occupied & (path_bounds[59:40] > x_far);
    wire keep_y = path_occupied & (path_bounds[39:20] < y);
    wire keep_y_far = path_occupied & (path_bounds[19:0] > y_far);
    wire [59:0] path_update = {
        keep_x_far ? path_bounds[59:40] : x_far,
        keep_y ? path_bounds[39:20] : y,
        keep_y_far ? path_bounds[19:0] : y_far
    };
    wire path_write = commit & insert;

    genvar node;
    generate
        for (node = 0; node < NODES; node = node + 1) begin : g_node
            wire write_node = path_write & path_select[node];
            wire node_clk;
            reg [59:0] node_bounds;
            reg node_occupied;

            // Clock the bank only when the piece lands in this node
            clock_gate u_gate (
                .clk(clk),
                .enable(write_node),
                .test_enable(test_mode),
                .gated_clk(node_clk)
            );

            always @(posedge node_clk) begin
                node_bounds <= path_update;
            end

            // Set by an insertion, cleared once every slot below is free
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    node_occupied <= 1'b0;
                end else if (field_clear) begin
                    node_occupied <= 1'b0;
                end else begin
                    node_occupied <= write_node | (node_occupied & keep_occupied[node]);
                end
            end

            assign selected_bounds[node*60 +: 60] = {60{path_select[node]}} & node_bounds;
            assign occupied[node] = node_occupied;

            // Live when occupied, under a live parent and overlapping the shot
            assign live[node] = parent_live[node / 2] & node_occupied
                & (node_bounds[59:40] >= x) & (node_bounds[39:20] <= y_far) & (node_bounds[19:0] >= y);
        end
    endgenerate

endmodule
