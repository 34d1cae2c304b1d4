// Pulse-height sums of one lane, one per slot.
module lane_accum (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         valid,          // a read cycle is at this stage
    input  wire         first,          // first cycle of a pass
    input  wire [391:0] slot_bits,      // macro m, slot j at [98m+j]
    output reg  [489:0] sum             // slot j at [5j+4:5j]
);

    // CLOCK GATE
    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    // SLOT SUMS
    // The first cycle of a pass restarts the sum, and after the eighth cycle it holds
    // the pulse height (0 to 16).
    wire [489:0] sum_next;

    genvar j;
    generate
        for (j = 0; j < 98; j = j + 1) begin : g_slot
            // bits of the four macros
            wire [2:0] cnt = {2'b00, slot_bits[j]} + {2'b00, slot_bits[98 + j]} + {2'b00, slot_bits[196 + j]} + {2'b00, slot_bits[294 + j]};

            // add to the running sum
            wire [4:0] base = sum[5*j +: 5] & {5{~first}};
            assign sum_next[5*j +: 5] = base + {2'b00, cnt};
        end
    endgenerate

    always @(posedge gclk) begin
        sum <= sum_next;
    end

endmodule
