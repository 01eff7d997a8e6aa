// Scan shift check of the stitched netlist

`timescale 1ns/1ps

module scan_tb;

    localparam CHAINS = 8;
    localparam CAPACITY = 16384;
    localparam TAIL = 96;
    localparam real PERIOD = 40.0;

    reg clk;
    reg pclk;
    reg [7:0] scan_in;
    wire [7:0] scan_out;

    wire in_ready;
    wire out_valid;
    wire [79:0] out_data;
    wire viol_valid;
    wire [31:0] viol_data;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    reg [CAPACITY-1:0] pattern [0:CHAINS-1];
    reg [CAPACITY-1:0] seen [0:CHAINS-1];
    integer expected [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    integer measured;
    integer chain;
    integer edge_count;
    integer cycles;
    integer offset;
    integer index;
    integer failures;
    reg matched;
    reg [31:0] lfsr;
    reg [8*16-1:0] argument;

    aquifer_dcf u_dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .pclk        (pclk),
        .presetn     (1'b1),
        .in_valid    (1'b0),
        .in_ready    (in_ready),
        .in_data     (80'd0),
        .out_valid   (out_valid),
        .out_ready   (1'b1),
        .out_data    (out_data),
        .viol_valid  (viol_valid),
        .viol_ready  (1'b1),
        .viol_data   (viol_data),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    initial begin
        clk = 1'b0;
        pclk = 1'b0;
        scan_in = 8'd0;
        failures = 0;

        // Read the expected lengths
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(argument, "length%0d=%%d", chain);
            if (!$value$plusargs(argument, expected[chain])) begin
                expected[chain] = -1;
            end
            $sformat(argument, "inverted%0d=%%d", chain);
            if (!$value$plusargs(argument, inverted[chain])) begin
                inverted[chain] = 0;
            end
            if (expected[chain] < 1 || expected[chain] + TAIL >= CAPACITY) begin
                $display("scan: FAIL no usable length for chain %0d", chain);
                $fatal(1);
            end
            if (expected[chain] + TAIL > cycles) begin
                cycles = expected[chain] + TAIL;
            end
        end

        // Draw a pattern for each chain
        lfsr = 32'h1d872b41;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (index = 0; index < CAPACITY; index = index + 1) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[chain][index] = lfsr[0];
            end
            seen[chain] = {CAPACITY{1'bx}};
        end

        // Shift with both clocks together, scan_out sampled after each edge
        $display("scan: shifting %0d cycles in every chain", cycles);
        for (edge_count = 0; edge_count <= cycles; edge_count = edge_count + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][edge_count] = scan_out[chain];
                scan_in[chain] = pattern[chain][edge_count];
            end
            #(PERIOD / 2.0);
            clk = 1'b1;
            pclk = 1'b1;
            #(PERIOD / 2.0);
            clk = 1'b0;
            pclk = 1'b0;
        end

        // Find where each pattern comes out, and compare that with the expected length
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            measured = -1;
            for (offset = 0; offset + TAIL <= cycles && measured < 0; offset = offset + 1) begin
                matched = 1'b1;
                for (index = 0; offset + index <= cycles && matched; index = index + 1) begin
                    if (seen[chain][offset + index] !== (pattern[chain][index] ^ (inverted[chain] != 0))) begin
                        matched = 1'b0;
                    end
                end
                if (matched) begin
                    measured = offset;
                end
            end
            if (measured == expected[chain]) begin
                $display("scan: chain %0d: the pattern came out unchanged after %0d clocks, as expected", chain, measured);
            end else if (measured < 0) begin
                $display("scan: FAIL chain %0d: the pattern never came out unchanged, expected after %0d clocks",
                         chain, expected[chain]);
                failures = failures + 1;
            end else begin
                $display("scan: FAIL chain %0d: the pattern came out after %0d clocks, expected %0d",
                         chain, measured, expected[chain]);
                failures = failures + 1;
            end
        end

        if (failures == 0) begin
            $display("scan: PASS %0d chains", CHAINS);
            $finish;
        end
        $display("scan: FAIL %0d of %0d chains", failures, CHAINS);
        $fatal(1);
    end

endmodule
