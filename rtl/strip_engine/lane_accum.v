// S4, one lane: per slot the four macros' bits of this cycle are counted and
// added into a 5-bit sum. The first cycle of a pass starts the sum afresh;
// after the eighth cycle the sum is the lane's pulse height (0 to 16).
module lane_accum (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         valid,          // a read cycle is at this stage
    input  wire         first,          // first cycle of a pass
    input  wire [391:0] slot_bits,      // macro m, slot j at [98m+j]
    output reg  [489:0] sum             // slot j at [5j+4:5j]
);

    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    wire [489:0] sum_next;

    genvar j;
    generate
        for (j = 0; j < 98; j = j + 1) begin : g_slot
            wire [2:0] cnt = {2'b00, slot_bits[j]} + {2'b00, slot_bits[98 + j]} + {2'b00, slot_bits[196 + j]} + {2'b00, slot_bits[294 + j]};
            wire [4:0] base = sum[5*j +: 5] & {5{~first}};
            assign sum_next[5*j +: 5] = base + {2'b00, cnt};
        end
    endgenerate

    always @(posedge gclk) begin
        sum <= sum_next;
    end

endmodule
