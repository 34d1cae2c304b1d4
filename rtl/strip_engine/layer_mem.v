// The four layer macros of one strip engine with their collars.
module layer_mem (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    // vote reads
    input  wire [3:0]   rd_men,         // read macro m in this cycle
    input  wire [35:0]  rd_addr,        // macro m at [9m+8:9m]
    input  wire [3:0]   rd_pend,        // macro m reading, rd_word loads
    // writes
    input  wire         wr_act,
    input  wire [3:0]   wr_sel,
    input  wire [8:0]   wr_addr,
    input  wire [63:0]  wr_data,
    input  wire [5:0]   wr_first,
    input  wire [5:0]   wr_last,
    // BIST pins
    input  wire         bist_enable,
    input  wire [8:0]   bist_addr,
    input  wire         bist_write,
    input  wire         bist_read,
    input  wire [1:0]   bist_pattern,
    input  wire         bist_check,
    output wire [3:0]   bist_fail,
    // read words
    output wire [255:0] rd_word         // macro m at [64m+63:64m]
);

    // BIST PIN REGISTERS
    // shared by the four collars
    reg       b_enable;
    reg       b_write;
    reg       b_read;
    reg       b_check;
    reg [8:0] b_addr;
    reg [1:0] b_pattern;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_enable <= 1'b0;
            b_write  <= 1'b0;
            b_read   <= 1'b0;
            b_check  <= 1'b0;
        end else begin
            b_enable <= bist_enable;
            b_write  <= bist_write;
            b_read   <= bist_read;
            b_check  <= bist_check;
        end
    end

    wire gclk_b;

    clock_gate u_cg_b (
        .clk         (clk),
        .enable      (bist_enable),
        .test_enable (scan_en),
        .gated_clk   (gclk_b)
    );

    // b_addr and b_pattern need no reset because they are used only with b_read or
    // b_write, which arrive only while bist_enable is high.
    always @(posedge gclk_b) begin
        b_addr    <= bist_addr;
        b_pattern <= bist_pattern;
    end

    // MACRO 0, LAYERS 0 TO 3
    // Macro m holds layers 4m to 4m+3 at address {layer[1:0], row[5:0], half}. Writes
    // and vote reads never overlap, so the address is the write address during wr_act.
    wire        men0;
    wire [63:0] bm0;
    wire [63:0] dout0;
    wire        bist_en0;
    wire        bist_men0;
    wire        bist_wen0;
    wire        bist_ren0;
    wire [8:0]  bist_addr0;
    wire [63:0] bist_din0;
    wire [63:0] bist_bm0;

    bist_collar u_collar0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .f_men     (wr_sel[0] | rd_men[0]),
        .f_rd_pend (rd_pend[0]),
        .wr_first  (wr_first),
        .wr_last   (wr_last),
        .men       (men0),
        .bm        (bm0),
        .b_enable  (b_enable),
        .b_write   (b_write),
        .b_read    (b_read),
        .b_check   (b_check),
        .b_addr    (b_addr),
        .b_pattern (b_pattern),
        .bist_en   (bist_en0),
        .bist_men  (bist_men0),
        .bist_wen  (bist_wen0),
        .bist_ren  (bist_ren0),
        .bist_addr (bist_addr0),
        .bist_din  (bist_din0),
        .bist_bm   (bist_bm0),
        .dout      (dout0),
        .rd_word   (rd_word[63:0]),
        .fail      (bist_fail[0])
    );

    sram_sp_512x64 u_mem0 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (men0),
        .wen       (wr_act),
        .ren       (rd_men[0]),
        .addr      (wr_act ? wr_addr : rd_addr[8:0]),
        .din       (wr_data),
        .bm        (bm0),
        .dout      (dout0),
        .bist_en   (bist_en0),
        .bist_men  (bist_men0),
        .bist_wen  (bist_wen0),
        .bist_ren  (bist_ren0),
        .bist_addr (bist_addr0),
        .bist_din  (bist_din0),
        .bist_bm   (bist_bm0)
    );

    // MACRO 1, LAYERS 4 TO 7
    wire        men1;
    wire [63:0] bm1;
    wire [63:0] dout1;
    wire        bist_en1;
    wire        bist_men1;
    wire        bist_wen1;
    wire        bist_ren1;
    wire [8:0]  bist_addr1;
    wire [63:0] bist_din1;
    wire [63:0] bist_bm1;

    bist_collar u_collar1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .f_men     (wr_sel[1] | rd_men[1]),
        .f_rd_pend (rd_pend[1]),
        .wr_first  (wr_first),
        .wr_last   (wr_last),
        .men       (men1),
        .bm        (bm1),
        .b_enable  (b_enable),
        .b_write   (b_write),
        .b_read    (b_read),
        .b_check   (b_check),
        .b_addr    (b_addr),
        .b_pattern (b_pattern),
        .bist_en   (bist_en1),
        .bist_men  (bist_men1),
        .bist_wen  (bist_wen1),
        .bist_ren  (bist_ren1),
        .bist_addr (bist_addr1),
        .bist_din  (bist_din1),
        .bist_bm   (bist_bm1),
        .dout      (dout1),
        .rd_word   (rd_word[127:64]),
        .fail      (bist_fail[1])
    );

    sram_sp_512x64 u_mem1 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (men1),
        .wen       (wr_act),
        .ren       (rd_men[1]),
        .addr      (wr_act ? wr_addr : rd_addr[17:9]),
        .din       (wr_data),
        .bm        (bm1),
        .dout      (dout1),
        .bist_en   (bist_en1),
        .bist_men  (bist_men1),
        .bist_wen  (bist_wen1),
        .bist_ren  (bist_ren1),
        .bist_addr (bist_addr1),
        .bist_din  (bist_din1),
        .bist_bm   (bist_bm1)
    );

    // MACRO 2, LAYERS 8 TO 11
    wire        men2;
    wire [63:0] bm2;
    wire [63:0] dout2;
    wire        bist_en2;
    wire        bist_men2;
    wire        bist_wen2;
    wire        bist_ren2;
    wire [8:0]  bist_addr2;
    wire [63:0] bist_din2;
    wire [63:0] bist_bm2;

    bist_collar u_collar2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .f_men     (wr_sel[2] | rd_men[2]),
        .f_rd_pend (rd_pend[2]),
        .wr_first  (wr_first),
        .wr_last   (wr_last),
        .men       (men2),
        .bm        (bm2),
        .b_enable  (b_enable),
        .b_write   (b_write),
        .b_read    (b_read),
        .b_check   (b_check),
        .b_addr    (b_addr),
        .b_pattern (b_pattern),
        .bist_en   (bist_en2),
        .bist_men  (bist_men2),
        .bist_wen  (bist_wen2),
        .bist_ren  (bist_ren2),
        .bist_addr (bist_addr2),
        .bist_din  (bist_din2),
        .bist_bm   (bist_bm2),
        .dout      (dout2),
        .rd_word   (rd_word[191:128]),
        .fail      (bist_fail[2])
    );

    sram_sp_512x64 u_mem2 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (men2),
        .wen       (wr_act),
        .ren       (rd_men[2]),
        .addr      (wr_act ? wr_addr : rd_addr[26:18]),
        .din       (wr_data),
        .bm        (bm2),
        .dout      (dout2),
        .bist_en   (bist_en2),
        .bist_men  (bist_men2),
        .bist_wen  (bist_wen2),
        .bist_ren  (bist_ren2),
        .bist_addr (bist_addr2),
        .bist_din  (bist_din2),
        .bist_bm   (bist_bm2)
    );

    // MACRO 3, LAYERS 12 TO 15
    wire        men3;
    wire [63:0] bm3;
    wire [63:0] dout3;
    wire        bist_en3;
    wire        bist_men3;
    wire        bist_wen3;
    wire        bist_ren3;
    wire [8:0]  bist_addr3;
    wire [63:0] bist_din3;
    wire [63:0] bist_bm3;

    bist_collar u_collar3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .f_men     (wr_sel[3] | rd_men[3]),
        .f_rd_pend (rd_pend[3]),
        .wr_first  (wr_first),
        .wr_last   (wr_last),
        .men       (men3),
        .bm        (bm3),
        .b_enable  (b_enable),
        .b_write   (b_write),
        .b_read    (b_read),
        .b_check   (b_check),
        .b_addr    (b_addr),
        .b_pattern (b_pattern),
        .bist_en   (bist_en3),
        .bist_men  (bist_men3),
        .bist_wen  (bist_wen3),
        .bist_ren  (bist_ren3),
        .bist_addr (bist_addr3),
        .bist_din  (bist_din3),
        .bist_bm   (bist_bm3),
        .dout      (dout3),
        .rd_word   (rd_word[255:192]),
        .fail      (bist_fail[3])
    );

    sram_sp_512x64 u_mem3 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (men3),
        .wen       (wr_act),
        .ren       (rd_men[3]),
        .addr      (wr_act ? wr_addr : rd_addr[35:27]),
        .din       (wr_data),
        .bm        (bm3),
        .dout      (dout3),
        .bist_en   (bist_en3),
        .bist_men  (bist_men3),
        .bist_wen  (bist_wen3),
        .bist_ren  (bist_ren3),
        .bist_addr (bist_addr3),
        .bist_din  (bist_din3),
        .bist_bm   (bist_bm3)
    );

endmodule
