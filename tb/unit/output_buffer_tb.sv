// Output buffer unit bench
`timescale 1ns / 1ps

module output_buffer_tb;

    localparam SHOTS = 3000;
    localparam TIMEOUT = 200000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg first_valid = 1'b0;
    reg [79:0] first_data = 80'd0;
    reg deferred_valid = 1'b0;
    reg [79:0] deferred_data = 80'd0;
    reg out_ready = 1'b0;
    wire first_ready;
    wire deferred_ready;
    wire out_valid;
    wire [79:0] out_data;
    wire queue_busy;
    wire space_low;

    output_buffer dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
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
        .space_low(space_low)
    );

    always #4 clk = ~clk;

    // Shots and their pieces
    int pieces [SHOTS];
    int first_handed_cycle [SHOTS];
    bit first_left [SHOTS];
    int next_first;
    int admitted;
    int deferred_shot;
    int deferred_piece;
    int expected_first;
    int expected_deferred_shot;
    int expected_deferred_piece;
    int records_left;
    int records_total;
    int errors;
    int cycle;
    int phase;
    int seed;
    int busy_cycles;
    int deep_queue_seen;
    int space_low_seen;
    int latency_checked;
    bit previous_out_ready;
    int same_cycle_deferred;
    bit held_valid;
    bit [79:0] held_data;

    // Build one record: shot number in x, piece number in y, piece flag in bit 1, more flag in bit 0
    function automatic [79:0] record(input int shot, input int piece, input int count);
        reg [79:0] value;
        value = 80'd0;
        value[79:60] = shot[19:0];
        value[59:40] = piece[19:0];
        value[39:28] = 12'd16;
        value[27:16] = 12'd16;
        value[12:5] = shot[7:0];
        value[1] = piece != 0;
        value[0] = (piece == 0) && (count > 1);
        return value;
    endfunction

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 10) begin
            $display("output_buffer_tb: error at cycle %0d: %s", cycle, message);
        end
    endtask

    // Phases of out_ready and of the producer's rate
    function automatic bit ready_for_phase(input int which);
        case (which)
            0: return 1'b1;
            1: return ($urandom % 2) == 0;
            2: return ($urandom % 8) == 0;
            3: return (cycle % 300) > 200;
            4: return ($urandom % 4) != 0;
            5: return 1'b1;
            default: return (cycle % 300) > 200;
        endcase
    endfunction

    function automatic bit offer_for_phase(input int which);
        case (which)
            0: return ($urandom % 2) == 0;
            1, 2, 4: return ($urandom % 3) != 0;
            default: return 1'b1;
        endcase
    endfunction

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int shot = 0; shot < SHOTS; shot = shot + 1) begin
            int draw;
            draw = $urandom % 10;
            pieces[shot] = (draw < 5) ? 1 : (draw < 7) ? 2 : (draw < 9) ? 3 : 4;
            first_left[shot] = 1'b0;
            records_total = records_total + pieces[shot];
        end
        // Start with nine single shots and one of four pieces held up behind them
        for (int shot = 0; shot < 10; shot = shot + 1) begin
            records_total = records_total - pieces[shot];
            pieces[shot] = (shot == 9) ? 4 : 1;
            records_total = records_total + pieces[shot];
        end
        admitted = 10;
        records_left = records_total;
        $display("output_buffer_tb: seed %0d, %0d shots, %0d records", seed, SHOTS, records_total);
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    end

    // Producer, in the way of the re-fracture unit: a shot's deferred records never go before its first
    always @(negedge clk) begin
        if (rst_n) begin
            phase = (cycle / 500) % 7;
            if (next_first >= SHOTS) begin
                phase = 0;
            end
            out_ready = (cycle >= 60) && ready_for_phase(phase);
            if (!first_valid && next_first < admitted && offer_for_phase(phase)) begin
                first_valid = 1'b1;
                first_data = record(next_first, 0, pieces[next_first]);
            end
            if (!deferred_valid && deferred_shot < SHOTS) begin
                if (deferred_piece == 0 || deferred_piece >= pieces[deferred_shot]) begin
                    deferred_valid = 1'b0;
                end else if (deferred_shot < next_first) begin
                    deferred_valid = ($urandom % 4) != 0;
                end else if (deferred_shot == next_first && first_valid && first_ready && ($urandom % 2) == 0) begin
                    deferred_valid = 1'b1;
                    same_cycle_deferred = same_cycle_deferred + 1;
                end
                if (deferred_valid) begin
                    deferred_data = record(deferred_shot, deferred_piece, pieces[deferred_shot]);
                end
            end
        end
    end

    // Admit shots as the block's input would: at most 20 in flight, none while the queues report back-pressure.
    // Phase 6 admits a shot every cycle, to fill the first-record queue completely.
    always @(posedge clk) begin
        if (rst_n && admitted < SHOTS) begin
            if (phase == 6) begin
                admitted <= admitted + 1;
            end else if (!queue_busy && !space_low && admitted - ((deferred_shot < next_first) ? deferred_shot : next_first) < 20 && ($urandom % 4) != 0) begin
                admitted <= admitted + 1;
            end
        end
    end

    // Step the producer past whole shots with no deferred records
    always @(posedge clk) begin
        if (rst_n) begin
            cycle <= cycle + 1;
            if (first_valid && first_ready) begin
                first_handed_cycle[next_first] = cycle;
                next_first = next_first + 1;
                first_valid <= 1'b0;
            end
            if (deferred_valid && deferred_ready) begin
                deferred_piece = deferred_piece + 1;
                deferred_valid <= 1'b0;
            end
            while (deferred_shot < SHOTS && (deferred_piece == 0 || deferred_piece >= pieces[deferred_shot])) begin
                if (deferred_piece == 0 && pieces[deferred_shot] > 1) begin
                    deferred_piece = 1;
                end else begin
                    deferred_shot = deferred_shot + 1;
                    deferred_piece = 0;
                end
            end
        end
    end

    // Scoreboard on the east link
    always @(posedge clk) begin
        if (rst_n) begin
            int shot;
            int piece;
            if (held_valid && (!out_valid || out_data != held_data)) begin
                fail("out_valid or out_data changed while out_ready was low");
            end
            held_valid = out_valid && !out_ready;
            held_data = out_data;
            if (queue_busy) begin
                busy_cycles = busy_cycles + 1;
                if (next_first - expected_first > 8) begin
                    deep_queue_seen = 1;
                end
            end
            if (space_low) begin
                space_low_seen = 1;
            end
            if (out_valid && out_ready) begin
                shot = out_data[79:60];
                piece = out_data[59:40];
                records_left = records_left - 1;
                if (!out_data[1]) begin
                    if (shot != expected_first || piece != 0) begin
                        fail($sformatf("first record of shot %0d where shot %0d was due", shot, expected_first));
                    end
                    if (out_data[0] != (pieces[expected_first] > 1)) begin
                        fail("more flag changed");
                    end
                    first_left[shot] = 1'b1;
                    expected_first = expected_first + 1;
                end else begin
                    while (expected_deferred_shot < SHOTS && (expected_deferred_piece == 0 || expected_deferred_piece >= pieces[expected_deferred_shot])) begin
                        if (expected_deferred_piece == 0 && pieces[expected_deferred_shot] > 1) begin
                            expected_deferred_piece = 1;
                        end else begin
                            expected_deferred_shot = expected_deferred_shot + 1;
                            expected_deferred_piece = 0;
                        end
                    end
                    if (shot != expected_deferred_shot || piece != expected_deferred_piece) begin
                        fail($sformatf("deferred record %0d.%0d where %0d.%0d was due", shot, piece, expected_deferred_shot, expected_deferred_piece));
                    end
                    if (!first_left[shot]) begin
                        fail($sformatf("deferred record of shot %0d before its first record", shot));
                    end
                    expected_deferred_piece = expected_deferred_piece + 1;
                end
            end
        end
    end

    // Latency with the link free: a first record handed over leaves at the next edge
    always @(posedge clk) begin
        if (rst_n && phase == 0 && first_valid && first_ready && !queue_busy && out_ready && previous_out_ready) begin
            latency_checked = latency_checked + 1;
            fork
                begin : latency
                    int shot;
                    shot = first_data[79:60];
                    #1;
                    if (!(out_valid && out_data[79:60] == shot && !out_data[1])) begin
                        fail($sformatf("first record of shot %0d did not leave at once on a free link", shot));
                    end
                end
            join_none
        end
    end

    always @(posedge clk) begin
        previous_out_ready <= out_ready;
    end

    // End: everything delivered, queues empty
    initial begin
        wait (rst_n);
        while (records_left > 0 && cycle < TIMEOUT) begin
            @(posedge clk);
            if (cycle % 5000 == 0) begin
                $display("output_buffer_tb: cycle %0d, %0d firsts and %0d records left", cycle, SHOTS - expected_first, records_left);
            end
        end
        repeat (20) @(posedge clk);
        if (records_left != 0) begin
            fail($sformatf("%0d records never left", records_left));
        end
        if (queue_busy || space_low || out_valid) begin
            fail("queue_busy, space_low or out_valid still high after the drain");
        end
        if (!deep_queue_seen) begin
            fail("the first-record queue never held more than eight records");
        end
        if (!space_low_seen) begin
            fail("space_low never rose");
        end
        if (same_cycle_deferred == 0) begin
            fail("no deferred record was handed over together with its first record");
        end
        if (latency_checked < 100) begin
            fail("too few first records checked for latency on a free link");
        end
        $display("output_buffer_tb: %0d cycles, %0d busy, %0d same-cycle deferred handovers, %0d latencies checked", cycle, busy_cycles, same_cycle_deferred, latency_checked);
        if (errors == 0) begin
            $display("output_buffer_tb: PASS");
        end else begin
            $display("output_buffer_tb: FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
