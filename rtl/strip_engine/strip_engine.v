// Strip engine, the hardened partition of the track-segment finder.
module strip_engine #(
    parameter LANES = 2
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [1:0]  strip_id,
    // layer writes
    input  wire        wr_valid,
    input  wire [10:0] wr_addr,
    input  wire [63:0] wr_data,
    input  wire [5:0]  wr_first,
    input  wire [5:0]  wr_last,
    // configuration
    input  wire        cfg_valid,
    input  wire [2:0]  cfg_addr,
    input  wire [39:0] cfg_data,
    // sequencer and hits
    input  wire        seq_start,
    output wire        seq_busy,
    output wire        hit_valid,
    output wire        hit_last,
    output wire [23:0] hit_data,
    input  wire        hit_credit,
    // memory BIST
    input  wire        bist_enable,
    input  wire [8:0]  bist_addr,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [1:0]  bist_pattern,
    input  wire        bist_check,
    output wire [3:0]  bist_fail,
    // scan
    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] scan_in,         // chains are stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    // scan_out stays tied low until the chains are stitched after synthesis.
    assign scan_out = 16'd0;

    // CLOCK AND RESET
    wire clk = clk_core;
    wire rst_n;

    reset_sync u_rst (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // CONFIGURATION
    wire [4:0]  threshold;
    wire [3:0]  nx;
    wire [3:0]  ny;
    wire [39:0] slope_x;
    wire [39:0] slope_y;
    wire [8:0]  columns;
    wire [6:0]  rows;

    cfg_shadow u_cfg (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .cfg_valid (cfg_valid),
        .cfg_addr  (cfg_addr),
        .cfg_data  (cfg_data),
        .threshold (threshold),
        .nx        (nx),
        .ny        (ny),
        .slope_x   (slope_x),
        .slope_y   (slope_y),
        .columns   (columns),
        .rows      (rows)
    );

    // WRITES
    wire        wr_act;
    wire [3:0]  wr_sel;
    wire [8:0]  wr_maddr;
    wire [63:0] wr_mdata;
    wire [5:0]  wr_mfirst;
    wire [5:0]  wr_mlast;

    wr_port u_wr (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .wr_valid (wr_valid),
        .wr_addr  (wr_addr),
        .wr_data  (wr_data),
        .wr_first (wr_first),
        .wr_last  (wr_last),
        .act      (wr_act),
        .sel      (wr_sel),
        .addr     (wr_maddr),
        .data     (wr_mdata),
        .first    (wr_mfirst),
        .last     (wr_mlast)
    );

    // S0 SEQUENCER
    wire                xfer;
    wire                scan;
    wire                start;
    wire [3:0]          rd_men;
    wire [35:0]         rd_addr;
    wire [3:0]          rd_pend;
    wire                fetch_valid;
    wire                shift_valid;
    wire [20*LANES-1:0] shift;
    wire [4*LANES-1:0]  live;
    wire                half;
    wire                accum_valid;
    wire                accum_first;
    wire                pass_end;
    wire                row_first;
    wire                row_last;
    wire [2:0]          pass_iy;
    wire [3*LANES-1:0]  lane_ix;

    vote_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .seq_start   (seq_start),
        .hit_last    (hit_last),
        .nx          (nx),
        .ny          (ny),
        .slope_x     (slope_x),
        .slope_y     (slope_y),
        .rows        (rows),
        .xfer        (xfer),
        .scan        (scan),
        .seq_busy    (seq_busy),
        .start       (start),
        .rd_men      (rd_men),
        .rd_addr     (rd_addr),
        .rd_pend     (rd_pend),
        .fetch_valid (fetch_valid),
        .shift_valid (shift_valid),
        .shift       (shift),
        .live        (live),
        .half        (half),
        .accum_valid (accum_valid),
        .accum_first (accum_first),
        .pass_end    (pass_end),
        .row_first   (row_first),
        .row_last    (row_last),
        .pass_iy     (pass_iy),
        .lane_ix     (lane_ix)
    );

    // S1 MEMORIES
    wire [255:0] rd_word;

    layer_mem u_mem (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .rd_men       (rd_men),
        .rd_addr      (rd_addr),
        .rd_pend      (rd_pend),
        .wr_act       (wr_act),
        .wr_sel       (wr_sel),
        .wr_addr      (wr_maddr),
        .wr_data      (wr_mdata),
        .wr_first     (wr_mfirst),
        .wr_last      (wr_mlast),
        .bist_enable  (bist_enable),
        .bist_addr    (bist_addr),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_fail    (bist_fail),
        .rd_word      (rd_word)
    );

    // S2 TO S4 PER LANE
    wire [490*LANES-1:0] sum;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            wire [255:0] word;
            wire [391:0] slot_bits;

            row_fetch u_fetch (
                .clk     (clk),
                .scan_en (scan_en),
                .valid   (fetch_valid),
                .rd_word (rd_word),
                .word    (word)
            );

            lane_shift u_shift (
                .clk       (clk),
                .scan_en   (scan_en),
                .valid     (shift_valid),
                .word      (word),
                .shift     (shift[20*k +: 20]),
                .live      (live[4*k +: 4]),
                .half      (half),
                .slot_bits (slot_bits)
            );

            lane_accum u_accum (
                .clk       (clk),
                .scan_en   (scan_en),
                .valid     (accum_valid),
                .first     (accum_first),
                .slot_bits (slot_bits),
                .sum       (sum[490*k +: 490])
            );
        end
    endgenerate

    // S5 BEST TRACK
    wire [489:0] best_h;
    wire [287:0] best_ix;
    wire [287:0] best_iy;

    best_track #(
        .LANES (LANES)
    ) u_best (
        .clk       (clk),
        .scan_en   (scan_en),
        .pass_end  (pass_end),
        .row_first (row_first),
        .iy        (pass_iy),
        .lane_ix   (lane_ix),
        .sum       (sum),
        .best_h    (best_h),
        .best_ix   (best_ix),
        .best_iy   (best_iy)
    );

    // S6 PEAKS
    wire [95:0]  flags;
    wire [479:0] buf_h;
    wire [287:0] buf_ix;
    wire [287:0] buf_iy;
    wire [5:0]   buf_row;
    wire         last_row;

    peak_find u_peak (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (start),
        .strip_id  (strip_id),
        .columns   (columns),
        .rows      (rows),
        .threshold (threshold),
        .pass_end  (pass_end),
        .row_last  (row_last),
        .scan      (scan),
        .best_h    (best_h),
        .best_ix   (best_ix),
        .best_iy   (best_iy),
        .xfer      (xfer),
        .flags     (flags),
        .buf_h     (buf_h),
        .buf_ix    (buf_ix),
        .buf_iy    (buf_iy),
        .row       (buf_row),
        .last_row  (last_row)
    );

    // S7 HITS
    hit_queue u_hits (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .hit_credit (hit_credit),
        .xfer       (xfer),
        .flags      (flags),
        .buf_h      (buf_h),
        .buf_ix     (buf_ix),
        .buf_iy     (buf_iy),
        .row        (buf_row),
        .last_row   (last_row),
        .scan       (scan),
        .hit_valid  (hit_valid),
        .hit_last   (hit_last),
        .hit_data   (hit_data)
    );

endmodule
