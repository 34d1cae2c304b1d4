// S3, one lane: per macro a 17-position shifter places the 64 bits of the
// word read in this cycle into the 98 pixel slots of the engine.
//
// Slot j takes strip column t = 15 + j + dx = 7 + j + sh (sh = dx + 8, 0..16).
// Strip column t lies in half t[6] at bit t[5:0], so the slot takes bit
// (7 + j + sh) mod 64 of the word when t[6] equals the half that was read and
// 0 otherwise. The bits are picked by rotating the word by 7 + sh; slots j and
// j + 64 see the same rotated bit and differ only in the half they accept.
// The zero flag (row outside the tile or idle lane) joins the half test.
module lane_shift (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         valid,          // a read cycle is at this stage
    input  wire [255:0] word,           // row_fetch copies, macro m at [64m+63:64m]
    input  wire [19:0]  shift,          // sh = dx + 8 per macro, macro m at [5m+4:5m]
    input  wire [3:0]   live,           // per macro: the word holds data for this lane
    input  wire         half,           // half that was read
    output reg  [391:0] slot_bits       // macro m, slot j at [98m+j]
);

    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    wire [391:0] slot_next;

    genvar m, j;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_mac
            wire [63:0] w  = word[64*m +: 64];
            wire [4:0]  sh = shift[5*m +: 5];
            // accept flags for a slot in half 0 and in half 1
            wire        acc0 = live[m] & ~half;
            wire        acc1 = live[m] & half;
            // rotate right by 7 + sh: rot[i] = w[(i + 7 + sh) mod 64]
            wire [63:0] r0 = {w[6:0], w[63:7]};
            wire [63:0] r1 = sh[0] ? {r0[0], r0[63:1]} : r0;
            wire [63:0] r2 = sh[1] ? {r1[1:0], r1[63:2]} : r1;
            wire [63:0] r3 = sh[2] ? {r2[3:0], r2[63:4]} : r2;
            wire [63:0] r4 = sh[3] ? {r3[7:0], r3[63:8]} : r3;
            wire [63:0] rot = sh[4] ? {r4[15:0], r4[63:16]} : r4;
            for (j = 0; j < 98; j = j + 1) begin : g_slot
                localparam [6:0] JJ = j;
                // the slot's strip column 7 + j + sh lies in half 1
                wire in_h1 = ({2'b00, sh} + JJ) > 7'd56;
                assign slot_next[98*m + j] = rot[j % 64] & (in_h1 ? acc1 : acc0);
            end
        end
    endgenerate

    always @(posedge gclk) begin
        slot_bits <= slot_next;
    end

endmodule
