// Candidate queue that sends the flagged slots of the peak buffer on hit_.
module hit_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         hit_credit,     // pin
    input  wire         xfer,           // a row moves into the buffer at this edge
    input  wire [95:0]  flags,          // its candidate flags
    input  wire [479:0] buf_h,
    input  wire [287:0] buf_ix,
    input  wire [287:0] buf_iy,
    input  wire [5:0]   row,
    input  wire         last_row,
    output reg          scan,           // the buffer holds a row not fully sent
    output reg          hit_valid,
    output reg          hit_last,
    output reg  [23:0]  hit_data
);

    // CREDITS
    reg        credit_q;
    reg  [2:0] credits;
    wire       cok = |credits;      // a transfer may go

    // PICK STAGE
    reg  [95:0] pend;               // flags not yet sent

    // lowest pending flag as a mask, 12 groups of 8
    wire [11:0] gany;
    wire [11:0] gfirst;
    wire [95:0] mask;

    genvar g, i, b;
    generate
        for (g = 0; g < 12; g = g + 1) begin : g_grp
            assign gany[g]   = |pend[8*g +: 8];
            assign gfirst[g] = gany[g] & ~|(gany & ((12'd1 << g) - 12'd1));
            for (i = 0; i < 8; i = i + 1) begin : g_bit
                assign mask[8*g+i] = gfirst[g] & pend[8*g+i] & ~|(pend[8*g +: 8] & ((8'd1 << i) - 8'd1));
            end
        end
    endgenerate

    wire fany = |gany;

    // lowest flag or end marker
    wire pick   = scan & cok;
    wire pop    = pick & fany;
    wire marker = pick & ~fany & last_row;

    // load at the move, clear at a pick
    wire [95:0] pend_next = xfer ? flags : (pend & ~mask);

    wire pend_en = xfer | pick;
    wire gclk_pend;

    clock_gate u_cg_pend (
        .clk         (clk),
        .enable      (pend_en),
        .test_enable (scan_en),
        .gated_clk   (gclk_pend)
    );

    // pend needs no reset because it is loaded at the move, before scan lets a pick
    // use it.
    always @(posedge gclk_pend) begin
        pend <= pend_next;
    end

    // picked slot
    reg        pv;
    reg        pk;
    reg [95:0] mask_q;
    wire       gclk_idx;

    clock_gate u_cg_idx (
        .clk         (clk),
        .enable      (pick),
        .test_enable (scan_en),
        .gated_clk   (gclk_idx)
    );

    always @(posedge gclk_idx) begin
        mask_q <= mask;
    end

    // The buffer is released when scan falls, one cycle after the last pick, which
    // leaves the read stage time to sample it. The end marker also spends a credit.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q  <= 1'b0;
            credits   <= 3'd4;
            scan      <= 1'b0;
            pv        <= 1'b0;
            pk        <= 1'b0;
            hit_valid <= 1'b0;
            hit_last  <= 1'b0;
        end else begin
            credit_q  <= hit_credit;
            credits   <= credits + {2'b00, credit_q} - {2'b00, pop | marker};

            if (xfer) begin
                scan <= 1'b1;
            end else if (scan & ~fany & (~last_row | cok)) begin
                scan <= 1'b0;
            end

            pv        <= pop;
            pk        <= marker;
            hit_valid <= pv | pk;
            hit_last  <= pk;
        end
    end

    // READ STAGE
    // slots whose number has a given bit set
    function [95:0] slots_with_bit;
        input integer position;
        integer n;
        begin
            for (n = 0; n < 96; n = n + 1)
                slots_with_bit[n] = ((n >> position) & 1) == 1;
        end
    endfunction

    // bit columns of the buffer
    wire [95:0] col_h0;
    wire [95:0] col_h1;
    wire [95:0] col_h2;
    wire [95:0] col_h3;
    wire [95:0] col_h4;
    wire [95:0] col_x0;
    wire [95:0] col_x1;
    wire [95:0] col_x2;
    wire [95:0] col_y0;
    wire [95:0] col_y1;
    wire [95:0] col_y2;

    generate
        for (i = 0; i < 96; i = i + 1) begin : g_col
            assign col_h0[i] = buf_h[5*i];
            assign col_h1[i] = buf_h[5*i + 1];
            assign col_h2[i] = buf_h[5*i + 2];
            assign col_h3[i] = buf_h[5*i + 3];
            assign col_h4[i] = buf_h[5*i + 4];
            assign col_x0[i] = buf_ix[3*i];
            assign col_x1[i] = buf_ix[3*i + 1];
            assign col_x2[i] = buf_ix[3*i + 2];
            assign col_y0[i] = buf_iy[3*i];
            assign col_y1[i] = buf_iy[3*i + 1];
            assign col_y2[i] = buf_iy[3*i + 2];
        end
    endgenerate

    // buffer at the picked slot, and its column
    wire [4:0] sel_h  = {|(col_h4 & mask_q), |(col_h3 & mask_q), |(col_h2 & mask_q),
                         |(col_h1 & mask_q), |(col_h0 & mask_q)};
    wire [2:0] sel_ix = {|(col_x2 & mask_q), |(col_x1 & mask_q), |(col_x0 & mask_q)};
    wire [2:0] sel_iy = {|(col_y2 & mask_q), |(col_y1 & mask_q), |(col_y0 & mask_q)};
    wire [6:0] column;

    generate
        for (b = 0; b < 7; b = b + 1) begin : g_column
            assign column[b] = |(mask_q & slots_with_bit(b));
        end
    endgenerate

    wire gclk_out;

    clock_gate u_cg_out (
        .clk         (clk),
        .enable      (pv),
        .test_enable (scan_en),
        .gated_clk   (gclk_out)
    );

    // hit_data has no reset and is valid only with hit_valid and not hit_last.
    always @(posedge gclk_out) begin
        hit_data <= {row, column, sel_ix, sel_iy, sel_h};
    end

endmodule
