// Two-port 256x32 SRAM wrapper, port A reads and port B writes.
module tpram_256x32 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,      // valid the cycle after a read
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data
);

    // BIST AND MASK TIE-OFFS
    logic [31:0] all_ones;
    logic [31:0] all_zeros;
    logic [31:0] unused_write_port_data;
    logic [7:0]  no_address;

    assign all_ones = '1;
    assign all_zeros = '0;
    assign no_address = '0;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_address),
        .A_DIN       (all_zeros),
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
        .A_BIST_BM   (all_zeros),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_write_port_data),
        .B_BM        (all_ones),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (no_address),
        .B_BIST_DIN  (all_zeros),
        .B_BIST_BM   (all_zeros)
    );

endmodule
