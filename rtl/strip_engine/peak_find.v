// Peak buffer and candidate flags of one strip engine.
module peak_find (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,          // seq_start taken, latch the tile window
    input  wire [1:0]   strip_id,
    input  wire [8:0]   columns,
    input  wire [6:0]   rows,
    input  wire [4:0]   threshold,
    input  wire         pass_end,       // best_track takes a pass at this edge
    input  wire         row_last,       // with pass_end, last pass of a row
    input  wire         scan,           // the hit queue still reads the buffer
    input  wire [489:0] best_h,
    input  wire [287:0] best_ix,
    input  wire [287:0] best_iy,
    output wire         xfer,           // the row's best moves to the buffer at this edge
    output wire [95:0]  flags,          // candidates of slots 1 to 96, for the move
    output reg  [479:0] buf_h,          // slot j at [5(j-1)+4:5(j-1)]
    output reg  [287:0] buf_ix,
    output reg  [287:0] buf_iy,
    output reg  [5:0]   row,            // row held in the buffer
    output reg          last_row        // the buffer holds the tile's last row
);

    // MOVE TO THE BUFFER
    reg best_full;                      // best holds a complete row not yet moved

    assign xfer = best_full & ~scan;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_full <= 1'b0;
        end else begin
            best_full <= (pass_end & row_last) | (best_full & ~xfer);
        end
    end

    // TILE WINDOW
    // Slot j covers tile column 96 * strip_id - 1 + j and is inside the tile when
    // j < n_in. Slot 0 of strip 0 is tile column -1 and stays outside.
    wire [8:0]  strip_base = {strip_id, 6'd0} + {1'b0, strip_id, 5'd0};    // 96 * strip_id
    wire [10:0] lim = {2'b00, columns} + 11'd1 - {2'b00, strip_base};
    wire [6:0]  n_in_next = lim[10] ? 7'd0 : ((lim[9:0] > 10'd98) ? 7'd98 : lim[6:0]);

    reg  [6:0] n_in;
    wire       gclk_win;

    clock_gate u_cg_win (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (gclk_win)
    );

    always @(posedge gclk_win) begin
        n_in <= n_in_next;
    end

    // PEAK TESTS
    wire [489:0] h;
    wire [97:1]  up;        // slot j is higher than slot j-1

    genvar j;
    generate
        // height 0 outside the tile
        for (j = 0; j < 98; j = j + 1) begin : g_mask
            wire in_tile = (j < n_in) & ~((j == 0) & (strip_id == 2'd0));
            assign h[5*j +: 5] = best_h[5*j +: 5] & {5{in_tile}};
        end

        // One comparator serves each pair of neighbours. Slot j is above its left
        // neighbour when up[j] and not below its right one when up[j+1] is low.
        for (j = 1; j < 98; j = j + 1) begin : g_up
            assign up[j] = h[5*j +: 5] > h[5*(j-1) +: 5];
        end

        // threshold and neighbour tests
        for (j = 1; j <= 96; j = j + 1) begin : g_test
            assign flags[j-1] = (h[5*j +: 5] >= threshold) & up[j] & ~up[j+1];
        end
    endgenerate

    // SECOND BUFFER
    wire gclk_buf;

    clock_gate u_cg_buf (
        .clk         (clk),
        .enable      (xfer),
        .test_enable (scan_en),
        .gated_clk   (gclk_buf)
    );

    always @(posedge gclk_buf) begin
        buf_h  <= best_h[484:5];
        buf_ix <= best_ix;
        buf_iy <= best_iy;
    end

    // ROW NUMBER
    wire       row_en = start | xfer;
    wire [5:0] row_inc = row + 6'd1;
    wire [6:0] rows_m1 = rows - 7'd1;
    wire       gclk_row;

    clock_gate u_cg_row (
        .clk         (clk),
        .enable      (row_en),
        .test_enable (scan_en),
        .gated_clk   (gclk_row)
    );

    // row is set to 6'h3f at start so that the first move makes it 0.
    always @(posedge gclk_row) begin
        row      <= start ? 6'h3f : row_inc;
        last_row <= ~start & ({1'b0, row_inc} == rows_m1);
    end

endmodule
