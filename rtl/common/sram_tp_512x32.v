// Two-port 512 x 32 SRAM: port A writes on its clock, port B reads on its own.
module sram_tp_512x32 (
    input  wire        test_mode,
    input  wire        a_clk,
    input  wire        a_men,
    input  wire        a_wen,
    input  wire        a_ren,
    input  wire [8:0]  a_addr,
    input  wire [31:0] a_din,
    input  wire [31:0] a_bm,
    output wire [31:0] a_dout,
    input  wire        a_bist_en,
    input  wire        a_bist_men,
    input  wire        a_bist_wen,
    input  wire        a_bist_ren,
    input  wire [8:0]  a_bist_addr,
    input  wire [31:0] a_bist_din,
    input  wire [31:0] a_bist_bm,
    input  wire        b_clk,
    input  wire        b_men,
    input  wire        b_ren,
    input  wire [8:0]  b_addr,
    output wire [31:0] b_dout,
    input  wire        b_bist_en,
    input  wire        b_bist_men,
    input  wire        b_bist_ren,
    input  wire [8:0]  b_bist_addr
);

    // test_mode keeps the array idle while scan shifts
    wire a_men_gated      = a_men & ~test_mode;
    wire a_bist_men_gated = a_bist_men & ~test_mode;
    wire b_men_gated      = b_men & ~test_mode;
    wire b_bist_men_gated = b_bist_men & ~test_mode;

    // Port B only reads, in function and in BIST, so its write pins are tied off
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (a_clk),
        .A_MEN       (a_men_gated),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (a_bm),
        .A_BIST_CLK  (a_clk),
        .A_BIST_EN   (a_bist_en),
        .A_BIST_MEN  (a_bist_men_gated),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   (a_bist_bm),
        .B_CLK       (b_clk),
        .B_MEN       (b_men_gated),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (b_clk),
        .B_BIST_EN   (b_bist_en),
        .B_BIST_MEN  (b_bist_men_gated),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
