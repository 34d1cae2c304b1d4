// S2, one lane: a private copy of the four macro words, so that the shifters
// of a lane load only this lane's registers and no net fans out to all lanes.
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

    always @(posedge gclk) begin
        word <= rd_word;
    end

endmodule
