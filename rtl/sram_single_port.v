// Single-port SRAM wrapper

module sram_single_port #(
    parameter WORDS = 512,
    parameter WIDTH = 64
) (
    input                      clk,
    input                      hold,
    input                      enable,
    input                      write,
    input  [$clog2(WORDS)-1:0] address,
    input  [WIDTH-1:0]         write_data,
    output [WIDTH-1:0]         read_data
);

    localparam ADDRESS_BITS = $clog2(WORDS);

    wire                    memory_enable;
    wire                    read_enable;
    wire [WIDTH-1:0]        bit_mask;
    wire [WIDTH-1:0]        bist_data;
    wire [ADDRESS_BITS-1:0] bist_address;

    // Keep the memory idle during scan shift
    assign memory_enable = enable & ~hold;

    // Read only when not writing, so a write leaves read_data alone
    assign read_enable = ~write;

    // Tie off the mask and the test port
    assign bit_mask = {WIDTH{1'b1}};
    assign bist_data = {WIDTH{1'b0}};
    assign bist_address = {ADDRESS_BITS{1'b0}};

    // Pick the macro of this size
    // read_data is valid after the edge that samples a read address and holds until the next read
    generate
        if (WORDS == 64 && WIDTH == 64) begin : g_64x64
            RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (memory_enable),
                .A_WEN       (write),
                .A_REN       (read_enable),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        (bit_mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (bist_address),
                .A_BIST_DIN  (bist_data),
                .A_BIST_BM   (bist_data)
            );
        end else if (WORDS == 256 && WIDTH == 16) begin : g_256x16
            RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (memory_enable),
                .A_WEN       (write),
                .A_REN       (read_enable),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        (bit_mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (bist_address),
                .A_BIST_DIN  (bist_data),
                .A_BIST_BM   (bist_data)
            );
        end else if (WORDS == 256 && WIDTH == 64) begin : g_256x64
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (memory_enable),
                .A_WEN       (write),
                .A_REN       (read_enable),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        (bit_mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (bist_address),
                .A_BIST_DIN  (bist_data),
                .A_BIST_BM   (bist_data)
            );
        end else if (WORDS == 512 && WIDTH == 16) begin : g_512x16
            RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (memory_enable),
                .A_WEN       (write),
                .A_REN       (read_enable),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        (bit_mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (bist_address),
                .A_BIST_DIN  (bist_data),
                .A_BIST_BM   (bist_data)
            );
        end else if (WORDS == 512 && WIDTH == 64) begin : g_512x64
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (memory_enable),
                .A_WEN       (write),
                .A_REN       (read_enable),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        (bit_mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (bist_address),
                .A_BIST_DIN  (bist_data),
                .A_BIST_BM   (bist_data)
            );
        end else begin : g_unsupported
            // Fail elaboration on a size without a macro
            sram_size_not_available u_macro ();
        end
    endgenerate

endmodule
