// Vote sequencer of one strip engine, with the read addresses and pipeline markers.
module vote_seq #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                seq_start,      // pin
    input  wire                hit_last,       // hit_last output register
    input  wire [3:0]          nx,
    input  wire [3:0]          ny,
    input  wire [39:0]         slope_x,
    input  wire [39:0]         slope_y,
    input  wire [6:0]          rows,
    input  wire                xfer,           // a row moves into the peak buffer
    input  wire                scan,           // the peak buffer is busy
    output reg                 seq_busy,
    output reg                 start,          // seq_start registered at its pin
    output reg  [3:0]          rd_men,         // p2, read macro m in this cycle
    output reg  [35:0]         rd_addr,        // p2, macro m at [9m+8:9m]
    output reg  [3:0]          rd_pend,        // p3, macro m reading, rd_word loads
    output reg                 fetch_valid,    // p4, row_fetch loads
    output reg                 shift_valid,    // p5, lane_shift loads
    output reg  [20*LANES-1:0] shift,          // p5, lane k, macro m at [5(4k+m)+4:5(4k+m)]
    output reg  [4*LANES-1:0]  live,           // p5, lane k, macro m at [4k+m]
    output reg                 half,           // p5
    output reg                 accum_valid,    // p6, lane_accum loads
    output reg                 accum_first,    // p6, first cycle of a pass
    output reg                 pass_end,       // p7, lane sums hold a finished pass
    output reg                 row_first,      // p7, first pass of a row
    output reg                 row_last,       // p7, last pass of a row
    output reg  [2:0]          pass_iy,        // p7
    output reg  [3*LANES-1:0]  lane_ix         // p7, ix of lane k at [3k+2:3k]
);

    // SHIFT TABLE
    // The shift is round(slope * layer / 15) with halves rounded away from zero. Each
    // word holds the magnitudes for |slope| 0 to 8 in four bits each, lowest first.
    function [3:0] shift_mag;
        input [3:0] mag;
        input [3:0] layer;
        reg   [35:0] tbl;
        begin
            case (layer)
                4'd0:    tbl = 36'h000000000;
                4'd1:    tbl = 36'h100000000;
                4'd2:    tbl = 36'h111110000;
                4'd3:    tbl = 36'h211111000;
                4'd4:    tbl = 36'h222111100;
                4'd5:    tbl = 36'h322211100;
                4'd6:    tbl = 36'h332221100;
                4'd7:    tbl = 36'h433221100;
                4'd8:    tbl = 36'h443322110;
                4'd9:    tbl = 36'h544322110;
                4'd10:   tbl = 36'h554332110;
                4'd11:   tbl = 36'h654432110;
                4'd12:   tbl = 36'h665432210;
                4'd13:   tbl = 36'h765433210;
                4'd14:   tbl = 36'h776543210;
                default: tbl = 36'h876543210;
            endcase
            case (mag)
                4'd0:    shift_mag = tbl[3:0];
                4'd1:    shift_mag = tbl[7:4];
                4'd2:    shift_mag = tbl[11:8];
                4'd3:    shift_mag = tbl[15:12];
                4'd4:    shift_mag = tbl[19:16];
                4'd5:    shift_mag = tbl[23:20];
                4'd6:    shift_mag = tbl[27:24];
                4'd7:    shift_mag = tbl[31:28];
                default: shift_mag = tbl[35:32];
            endcase
        end
    endfunction

    // magnitude of a slope, 0 to 8 in the specified range
    function [3:0] magnitude;
        input [4:0] slope;
        begin
            magnitude = (slope[3:0] ^ {4{slope[4]}}) + {3'd0, slope[4]};
        end
    endfunction

    // signed shift of a layer
    function [4:0] shift_of;
        input [3:0] mag;
        input       neg;
        input [3:0] layer;
        reg   [3:0] q;
        begin
            q        = shift_mag(mag, layer);
            shift_of = neg ? (5'd0 - {1'b0, q}) : {1'b0, q};
        end
    endfunction

    // signed shift of a layer plus 8, which keeps it positive
    function [4:0] shift_biased;
        input [3:0] mag;
        input       neg;
        input [3:0] layer;
        reg   [3:0] q;
        begin
            q            = shift_mag(mag, layer);
            shift_biased = neg ? (5'd8 - {1'b0, q}) : (5'd8 + {1'b0, q});
        end
    endfunction

    // slope i of a packed register
    function [4:0] pick;
        input [39:0] v;
        input [2:0]  i;
        begin
            case (i)
                3'd0:    pick = v[4:0];
                3'd1:    pick = v[9:5];
                3'd2:    pick = v[14:10];
                3'd3:    pick = v[19:15];
                3'd4:    pick = v[24:20];
                3'd5:    pick = v[29:25];
                3'd6:    pick = v[34:30];
                default: pick = v[39:35];
            endcase
        end
    endfunction

    // START AND BUSY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start    <= 1'b0;
            seq_busy <= 1'b0;
        end else begin
            start    <= seq_start;
            seq_busy <= seq_start | (seq_busy & ~hit_last);
        end
    end

    // COUNTERS
    // In cycle c = 2k+h of a pass, macro m reads layer 4m+k, half h. Within each iy
    // the passes step ixb by LANES, and lane k (ix = ixb + k) is idle from nx on.
    reg       run;
    reg [2:0] c;
    reg [2:0] ixb;
    reg [2:0] iy;
    reg [5:0] y;
    reg [1:0] rows_out;     // rows started and not yet moved to the peak buffer

    // A new row starts only when no earlier row waits to move into the peak buffer, or
    // only the previous one does and scan is low. The waiting row then moves before the
    // new row's first pass reaches best_track.
    wire [3:0] ixb_end   = {1'b0, ixb} + LANES[3:0];
    wire       last_c    = (c == 3'd7);
    wire       last_p    = (ixb_end >= nx);
    wire       last_iy   = ({1'b0, iy} == ny - 4'd1);
    wire       last_y    = ({1'b0, y} == rows - 7'd1);
    wire       row_start = (c == 3'd0) & (ixb == 3'd0) & (iy == 3'd0);
    wire       can_start = (rows_out == 2'd0) | ((rows_out == 2'd1) & ~scan);
    wire       go        = run & (~row_start | can_start);

    // next iy, which also selects the y slope
    wire       iy_step = go & last_c & last_p;
    wire [2:0] iy_next = start ? 3'd0 : ~iy_step ? iy : last_iy ? 3'd0 : iy + 3'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run      <= 1'b0;
            c        <= 3'd0;
            ixb      <= 3'd0;
            iy       <= 3'd0;
            y        <= 6'd0;
            rows_out <= 2'd0;
        end else begin
            rows_out <= rows_out + {1'b0, go & row_start} - {1'b0, xfer};
            iy       <= iy_next;

            if (start) begin
                run <= 1'b1;
                c   <= 3'd0;
                ixb <= 3'd0;
                y   <= 6'd0;
            end else if (go) begin
                c <= c + 3'd1;
                if (last_c) begin
                    if (!last_p) begin
                        ixb <= ixb_end[2:0];
                    end else begin
                        ixb <= 3'd0;
                        if (last_iy) begin
                            if (last_y) begin
                                run <= 1'b0;
                            end else begin
                                y <= y + 6'd1;
                            end
                        end
                    end
                end
            end
        end
    end

    // Y SLOPE
    // The slope of iy is registered from the counter's next value, which leaves only
    // the shift table in p1. It follows a slope_y write one cycle late, which is
    // harmless because the shadow registers change only between tiles.
    reg  [3:0] dy_mag;
    reg        dy_neg;
    wire [4:0] slope_iy = pick(slope_y, iy_next);

    always @(posedge clk) begin
        dy_mag <= magnitude(slope_iy);
        dy_neg <= slope_iy[4];
    end

    // VALID FLAGS AND READ ENABLES
    // Stage pN registers load at the Nth edge after the counters issue a read.
    reg       v1;
    reg       v2;
    reg       v3;
    reg [3:0] men4;

    // P1, DY PER MACRO
    reg [2:0]  c1;
    reg [2:0]  ixb1;
    reg [2:0]  iy1;
    reg [5:0]  y1;
    reg        rf1;
    reg        rl1;
    reg [19:0] dy1;

    wire [19:0] dy_next;

    genvar k, m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_dy
            localparam [1:0] MM = m;
            assign dy_next[5*m +: 5] = shift_of(dy_mag, dy_neg, {MM, c[2:1]});
        end
    endgenerate

    wire gclk_p1;

    clock_gate u_cg_p1 (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gated_clk   (gclk_p1)
    );

    always @(posedge gclk_p1) begin
        c1   <= c;
        ixb1 <= ixb;
        iy1  <= iy;
        y1   <= y;
        rf1  <= (ixb == 3'd0) & (iy == 3'd0);
        rl1  <= last_p & last_iy;
        dy1  <= dy_next;
    end

    // P2, READ ADDRESSES AND ENABLES
    // A row outside 0 to rows-1 is not read, and its live flag later zeroes the word.
    reg [2:0] c2;
    reg [2:0] ixb2;
    reg [2:0] iy2;
    reg       rf2;
    reg       rl2;

    wire [3:0]  men_next;
    wire [35:0] addr_next;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_row
            wire [4:0] dy  = dy1[5*m +: 5];
            wire [7:0] r   = {2'b00, y1} + {{3{dy[4]}}, dy};     // row y + dy
            assign men_next[m] = v1 & ~r[7] & (r[6:0] < rows);
            assign addr_next[9*m +: 9] = {c1[2:1], r[5:0], c1[0]};
        end
    endgenerate

    wire gclk_p2;

    clock_gate u_cg_p2 (
        .clk         (clk),
        .enable      (v1),
        .test_enable (scan_en),
        .gated_clk   (gclk_p2)
    );

    always @(posedge gclk_p2) begin
        rd_addr <= addr_next;
        c2      <= c1;
        ixb2    <= ixb1;
        iy2     <= iy1;
        rf2     <= rf1;
        rl2     <= rl1;
    end

    // P3 AND P4, MACRO READ AND RD_WORD
    reg [2:0] c3;
    reg [2:0] ixb3;
    reg [2:0] iy3;
    reg       rf3;
    reg       rl3;
    reg [2:0] c4;
    reg [2:0] ixb4;
    reg [2:0] iy4;
    reg       rf4;
    reg       rl4;

    // x slope of each lane, a stage ahead of its shift table in p5
    reg  [4*LANES-1:0] dx_mag4;
    reg  [LANES-1:0]   dx_neg4;
    wire [4*LANES-1:0] dx_mag3;
    wire [LANES-1:0]   dx_neg3;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_dx
            localparam [2:0] KK = k;
            wire [4:0] slope = pick(slope_x, ixb3 + KK);
            assign dx_mag3[4*k +: 4] = magnitude(slope);
            assign dx_neg3[k]        = slope[4];
        end
    endgenerate

    wire gclk_p3;
    wire gclk_p4;

    clock_gate u_cg_p3 (
        .clk         (clk),
        .enable      (v2),
        .test_enable (scan_en),
        .gated_clk   (gclk_p3)
    );

    clock_gate u_cg_p4 (
        .clk         (clk),
        .enable      (v3),
        .test_enable (scan_en),
        .gated_clk   (gclk_p4)
    );

    always @(posedge gclk_p3) begin
        c3   <= c2;
        ixb3 <= ixb2;
        iy3  <= iy2;
        rf3  <= rf2;
        rl3  <= rl2;
    end

    always @(posedge gclk_p4) begin
        c4      <= c3;
        ixb4    <= ixb3;
        iy4     <= iy3;
        rf4     <= rf3;
        rl4     <= rl3;
        dx_mag4 <= dx_mag3;
        dx_neg4 <= dx_neg3;
    end

    // P5, SHIFTS, LIVE FLAGS AND HALF
    reg       first5;
    reg       last5;
    reg [2:0] ixb5;
    reg [2:0] iy5;
    reg       rf5;
    reg       rl5;

    wire [20*LANES-1:0] shift_next;
    wire [4*LANES-1:0]  live_next;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            localparam [3:0] KK = k;
            wire [3:0] ix  = {1'b0, ixb4} + KK;
            wire       act = (ix < nx);
            for (m = 0; m < 4; m = m + 1) begin : g_mac
                localparam [1:0] MM = m;
                assign shift_next[5*(4*k+m) +: 5] = shift_biased(dx_mag4[4*k +: 4], dx_neg4[k], {MM, c4[2:1]});
                assign live_next[4*k+m] = men4[m] & act;
            end
        end
    endgenerate

    wire gclk_p5;

    clock_gate u_cg_p5 (
        .clk         (clk),
        .enable      (fetch_valid),
        .test_enable (scan_en),
        .gated_clk   (gclk_p5)
    );

    always @(posedge gclk_p5) begin
        shift  <= shift_next;
        live   <= live_next;
        half   <= c4[0];
        first5 <= (c4 == 3'd0);
        last5  <= (c4 == 3'd7);
        ixb5   <= ixb4;
        iy5    <= iy4;
        rf5    <= rf4;
        rl5    <= rl4;
    end

    // P6, FIRST OF PASS
    reg       last6;
    reg [2:0] ixb6;
    reg [2:0] iy6;
    reg       rf6;
    reg       rl6;

    wire gclk_p6;

    clock_gate u_cg_p6 (
        .clk         (clk),
        .enable      (shift_valid),
        .test_enable (scan_en),
        .gated_clk   (gclk_p6)
    );

    always @(posedge gclk_p6) begin
        accum_first <= first5;
        last6       <= last5;
        ixb6        <= ixb5;
        iy6         <= iy5;
        rf6         <= rf5;
        rl6         <= rl5;
    end

    // P7, MARKERS AND ANGLES
    wire [3*LANES-1:0] lane_ix_next;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_ix
            localparam [2:0] KK = k;
            assign lane_ix_next[3*k +: 3] = ixb6 + KK;
        end
    endgenerate

    wire gclk_p7;

    clock_gate u_cg_p7 (
        .clk         (clk),
        .enable      (accum_valid),
        .test_enable (scan_en),
        .gated_clk   (gclk_p7)
    );

    always @(posedge gclk_p7) begin
        lane_ix   <= lane_ix_next;
        pass_iy   <= iy6;
        row_first <= rf6;
        row_last  <= rl6;
    end

    // CONTROL PIPELINE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v1          <= 1'b0;
            v2          <= 1'b0;
            rd_men      <= 4'd0;
            v3          <= 1'b0;
            rd_pend     <= 4'd0;
            fetch_valid <= 1'b0;
            men4        <= 4'd0;
            shift_valid <= 1'b0;
            accum_valid <= 1'b0;
            pass_end    <= 1'b0;
        end else begin
            v1          <= go;
            v2          <= v1;
            rd_men      <= men_next;
            v3          <= v2;
            rd_pend     <= rd_men;
            fetch_valid <= v3;
            men4        <= rd_pend;
            shift_valid <= fetch_valid;
            accum_valid <= shift_valid;
            pass_end    <= accum_valid & last6;
        end
    end

endmodule
