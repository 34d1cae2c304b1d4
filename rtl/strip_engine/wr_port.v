// Write port of one strip engine, registered at the pins.
module wr_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        wr_valid,
    input  wire [10:0] wr_addr,        // {layer[3:0], row[5:0], half}
    input  wire [63:0] wr_data,
    input  wire [5:0]  wr_first,
    input  wire [5:0]  wr_last,
    output reg         act,            // a write is at the macro pins
    output wire [3:0]  sel,            // macro m is written
    output wire [8:0]  addr,
    output reg  [63:0] data,
    output reg  [5:0]  first,          // column range, expanded by the collars
    output reg  [5:0]  last
);

    // PIN REGISTERS
    // The wr_ inputs are registered at the pins (E3) and drive the macros' write pins,
    // so the macro writes at E4.
    reg [10:0] addr_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            act <= 1'b0;
        end else begin
            act <= wr_valid;
        end
    end

    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (wr_valid),
        .test_enable (scan_en),
        .gated_clk   (gclk)
    );

    always @(posedge gclk) begin
        addr_q <= wr_addr;
        data   <= wr_data;
        first  <= wr_first;
        last   <= wr_last;
    end

    // MACRO SELECT
    // layer[3:2] selects the macro, and the low nine bits are the macro address.
    assign addr = addr_q[8:0];

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_sel
            localparam [1:0] MM = m;
            assign sel[m] = act & (addr_q[10:9] == MM);
        end
    endgenerate

endmodule
