// Collar of one macro: the logic that sits at the macro's pins.
//
// Function side: memory enable (blanked around a BIST enable change), the
// write bit mask expanded from the column range, and the rd_word register
// straight at DOUT.
//
// BIST side: drives the macro's BIST pins from the bist_ pin registers,
// expands the 2-bit background (0 zeros, 1 ones, 2 checkerboard with bit i of
// the word at address a equal to (i + a) mod 2, 3 its inverse) for writes and
// for the compare, compares the data of each read flagged with bist_check when
// it arrives in rd_word, and keeps a sticky fail bit, cleared when the BIST
// enable rises.
//
// The macro needs MEN and BIST_MEN low in the cycle before and the cycle
// after A_BIST_EN changes: A_BIST_EN is the pin register delayed by one
// cycle, and both enables are blanked while the pin register, A_BIST_EN and
// A_BIST_EN delayed once more disagree.
//
// Timing from a bist_read sampled at the pins at edge P0: the macro reads at
// P1, rd_word loads at P2, the compare runs in the cycle after P2 and fail
// loads at P3.
module bist_collar (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    // function side
    input  wire        f_men,          // read or write in this cycle
    input  wire        f_rd_pend,      // the macro is reading for the vote: rd_word loads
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

    // ---- enable change and blanking
    reg  en_d2;
    wire blank = (b_enable ^ bist_en) | (bist_en ^ en_d2);

    assign men = f_men & ~blank;

    // ---- write mask from the column range
    wire [63:0] from_first = {64{1'b1}} << wr_first;
    wire [63:0] to_last    = {64{1'b1}} >> (6'd63 - wr_last);

    assign bm = from_first & to_last;

    // ---- background: value of the even and of the odd bits of a word
    function [1:0] background;
        input [1:0] pattern;
        input       a0;
        reg         cb;
        begin
            cb         = pattern[0] ^ a0;
            background = pattern[1] ? {~cb, cb} : {pattern[0], pattern[0]};
        end
    endfunction

    wire [1:0] bg = background(b_pattern, b_addr[0]);

    assign bist_men  = (b_read | b_write) & ~blank;
    assign bist_wen  = b_write;
    assign bist_ren  = b_read;
    assign bist_addr = b_addr;
    assign bist_din  = {32{bg}};
    assign bist_bm   = {64{1'b1}};

    // ---- compare pipeline
    reg       rd1;      // a BIST read is at the macro: rd_word loads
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
            if (b_enable & ~bist_en) begin
                fail <= 1'b0;
            end else if (chk2 & mismatch) begin
                fail <= 1'b1;
            end
        end
    end

    // expected background, read only with chk2
    always @(posedge clk) begin
        exp1 <= bg;
        exp2 <= exp1;
    end

    // ---- rd_word straight at DOUT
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
