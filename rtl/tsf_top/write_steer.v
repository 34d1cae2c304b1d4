// Write steering of one strip: window alignment, column range and held part.
module write_steer #(
    parameter STRIP = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        e1_valid,
    input  wire [5:0]  e1_word,
    input  wire [3:0]  e1_layer,
    input  wire [5:0]  e1_row,
    input  wire [63:0] e1_data,

    output reg         wr_valid,
    output reg  [10:0] wr_addr,
    output reg  [63:0] wr_data,
    output reg  [5:0]  wr_first,
    output reg  [5:0]  wr_last
);

    // STRIP WINDOW

    // Strip column c is tile column 96*STRIP-16+c, so bit i of a link word lands
    // OFFSET columns further on within its half.
    localparam OFFSET = (STRIP % 2 == 0) ? 16 : 48;

    // Words that complete half 0 or half 1, and words whose upper part belongs to the next half
    localparam [5:0] COMPLETE_H0 = (STRIP == 0) ? 6'b000001 : (STRIP == 1) ? 6'b000100 : (STRIP == 2) ? 6'b001000 : 6'b100000;
    localparam [5:0] COMPLETE_H1 = (STRIP == 0) ? 6'b000010 : (STRIP == 1) ? 6'b001000 : (STRIP == 2) ? 6'b010000 : 6'b000000;
    localparam [5:0] HOLD_H0     = (STRIP == 0) ? 6'b000000 : (STRIP == 1) ? 6'b000010 : (STRIP == 2) ? 6'b000100 : 6'b010000;
    localparam [5:0] HOLD_H1     = (STRIP == 0) ? 6'b000001 : (STRIP == 1) ? 6'b000100 : (STRIP == 2) ? 6'b001000 : 6'b100000;

    localparam [5:0] FIRST_UPPER = OFFSET;
    localparam [5:0] LAST_LOWER  = OFFSET - 1;

    // Strip 0 writes its columns -16 to -1 as zeros with word 0, and strip 3 its
    // columns 384 to 399 with the held part of word 5, which is always written alone.
    localparam LEFT_EDGE  = STRIP == 0;
    localparam RIGHT_EDGE = STRIP == 3;

    wire complete_h0 = e1_valid & (|(e1_word & COMPLETE_H0));
    wire complete_h1 = e1_valid & (|(e1_word & COMPLETE_H1));
    wire hold_h1     = e1_valid & (|(e1_word & HOLD_H1));
    wire holds       = e1_valid & (|(e1_word & (HOLD_H0 | HOLD_H1)));
    wire completes   = complete_h0 | complete_h1;

    // HELD PART

    reg                hold_valid;
    reg  [OFFSET-1:0]  hold_data;
    reg  [3:0]         hold_layer;
    reg  [5:0]         hold_row;
    reg                hold_half;
    wire               hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (holds),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_data  <= e1_data[63:64-OFFSET];
        hold_layer <= e1_layer;
        hold_row   <= e1_row;
        hold_half  <= hold_h1;
    end

    // E2 WRITE REGISTER

    // A held part merges into the next word's write, or goes alone one cycle later.
    wire write     = completes | hold_valid;
    wire alone     = ~completes;
    wire write_clk;
    wire [63-OFFSET:0] upper_data;

    generate
        if (RIGHT_EDGE) begin : g_right_edge
            assign upper_data = e1_data[63-OFFSET:0] & {(64-OFFSET){completes}};
        end else begin : g_inner
            assign upper_data = e1_data[63-OFFSET:0];
        end
    endgenerate

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        wr_data[OFFSET-1:0] <= hold_data & {OFFSET{hold_valid}};
        wr_data[63:OFFSET]  <= upper_data;
        if (alone) begin
            wr_addr  <= {hold_layer, hold_row, hold_half};
            wr_first <= 6'd0;
            wr_last  <= (RIGHT_EDGE && hold_half) ? 6'd63 : LAST_LOWER;
        end else begin
            wr_addr  <= {e1_layer, e1_row, complete_h1};
            wr_first <= (hold_valid || (LEFT_EDGE && complete_h0)) ? 6'd0 : FIRST_UPPER;
            wr_last  <= 6'd63;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            wr_valid   <= 1'b0;
        end else begin
            hold_valid <= holds;
            wr_valid   <= write;
        end
    end

endmodule
