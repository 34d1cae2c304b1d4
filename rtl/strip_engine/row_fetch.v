// Copy of the four macro words for one lane.
module row_fetch (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         valid,          // a read cycle is at this stage
    input  wire [255:0] rd_word,        // macro m at [64m+63:64m]
    output reg  [255:0] word
);

    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    // Each lane keeps a private copy so that rd_word does not fan out to the shifters
    // of all lanes. The far macros' words cross the side channels in this cycle.
    always @(posedge gclk) begin
        word <= rd_word;
    end

endmodule
