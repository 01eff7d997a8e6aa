// Four-state check of the control outputs

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_PERIOD = 8.333;
    localparam real PCLK_PERIOD = 20.0;
    localparam SHOTS = 5;
    localparam WAIT_LIMIT = 400;
    localparam DRAIN_CYCLES = 200;

    reg clk;
    reg pclk;
    reg rst_n;
    reg presetn;
    reg in_valid;
    reg [79:0] in_data;
    reg out_ready;
    reg viol_ready;
    reg apb_psel;
    reg apb_penable;
    reg apb_pwrite;
    reg [11:0] apb_paddr;
    reg [31:0] apb_pwdata;
    reg scan_en;
    reg test_mode;
    reg [7:0] scan_in;

    wire in_ready;
    wire out_valid;
    wire [79:0] out_data;
    wire viol_valid;
    wire [31:0] viol_data;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire [7:0] scan_out;

    reg core_checking;
    reg apb_checking;
    integer core_checks;
    integer apb_checks;
    integer unknowns;
    integer errors;
    integer accepted;
    integer records;
    integer violations;
    integer index;
    integer waited;
    reg [31:0] response;
    reg response_error;

    aquifer_dcf u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_data     (in_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_data    (out_data),
        .viol_valid  (viol_valid),
        .viol_ready  (viol_ready),
        .viol_data   (viol_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Clocks
    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // Check the core outputs between edges, and count transfers
    always @(negedge clk) begin
        if (core_checking) begin
            core_checks = core_checks + 1;
            if (^{in_ready, out_valid, viol_valid} === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10) begin
                    $display("xcheck: unknown at %0.3f ns: in_ready %b out_valid %b viol_valid %b",
                             $realtime, in_ready, out_valid, viol_valid);
                end
            end
            if (out_valid === 1'b1 && out_ready === 1'b1) begin
                records = records + 1;
            end
            if (viol_valid === 1'b1 && viol_ready === 1'b1) begin
                violations = violations + 1;
            end
        end
    end

    // Check the APB outputs between edges
    always @(negedge pclk) begin
        if (apb_checking) begin
            apb_checks = apb_checks + 1;
            if (^{apb_pready, apb_pslverr} === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10) begin
                    $display("xcheck: unknown at %0.3f ns: apb_pready %b apb_pslverr %b",
                             $realtime, apb_pready, apb_pslverr);
                end
            end
        end
    end

    // One APB access, returning the read data and the error response
    task apb_access;
        input write;
        input [11:0] address;
        input [31:0] data;
        begin
            @(negedge pclk);
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = data;
            @(negedge pclk);
            apb_penable = 1'b1;
            waited = 0;
            while (apb_pready !== 1'b1 && waited < WAIT_LIMIT) begin
                @(negedge pclk);
                waited = waited + 1;
            end
            if (waited == WAIT_LIMIT) begin
                $display("xcheck: apb_pready stayed low for %0d cycles at address 0x%03h", WAIT_LIMIT, address);
                errors = errors + 1;
            end
            response = apb_prdata;
            response_error = apb_pslverr;
            @(negedge pclk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
            $display("xcheck: APB %s 0x%03h: data 0x%08h, error %b", write ? "write" : "read", address,
                     write ? data : response, response_error);
        end
    endtask

    // Wait until in_ready is high between edges
    task wait_ready;
        begin
            waited = 0;
            while (in_ready !== 1'b1 && waited < WAIT_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (waited == WAIT_LIMIT) begin
                $display("xcheck: in_ready stayed low for %0d cycles", WAIT_LIMIT);
                errors = errors + 1;
            end
        end
    endtask

    // Offer one shot and hold it until it is taken
    task offer_shot;
        input [19:0] x;
        input [19:0] y;
        input [11:0] width;
        input [11:0] height;
        input [7:0] dose;
        begin
            @(negedge clk);
            in_valid = 1'b1;
            in_data = {x, y, width, height, 3'd0, dose, 5'd0};
            wait_ready;
            @(negedge clk);
            in_valid = 1'b0;
            in_data = 80'd0;
            accepted = accepted + 1;
        end
    endtask

    initial begin
        rst_n = 1'b0;
        presetn = 1'b0;
        in_valid = 1'b0;
        in_data = 80'd0;
        out_ready = 1'b1;
        viol_ready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'd0;
        core_checking = 1'b0;
        apb_checking = 1'b0;
        core_checks = 0;
        apb_checks = 0;
        unknowns = 0;
        errors = 0;
        accepted = 0;
        records = 0;
        violations = 0;

        // Hold both resets, then check from the third edge of each clock on
        $display("xcheck: both resets asserted");
        repeat (3) @(posedge clk);
        core_checking = 1'b1;
        repeat (3) @(posedge pclk);
        apb_checking = 1'b1;
        repeat (4) @(negedge pclk);

        // Release the APB side, then the core
        presetn = 1'b1;
        $display("xcheck: presetn released at %0.3f ns", $realtime);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: rst_n released at %0.3f ns", $realtime);

        // Idle, then read the identifier and poll STATUS until the core holds the limits
        repeat (10) @(negedge clk);
        apb_access(1'b0, 12'h000, 32'd0);
        if (response !== 32'h41444346 || response_error !== 1'b0) begin
            $display("xcheck: ID read 0x%08h, error %b", response, response_error);
            errors = errors + 1;
        end
        response = 32'd0;
        waited = 0;
        while (response[0] !== 1'b1 && waited < WAIT_LIMIT) begin
            apb_access(1'b0, 12'h018, 32'd0);
            waited = waited + 1;
        end
        if (response[0] !== 1'b1) begin
            $display("xcheck: STATUS.READY stayed low");
            errors = errors + 1;
        end

        // Rewrite a limit, and read an unmapped word
        apb_access(1'b1, 12'h010, 32'h00000100);
        apb_access(1'b0, 12'h100, 32'd0);
        if (response_error !== 1'b1) begin
            $display("xcheck: an unmapped read answered with error %b", response_error);
            errors = errors + 1;
        end

        // Four rectangles apart from each other, and one undersize shot
        for (index = 0; index < SHOTS - 1; index = index + 1) begin
            offer_shot(20'd100 + 20'd1000 * index, 20'd2000, 12'd200, 12'd150, 8'd40);
        end
        offer_shot(20'd100 + 20'd1000 * index, 20'd2000, 12'd2, 12'd2, 8'd40);
        $display("xcheck: %0d shots accepted by %0.3f ns", accepted, $realtime);

        // Drain
        repeat (DRAIN_CYCLES) @(negedge clk);

        $display("xcheck: %0d core checks, %0d APB checks, %0d records out, %0d violation records",
                 core_checks, apb_checks, records, violations);
        if (records < SHOTS) begin
            $display("xcheck: %0d records out for %0d shots", records, SHOTS);
            errors = errors + 1;
        end
        if (violations < 1) begin
            $display("xcheck: no violation record for the undersize shot");
            errors = errors + 1;
        end
        if (unknowns == 0 && errors == 0) begin
            $display("xcheck: PASS");
            $finish;
        end
        $display("xcheck: FAIL %0d unknown outputs, %0d other errors", unknowns, errors);
        $fatal(1);
    end

endmodule
