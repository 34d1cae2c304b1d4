// Shifters of one lane that place each macro word into the 98 pixel slots.
module lane_shift (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         valid,          // a read cycle is at this stage
    input  wire [255:0] word,           // row_fetch copies, macro m at [64m+63:64m]
    input  wire [19:0]  shift,          // sh = dx + 8 per macro, macro m at [5m+4:5m]
    input  wire [3:0]   live,           // per macro, low for an idle lane or a row off the tile
    input  wire         half,           // half that was read
    output reg  [391:0] slot_bits       // macro m, slot j at [98m+j]
);

    // CLOCK GATE
    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    // SHIFTERS
    // Slot j takes strip column t = 7 + j + sh, found at bit t mod 64 of the word for
    // half t / 64. The slot is zero while the other half is read.
    wire [391:0] slot_next;

    genvar m, j;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_mac
            wire [63:0] w  = word[64*m +: 64];
            wire [4:0]  sh = shift[5*m +: 5];

            // accept flags for halves 0 and 1
            wire        acc0 = live[m] & ~half;
            wire        acc1 = live[m] & half;

            // rotate right by 7 + sh
            wire [63:0] r0 = {w[6:0], w[63:7]};
            wire [63:0] r1 = sh[0] ? {r0[0], r0[63:1]} : r0;
            wire [63:0] r2 = sh[1] ? {r1[1:0], r1[63:2]} : r1;
            wire [63:0] r3 = sh[2] ? {r2[3:0], r2[63:4]} : r2;
            wire [63:0] r4 = sh[3] ? {r3[7:0], r3[63:8]} : r3;
            wire [63:0] rot = sh[4] ? {r4[15:0], r4[63:16]} : r4;

            // Slots j and j + 64 share a rotated bit and differ only in the half they accept.
            for (j = 0; j < 98; j = j + 1) begin : g_slot
                localparam [6:0] JJ = j;
                // strip column in half 1
                wire in_h1 = ({2'b00, sh} + JJ) > 7'd56;
                assign slot_next[98*m + j] = rot[j % 64] & (in_h1 ? acc1 : acc0);
            end
        end
    endgenerate

    always @(posedge gclk) begin
        slot_bits <= slot_next;
    end

endmodule
