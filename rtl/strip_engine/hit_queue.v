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

    // lowest set bit of a group of 8
    function [2:0] low8;
        input [7:0] v;
        begin
            casez (v)
                8'b???????1: low8 = 3'd0;
                8'b??????10: low8 = 3'd1;
                8'b?????100: low8 = 3'd2;
                8'b????1000: low8 = 3'd3;
                8'b???10000: low8 = 3'd4;
                8'b??100000: low8 = 3'd5;
                8'b?1000000: low8 = 3'd6;
                default:     low8 = 3'd7;
            endcase
        end
    endfunction

    // lowest set bit of the 12 group flags
    function [3:0] low12;
        input [11:0] v;
        begin
            casez (v)
                12'b???????????1: low12 = 4'd0;
                12'b??????????10: low12 = 4'd1;
                12'b?????????100: low12 = 4'd2;
                12'b????????1000: low12 = 4'd3;
                12'b???????10000: low12 = 4'd4;
                12'b??????100000: low12 = 4'd5;
                12'b?????1000000: low12 = 4'd6;
                12'b????10000000: low12 = 4'd7;
                12'b???100000000: low12 = 4'd8;
                12'b??1000000000: low12 = 4'd9;
                12'b?10000000000: low12 = 4'd10;
                default:          low12 = 4'd11;
            endcase
        end
    endfunction

    // two-level priority encoder, 12 groups of 8
    wire [11:0] gany;
    wire [2:0]  lidx;
    wire [11:0] lidx_t0;
    wire [11:0] lidx_t1;
    wire [11:0] lidx_t2;

    genvar g, i;
    generate
        for (g = 0; g < 12; g = g + 1) begin : g_grp
            wire [2:0] l = low8(pend[8*g +: 8]);
            assign gany[g]    = |pend[8*g +: 8];
            assign lidx_t0[g] = l[0];
            assign lidx_t1[g] = l[1];
            assign lidx_t2[g] = l[2];
        end
    endgenerate

    wire [3:0] gidx = low12(gany);
    assign lidx = {lidx_t2[gidx], lidx_t1[gidx], lidx_t0[gidx]};
    wire [6:0] idx  = {gidx, lidx};
    wire       fany = |gany;

    // lowest flag or end marker
    wire pick   = scan & cok;
    wire pop    = pick & fany;
    wire marker = pick & ~fany & last_row;

    // load at the move, clear at a pick
    wire [95:0] pend_next;
    generate
        for (i = 0; i < 96; i = i + 1) begin : g_clr
            assign pend_next[i] = xfer ? flags[i] : (pend[i] & (idx != i));
        end
    endgenerate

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

    // picked index
    reg       pv;
    reg       pk;
    reg [6:0] idx_q;
    wire      gclk_idx;

    clock_gate u_cg_idx (
        .clk         (clk),
        .enable      (pick),
        .test_enable (scan_en),
        .gated_clk   (gclk_idx)
    );

    always @(posedge gclk_idx) begin
        idx_q <= idx;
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

    // buffer at the picked slot
    wire [4:0] sel_h  = {col_h4[idx_q], col_h3[idx_q], col_h2[idx_q], col_h1[idx_q], col_h0[idx_q]};
    wire [2:0] sel_ix = {col_x2[idx_q], col_x1[idx_q], col_x0[idx_q]};
    wire [2:0] sel_iy = {col_y2[idx_q], col_y1[idx_q], col_y0[idx_q]};

    wire gclk_out;

    clock_gate u_cg_out (
        .clk         (clk),
        .enable      (pv),
        .test_enable (scan_en),
        .gated_clk   (gclk_out)
    );

    // hit_data has no reset and is valid only with hit_valid and not hit_last.
    always @(posedge gclk_out) begin
        hit_data <= {row, idx_q, sel_ix, sel_iy, sel_h};
    end

endmodule
