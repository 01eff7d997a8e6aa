// Shot input unit bench
`timescale 1ns / 1ps

module shot_input_tb;

    localparam SHOTS = 4000;
    localparam TIMEOUT = 100000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg in_valid = 1'b0;
    reg [79:0] in_data = 80'd0;
    reg take_enable = 1'b0;
    reg pipeline_idle = 1'b1;
    reg [5:0] cycle_count = 6'd0;
    reg shot_ready = 1'b0;
    wire in_ready;
    wire shot_valid;
    wire [79:0] shot_data;
    wire [11:0] shot_seq;
    wire [5:0] shot_stamp;
    wire accepted;
    wire [19:0] accepted_x;
    wire waiting_valid;
    wire [19:0] waiting_x;
    wire field_clear;

    shot_input dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_ready(in_ready),
        .take_enable(take_enable),
        .pipeline_idle(pipeline_idle),
        .cycle_count(cycle_count),
        .scan_en(1'b0),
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

    always #4 clk = ~clk;

    int seed;
    int errors;
    int cycle;
    int offered;
    int taken;
    int delivered;
    int in_flight;
    int fields;
    int field_clears;
    int back_to_back;
    int fastest_gap;
    int last_accept_cycle;
    int busy_hold;
    int phase;
    bit new_field_offered;
    bit clear_seen;
    bit [19:0] last_x;
    bit [19:0] next_x;
    bit [79:0] queue [$];
    bit [5:0] stamp_queue [$];

    // Previous-cycle samples for the registered in_ready
    bit previous_valid;
    bit previous_accepted;
    bit previous_take_enable;
    bit previous_register_free;
    bit previous_new_field;
    bit previous_clear_seen;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 10) begin
            $display("shot_input_tb: error at cycle %0d: %s", cycle, message);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        fastest_gap = 1000;
        $display("shot_input_tb: seed %0d, %0d shots", seed, SHOTS);

        // Offer a shot in reset and in the first cycle after it
        in_valid = 1'b1;
        in_data = {20'd5, 60'd0};
        take_enable = 1'b1;
        shot_ready = 1'b1;
        repeat (4) begin
            @(posedge clk);
            #1;
            if (in_ready) begin
                fail("in_ready high during reset");
            end
        end
        @(negedge clk);
        rst_n = 1'b1;
    end

    // Free-running cycle counter, as in the top
    always @(posedge clk) begin
        cycle_count <= cycle_count + 6'd1;
        if (rst_n) begin
            cycle <= cycle + 1;
        end
    end

    // Source: holds each shot until taken; x rises, and now and then falls to start a field
    always @(negedge clk) begin
        if (rst_n) begin
            phase = (cycle / 1000) % 4;
            take_enable = (phase == 0) ? 1'b1 : (($urandom % 5) != 0);
            shot_ready = (phase == 0) ? 1'b1 : (phase == 1) ? (($urandom % 2) == 0) : (($urandom % 4) != 0);
            if (!in_valid && offered < SHOTS && (phase == 0 || ($urandom % 3) != 0)) begin
                in_valid = 1'b1;
                if (($urandom % 50) == 0 && next_x > 100) begin
                    next_x = next_x - 20'd1 - ($urandom % 100);
                end else begin
                    next_x = next_x + ($urandom % 3);
                end
                in_data = {next_x, 20'($urandom), 12'($urandom), 12'($urandom), 3'($urandom % 8), 8'($urandom), 2'($urandom), 3'b111};
                offered = offered + 1;
            end
            if (in_valid && in_data[79:60] < last_x) begin
                new_field_offered = 1'b1;
            end
        end
    end

    // Downstream: shots leave the pipeline some cycles after the rule checker takes them
    always @(posedge clk) begin
        if (rst_n) begin
            if (busy_hold > 0) begin
                busy_hold = busy_hold - 1;
            end
            if (in_flight > 0 && ($urandom % 6) == 0) begin
                in_flight = in_flight - 1;
            end
        end
    end

    always @(negedge clk) begin
        pipeline_idle = (in_flight == 0) && (busy_hold == 0);
    end

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            bit register_free;
            register_free = !shot_valid || shot_ready;

            // in_ready follows the registered rule exactly
            if (in_ready != (previous_valid && !previous_accepted && previous_take_enable && previous_register_free && (!previous_new_field || previous_clear_seen))) begin
                fail($sformatf("in_ready %0d against the rule", in_ready));
            end
            if (in_ready && !previous_valid) begin
                fail("in_ready high without a shot offered in the previous cycle");
            end
            if (in_ready && previous_accepted) begin
                fail("in_ready high in the cycle after an acceptance");
            end
            if (in_ready && !previous_take_enable) begin
                fail("in_ready high while take_enable was low");
            end
            if (in_ready && !previous_register_free) begin
                fail("in_ready high while the shot register was taken");
            end
            if (accepted != (in_valid && in_ready)) begin
                fail("accepted is not in_valid and in_ready");
            end

            // A new field waits for the pipeline and one field_clear pulse before it is taken
            if (field_clear) begin
                field_clears = field_clears + 1;
                if (!new_field_offered) begin
                    fail("field_clear without a new field offered");
                end
                if (clear_seen) begin
                    fail("field_clear pulsed twice for one shot");
                end
                if (in_flight != 0) begin
                    fail("field_clear while shots are in flight");
                end
                clear_seen = 1'b1;
            end
            if (accepted && new_field_offered && !clear_seen) begin
                fail("new field taken before field_clear");
            end
            if (accepted && new_field_offered && field_clear) begin
                fail("new field taken in the cycle of its field_clear");
            end
            if (waiting_valid != (previous_valid && !previous_accepted)) begin
                fail("waiting_valid does not follow the offered shot");
            end

            // Acceptance
            if (accepted) begin
                if (accepted_x != in_data[79:60]) begin
                    fail("accepted_x is not the accepted shot's x");
                end
                if (waiting_x != in_data[79:60]) begin
                    fail("waiting_x is not the offered shot's x");
                end
                if (new_field_offered) begin
                    fields = fields + 1;
                end
                if (cycle - last_accept_cycle < fastest_gap && taken > 0) begin
                    fastest_gap = cycle - last_accept_cycle;
                end
                if (cycle - last_accept_cycle == 2) begin
                    back_to_back = back_to_back + 1;
                end
                last_accept_cycle = cycle;
                queue.push_back({in_data[79:3], 3'b000});
                stamp_queue.push_back(cycle_count + 6'd1);
                last_x = in_data[79:60];
                taken = taken + 1;
                in_flight = in_flight + 1;
                in_valid <= 1'b0;
                new_field_offered = 1'b0;
                clear_seen = 1'b0;
            end

            // Shot register toward the rule checker
            if (shot_valid && shot_ready) begin
                bit [79:0] expected;
                bit [5:0] expected_stamp;
                if (queue.size() == 0) begin
                    fail("shot register valid with nothing accepted");
                end else begin
                    expected = queue.pop_front();
                    expected_stamp = stamp_queue.pop_front();
                    if (shot_data != expected) begin
                        fail("shot data differs from the accepted record with bits 2 to 0 cleared");
                    end
                    if (shot_seq != 12'(delivered)) begin
                        fail($sformatf("sequence %0d where %0d was due", shot_seq, delivered));
                    end
                    if (shot_stamp != expected_stamp) begin
                        fail("stamp is not the cycle count of the cycle after acceptance");
                    end
                    delivered = delivered + 1;
                end
            end

            // Hold the pipeline busy now and then while a field start waits
            if (new_field_offered && busy_hold == 0 && ($urandom % 8) == 0) begin
                busy_hold = $urandom % 20;
            end

            previous_new_field = new_field_offered;
            previous_clear_seen = clear_seen;
            previous_valid = in_valid;
            previous_accepted = accepted;
            previous_take_enable = take_enable;
            previous_register_free = register_free;
        end
    end

    // Throughput: back to back acceptances every two cycles while nothing holds the input
    initial begin
        wait (rst_n);
        while (delivered < SHOTS && cycle < TIMEOUT) begin
            @(posedge clk);
            if (cycle % 1000 == 0) begin
                $display("shot_input_tb: cycle %0d, %0d shots taken, %0d fields", cycle, taken, fields);
            end
        end
        if (delivered != SHOTS) begin
            fail($sformatf("%0d of %0d shots delivered", delivered, SHOTS));
        end
        if (fastest_gap != 2) begin
            fail($sformatf("fastest acceptance gap %0d cycles, not 2", fastest_gap));
        end
        if (fields == 0 || field_clears != fields) begin
            fail($sformatf("%0d fields taken with %0d field_clear pulses", fields, field_clears));
        end
        $display("shot_input_tb: %0d cycles, %0d shots, %0d at two-cycle spacing, %0d fields", cycle, taken, back_to_back, fields);
        if (errors == 0) begin
            $display("shot_input_tb: PASS");
        end else begin
            $display("shot_input_tb: FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
