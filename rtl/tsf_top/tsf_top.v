// Top level of the track-segment finder.
module tsf_top (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [63:0] img_data,
    input  wire        img_valid,
    output wire        img_ready,

    input  wire        clk_host,
    input  wire        rst_host_n,
    output wire [63:0] cand_data,
    output wire        cand_valid,
    output wire        cand_last,
    input  wire        cand_ready,

    input  wire        bist_start,
    output wire        bist_done,
    output wire        bist_fail,

    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [71:0] scan_in,         // [71:64] reach the top's own chains at scan insertion
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [71:0] scan_out
);

    // RESETS

    wire core_rst_n;
    wire host_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_host_reset (
        .clk       (clk_host),
        .rst_n     (rst_host_n),
        .test_mode (test_mode),
        .rst_n_out (host_rst_n)
    );

    // LINK RECEIVER

    wire        tile_busy;
    wire        bist_hold;
    wire        rx_idle;
    wire [12:0] tile_words;
    wire [8:0]  columns_active;
    wire [6:0]  rows_active;
    wire        reg_write;
    wire [7:0]  reg_address;
    wire [39:0] reg_value;
    wire        reg_error;
    wire        tile_accept;
    wire        e1_valid;
    wire        e1_last;
    wire [5:0]  e1_word;
    wire [3:0]  e1_layer;
    wire [5:0]  e1_row;
    wire [63:0] e1_data;
    wire        tile_start;
    wire [15:0] packet_tile;
    wire [7:0]  packet_errors;

    link_rx u_link_rx (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .img_data       (img_data),
        .img_valid      (img_valid),
        .img_ready      (img_ready),
        .tile_busy      (tile_busy),
        .bist_hold      (bist_hold),
        .rx_idle        (rx_idle),
        .tile_words     (tile_words),
        .columns_active (columns_active),
        .rows_active    (rows_active),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_value      (reg_value),
        .reg_error      (reg_error),
        .tile_accept    (tile_accept),
        .e1_valid       (e1_valid),
        .e1_last        (e1_last),
        .e1_word        (e1_word),
        .e1_layer       (e1_layer),
        .e1_row         (e1_row),
        .e1_data        (e1_data),
        .tile_start     (tile_start),
        .packet_tile    (packet_tile),
        .packet_errors  (packet_errors)
    );

    // CONFIGURATION

    wire        cfg_valid;
    wire [2:0]  cfg_addr;
    wire [39:0] cfg_data;

    cfg_regs u_cfg_regs (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_value      (reg_value),
        .reg_error      (reg_error),
        .tile_accept    (tile_accept),
        .tile_words     (tile_words),
        .columns_active (columns_active),
        .rows_active    (rows_active),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data)
    );

    // TILE SEQUENCING

    wire        eot_written;
    wire        seq_start;
    wire [15:0] vote_tile;

    tile_ctrl u_tile_ctrl (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .tile_start  (tile_start),
        .e1_last     (e1_last),
        .packet_tile (packet_tile),
        .eot_written (eot_written),
        .tile_busy   (tile_busy),
        .seq_start   (seq_start),
        .vote_tile   (vote_tile)
    );

    // WRITE STEERING

    wire [3:0]   wr_valid;
    wire [43:0]  wr_addr;
    wire [255:0] wr_data;
    wire [23:0]  wr_first;
    wire [23:0]  wr_last;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_steer
            write_steer #(.STRIP(s)) u_write_steer (
                .clk      (clk_core),
                .rst_n    (core_rst_n),
                .scan_en  (scan_en),
                .e1_valid (e1_valid),
                .e1_word  (e1_word),
                .e1_layer (e1_layer),
                .e1_row   (e1_row),
                .e1_data  (e1_data),
                .wr_valid (wr_valid[s]),
                .wr_addr  (wr_addr[11*s+10:11*s]),
                .wr_data  (wr_data[64*s+63:64*s]),
                .wr_first (wr_first[6*s+5:6*s]),
                .wr_last  (wr_last[6*s+5:6*s])
            );
        end
    endgenerate

    // STRIP ENGINES

    wire        bist_enable;
    wire [8:0]  bist_addr;
    wire        bist_write;
    wire        bist_read;
    wire [1:0]  bist_pattern;
    wire        bist_check;
    wire [15:0] engine_fail;
    wire [3:0]  hit_valid;
    wire [3:0]  hit_last;
    wire [95:0] hit_data;
    wire [3:0]  hit_credit;

    // seq_busy is left open, since the end-of-tile record already marks the end of every vote
    /* verilator lint_off PINCONNECTEMPTY */
    strip_engine u_strip0 (
        .clk_core     (clk_core),
        .rst_core_n   (core_rst_n),
        .strip_id     (2'd0),
        .wr_valid     (wr_valid[0]),
        .wr_addr      (wr_addr[10:0]),
        .wr_data      (wr_data[63:0]),
        .wr_first     (wr_first[5:0]),
        .wr_last      (wr_last[5:0]),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .seq_start    (seq_start),
        .seq_busy     (),
        .hit_valid    (hit_valid[0]),
        .hit_last     (hit_last[0]),
        .hit_data     (hit_data[23:0]),
        .hit_credit   (hit_credit[0]),
        .bist_enable  (bist_enable),
        .bist_addr    (bist_addr),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_fail    (engine_fail[3:0]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[15:0]),
        .scan_out     (scan_out[15:0])
    );

    strip_engine u_strip1 (
        .clk_core     (clk_core),
        .rst_core_n   (core_rst_n),
        .strip_id     (2'd1),
        .wr_valid     (wr_valid[1]),
        .wr_addr      (wr_addr[21:11]),
        .wr_data      (wr_data[127:64]),
        .wr_first     (wr_first[11:6]),
        .wr_last      (wr_last[11:6]),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .seq_start    (seq_start),
        .seq_busy     (),
        .hit_valid    (hit_valid[1]),
        .hit_last     (hit_last[1]),
        .hit_data     (hit_data[47:24]),
        .hit_credit   (hit_credit[1]),
        .bist_enable  (bist_enable),
        .bist_addr    (bist_addr),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_fail    (engine_fail[7:4]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[31:16]),
        .scan_out     (scan_out[31:16])
    );

    strip_engine u_strip2 (
        .clk_core     (clk_core),
        .rst_core_n   (core_rst_n),
        .strip_id     (2'd2),
        .wr_valid     (wr_valid[2]),
        .wr_addr      (wr_addr[32:22]),
        .wr_data      (wr_data[191:128]),
        .wr_first     (wr_first[17:12]),
        .wr_last      (wr_last[17:12]),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .seq_start    (seq_start),
        .seq_busy     (),
        .hit_valid    (hit_valid[2]),
        .hit_last     (hit_last[2]),
        .hit_data     (hit_data[71:48]),
        .hit_credit   (hit_credit[2]),
        .bist_enable  (bist_enable),
        .bist_addr    (bist_addr),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_fail    (engine_fail[11:8]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[47:32]),
        .scan_out     (scan_out[47:32])
    );

    strip_engine u_strip3 (
        .clk_core     (clk_core),
        .rst_core_n   (core_rst_n),
        .strip_id     (2'd3),
        .wr_valid     (wr_valid[3]),
        .wr_addr      (wr_addr[43:33]),
        .wr_data      (wr_data[255:192]),
        .wr_first     (wr_first[23:18]),
        .wr_last      (wr_last[23:18]),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .seq_start    (seq_start),
        .seq_busy     (),
        .hit_valid    (hit_valid[3]),
        .hit_last     (hit_last[3]),
        .hit_data     (hit_data[95:72]),
        .hit_credit   (hit_credit[3]),
        .bist_enable  (bist_enable),
        .bist_addr    (bist_addr),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_fail    (engine_fail[15:12]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[63:48]),
        .scan_out     (scan_out[63:48])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // the top's own chains are stitched at scan insertion
    assign scan_out[71:64] = 8'd0;

    // CANDIDATE MERGER

    wire        fifo_full;
    wire        fifo_write;
    wire [63:0] fifo_data;

    cand_merge u_cand_merge (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .hit_valid     (hit_valid),
        .hit_last      (hit_last),
        .hit_data      (hit_data),
        .hit_credit    (hit_credit),
        .vote_tile     (vote_tile),
        .packet_errors (packet_errors),
        .fifo_full     (fifo_full),
        .fifo_write    (fifo_write),
        .fifo_data     (fifo_data),
        .eot_written   (eot_written)
    );

    // CANDIDATE FIFO

    wire        fifo_drained;
    wire        host_alive_seen;
    wire        fifo_men;
    wire        fifo_wen;
    wire        fifo_ren;
    wire [63:0] fifo_din;
    wire [63:0] fifo_dout;
    wire        fifo_read;
    wire        fifo_release;
    wire        fifo_empty;
    wire [63:0] fifo_read_data;
    wire        core_alive_seen;
    wire        b_bist_en;
    wire        b_bist_men;
    wire [8:0]  b_bist_addr;

    cand_fifo u_cand_fifo (
        .test_mode       (test_mode),
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .write           (fifo_write),
        .write_data      (fifo_data),
        .full            (fifo_full),
        .drained         (fifo_drained),
        .host_alive_seen (host_alive_seen),
        .a_bist_en       (bist_enable),
        .a_bist_men      (fifo_men),
        .a_bist_wen      (fifo_wen),
        .a_bist_ren      (fifo_ren),
        .a_bist_addr     (bist_addr),
        .a_bist_din      (fifo_din),
        .a_dout          (fifo_dout),
        .clk_host        (clk_host),
        .host_rst_n      (host_rst_n),
        .read            (fifo_read),
        .release_record  (fifo_release),
        .empty           (fifo_empty),
        .read_data       (fifo_read_data),
        .core_alive_seen (core_alive_seen),
        .b_bist_en       (b_bist_en),
        .b_bist_men      (b_bist_men),
        .b_bist_ren      (b_bist_men),
        .b_bist_addr     (b_bist_addr)
    );

    // OUTPUT FRAMER

    out_framer u_out_framer (
        .clk             (clk_host),
        .rst_n           (host_rst_n),
        .scan_en         (scan_en),
        .core_alive_seen (core_alive_seen),
        .fifo_empty      (fifo_empty),
        .fifo_read_data  (fifo_read_data),
        .fifo_read       (fifo_read),
        .fifo_release    (fifo_release),
        .cand_data       (cand_data),
        .cand_valid      (cand_valid),
        .cand_last       (cand_last),
        .cand_ready      (cand_ready)
    );

    // MEMORY BIST

    wire [1:0] portb_request;
    wire       portb_ack_pass;
    wire       portb_ack_fail;

    mbist u_mbist (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .bist_start      (bist_start),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_hold       (bist_hold),
        .rx_idle         (rx_idle),
        .tile_busy       (tile_busy),
        .fifo_drained    (fifo_drained),
        .host_alive_seen (host_alive_seen),
        .bist_enable     (bist_enable),
        .bist_addr       (bist_addr),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_pattern    (bist_pattern),
        .bist_check      (bist_check),
        .engine_fail     (engine_fail),
        .fifo_men        (fifo_men),
        .fifo_wen        (fifo_wen),
        .fifo_ren        (fifo_ren),
        .fifo_din        (fifo_din),
        .fifo_dout       (fifo_dout),
        .portb_request   (portb_request),
        .portb_ack_pass  (portb_ack_pass),
        .portb_ack_fail  (portb_ack_fail)
    );

    mbist_portb u_mbist_portb (
        .clk            (clk_host),
        .rst_n          (host_rst_n),
        .portb_request  (portb_request),
        .portb_ack_pass (portb_ack_pass),
        .portb_ack_fail (portb_ack_fail),
        .b_bist_en      (b_bist_en),
        .b_bist_men     (b_bist_men),
        .b_bist_addr    (b_bist_addr),
        .read_data      (fifo_read_data)
    );

endmodule
