// Limit and status crossing between pclk and clk

module config_crossing (
    input         pclk,
    input         preset_n,
    input         limits_written,
    input         limit_cut_enable,
    input  [11:0] limit_min_width,
    input  [11:0] limit_min_height,
    input  [11:0] limit_max_width,
    input  [11:0] limit_max_height,
    input  [8:0]  limit_dose,
    input  [23:0] limit_min_overlap,
    output        core_in_reset,
    output        status_ready,
    output        status_window_full_seen,
    output [31:0] status_shot_count,
    output [31:0] status_violation_count,

    input         clk,
    input         core_rst_n,
    input         core_released_n,
    input         apb_released_n,
    output        update_pending,
    input         update_grant,
    output        limits_valid,
    output        core_cut_enable,
    output [11:0] core_min_width,
    output [11:0] core_min_height,
    output [11:0] core_max_width,
    output [11:0] core_max_height,
    output [8:0]  core_dose_limit,
    output [23:0] core_min_overlap,
    input         core_window_full_seen,
    input  [31:0] core_shot_count,
    input  [31:0] core_violation_count,
    input         scan_en
);

    // Both directions use four-phase handshakes on level request and acknowledge. After a
    // reset of either side both levels return to 0, so the sides agree on the state of the
    // handshake, which a toggle left at an unknown parity would not give.

    // Bit 11 of each aperture limit is always 1 and does not cross.
    localparam SET_BITS = 80;
    localparam [SET_BITS-1:0] SET_RESET = {1'b1, 12'd4, 12'd4, 11'h7ff, 11'h7ff, 9'h100, 24'd1};
    localparam STATUS_BITS = 65;

    // A received word counts only if its request stays high for four cycles after it
    // arrives. A reset of the sending side clears the word and the request together, but
    // the falling request may need one cycle of path delay and two synchronizer stages.
    localparam [1:0] QUALIFY_LAST = 2'd3;

    wire [SET_BITS-1:0] limit_set;

    reg [SET_BITS-1:0] send_set;
    reg                limit_request;
    reg                core_current;
    wire               limit_acknowledge_seen;
    wire               reset_news_seen;
    wire               core_valid_seen;
    wire               send_idle;
    wire               send_start;
    wire               send_clock;

    reg [SET_BITS-1:0] receive_set;
    reg [SET_BITS-1:0] commit_set;
    reg                receive_qualifying;
    reg [1:0]          receive_count;
    reg                receive_pending;
    reg                receive_dropped;
    reg                limit_acknowledge;
    reg                set_valid;
    reg                request_low_seen;
    reg                reset_news;
    wire               limit_request_seen;
    wire               presetn_seen;
    wire               transfer_live;
    wire               receive_start;
    wire               receive_clock;
    wire               commit;

    reg [STATUS_BITS-1:0] status_snapshot;
    reg                   status_request;
    wire                  status_acknowledge_seen;
    wire                  snapshot_start;
    wire                  snapshot_clock;

    reg [STATUS_BITS-1:0] status_held;
    reg [STATUS_BITS-1:0] status_visible;
    reg                   status_qualifying;
    reg [1:0]             status_count;
    reg                   status_acknowledge;
    wire                  status_request_seen;
    wire                  status_start;
    wire                  status_accept;
    wire                  held_clock;
    wire                  visible_load;
    wire                  visible_clock;

    assign limit_set = {
        limit_cut_enable,
        limit_min_width,
        limit_min_height,
        limit_max_width[10:0],
        limit_max_height[10:0],
        limit_dose,
        limit_min_overlap
    };

    // Synchronize into pclk
    // Each side sees the other's reset from its synchronizer's register, not from the test-mode bypass, so
    // that the crossing starts at a register and keeps its 8 ns bound in shift mode too.
    sync_bit u_limit_acknowledge_sync (
        .clk   (pclk),
        .rst_n (preset_n),
        .d     (limit_acknowledge),
        .q     (limit_acknowledge_seen)
    );

    sync_bit u_core_valid_sync (
        .clk   (pclk),
        .rst_n (preset_n),
        .d     (set_valid),
        .q     (core_valid_seen)
    );

    sync_bit u_status_request_sync (
        .clk   (pclk),
        .rst_n (preset_n),
        .d     (status_request),
        .q     (status_request_seen)
    );

    sync_bit u_core_reset_sync (
        .clk   (pclk),
        .rst_n (preset_n),
        .d     (~core_released_n),
        .q     (core_in_reset)
    );

    sync_bit u_reset_news_sync (
        .clk   (pclk),
        .rst_n (preset_n),
        .d     (reset_news),
        .q     (reset_news_seen)
    );

    // Synchronize into clk
    sync_bit u_limit_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (limit_request),
        .q     (limit_request_seen)
    );

    sync_bit u_presetn_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (apb_released_n),
        .q     (presetn_seen)
    );

    sync_bit u_status_acknowledge_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_seen)
    );

    // Send the limits after a write, after reset, and whenever the core holds none
    // A core without a set is seen from its valid level, so a core reset too short for
    // the pclk synchronizer still gets the limits again.
    // No set is sent while the core is in reset, and a request still up then is dropped, because the core
    // would take its set, which may predate a write made meanwhile, as its first set after release. The same
    // holds while the core reports a request that it found up after a reset too short to be seen here.
    assign send_idle = ~limit_request & ~limit_acknowledge_seen;
    assign send_start = send_idle & ~core_in_reset & ~reset_news_seen & (~core_current | ~core_valid_seen);

    always @(posedge pclk or negedge preset_n) begin
        if (!preset_n) begin
            limit_request <= 1'b0;
        end else if (send_start) begin
            limit_request <= 1'b1;
        end else if (limit_acknowledge_seen | core_in_reset | reset_news_seen) begin
            limit_request <= 1'b0;
        end
    end

    always @(posedge pclk or negedge preset_n) begin
        if (!preset_n) begin
            core_current <= 1'b0;
        end else if (limits_written) begin
            core_current <= 1'b0;
        end else if (send_start) begin
            core_current <= 1'b1;
        end
    end

    clock_gate u_send_gate (
        .clk(pclk),
        .enable(send_start),
        .test_enable(scan_en),
        .gated_clk(send_clock)
    );

    always @(posedge send_clock or negedge preset_n) begin
        if (!preset_n) begin
            send_set <= {SET_BITS{1'b0}};
        end else begin
            send_set <= limit_set;
        end
    end

    // Take a set only after the request was seen down since the core reset
    // A request found up at the first look after a reset may carry a set older than a write made meanwhile,
    // so the core reports it instead, and the APB side drops it and sends the current set afresh. The look is
    // taken once presetn_seen is up, since the request synchronizer reads 0 for two edges after the release.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_low_seen <= 1'b0;
            reset_news <= 1'b0;
        end else begin
            if (presetn_seen & ~limit_request_seen) begin
                request_low_seen <= 1'b1;
            end
            reset_news <= ~request_low_seen & presetn_seen & limit_request_seen;
        end
    end

    // Take a set only while the APB side is out of reset, and only from a request raised since the core reset
    assign transfer_live = limit_request_seen & presetn_seen & request_low_seen;
    assign receive_start = transfer_live & ~receive_qualifying & ~receive_pending & ~limit_acknowledge;
    assign commit = receive_pending & update_grant;

    clock_gate u_receive_gate (
        .clk(clk),
        .enable(receive_start),
        .test_enable(scan_en),
        .gated_clk(receive_clock)
    );

    always @(posedge receive_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            receive_set <= {SET_BITS{1'b0}};
        end else begin
            receive_set <= send_set;
        end
    end

    // Qualify, wait for the grant, then acknowledge
    // A qualified set is committed at the grant even if the request has dropped meanwhile,
    // but it is then not acknowledged, so that a new request is received afresh.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            receive_qualifying <= 1'b0;
            receive_count <= 2'd0;
            receive_pending <= 1'b0;
            receive_dropped <= 1'b0;
            limit_acknowledge <= 1'b0;
        end else if (receive_qualifying) begin
            if (!transfer_live) begin
                receive_qualifying <= 1'b0;
            end else if (receive_count == QUALIFY_LAST) begin
                receive_qualifying <= 1'b0;
                receive_pending <= 1'b1;
            end else begin
                receive_count <= receive_count + 2'd1;
            end
        end else if (receive_pending) begin
            if (update_grant) begin
                receive_pending <= 1'b0;
                limit_acknowledge <= limit_request_seen & ~receive_dropped;
            end else if (!limit_request_seen) begin
                receive_dropped <= 1'b1;
            end
        end else if (limit_acknowledge) begin
            if (!limit_request_seen) begin
                limit_acknowledge <= 1'b0;
            end
        end else if (transfer_live) begin
            receive_qualifying <= 1'b1;
            receive_count <= 2'd0;
            receive_dropped <= 1'b0;
        end
    end

    // Commit at the grant
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            commit_set <= SET_RESET;
            set_valid <= 1'b0;
        end else if (commit) begin
            commit_set <= receive_set;
            set_valid <= 1'b1;
        end
    end

    // Offer status snapshots while the core holds limits
    // Counts stand still until then, so the APB side shows zeros instead.
    assign snapshot_start = ~status_request & ~status_acknowledge_seen & set_valid;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_request <= 1'b0;
        end else if (snapshot_start) begin
            status_request <= 1'b1;
        end else if (status_acknowledge_seen) begin
            status_request <= 1'b0;
        end
    end

    clock_gate u_snapshot_gate (
        .clk(clk),
        .enable(snapshot_start),
        .test_enable(scan_en),
        .gated_clk(snapshot_clock)
    );

    always @(posedge snapshot_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_snapshot <= {STATUS_BITS{1'b0}};
        end else begin
            status_snapshot <= {core_window_full_seen, core_shot_count, core_violation_count};
        end
    end

    // Receive and qualify a snapshot
    assign status_start = status_request_seen & ~status_qualifying & ~status_acknowledge;
    assign status_accept = status_qualifying & status_request_seen & (status_count == QUALIFY_LAST);

    clock_gate u_held_gate (
        .clk(pclk),
        .enable(status_start),
        .test_enable(scan_en),
        .gated_clk(held_clock)
    );

    always @(posedge held_clock or negedge preset_n) begin
        if (!preset_n) begin
            status_held <= {STATUS_BITS{1'b0}};
        end else begin
            status_held <= status_snapshot;
        end
    end

    always @(posedge pclk or negedge preset_n) begin
        if (!preset_n) begin
            status_qualifying <= 1'b0;
            status_count <= 2'd0;
            status_acknowledge <= 1'b0;
        end else if (status_qualifying) begin
            if (!status_request_seen) begin
                status_qualifying <= 1'b0;
            end else if (status_count == QUALIFY_LAST) begin
                status_qualifying <= 1'b0;
                status_acknowledge <= 1'b1;
            end else begin
                status_count <= status_count + 2'd1;
            end
        end else if (status_acknowledge) begin
            if (!status_request_seen) begin
                status_acknowledge <= 1'b0;
            end
        end else if (status_request_seen) begin
            status_qualifying <= 1'b1;
            status_count <= 2'd0;
        end
    end

    // Show zeros while the core holds no limits
    assign visible_load = ~core_valid_seen | status_accept;

    clock_gate u_visible_gate (
        .clk(pclk),
        .enable(visible_load),
        .test_enable(scan_en),
        .gated_clk(visible_clock)
    );

    always @(posedge visible_clock or negedge preset_n) begin
        if (!preset_n) begin
            status_visible <= {STATUS_BITS{1'b0}};
        end else if (!core_valid_seen) begin
            status_visible <= {STATUS_BITS{1'b0}};
        end else begin
            status_visible <= status_held;
        end
    end

    // Report readiness only when the core holds the current set
    // A write clears core_current an edge after its access phase, but the next transfer registers its read
    // data at the edge that ends the write, so the write flag itself holds READY low in between.
    assign status_ready = core_valid_seen & core_current & ~limits_written & ~(limit_request & ~limit_acknowledge_seen);
    assign status_window_full_seen = status_visible[64];
    assign status_shot_count = status_visible[63:32];
    assign status_violation_count = status_visible[31:0];

    assign update_pending = receive_pending;
    assign limits_valid = set_valid;
    assign core_cut_enable = commit_set[79];
    assign core_min_width = commit_set[78:67];
    assign core_min_height = commit_set[66:55];
    assign core_max_width = {1'b1, commit_set[54:44]};
    assign core_max_height = {1'b1, commit_set[43:33]};
    assign core_dose_limit = commit_set[32:24];
    assign core_min_overlap = commit_set[23:0];

endmodule
