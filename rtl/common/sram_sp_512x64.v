// Single-port 512 x 64 SRAM with its BIST port.
module sram_sp_512x64 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [63:0] din,
    input  wire [63:0] bm,
    output wire [63:0] dout,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm
);

    // test_mode keeps the array idle while scan shifts
    wire men_gated      = men & ~test_mode;
    wire bist_men_gated = bist_men & ~test_mode;

    // BIST clock shares the functional clock, since the Liberty times data out from A_CLK only
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_gated),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men_gated),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

endmodule
