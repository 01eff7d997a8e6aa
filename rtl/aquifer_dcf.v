// Aquifer-DCF shot-dose checker and fixer
module aquifer_dcf #(
    parameter LANES = 3
) (
    input clk,
    input rst_n,
    input pclk,
    input presetn,
    input in_valid,
    output in_ready,
    input [79:0] in_data,
    output out_valid,
    input out_ready,
    output [79:0] out_data,
    output viol_valid,
    input viol_ready,
    output [31:0] viol_data,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,
    input scan_en,
    input test_mode,
    input [7:0] scan_in,
    output [7:0] scan_out
);

    // Most shots in flight, each with room for its records downstream
    localparam [4:0] IN_FLIGHT_LIMIT = 5'd20;

    // Most shots between acceptance and the end of their neighbor lookup, so that a held search or window
    // read stops the input instead of queueing shots that would then miss the latency bound
    localparam [3:0] LOOKUP_LIMIT = 4'd10;

    // Most split backlog after the next edge for a shot to be let in. The shot is accepted an edge later,
    // at a backlog of one or none, and is then handed to re-fracture by age 34 with a bank free.
    localparam [2:0] SPLIT_BACKLOG_LIMIT = 3'd2;

    // Resets
    wire core_rst_n;
    wire apb_rst_n;
    wire core_released_n;
    wire apb_released_n;

    // Limits in the core
    wire limits_valid;
    wire update_pending;
    wire update_grant;
    wire core_cut_enable;
    wire [11:0] core_min_width;
    wire [11:0] core_min_height;
    wire [11:0] core_max_width;
    wire [11:0] core_max_height;
    wire [8:0] core_dose_limit;
    wire [23:0] core_min_overlap;

    // Limits and status on the APB side
    wire limits_written;
    wire limit_cut_enable;
    wire [11:0] limit_min_width;
    wire [11:0] limit_min_height;
    wire [11:0] limit_max_width;
    wire [11:0] limit_max_height;
    wire [8:0] limit_dose;
    wire [23:0] limit_min_overlap;
    wire core_in_reset;
    wire status_ready;
    wire status_window_full_seen;
    wire [31:0] status_shot_count;
    wire [31:0] status_violation_count;

    // Core counters and flow control
    reg [5:0] cycle_count;
    reg [4:0] in_flight;
    reg [3:0] in_lookup;
    wire looked_up;
    wire lookup_leaving;
    wire lanes_three_beats;
    wire [3:0] lookup_limit_now;
    wire lookup_room;
    reg [2:0] split_backlog;
    wire [2:0] backlog_drained;
    wire [2:0] input_backlog;
    wire input_leaving;
    wire split_room;
    reg [31:0] shot_count;
    reg [31:0] violation_count;
    wire take_enable;
    wire pipeline_idle;
    wire window_idle;
    wire tree_idle;
    wire window_full_seen;
    wire pieces_waiting;
    wire queue_busy;
    wire output_space_low;
    wire violation_space_low;
    wire table_full;
    wire finished;
    wire violation_issued;

    // Shot input to rule checker
    wire shot_valid;
    wire shot_ready;
    wire [79:0] shot_data;
    wire [11:0] shot_seq;
    wire [5:0] shot_stamp;
    wire accepted;
    wire [19:0] accepted_x;
    wire waiting_valid;
    wire [19:0] waiting_x;
    wire field_clear;

    // Rule checker to window manager
    wire rule_valid;
    wire rule_ready;
    wire [79:0] rule_data;
    wire [11:0] rule_seq;
    wire [5:0] rule_stamp;
    wire [19:0] rule_x_far;
    wire [19:0] rule_y_far;
    wire rule_undersize;
    wire rule_oversize;
    wire rule_malformed;
    wire rule_split_columns;
    wire rule_split_rows;

    // Window manager to interval tree
    wire op_valid;
    wire op_ready;
    wire op_search;
    wire op_insert;
    wire op_piece;
    wire [8:0] op_slot;
    wire [19:0] op_x;
    wire [19:0] op_y;
    wire [19:0] op_x_far;
    wire [19:0] op_y_far;
    wire [11:0] op_seq;
    wire [5:0] op_stamp;
    wire [79:0] op_data;
    wire op_undersize;
    wire op_oversize;
    wire op_malformed;
    wire op_split_columns;
    wire op_split_rows;
    wire op_stored;
    wire [3:0] op_mark;
    wire [511:0] slot_valid;

    // Window port of the neighbor cache
    wire read_valid;
    wire [8:0] read_slot;
    wire read_ready;
    wire read_data_valid;
    wire [8:0] read_data_slot;
    wire [79:0] read_data;
    wire write_valid;
    wire [8:0] write_slot;
    wire [79:0] write_data;

    // Interval tree to neighbor cache
    wire cand_valid;
    wire cand_ready;
    wire [143:0] cand_slots;
    wire [15:0] cand_mask;
    wire cand_overflow;
    wire cand_late;
    wire [11:0] cand_seq;
    wire [5:0] cand_stamp;
    wire [79:0] cand_data;
    wire [19:0] cand_x_far;
    wire [19:0] cand_y_far;
    wire cand_undersize;
    wire cand_oversize;
    wire cand_malformed;
    wire cand_split_columns;
    wire cand_split_rows;
    wire cand_stored;
    wire [8:0] cand_slot;
    wire [3:0] cand_mark;

    // Neighbor cache to dose checker
    wire nb_valid;
    wire nb_ready;
    wire nb_first;
    wire nb_last;
    wire [LANES-1:0] nb_lane_valid;
    wire [LANES*80-1:0] nb_lane_data;
    wire [LANES*9-1:0] nb_lane_slot;
    wire [11:0] nb_seq;
    wire [5:0] nb_stamp;
    wire [79:0] nb_data;
    wire [19:0] nb_x_far;
    wire [19:0] nb_y_far;
    wire nb_undersize;
    wire nb_oversize;
    wire nb_malformed;
    wire nb_split_columns;
    wire nb_split_rows;
    wire nb_stored;
    wire [8:0] nb_slot;
    wire [3:0] nb_mark;
    wire nb_late;
    wire nb_overflow;

    // Dose checker to re-fracture
    wire dc_valid;
    wire dc_ready;
    wire [11:0] dc_seq;
    wire [5:0] dc_stamp;
    wire [79:0] dc_data;
    wire [19:0] dc_x_far;
    wire [19:0] dc_y_far;
    wire dc_undersize;
    wire dc_oversize;
    wire dc_malformed;
    wire dc_split_columns;
    wire dc_split_rows;
    wire dc_stored;
    wire [8:0] dc_slot;
    wire dc_checked;
    wire dc_neighbors;
    wire dc_late;
    wire [3:0] dc_neighbor_count;
    wire [7:0] dc_max_dose;
    wire [3:0] dc_overdosed_count;
    wire dc_cut_valid;
    wire [19:0] dc_cut_x0;
    wire [19:0] dc_cut_y0;
    wire [19:0] dc_cut_x1;
    wire [19:0] dc_cut_y1;

    // Cut table writes
    wire table_write;
    wire [3:0] table_mark;
    wire [8:0] table_slot0;
    wire [8:0] table_slot1;
    wire [8:0] table_slot2;
    wire table_valid1;
    wire table_valid2;
    wire [1:0] table_count;
    wire [63:0] table_piece0;
    wire [63:0] table_piece1;
    wire [63:0] table_piece2;
    wire [7:0] table_dose;
    wire [19:0] table_x;
    wire [19:0] table_y;
    wire [19:0] table_x_far;
    wire [19:0] table_y_far;
    wire table_wait;

    // Store requests of cut pieces
    wire store_valid;
    wire store_ready;
    wire store_room;
    wire [8:0] store_slot;
    wire [1:0] store_count;
    wire [63:0] store_piece0;
    wire [63:0] store_piece1;
    wire [63:0] store_piece2;
    wire [15:0] store_side;
    wire store_done;
    wire [8:0] store_slot1;
    wire [8:0] store_slot2;
    wire store_stored1;
    wire store_stored2;

    // Records from re-fracture
    wire first_valid;
    wire first_ready;
    wire [79:0] first_data;
    wire deferred_valid;
    wire deferred_ready;
    wire [79:0] deferred_data;
    wire violation_valid;
    wire violation_ready;
    wire [31:0] violation_data;

    // Release both resets through synchronizers, bypassed in test mode
    reset_sync u_core_reset (
        .clk(clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n),
        .released_n(core_released_n)
    );

    reset_sync u_apb_reset (
        .clk(pclk),
        .rst_in_n(presetn),
        .test_mode(test_mode),
        .rst_out_n(apb_rst_n),
        .released_n(apb_released_n)
    );

    // Count cycles for the age of each shot
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cycle_count <= 6'd0;
        end else begin
            cycle_count <= cycle_count + 6'd1;
        end
    end

    // Count shots between acceptance and the hand-over of their last record
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            in_flight <= 5'd0;
        end else if (accepted & ~finished) begin
            in_flight <= in_flight + 5'd1;
        end else if (finished & ~accepted) begin
            in_flight <= in_flight - 5'd1;
        end
    end

    // Count shots before the end of their neighbor lookup
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            in_lookup <= 4'd0;
        end else if (accepted & ~looked_up) begin
            in_lookup <= in_lookup + 4'd1;
        end else if (looked_up & ~accepted) begin
            in_lookup <= in_lookup - 4'd1;
        end
    end

    // Share of the shot in the input register: four for a split into four, one more than its pieces so that
    // a run keeps to the east link's rate, and two for any other shot, enough for a split into two or a cut
    // into three. The shot is judged by its size alone, so a malformed rectangle over the aperture counts.
    assign input_backlog = ((shot_data[15:13] == 3'd0) & (shot_data[39:28] > core_max_width)
                           & (shot_data[27:16] > core_max_height)) ? 3'd4 : 3'd2;
    assign input_leaving = shot_valid & shot_ready;

    // Model the head bank as if every shot reached re-fracture at age 34. Each shot adds its share as it
    // leaves the input register, and one piece drains a cycle.
    assign backlog_drained = (split_backlog == 3'd0) ? 3'd0 : split_backlog - 3'd1;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            split_backlog <= 3'd0;
        end else if (input_leaving) begin
            split_backlog <= backlog_drained + input_backlog;
        end else begin
            split_backlog <= backlog_drained;
        end
    end

    // Count shots and violation records for the status registers. A shot is counted a cycle after its
    // acceptance, which keeps the count's carry chain off the path from in_valid.
    reg shot_counted;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            shot_counted <= 1'b0;
            shot_count <= 32'd0;
            violation_count <= 32'd0;
        end else begin
            shot_counted <= accepted;
            if (shot_counted) begin
                shot_count <= shot_count + 32'd1;
            end
            if (violation_issued) begin
                violation_count <= violation_count + 32'd1;
            end
        end
    end

    // Take new limits only while nothing is in flight
    assign pipeline_idle = (in_flight == 5'd0) & window_idle & tree_idle;
    assign update_grant = update_pending & pipeline_idle;

    // Count a shot as gone from lookup from the cycle before it leaves. The shot that this lets in is taken
    // at the edge after the count falls, since in_ready is a register. While the lanes take three beats a
    // shot they pass one shot every three cycles, and the limit is one lower, so that the shots ahead of
    // the lanes still reach them young enough for all their beats.
    assign lookup_limit_now = LOOKUP_LIMIT - {3'd0, lanes_three_beats};
    assign lookup_room = (in_lookup < lookup_limit_now) | ((looked_up | lookup_leaving) & (in_lookup == lookup_limit_now));

    // Count the shot in the input register, which leaves at the next edge whenever one is let in. The
    // backlog then never passes four.
    assign split_room = backlog_drained + (shot_valid ? input_backlog : 3'd0) <= SPLIT_BACKLOG_LIMIT;

    // Every in_ready condition but the look-ahead cycle, the field start and the input register
    assign take_enable = limits_valid & ~update_pending & ~pieces_waiting & ~queue_busy & ~output_space_low & ~violation_space_low & ~table_full & (in_flight != IN_FLIGHT_LIMIT) & lookup_room & split_room;

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

    shot_input u_input (
        .clk(clk),
        .rst_n(core_rst_n),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_ready(in_ready),
        .take_enable(take_enable),
        .pipeline_idle(pipeline_idle),
        .cycle_count(cycle_count),
        .scan_en(scan_en),
        .shot_valid(shot_valid),
        .shot_ready(shot_ready),
        .shot_data(shot_data),
        .shot_seq(shot_seq),
        .shot_stamp(shot_stamp),
        .accepted(accepted),
        .accepted_x(accepted_x),
        .waiting_valid(waiting_valid),
        .waiting_x(waiting_x),
        .field_clear(field_clear)
    );

    rule_checker u_rules (
        .clk(clk),
        .rst_n(core_rst_n),
        .shot_valid(shot_valid),
        .shot_ready(shot_ready),
        .shot_data(shot_data),
        .shot_seq(shot_seq),
        .shot_stamp(shot_stamp),
        .limit_min_width(core_min_width),
        .limit_min_height(core_min_height),
        .limit_max_width(core_max_width),
        .limit_max_height(core_max_height),
        .scan_en(scan_en),
        .rule_valid(rule_valid),
        .rule_ready(rule_ready),
        .rule_data(rule_data),
        .rule_seq(rule_seq),
        .rule_stamp(rule_stamp),
        .rule_x_far(rule_x_far),
        .rule_y_far(rule_y_far),
        .rule_undersize(rule_undersize),
        .rule_oversize(rule_oversize),
        .rule_malformed(rule_malformed),
        .rule_split_columns(rule_split_columns),
        .rule_split_rows(rule_split_rows)
    );

    window_manager u_window (
        .clk(clk),
        .rst_n(core_rst_n),
        .rule_valid(rule_valid),
        .rule_ready(rule_ready),
        .rule_data(rule_data),
        .rule_seq(rule_seq),
        .rule_stamp(rule_stamp),
        .rule_x_far(rule_x_far),
        .rule_y_far(rule_y_far),
        .rule_undersize(rule_undersize),
        .rule_oversize(rule_oversize),
        .rule_malformed(rule_malformed),
        .rule_split_columns(rule_split_columns),
        .rule_split_rows(rule_split_rows),
        .accepted(accepted),
        .accepted_x(accepted_x),
        .finished(finished),
        .waiting_valid(waiting_valid),
        .waiting_x(waiting_x),
        .field_clear(field_clear),
        .scan_en(scan_en),
        .store_valid(store_valid),
        .store_ready(store_ready),
        .store_room(store_room),
        .store_slot(store_slot),
        .store_count(store_count),
        .store_piece0(store_piece0),
        .store_piece1(store_piece1),
        .store_piece2(store_piece2),
        .store_side(store_side),
        .store_done(store_done),
        .store_slot1(store_slot1),
        .store_slot2(store_slot2),
        .store_stored1(store_stored1),
        .store_stored2(store_stored2),
        .op_valid(op_valid),
        .op_ready(op_ready),
        .op_search(op_search),
        .op_insert(op_insert),
        .op_piece(op_piece),
        .op_slot(op_slot),
        .op_x(op_x),
        .op_y(op_y),
        .op_x_far(op_x_far),
        .op_y_far(op_y_far),
        .op_seq(op_seq),
        .op_stamp(op_stamp),
        .op_data(op_data),
        .op_undersize(op_undersize),
        .op_oversize(op_oversize),
        .op_malformed(op_malformed),
        .op_split_columns(op_split_columns),
        .op_split_rows(op_split_rows),
        .op_stored(op_stored),
        .op_mark(op_mark),
        .slot_valid(slot_valid),
        .read_valid(read_valid),
        .read_slot(read_slot),
        .read_ready(read_ready),
        .read_data_valid(read_data_valid),
        .read_data_slot(read_data_slot),
        .read_data(read_data),
        .write_valid(write_valid),
        .write_slot(write_slot),
        .write_data(write_data),
        .idle(window_idle),
        .pieces_waiting(pieces_waiting),
        .window_full_seen(window_full_seen)
    );

    interval_tree u_tree (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .field_clear(field_clear),
        .cycle_count(cycle_count),
        .slot_valid(slot_valid),
        .window_write(write_valid),
        .window_write_slot(write_slot),
        .op_valid(op_valid),
        .op_ready(op_ready),
        .op_search(op_search),
        .op_insert(op_insert),
        .op_piece(op_piece),
        .op_slot(op_slot),
        .op_x(op_x),
        .op_y(op_y),
        .op_x_far(op_x_far),
        .op_y_far(op_y_far),
        .op_seq(op_seq),
        .op_stamp(op_stamp),
        .op_data(op_data),
        .op_undersize(op_undersize),
        .op_oversize(op_oversize),
        .op_malformed(op_malformed),
        .op_split_columns(op_split_columns),
        .op_split_rows(op_split_rows),
        .op_stored(op_stored),
        .op_mark(op_mark),
        .cand_valid(cand_valid),
        .cand_ready(cand_ready),
        .cand_slots(cand_slots),
        .cand_mask(cand_mask),
        .cand_overflow(cand_overflow),
        .cand_late(cand_late),
        .cand_seq(cand_seq),
        .cand_stamp(cand_stamp),
        .cand_data(cand_data),
        .cand_x_far(cand_x_far),
        .cand_y_far(cand_y_far),
        .cand_undersize(cand_undersize),
        .cand_oversize(cand_oversize),
        .cand_malformed(cand_malformed),
        .cand_split_columns(cand_split_columns),
        .cand_split_rows(cand_split_rows),
        .cand_stored(cand_stored),
        .cand_slot(cand_slot),
        .cand_mark(cand_mark),
        .idle(tree_idle)
    );

    neighbor_cache #(
        .LANES(LANES)
    ) u_cache (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .cycle_count(cycle_count),
        .cand_valid(cand_valid),
        .cand_ready(cand_ready),
        .cand_slots(cand_slots),
        .cand_mask(cand_mask),
        .cand_overflow(cand_overflow),
        .cand_late(cand_late),
        .cand_seq(cand_seq),
        .cand_stamp(cand_stamp),
        .cand_data(cand_data),
        .cand_x_far(cand_x_far),
        .cand_y_far(cand_y_far),
        .cand_undersize(cand_undersize),
        .cand_oversize(cand_oversize),
        .cand_malformed(cand_malformed),
        .cand_split_columns(cand_split_columns),
        .cand_split_rows(cand_split_rows),
        .cand_stored(cand_stored),
        .cand_slot(cand_slot),
        .cand_mark(cand_mark),
        .write_valid(write_valid),
        .write_slot(write_slot),
        .write_data(write_data),
        .read_valid(read_valid),
        .read_slot(read_slot),
        .read_ready(read_ready),
        .read_data_valid(read_data_valid),
        .read_data_slot(read_data_slot),
        .read_data(read_data),
        .nb_valid(nb_valid),
        .nb_ready(nb_ready),
        .nb_first(nb_first),
        .nb_last(nb_last),
        .nb_lane_valid(nb_lane_valid),
        .nb_lane_data(nb_lane_data),
        .nb_lane_slot(nb_lane_slot),
        .nb_seq(nb_seq),
        .nb_stamp(nb_stamp),
        .nb_data(nb_data),
        .nb_x_far(nb_x_far),
        .nb_y_far(nb_y_far),
        .nb_undersize(nb_undersize),
        .nb_oversize(nb_oversize),
        .nb_malformed(nb_malformed),
        .nb_split_columns(nb_split_columns),
        .nb_split_rows(nb_split_rows),
        .nb_stored(nb_stored),
        .nb_slot(nb_slot),
        .nb_mark(nb_mark),
        .nb_late(nb_late),
        .nb_overflow(nb_overflow),
        .looked_up(looked_up),
        .lookup_leaving(lookup_leaving),
        .lanes_three_beats(lanes_three_beats)
    );

    dose_checker #(
        .LANES(LANES)
    ) u_dose (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .cycle_count(cycle_count),
        .limit_dose(core_dose_limit),
        .limit_min_overlap(core_min_overlap),
        .limit_cut_enable(core_cut_enable),
        .nb_valid(nb_valid),
        .nb_ready(nb_ready),
        .nb_first(nb_first),
        .nb_last(nb_last),
        .nb_lane_valid(nb_lane_valid),
        .nb_lane_data(nb_lane_data),
        .nb_lane_slot(nb_lane_slot),
        .nb_seq(nb_seq),
        .nb_stamp(nb_stamp),
        .nb_data(nb_data),
        .nb_x_far(nb_x_far),
        .nb_y_far(nb_y_far),
        .nb_undersize(nb_undersize),
        .nb_oversize(nb_oversize),
        .nb_malformed(nb_malformed),
        .nb_split_columns(nb_split_columns),
        .nb_split_rows(nb_split_rows),
        .nb_stored(nb_stored),
        .nb_slot(nb_slot),
        .nb_mark(nb_mark),
        .nb_late(nb_late),
        .nb_overflow(nb_overflow),
        .table_write(table_write),
        .table_mark(table_mark),
        .table_slot0(table_slot0),
        .table_slot1(table_slot1),
        .table_slot2(table_slot2),
        .table_valid1(table_valid1),
        .table_valid2(table_valid2),
        .table_count(table_count),
        .table_dose(table_dose),
        .table_x(table_x),
        .table_y(table_y),
        .table_x_far(table_x_far),
        .table_y_far(table_y_far),
        .table_wait(table_wait),
        .table_full(table_full),
        .dc_valid(dc_valid),
        .dc_ready(dc_ready),
        .dc_seq(dc_seq),
        .dc_stamp(dc_stamp),
        .dc_data(dc_data),
        .dc_x_far(dc_x_far),
        .dc_y_far(dc_y_far),
        .dc_undersize(dc_undersize),
        .dc_oversize(dc_oversize),
        .dc_malformed(dc_malformed),
        .dc_split_columns(dc_split_columns),
        .dc_split_rows(dc_split_rows),
        .dc_stored(dc_stored),
        .dc_slot(dc_slot),
        .dc_checked(dc_checked),
        .dc_neighbors(dc_neighbors),
        .dc_late(dc_late),
        .dc_neighbor_count(dc_neighbor_count),
        .dc_max_dose(dc_max_dose),
        .dc_overdosed_count(dc_overdosed_count),
        .dc_cut_valid(dc_cut_valid),
        .dc_cut_x0(dc_cut_x0),
        .dc_cut_y0(dc_cut_y0),
        .dc_cut_x1(dc_cut_x1),
        .dc_cut_y1(dc_cut_y1)
    );

    refracture u_refracture (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .cycle_count(cycle_count),
        .limit_cut_enable(core_cut_enable),
        .limit_min_width(core_min_width),
        .limit_min_height(core_min_height),
        .dc_valid(dc_valid),
        .dc_ready(dc_ready),
        .dc_seq(dc_seq),
        .dc_stamp(dc_stamp),
        .dc_data(dc_data),
        .dc_x_far(dc_x_far),
        .dc_y_far(dc_y_far),
        .dc_undersize(dc_undersize),
        .dc_oversize(dc_oversize),
        .dc_malformed(dc_malformed),
        .dc_split_columns(dc_split_columns),
        .dc_split_rows(dc_split_rows),
        .dc_stored(dc_stored),
        .dc_slot(dc_slot),
        .dc_checked(dc_checked),
        .dc_neighbors(dc_neighbors),
        .dc_late(dc_late),
        .dc_neighbor_count(dc_neighbor_count),
        .dc_max_dose(dc_max_dose),
        .dc_overdosed_count(dc_overdosed_count),
        .dc_cut_valid(dc_cut_valid),
        .dc_cut_x0(dc_cut_x0),
        .dc_cut_y0(dc_cut_y0),
        .dc_cut_x1(dc_cut_x1),
        .dc_cut_y1(dc_cut_y1),
        .store_valid(store_valid),
        .store_ready(store_ready),
        .store_room(store_room),
        .store_slot(store_slot),
        .store_count(store_count),
        .store_piece0(store_piece0),
        .store_piece1(store_piece1),
        .store_piece2(store_piece2),
        .store_side(store_side),
        .store_done(store_done),
        .store_slot1(store_slot1),
        .store_slot2(store_slot2),
        .store_stored1(store_stored1),
        .store_stored2(store_stored2),
        .table_write(table_write),
        .table_mark(table_mark),
        .table_slot0(table_slot0),
        .table_slot1(table_slot1),
        .table_slot2(table_slot2),
        .table_valid1(table_valid1),
        .table_valid2(table_valid2),
        .table_count(table_count),
        .table_piece0(table_piece0),
        .table_piece1(table_piece1),
        .table_piece2(table_piece2),
        .table_dose(table_dose),
        .table_x(table_x),
        .table_y(table_y),
        .table_x_far(table_x_far),
        .table_y_far(table_y_far),
        .table_full(table_full),
        .table_wait(table_wait),
        .first_valid(first_valid),
        .first_ready(first_ready),
        .first_data(first_data),
        .deferred_valid(deferred_valid),
        .deferred_ready(deferred_ready),
        .deferred_data(deferred_data),
        .violation_valid(violation_valid),
        .violation_ready(violation_ready),
        .violation_data(violation_data),
        .finished(finished),
        .violation_issued(violation_issued)
    );

    output_buffer u_outbuf (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .first_valid(first_valid),
        .first_ready(first_ready),
        .first_data(first_data),
        .deferred_valid(deferred_valid),
        .deferred_ready(deferred_ready),
        .deferred_data(deferred_data),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .queue_busy(queue_busy),
        .space_low(output_space_low)
    );

    violation_stream u_violations (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .violation_valid(violation_valid),
        .violation_ready(violation_ready),
        .violation_data(violation_data),
        .viol_valid(viol_valid),
        .viol_ready(viol_ready),
        .viol_data(viol_data),
        .space_low(violation_space_low)
    );

    apb_registers u_registers (
        .pclk(pclk),
        .preset_n(apb_rst_n),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .limit_cut_enable(limit_cut_enable),
        .limit_min_width(limit_min_width),
        .limit_min_height(limit_min_height),
        .limit_max_width(limit_max_width),
        .limit_max_height(limit_max_height),
        .limit_dose(limit_dose),
        .limit_min_overlap(limit_min_overlap),
        .limits_written(limits_written),
        .core_in_reset(core_in_reset),
        .status_ready(status_ready),
        .status_window_full_seen(status_window_full_seen),
        .status_shot_count(status_shot_count),
        .status_violation_count(status_violation_count)
    );

    config_crossing u_crossing (
        .pclk(pclk),
        .preset_n(apb_rst_n),
        .limits_written(limits_written),
        .limit_cut_enable(limit_cut_enable),
        .limit_min_width(limit_min_width),
        .limit_min_height(limit_min_height),
        .limit_max_width(limit_max_width),
        .limit_max_height(limit_max_height),
        .limit_dose(limit_dose),
        .limit_min_overlap(limit_min_overlap),
        .core_in_reset(core_in_reset),
        .status_ready(status_ready),
        .status_window_full_seen(status_window_full_seen),
        .status_shot_count(status_shot_count),
        .status_violation_count(status_violation_count),
        .clk(clk),
        .core_rst_n(core_rst_n),
        .core_released_n(core_released_n),
        .apb_released_n(apb_released_n),
        .update_pending(update_pending),
        .update_grant(update_grant),
        .limits_valid(limits_valid),
        .core_cut_enable(core_cut_enable),
        .core_min_width(core_min_width),
        .core_min_height(core_min_height),
        .core_max_width(core_max_width),
        .core_max_height(core_max_height),
        .core_dose_limit(core_dose_limit),
        .core_min_overlap(core_min_overlap),
        .core_window_full_seen(window_full_seen),
        .core_shot_count(shot_count),
        .core_violation_count(violation_count),
        .scan_en(scan_en)
    );

endmodule
