// Function and BIST logic at the pins of one layer macro.
module bist_collar (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    // function side
    input  wire        f_men,          // read or write in this cycle
    input  wire        f_rd_pend,      // vote read at the macro, rd_word loads
    input  wire [5:0]  wr_first,       // column range of the write
    input  wire [5:0]  wr_last,
    output wire        men,
    output wire [63:0] bm,
    // BIST pin registers
    input  wire        b_enable,
    input  wire        b_write,
    input  wire        b_read,
    input  wire        b_check,
    input  wire [8:0]  b_addr,
    input  wire [1:0]  b_pattern,
    // macro BIST pins
    output reg         bist_en,
    output wire        bist_men,
    output wire        bist_wen,
    output wire        bist_ren,
    output wire [8:0]  bist_addr,
    output wire [63:0] bist_din,
    output wire [63:0] bist_bm,
    // read data
    input  wire [63:0] dout,
    output reg  [63:0] rd_word,
    output reg         fail
);

    // ENABLE BLANKING
    // The macro needs MEN and BIST_MEN low in the cycle before and the cycle after
    // A_BIST_EN changes. Both are blanked while b_enable, bist_en and en_d2 disagree.
    reg  en_d2;
    wire blank = (b_enable ^ bist_en) | (bist_en ^ en_d2);

    assign men = f_men & ~blank;

    // WRITE MASK
    wire [63:0] from_first = {64{1'b1}} << wr_first;
    wire [63:0] to_last    = {64{1'b1}} >> (6'd63 - wr_last);

    assign bm = from_first & to_last;

    // BIST BACKGROUND
    // Patterns 0 and 1 are all zeros and all ones. Pattern 2 is a checkerboard with
    // bit i at address a equal to (i + a) mod 2, and pattern 3 is its inverse.
    function [1:0] background;
        input [1:0] pattern;
        input       a0;
        reg         cb;
        begin
            cb         = pattern[0] ^ a0;
            background = pattern[1] ? {~cb, cb} : {pattern[0], pattern[0]};
        end
    endfunction

    wire [1:0] bg = background(b_pattern, b_addr[0]);   // {odd bits, even bits}

    assign bist_men  = (b_read | b_write) & ~blank;
    assign bist_wen  = b_write;
    assign bist_ren  = b_read;
    assign bist_addr = b_addr;
    assign bist_din  = {32{bg}};
    assign bist_bm   = {64{1'b1}};

    // COMPARE
    // A read taken at the pins at edge P0 reaches rd_word at P2, so the check flag
    // and the expected background are delayed by two cycles and fail loads at P3.
    reg       rd1;      // BIST read at the macro
    reg       chk1;
    reg       chk2;
    reg [1:0] exp1;
    reg [1:0] exp2;

    wire mismatch = |(rd_word ^ {32{exp2}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            en_d2   <= 1'b0;
            rd1     <= 1'b0;
            chk1    <= 1'b0;
            chk2    <= 1'b0;
            fail    <= 1'b0;
        end else begin
            bist_en <= b_enable;
            en_d2   <= bist_en;
            rd1     <= b_read & ~blank;
            chk1    <= b_read & b_check;
            chk2    <= chk1;

            // sticky fail, cleared as b_enable rises
            if (b_enable & ~bist_en) begin
                fail <= 1'b0;
            end else if (chk2 & mismatch) begin
                fail <= 1'b1;
            end
        end
    end

    // exp1 and exp2 need no reset because they are read only with chk2.
    always @(posedge clk) begin
        exp1 <= bg;
        exp2 <= exp1;
    end

    // READ REGISTER
    // rd_word loads straight from DOUT, because the macro's 6.5 ns access time leaves
    // only about 1.3 ns of the cycle.
    wire rd_load = f_rd_pend | rd1;
    wire gclk_rd;

    clock_gate u_cg_rd (
        .clk         (clk),
        .enable      (rd_load),
        .test_enable (scan_en),
        .gated_clk   (gclk_rd)
    );

    always @(posedge gclk_rd) begin
        rd_word <= dout;
    end

endmodule
