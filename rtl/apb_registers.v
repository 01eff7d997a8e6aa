// APB register slave

module apb_registers (
    input         pclk,
    input         preset_n,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,
    output        limit_cut_enable,
    output [11:0] limit_min_width,
    output [11:0] limit_min_height,
    output [11:0] limit_max_width,
    output [11:0] limit_max_height,
    output [8:0]  limit_dose,
    output [23:0] limit_min_overlap,
    output        limits_written,
    input         core_in_reset,
    input         status_ready,
    input         status_window_full_seen,
    input  [31:0] status_shot_count,
    input  [31:0] status_violation_count
);

    localparam [9:0] WORD_ID = 10'd0;
    localparam [9:0] WORD_CONTROL = 10'd1;
    localparam [9:0] WORD_MIN_SIZE = 10'd2;
    localparam [9:0] WORD_APERTURE = 10'd3;
    localparam [9:0] WORD_DOSE_LIMIT = 10'd4;
    localparam [9:0] WORD_MIN_OVERLAP = 10'd5;
    localparam [9:0] WORD_STATUS = 10'd6;
    localparam [9:0] WORD_SHOT_COUNT = 10'd7;
    localparam [9:0] WORD_VIOLATION_COUNT = 10'd8;

    localparam [31:0] BLOCK_ID = 32'h41444346;

    reg        cut_enable;
    reg [11:0] min_width;
    reg [11:0] min_height;
    reg [10:0] max_width_low;
    reg [10:0] max_height_low;
    reg [8:0]  dose_limit;
    reg [23:0] min_overlap;
    reg        slave_ready;
    reg [31:0] read_data;
    reg        slave_error;
    reg        written;

    reg [31:0] read_value;
    reg        mapped;
    reg        writable;
    reg        from_core;

    wire [9:0] word;
    wire       error;
    wire       capture;
    wire       write_commit;

    assign word = apb_paddr[11:2];

    // Decode the word address
    always @(*) begin
        read_value = 32'd0;
        mapped = 1'b1;
        writable = 1'b0;
        from_core = 1'b0;
        case (word)
            WORD_ID: begin
                read_value = BLOCK_ID;
            end
            WORD_CONTROL: begin
                read_value = {31'd0, cut_enable};
                writable = 1'b1;
            end
            WORD_MIN_SIZE: begin
                read_value = {4'd0, min_height, 4'd0, min_width};
                writable = 1'b1;
            end
            WORD_APERTURE: begin
                read_value = {4'd0, 1'b1, max_height_low, 4'd0, 1'b1, max_width_low};
                writable = 1'b1;
            end
            WORD_DOSE_LIMIT: begin
                read_value = {23'd0, dose_limit};
                writable = 1'b1;
            end
            WORD_MIN_OVERLAP: begin
                read_value = {8'd0, min_overlap};
                writable = 1'b1;
            end
            WORD_STATUS: begin
                read_value = {30'd0, status_window_full_seen, status_ready};
                from_core = 1'b1;
            end
            WORD_SHOT_COUNT: begin
                read_value = status_shot_count;
                from_core = 1'b1;
            end
            WORD_VIOLATION_COUNT: begin
                read_value = status_violation_count;
                from_core = 1'b1;
            end
            default: begin
                mapped = 1'b0;
            end
        endcase
    end

    // Refuse unmapped words, read-only writes and core reads in reset
    assign error = ~mapped | (apb_pwrite & ~writable) | (~apb_pwrite & from_core & core_in_reset);

    // Hold off the bus until one edge after reset ends
    always @(posedge pclk or negedge preset_n) begin
        if (!preset_n) begin
            slave_ready <= 1'b0;
        end else begin
            slave_ready <= 1'b1;
        end
    end

    // Register the response before the access phase
    // An access phase that found the slave not ready takes its response one edge later.
    assign capture = apb_psel & ~(apb_penable & slave_ready);

    always @(posedge pclk or negedge preset_n) begin
        if (!preset_n) begin
            read_data <= 32'd0;
            slave_error <= 1'b0;
        end else if (capture) begin
            read_data <= (apb_pwrite | error) ? 32'd0 : read_value;
            slave_error <= error;
        end
    end

    // Write at the end of the access phase
    assign write_commit = apb_psel & apb_penable & slave_ready & apb_pwrite & ~slave_error;

    always @(posedge pclk or negedge preset_n) begin
        if (!preset_n) begin
            cut_enable <= 1'b1;
            min_width <= 12'd4;
            min_height <= 12'd4;
            max_width_low <= 11'h7ff;
            max_height_low <= 11'h7ff;
            dose_limit <= 9'h100;
            min_overlap <= 24'd1;
        end else if (write_commit) begin
            case (word)
                WORD_CONTROL: begin
                    cut_enable <= apb_pwdata[0];
                end
                WORD_MIN_SIZE: begin
                    min_width <= apb_pwdata[11:0];
                    min_height <= apb_pwdata[27:16];
                end
                WORD_APERTURE: begin
                    max_width_low <= apb_pwdata[10:0];
                    max_height_low <= apb_pwdata[26:16];
                end
                WORD_DOSE_LIMIT: begin
                    dose_limit <= apb_pwdata[8:0];
                end
                WORD_MIN_OVERLAP: begin
                    min_overlap <= apb_pwdata[23:0];
                end
            endcase
        end
    end

    // Flag each limit write to the crossing
    always @(posedge pclk or negedge preset_n) begin
        if (!preset_n) begin
            written <= 1'b0;
        end else begin
            written <= write_commit;
        end
    end

    assign apb_prdata = read_data;
    assign apb_pready = slave_ready;
    assign apb_pslverr = slave_error;

    assign limit_cut_enable = cut_enable;
    assign limit_min_width = min_width;
    assign limit_min_height = min_height;
    assign limit_max_width = {1'b1, max_width_low};
    assign limit_max_height = {1'b1, max_height_low};
    assign limit_dose = dose_limit;
    assign limit_min_overlap = min_overlap;
    assign limits_written = written;

endmodule
