// Unit testbench of the registers, the crossing and the wrappers
`timescale 1ns/1ps

module config_tb;

    localparam [11:0] ADDRESS_ID = 12'h000;
    localparam [11:0] ADDRESS_CONTROL = 12'h004;
    localparam [11:0] ADDRESS_MIN_SIZE = 12'h008;
    localparam [11:0] ADDRESS_APERTURE = 12'h00c;
    localparam [11:0] ADDRESS_DOSE_LIMIT = 12'h010;
    localparam [11:0] ADDRESS_MIN_OVERLAP = 12'h014;
    localparam [11:0] ADDRESS_STATUS = 12'h018;
    localparam [11:0] ADDRESS_SHOT_COUNT = 12'h01c;
    localparam [11:0] ADDRESS_VIOLATION_COUNT = 12'h020;

    localparam [79:0] SET_RESET = {1'b1, 12'd4, 12'd4, 11'h7ff, 11'h7ff, 9'h100, 24'd1};

    localparam integer APB_RESET_TRIALS = 160;
    localparam integer CORE_RESET_TRIALS = 60;
    localparam integer SETTLE_CYCLES = 2000;

    integer failures = 0;
    integer commits = 0;
    integer seed = 1;

    // Report a failed check
    task automatic fail(input string message);
        failures = failures + 1;
        $display("FAIL at %0t: %s", $time, message);
    endtask

    // Clocks with adjustable period and phase
    real clk_half_ns = 4.1665;
    real pclk_half_ns = 10.0;
    real pclk_pause_ns = 0.0;
    reg  clk = 1'b0;
    reg  pclk = 1'b0;

    always begin
        #(clk_half_ns);
        clk = ~clk;
    end

    always begin
        if (pclk_pause_ns > 0.0) begin
            #(pclk_pause_ns);
            pclk_pause_ns = 0.0;
        end
        #(pclk_half_ns);
        pclk = ~pclk;
    end

    // Resets
    reg  rst_n = 1'b0;
    reg  presetn = 1'b0;
    reg  test_mode = 1'b0;
    wire core_rst_n;
    wire preset_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (preset_n)
    );

    // Register slave and crossing
    reg         apb_psel = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite = 1'b0;
    reg  [11:0] apb_paddr = 12'd0;
    reg  [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;

    wire        limit_cut_enable;
    wire [11:0] limit_min_width;
    wire [11:0] limit_min_height;
    wire [11:0] limit_max_width;
    wire [11:0] limit_max_height;
    wire [8:0]  limit_dose;
    wire [23:0] limit_min_overlap;
    wire        limits_written;
    wire        core_in_reset;
    wire        status_ready;
    wire        status_window_full_seen;
    wire [31:0] status_shot_count;
    wire [31:0] status_violation_count;

    wire        update_pending;
    reg         update_grant = 1'b0;
    wire        limits_valid;
    wire        core_cut_enable;
    wire [11:0] core_min_width;
    wire [11:0] core_min_height;
    wire [11:0] core_max_width;
    wire [11:0] core_max_height;
    wire [8:0]  core_dose_limit;
    wire [23:0] core_min_overlap;
    reg         core_window_full_seen = 1'b0;
    reg  [31:0] core_shot_count = 32'd0;
    reg  [31:0] core_violation_count = 32'd0;

    apb_registers u_registers (
        .pclk                    (pclk),
        .preset_n                (preset_n),
        .apb_psel                (apb_psel),
        .apb_penable             (apb_penable),
        .apb_pwrite              (apb_pwrite),
        .apb_paddr               (apb_paddr),
        .apb_pwdata              (apb_pwdata),
        .apb_prdata              (apb_prdata),
        .apb_pready              (apb_pready),
        .apb_pslverr             (apb_pslverr),
        .limit_cut_enable        (limit_cut_enable),
        .limit_min_width         (limit_min_width),
        .limit_min_height        (limit_min_height),
        .limit_max_width         (limit_max_width),
        .limit_max_height        (limit_max_height),
        .limit_dose              (limit_dose),
        .limit_min_overlap       (limit_min_overlap),
        .limits_written          (limits_written),
        .core_in_reset           (core_in_reset),
        .status_ready            (status_ready),
        .status_window_full_seen (status_window_full_seen),
        .status_shot_count       (status_shot_count),
        .status_violation_count  (status_violation_count)
    );

    config_crossing u_crossing (
        .pclk                    (pclk),
        .preset_n                (preset_n),
        .limits_written          (limits_written),
        .limit_cut_enable        (limit_cut_enable),
        .limit_min_width         (limit_min_width),
        .limit_min_height        (limit_min_height),
        .limit_max_width         (limit_max_width),
        .limit_max_height        (limit_max_height),
        .limit_dose              (limit_dose),
        .limit_min_overlap       (limit_min_overlap),
        .core_in_reset           (core_in_reset),
        .status_ready            (status_ready),
        .status_window_full_seen (status_window_full_seen),
        .status_shot_count       (status_shot_count),
        .status_violation_count  (status_violation_count),
        .clk                     (clk),
        .core_rst_n              (core_rst_n),
        .core_released_n         (core_rst_n),
        .apb_released_n          (preset_n),
        .update_pending          (update_pending),
        .update_grant            (update_grant),
        .limits_valid            (limits_valid),
        .core_cut_enable         (core_cut_enable),
        .core_min_width          (core_min_width),
        .core_min_height         (core_min_height),
        .core_max_width          (core_max_width),
        .core_max_height         (core_max_height),
        .core_dose_limit         (core_dose_limit),
        .core_min_overlap        (core_min_overlap),
        .core_window_full_seen   (core_window_full_seen),
        .core_shot_count         (core_shot_count),
        .core_violation_count    (core_violation_count),
        .scan_en                 (1'b0)
    );

    wire [79:0] register_set = {
        limit_cut_enable,
        limit_min_width,
        limit_min_height,
        limit_max_width[10:0],
        limit_max_height[10:0],
        limit_dose,
        limit_min_overlap
    };

    wire [79:0] core_set = {
        core_cut_enable,
        core_min_width,
        core_min_height,
        core_max_width[10:0],
        core_max_height[10:0],
        core_dose_limit,
        core_min_overlap
    };

    // Core model: grant after a random drain, count shots while it holds limits
    reg     grant_enable = 1'b1;
    integer grant_delay_max = 8;
    integer grant_wait = -1;
    reg     counting = 1'b0;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            update_grant <= 1'b0;
            grant_wait <= -1;
        end else begin
            update_grant <= 1'b0;
            if (update_pending && !update_grant && grant_enable) begin
                if (grant_wait < 0) begin
                    grant_wait <= $urandom_range(grant_delay_max, 0);
                end else if (grant_wait == 0) begin
                    update_grant <= 1'b1;
                    grant_wait <= -1;
                end else begin
                    grant_wait <= grant_wait - 1;
                end
            end
        end
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_shot_count <= 32'd0;
            core_violation_count <= 32'd0;
        end else if (counting && limits_valid) begin
            core_shot_count <= core_shot_count + 32'd1;
            if (core_shot_count[2:0] == 3'd0) begin
                core_violation_count <= core_violation_count + 32'd1;
            end
        end
    end

    // Record every set the registers hold while the APB side is out of reset
    reg [79:0] legal_sets [0:8191];
    integer    legal_count = 0;
    integer    committed_index = 0;

    always @(negedge pclk) begin
        if (preset_n === 1'b1) begin
            if (legal_count == 0 || legal_sets[legal_count - 1] !== register_set) begin
                if (legal_count == 8192) begin
                    fail("legal set list full");
                end else begin
                    legal_sets[legal_count] = register_set;
                    legal_count = legal_count + 1;
                end
            end
        end
    end

    // Check that a committed set was held whole, and never an older one than before
    task automatic check_commit(input [79:0] value);
        integer index;
        integer found;
        found = -1;
        for (index = committed_index; index < legal_count; index = index + 1) begin
            if (found < 0 && legal_sets[index] === value) begin
                found = index;
            end
        end
        if (found < 0) begin
            fail($sformatf("core committed %h, which the registers never held out of reset since the last commit", value));
        end else begin
            committed_index = found;
        end
        if (core_max_width[11] !== 1'b1 || core_max_height[11] !== 1'b1) begin
            fail("aperture bit 11 is not 1 in the core");
        end
        commits = commits + 1;
    endtask

    // Watch the core side: changes only at a grant, pending held until the grant
    reg [79:0] core_last = 80'd0;
    reg        commit_expected = 1'b0;
    reg        pending_last = 1'b0;

    always @(negedge clk) begin
        if (core_rst_n === 1'b1) begin
            if (commit_expected) begin
                check_commit(core_set);
            end else if (core_set !== core_last) begin
                fail($sformatf("core limits changed without a grant: %h", core_set));
            end
            if (pending_last && update_pending !== 1'b1 && !commit_expected) begin
                fail("update_pending fell without a grant");
            end
        end
        core_last = core_set;
        pending_last = (core_rst_n === 1'b1) && (update_pending === 1'b1);
        commit_expected = (core_rst_n === 1'b1) && (update_grant === 1'b1) && (update_pending === 1'b1);
    end

    // APB transfer, started at a pclk falling edge and ended at one
    integer stall_cycles = 0;

    task automatic apb_transfer(
        input             write,
        input      [11:0] address,
        input      [31:0] data,
        output reg [31:0] read_data,
        output reg        slave_error
    );
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(negedge pclk);
        apb_penable = 1'b1;
        stall_cycles = 0;
        while (apb_pready !== 1'b1) begin
            @(negedge pclk);
            stall_cycles = stall_cycles + 1;
        end
        read_data = apb_prdata;
        slave_error = apb_pslverr;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input [11:0] address, input [31:0] data, input expect_error);
        reg [31:0] read_data;
        reg        slave_error;
        apb_transfer(1'b1, address, data, read_data, slave_error);
        if (slave_error !== expect_error) begin
            fail($sformatf("write to %h: pslverr %b, expected %b", address, slave_error, expect_error));
        end
    endtask

    task automatic apb_check(input [11:0] address, input [31:0] expect_data, input expect_error);
        reg [31:0] read_data;
        reg        slave_error;
        apb_transfer(1'b0, address, 32'd0, read_data, slave_error);
        if (slave_error !== expect_error || read_data !== expect_data) begin
            fail($sformatf("read of %h: %h pslverr %b, expected %h pslverr %b",
                address, read_data, slave_error, expect_data, expect_error));
        end
    endtask

    task automatic apb_read(input [11:0] address, output reg [31:0] read_data, output reg slave_error);
        apb_transfer(1'b0, address, 32'd0, read_data, slave_error);
    endtask

    // Limit set helpers
    function automatic [79:0] random_set();
        reg [11:0] min_width;
        reg [11:0] min_height;
        reg [10:0] max_width;
        reg [10:0] max_height;
        reg [8:0]  dose;
        reg [23:0] overlap;
        min_width = 12'd4;
        while (min_width == 12'd4) begin
            min_width = $urandom;
        end
        min_height = 12'd4;
        while (min_height == 12'd4) begin
            min_height = $urandom;
        end
        max_width = 11'h7ff;
        while (max_width == 11'h7ff) begin
            max_width = $urandom;
        end
        max_height = 11'h7ff;
        while (max_height == 11'h7ff) begin
            max_height = $urandom;
        end
        dose = 9'h100;
        while (dose == 9'h100) begin
            dose = $urandom;
        end
        overlap = 24'd1;
        while (overlap == 24'd1) begin
            overlap = $urandom;
        end
        random_set = {1'b0, min_width, min_height, max_width, max_height, dose, overlap};
    endfunction

    function automatic [79:0] merge_fields(input [79:0] base, input [79:0] update, input integer count);
        reg [79:0] merged;
        merged = base;
        if (count > 0) merged[79] = update[79];
        if (count > 1) merged[78:55] = update[78:55];
        if (count > 2) merged[54:33] = update[54:33];
        if (count > 3) merged[32:24] = update[32:24];
        if (count > 4) merged[23:0] = update[23:0];
        merge_fields = merged;
    endfunction

    // Write the first count of the five limit registers
    task automatic write_fields(input [79:0] value, input integer count);
        integer field;
        for (field = 0; field < count; field = field + 1) begin
            case (field)
                0: apb_write(ADDRESS_CONTROL, {31'd0, value[79]}, 1'b0);
                1: apb_write(ADDRESS_MIN_SIZE, {4'd0, value[66:55], 4'd0, value[78:67]}, 1'b0);
                2: apb_write(ADDRESS_APERTURE, {5'd0, value[43:33], 5'd0, value[54:44]}, 1'b0);
                3: apb_write(ADDRESS_DOSE_LIMIT, {23'd0, value[32:24]}, 1'b0);
                default: apb_write(ADDRESS_MIN_OVERLAP, {8'd0, value[23:0]}, 1'b0);
            endcase
        end
    endtask

    // Wait until the core holds the register values and READY is set
    task automatic wait_settled(input string context_name);
        integer cycles;
        cycles = 0;
        while (!(status_ready === 1'b1 && core_set === register_set && update_pending === 1'b0)
               && cycles < SETTLE_CYCLES) begin
            @(negedge pclk);
            cycles = cycles + 1;
        end
        if (cycles >= SETTLE_CYCLES) begin
            fail($sformatf("%s: core never took the registers (core %h, registers %h, ready %b)",
                context_name, core_set, register_set, status_ready));
        end
    endtask

    // Check outputs for unknown values
    task automatic check_known(input string context_name);
        if ((^{apb_prdata, apb_pready, apb_pslverr}) === 1'bx) begin
            fail($sformatf("%s: APB outputs unknown", context_name));
        end
        if ((^{register_set, limits_written, core_in_reset, status_ready, status_window_full_seen,
               status_shot_count, status_violation_count}) === 1'bx) begin
            fail($sformatf("%s: pclk-side outputs unknown", context_name));
        end
        if ((^{update_pending, limits_valid, core_set, core_max_width, core_max_height}) === 1'bx) begin
            fail($sformatf("%s: clk-side outputs unknown", context_name));
        end
    endtask

    // Register reset values and access rules
    task automatic test_registers();
        reg [79:0] limits_before;
        integer    index;
        $display("unit: register reset values, access rules and pslverr");
        apb_check(ADDRESS_ID, 32'h41444346, 1'b0);
        apb_check(ADDRESS_CONTROL, 32'h00000001, 1'b0);
        apb_check(ADDRESS_MIN_SIZE, 32'h00040004, 1'b0);
        apb_check(ADDRESS_APERTURE, 32'h0fff0fff, 1'b0);
        apb_check(ADDRESS_DOSE_LIMIT, 32'h00000100, 1'b0);
        apb_check(ADDRESS_MIN_OVERLAP, 32'h00000001, 1'b0);
        apb_check(ADDRESS_SHOT_COUNT, 32'h00000000, 1'b0);
        apb_check(ADDRESS_VIOLATION_COUNT, 32'h00000000, 1'b0);
        wait_settled("after power-on");
        apb_check(ADDRESS_STATUS, 32'h00000001, 1'b0);

        // Unmapped words and read-only registers
        limits_before = register_set;
        apb_check(12'h024, 32'd0, 1'b1);
        apb_check(12'h100, 32'd0, 1'b1);
        apb_check(12'hffc, 32'd0, 1'b1);
        apb_write(12'h024, 32'hffffffff, 1'b1);
        apb_write(12'hffc, 32'hffffffff, 1'b1);
        apb_write(ADDRESS_ID, 32'hffffffff, 1'b1);
        apb_write(ADDRESS_STATUS, 32'hffffffff, 1'b1);
        apb_write(ADDRESS_SHOT_COUNT, 32'hffffffff, 1'b1);
        apb_write(ADDRESS_VIOLATION_COUNT, 32'hffffffff, 1'b1);
        apb_check(ADDRESS_ID, 32'h41444346, 1'b0);
        repeat (20) @(negedge pclk);
        if (register_set !== limits_before || update_pending !== 1'b0 || status_ready !== 1'b1) begin
            fail("an erroneous write changed the limits or started a transfer");
        end

        // Reserved bits and byte offsets
        apb_write(ADDRESS_CONTROL, 32'hffffffff, 1'b0);
        apb_write(ADDRESS_MIN_SIZE, 32'hffffffff, 1'b0);
        apb_write(ADDRESS_APERTURE, 32'hffffffff, 1'b0);
        apb_write(ADDRESS_DOSE_LIMIT, 32'hffffffff, 1'b0);
        apb_write(ADDRESS_MIN_OVERLAP, 32'hffffffff, 1'b0);
        apb_check(ADDRESS_CONTROL, 32'h00000001, 1'b0);
        apb_check(ADDRESS_MIN_SIZE, 32'h0fff0fff, 1'b0);
        apb_check(ADDRESS_APERTURE, 32'h0fff0fff, 1'b0);
        apb_check(ADDRESS_DOSE_LIMIT, 32'h000001ff, 1'b0);
        apb_check(ADDRESS_MIN_OVERLAP, 32'h00ffffff, 1'b0);
        apb_write(ADDRESS_CONTROL + 12'd3, 32'h00000000, 1'b0);
        apb_write(ADDRESS_MIN_SIZE + 12'd1, 32'h00000000, 1'b0);
        apb_write(ADDRESS_APERTURE + 12'd2, 32'h00000000, 1'b0);
        apb_write(ADDRESS_DOSE_LIMIT, 32'h00000000, 1'b0);
        apb_write(ADDRESS_MIN_OVERLAP, 32'h00000000, 1'b0);
        apb_check(ADDRESS_CONTROL + 12'd1, 32'h00000000, 1'b0);
        apb_check(ADDRESS_MIN_SIZE + 12'd2, 32'h00000000, 1'b0);
        apb_check(ADDRESS_APERTURE + 12'd3, 32'h08000800, 1'b0);
        apb_check(ADDRESS_DOSE_LIMIT, 32'h00000000, 1'b0);
        apb_check(ADDRESS_MIN_OVERLAP, 32'h00000000, 1'b0);
        wait_settled("after reserved-bit writes");
        if (core_max_width !== 12'h800 || core_max_height !== 12'h800) begin
            fail("core aperture does not carry bit 11");
        end

        // Every field on its own
        for (index = 0; index < 24; index = index + 1) begin
            apb_write(ADDRESS_MIN_OVERLAP, 32'd1 << index, 1'b0);
            apb_check(ADDRESS_MIN_OVERLAP, 32'd1 << index, 1'b0);
        end
        for (index = 0; index < 12; index = index + 1) begin
            apb_write(ADDRESS_MIN_SIZE, (32'd1 << index) | (32'd1 << (27 - index)), 1'b0);
            apb_check(ADDRESS_MIN_SIZE, (32'd1 << index) | (32'd1 << (27 - index)), 1'b0);
        end
        wait_settled("after field writes");
    endtask

    // A write reaches the core only at the grant
    task automatic test_grant();
        reg [79:0] limits_before;
        reg [31:0] read_data;
        reg        slave_error;
        $display("unit: limit write held until update_grant");
        limits_before = core_set;
        grant_enable = 1'b0;
        apb_write(ADDRESS_DOSE_LIMIT, 32'h0000007b, 1'b0);
        apb_check(ADDRESS_DOSE_LIMIT, 32'h0000007b, 1'b0);
        while (update_pending !== 1'b1) begin
            @(negedge clk);
        end
        repeat (100) @(negedge clk);
        if (core_set !== limits_before || update_pending !== 1'b1) begin
            fail("core took a set before the grant");
        end
        @(negedge pclk);
        apb_read(ADDRESS_STATUS, read_data, slave_error);
        if (read_data[0] !== 1'b0) begin
            fail("READY set while the core waits to take a set");
        end
        grant_enable = 1'b1;
        wait_settled("after the grant");
        if (core_dose_limit !== 9'h07b) begin
            fail("core did not take the dose limit");
        end
        apb_check(ADDRESS_STATUS, 32'h00000001, 1'b0);
    endtask

    // Writes during a transfer are gathered into the next one
    task automatic test_gathering();
        reg [79:0] start_set;
        reg [79:0] update;
        integer    commits_before;
        $display("unit: writes gathered during a transfer");
        start_set = register_set;
        update = random_set();
        commits_before = commits;
        grant_enable = 1'b0;
        apb_write(ADDRESS_DOSE_LIMIT, {23'd0, update[32:24]}, 1'b0);
        while (update_pending !== 1'b1) begin
            @(negedge clk);
        end
        @(negedge pclk);
        write_fields(update, 3);
        apb_write(ADDRESS_MIN_OVERLAP, {8'd0, update[23:0]}, 1'b0);
        repeat (40) @(negedge pclk);
        grant_enable = 1'b1;
        wait_settled("after gathered writes");
        if (commits - commits_before != 2) begin
            fail($sformatf("gathered writes took %0d commits, expected 2", commits - commits_before));
        end
        if (core_set !== update) begin
            fail("core does not hold the gathered set");
        end
        if (start_set === update) begin
            fail("random set equals the start set");
        end
    endtask

    // Status copies: counts, window-full flag and their age
    task automatic test_status();
        reg [31:0] read_data;
        reg [31:0] previous;
        reg        slave_error;
        integer    index;
        $display("unit: status snapshots");
        counting = 1'b1;
        previous = 32'd0;
        for (index = 0; index < 40; index = index + 1) begin
            repeat ($urandom_range(12, 1)) @(negedge pclk);
            apb_read(ADDRESS_SHOT_COUNT, read_data, slave_error);
            if (slave_error !== 1'b0 || read_data < previous || read_data > core_shot_count) begin
                fail($sformatf("SHOT_COUNT read %0d after %0d, core at %0d", read_data, previous, core_shot_count));
            end
            previous = read_data;
        end
        if (previous == 32'd0) begin
            fail("SHOT_COUNT never moved");
        end
        counting = 1'b0;
        repeat (60) @(negedge pclk);
        apb_check(ADDRESS_SHOT_COUNT, core_shot_count, 1'b0);
        apb_check(ADDRESS_VIOLATION_COUNT, core_violation_count, 1'b0);
        apb_check(ADDRESS_STATUS, 32'h00000001, 1'b0);
        core_window_full_seen = 1'b1;
        repeat (60) @(negedge pclk);
        apb_check(ADDRESS_STATUS, 32'h00000003, 1'b0);
        core_window_full_seen = 1'b0;
        repeat (60) @(negedge pclk);
        apb_check(ADDRESS_STATUS, 32'h00000001, 1'b0);
    endtask

    // APB reset alone at a random moment of a transfer
    integer hits_idle = 0;
    integer hits_sending = 0;
    integer hits_qualifying = 0;
    integer hits_pending = 0;
    integer hits_acknowledge = 0;

    task automatic note_reset_moment();
        if (u_crossing.receive_qualifying) begin
            hits_qualifying = hits_qualifying + 1;
        end else if (u_crossing.receive_pending) begin
            hits_pending = hits_pending + 1;
        end else if (u_crossing.limit_acknowledge) begin
            hits_acknowledge = hits_acknowledge + 1;
        end else if (u_crossing.limit_request) begin
            hits_sending = hits_sending + 1;
        end else begin
            hits_idle = hits_idle + 1;
        end
    endtask

    task automatic apb_reset_trial(input integer trial);
        reg [79:0] first;
        reg [79:0] second;
        integer    writes;
        real       delay_ns;
        real       width_ns;
        first = random_set();
        second = random_set();
        write_fields(first, 5);
        wait_settled("before an APB reset");
        pclk_pause_ns = $urandom_range(19999, 0) / 1000.0;
        clk_half_ns = ($urandom_range(1, 0) == 0) ? 4.0 : 4.1665;
        writes = $urandom_range(5, 1);
        delay_ns = $urandom_range(600000, 0) / 1000.0;
        if ($urandom_range(3, 0) == 0) begin
            width_ns = $urandom_range(8000, 300) / 1000.0;
        end else begin
            width_ns = $urandom_range(200000, 8000) / 1000.0;
        end
        @(negedge pclk);
        fork
            write_fields(second, writes);
            begin
                #(delay_ns);
                note_reset_moment();
                presetn = 1'b0;
                #(width_ns);
                presetn = 1'b1;
            end
        join
        @(negedge pclk);
        wait_settled($sformatf("APB reset trial %0d", trial));
    endtask

    // Core reset alone at a random moment of a transfer
    task automatic core_reset_trial(input integer trial);
        reg [79:0] first;
        reg [79:0] second;
        reg [79:0] expected;
        integer    writes;
        real       delay_ns;
        real       width_ns;
        first = random_set();
        second = random_set();
        write_fields(first, 5);
        wait_settled("before a core reset");
        counting = 1'b1;
        clk_half_ns = ($urandom_range(1, 0) == 0) ? 4.0 : 4.1665;
        pclk_pause_ns = $urandom_range(19999, 0) / 1000.0;
        writes = $urandom_range(5, 1);
        expected = merge_fields(first, second, writes);
        delay_ns = $urandom_range(600000, 0) / 1000.0;
        if ($urandom_range(2, 0) == 0) begin
            width_ns = $urandom_range(8000, 300) / 1000.0;
        end else begin
            width_ns = $urandom_range(300000, 8000) / 1000.0;
        end
        @(negedge pclk);
        fork
            write_fields(second, writes);
            begin
                #(delay_ns);
                rst_n = 1'b0;
                #(width_ns);
                if (core_set !== SET_RESET || limits_valid !== 1'b0 || update_pending !== 1'b0) begin
                    fail("core side not at reset values during rst_n");
                end
                rst_n = 1'b1;
            end
        join
        @(negedge pclk);
        wait_settled($sformatf("core reset trial %0d", trial));
        if (register_set !== expected) begin
            fail("a core reset disturbed the APB registers");
        end
        counting = 1'b0;
    endtask

    // Status reads during a core reset and an access right after each reset
    task automatic test_reset_edges();
        reg [31:0] read_data;
        reg        slave_error;
        reg [79:0] update;
        integer    stalled;
        $display("unit: reads during rst_n, first access after each reset");
        counting = 1'b1;
        repeat (50) @(negedge pclk);
        rst_n = 1'b0;
        repeat (4) @(negedge pclk);
        apb_check(ADDRESS_STATUS, 32'd0, 1'b1);
        apb_check(ADDRESS_SHOT_COUNT, 32'd0, 1'b1);
        apb_check(ADDRESS_VIOLATION_COUNT, 32'd0, 1'b1);
        apb_check(ADDRESS_ID, 32'h41444346, 1'b0);
        update = random_set();
        write_fields(update, 5);
        apb_check(ADDRESS_DOSE_LIMIT, {23'd0, update[32:24]}, 1'b0);

        // First pclk cycle after rst_n rises
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge pclk);
        apb_write(ADDRESS_MIN_OVERLAP, 32'h00abcdef, 1'b0);
        apb_read(ADDRESS_SHOT_COUNT, read_data, slave_error);
        if (read_data !== 32'd0) begin
            fail("SHOT_COUNT right after rst_n is not 0");
        end
        wait_settled("after the first access following rst_n");
        if (core_min_overlap !== 24'habcdef) begin
            fail("write in the first cycle after rst_n did not reach the core");
        end
        apb_read(ADDRESS_SHOT_COUNT, read_data, slave_error);
        if (slave_error !== 1'b0 || read_data > core_shot_count) begin
            fail("SHOT_COUNT after rst_n out of range");
        end
        counting = 1'b0;

        // First pclk cycle after presetn rises
        @(negedge pclk);
        presetn = 1'b0;
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
        apb_write(ADDRESS_DOSE_LIMIT, 32'h000000ab, 1'b0);
        stalled = stall_cycles;
        apb_check(ADDRESS_DOSE_LIMIT, 32'h000000ab, 1'b0);
        apb_check(ADDRESS_MIN_OVERLAP, 32'h00000001, 1'b0);
        $display("unit: first access after presetn waited %0d pclk cycles", stalled);
        wait_settled("after the first access following presetn");
        if (core_dose_limit !== 9'h0ab || core_min_overlap !== 24'd1) begin
            fail("core does not hold the limits written right after presetn");
        end

        // Both resets released together, with a read as the first access
        @(negedge pclk);
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (3) @(negedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
        apb_check(ADDRESS_ID, 32'h41444346, 1'b0);
        wait_settled("after both resets");
        if (core_set !== SET_RESET) begin
            fail("core does not hold reset limits after both resets");
        end
    endtask

    // Held set survives an APB reset and is committed at the grant
    task automatic test_pending_through_reset();
        reg [79:0] update;
        $display("unit: set waiting for the grant through an APB reset");
        update = random_set();
        grant_enable = 1'b0;
        write_fields(update, 5);
        while (update_pending !== 1'b1) begin
            @(negedge clk);
        end
        @(negedge pclk);
        presetn = 1'b0;
        repeat (6) @(negedge pclk);
        presetn = 1'b1;
        repeat (40) @(negedge pclk);
        if (update_pending !== 1'b1) begin
            fail("pending set dropped by an APB reset");
        end
        grant_enable = 1'b1;
        wait_settled("after a pending set met an APB reset");
        if (core_set !== SET_RESET) begin
            fail("core does not end with the reset limits");
        end
    endtask

    // SRAM wrappers: write, read back, hold and idle behavior
    integer sram_turn = -1;

    genvar size;
    generate
        for (size = 0; size < 5; size = size + 1) begin : g_sram
            localparam integer WORDS = (size == 0) ? 64 : (size < 3) ? 256 : 512;
            localparam integer WIDTH = (size == 1 || size == 3) ? 16 : 64;
            localparam integer BITS = $clog2(WORDS);

            reg              hold = 1'b0;
            reg              enable = 1'b0;
            reg              write = 1'b0;
            reg  [BITS-1:0]  address = {BITS{1'b0}};
            reg  [WIDTH-1:0] write_data = {WIDTH{1'b0}};
            wire [WIDTH-1:0] read_data;
            reg  [WIDTH-1:0] model [0:WORDS-1];
            reg  [WORDS-1:0] written = {WORDS{1'b0}};

            sram_single_port #(
                .WORDS (WORDS),
                .WIDTH (WIDTH)
            ) u_sram (
                .clk        (clk),
                .hold       (hold),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (write_data),
                .read_data  (read_data)
            );

            task automatic access(input hold_value, input enable_value, input write_value,
                                  input [BITS-1:0] address_value, input [WIDTH-1:0] data_value);
                hold = hold_value;
                enable = enable_value;
                write = write_value;
                address = address_value;
                write_data = data_value;
                @(negedge clk);
                hold = 1'b0;
                enable = 1'b0;
                write = 1'b0;
            endtask

            initial begin : run
                integer          index;
                reg [BITS-1:0]   location;
                reg [BITS-1:0]   other;
                reg [WIDTH-1:0]  value;
                reg [WIDTH-1:0]  last_read;
                wait (sram_turn == size);
                $display("unit: SRAM %0dx%0d", WORDS, WIDTH);
                @(negedge clk);

                // Fill some words
                for (index = 0; index < 48; index = index + 1) begin
                    location = $urandom_range(WORDS - 1, 0);
                    value = {$urandom, $urandom};
                    access(1'b0, 1'b1, 1'b1, location, value);
                    model[location] = value;
                    written[location] = 1'b1;
                end
                access(1'b0, 1'b1, 1'b1, {BITS{1'b0}}, {WIDTH{1'b1}});
                model[0] = {WIDTH{1'b1}};
                written[0] = 1'b1;
                access(1'b0, 1'b1, 1'b1, {BITS{1'b1}}, {WIDTH{1'b0}});
                model[WORDS - 1] = {WIDTH{1'b0}};
                written[WORDS - 1] = 1'b1;

                // Read back, then check that idle, hold and writes leave read_data alone
                for (index = 0; index < WORDS; index = index + 1) begin
                    if (written[index]) begin
                        location = index;
                        access(1'b0, 1'b1, 1'b0, location, {WIDTH{1'b0}});
                        if (read_data !== model[location]) begin
                            fail($sformatf("SRAM %0dx%0d word %0d read %h, expected %h",
                                WORDS, WIDTH, location, read_data, model[location]));
                        end
                        last_read = read_data;
                        other = location ^ {BITS{1'b1}};
                        value = {$urandom, $urandom};
                        if ($urandom_range(1, 0) == 0) begin
                            access(1'b0, 1'b0, 1'b0, other, {WIDTH{1'b0}});
                        end else if (!written[other]) begin
                            access(1'b0, 1'b1, 1'b1, other, value);
                            model[other] = value;
                        end else begin
                            access(1'b1, 1'b1, 1'b0, other, {WIDTH{1'b0}});
                        end
                        if (read_data !== last_read) begin
                            fail($sformatf("SRAM %0dx%0d read data moved without a read", WORDS, WIDTH));
                        end
                    end
                end

                // A write under hold changes nothing
                location = $urandom_range(WORDS - 1, 0);
                access(1'b0, 1'b1, 1'b1, location, {WIDTH{1'b0}});
                access(1'b1, 1'b1, 1'b1, location, {WIDTH{1'b1}});
                access(1'b0, 1'b1, 1'b0, location, {WIDTH{1'b1}});
                if (read_data !== {WIDTH{1'b0}}) begin
                    fail($sformatf("SRAM %0dx%0d wrote during hold", WORDS, WIDTH));
                end
                sram_turn = size + 1;
            end
        end
    endgenerate

    // Clock gate and reset bypass
    reg  gate_enable = 1'b0;
    reg  gate_test = 1'b0;
    wire gated_clk;
    integer gated_edges = 0;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (gate_test),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        gated_edges = gated_edges + 1;
    end

    reg  bypass_reset_in = 1'b0;
    reg  bypass_mode = 1'b1;
    wire bypass_reset_out;

    reset_sync u_bypass_reset (
        .clk       (clk),
        .rst_in_n  (bypass_reset_in),
        .test_mode (bypass_mode),
        .rst_out_n (bypass_reset_out)
    );

    task automatic count_gated(input enable_value, input test_value, input integer expected);
        @(posedge clk);
        gate_enable <= enable_value;
        gate_test <= test_value;
        @(posedge clk);
        @(negedge clk);
        gated_edges = 0;
        repeat (10) @(negedge clk);
        if (gated_edges != expected) begin
            fail($sformatf("clock gate enable %b test %b gave %0d edges, expected %0d",
                enable_value, test_value, gated_edges, expected));
        end
    endtask

    task automatic test_wrappers();
        $display("unit: clock gate and reset synchronizer");
        count_gated(1'b0, 1'b0, 0);
        count_gated(1'b1, 1'b0, 10);
        count_gated(1'b0, 1'b0, 0);
        count_gated(1'b0, 1'b1, 10);
        count_gated(1'b0, 1'b0, 0);

        @(negedge clk);
        bypass_reset_in = 1'b1;
        #0.1;
        if (bypass_reset_out !== 1'b1) begin
            fail("reset synchronizer not bypassed in test mode");
        end
        bypass_reset_in = 1'b0;
        bypass_mode = 1'b0;
        @(negedge clk);
        bypass_reset_in = 1'b1;
        @(negedge clk);
        if (bypass_reset_out !== 1'b0) begin
            fail("reset released after one edge");
        end
        @(negedge clk);
        if (bypass_reset_out !== 1'b1) begin
            fail("reset not released after two edges");
        end
        bypass_reset_in = 1'b0;
        #0.1;
        if (bypass_reset_out !== 1'b0) begin
            fail("reset not asserted at once");
        end
    endtask

    // Watchdog
    initial begin
        #20ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    // Test sequence
    initial begin : sequence_of_tests
        integer trial;
        $timeformat(-9, 1, " ns", 0);
        if ($value$plusargs("seed=%d", seed)) begin
            $display("unit: seed %0d", seed);
        end
        void'($urandom(seed));

        repeat (5) @(negedge pclk);
        check_known("in reset");
        rst_n = 1'b1;
        presetn = 1'b1;
        test_registers();
        check_known("after reset");
        test_grant();
        test_gathering();
        test_status();
        test_reset_edges();
        test_pending_through_reset();

        $display("unit: %0d APB resets at random moments", APB_RESET_TRIALS);
        for (trial = 0; trial < APB_RESET_TRIALS; trial = trial + 1) begin
            apb_reset_trial(trial);
        end
        $display("unit: APB reset met the crossing idle %0d, sending %0d, qualifying %0d, pending %0d, acknowledging %0d",
            hits_idle, hits_sending, hits_qualifying, hits_pending, hits_acknowledge);
        if (hits_qualifying == 0 || hits_pending == 0 || hits_acknowledge == 0 || hits_sending == 0) begin
            fail("APB resets missed a phase of the transfer");
        end

        $display("unit: %0d core resets at random moments", CORE_RESET_TRIALS);
        for (trial = 0; trial < CORE_RESET_TRIALS; trial = trial + 1) begin
            core_reset_trial(trial);
        end

        sram_turn = 0;
        wait (sram_turn == 5);
        test_wrappers();
        check_known("at the end");

        $display("unit: %0d commits checked", commits);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d checks failed", failures);
        end
        $finish;
    end

endmodule
