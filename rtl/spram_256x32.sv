// Single-port 256x32 SRAM wrapper around the kit macro.
module spram_256x32 (
    input  logic        clk,
    input  logic        enable,         // port active this cycle
    input  logic        write,          // write when enabled, else read
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data       // valid the cycle after a read, held until the next read
);

    // BIST AND MASK TIE-OFFS
    logic [31:0] all_ones;
    logic [31:0] all_zeros;
    logic [7:0]  no_address;

    assign all_ones = '1;
    assign all_zeros = '0;
    assign no_address = '0;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (all_ones),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (no_address),
        .A_BIST_DIN  (all_zeros),
        .A_BIST_BM   (all_zeros)
    );

endmodule
