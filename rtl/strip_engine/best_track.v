// Running best height and angle of each slot, updated at the end of a pass.
module best_track #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               scan_en,
    input  wire               pass_end,     // lane sums hold a finished pass
    input  wire               row_first,    // first pass of a row
    input  wire [2:0]         iy,           // iy of the pass
    input  wire [3*LANES-1:0] lane_ix,      // lane k at [3k+2:3k]
    input  wire [490*LANES-1:0] sum,        // lane k, slot j at [5(98k+j)+4:5(98k+j)]
    output reg  [489:0]       best_h,       // slot j at [5j+4:5j], slots 0 to 97
    output reg  [287:0]       best_ix,      // slot j at [3(j-1)+2:3(j-1)], slots 1 to 96
    output reg  [287:0]       best_iy       // as best_ix
);

    // tree of NP leaves, a power of two
    localparam LV = (LANES > 4) ? 3 : ((LANES > 2) ? 2 : 1);
    localparam NP = 1 << LV;

    // CLOCK GATE
    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (pass_end),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    wire [489:0] best_h_next;
    wire [287:0] best_ix_next;
    wire [287:0] best_iy_next;

    // ix of a lane index
    function [2:0] ix_of;
        input [3*LANES-1:0] ixs;
        input [LV-1:0]      k;
        integer             q;
        begin
            ix_of = ixs[2:0];
            for (q = 1; q < LANES; q = q + 1) begin
                if (k == q[LV-1:0]) begin
                    ix_of = ixs[3*q +: 3];
                end
            end
        end
    endfunction

    // LANE TREE PER SLOT
    genvar j, n;
    generate
        for (j = 0; j < 98; j = j + 1) begin : g_slot
            // Slots 0 and 97 keep no angle, so the lane bits of their root are unused.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [(5+LV)*(2*NP-1)-1:0] node;    // {height, lane} heap
            /* verilator lint_on UNUSEDSIGNAL */

            // leaves, idle lanes at height 0
            for (n = 0; n < NP; n = n + 1) begin : g_leaf
                localparam [LV-1:0] NN = n;
                if (n < LANES) begin : g_lane
                    assign node[(5+LV)*(NP-1+n) +: 5+LV] = {sum[5*(98*n+j) +: 5], NN};
                end else begin : g_pad
                    assign node[(5+LV)*(NP-1+n) +: 5+LV] = {5'd0, NN};
                end
            end

            // Child 2n+2 holds later lanes than 2n+1 and wins only when strictly higher.
            // A tie therefore keeps the lowest ix, as the first angle must win.
            for (n = 0; n < NP - 1; n = n + 1) begin : g_node
                wire [4+LV:0] lo = node[(5+LV)*(2*n+1) +: 5+LV];
                wire [4+LV:0] hi = node[(5+LV)*(2*n+2) +: 5+LV];
                assign node[(5+LV)*n +: 5+LV] = (hi[4+LV:LV] > lo[4+LV:LV]) ? hi : lo;
            end

            // The first pass of a row takes the winner at any height. Against a best of 0
            // the height is the same, and an angle kept at height 0 is not reported.
            wire [4:0] win_h = node[4+LV:LV];
            wire       take  = row_first | (win_h > best_h[5*j +: 5]);
            assign best_h_next[5*j +: 5] = take ? win_h : best_h[5*j +: 5];

            if (j >= 1 && j <= 96) begin : g_angle
                assign best_ix_next[3*(j-1) +: 3] = take ? ix_of(lane_ix, node[LV-1:0]) : best_ix[3*(j-1) +: 3];
                assign best_iy_next[3*(j-1) +: 3] = take ? iy : best_iy[3*(j-1) +: 3];
            end
        end
    endgenerate

    // BEST REGISTERS
    always @(posedge gclk) begin
        best_h  <= best_h_next;
        best_ix <= best_ix_next;
        best_iy <= best_iy_next;
    end

endmodule
