// Candidate merger: engine buffers, round robin and record build.
module cand_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [3:0]  hit_valid,
    input  wire [3:0]  hit_last,
    input  wire [95:0] hit_data,        // engine s on [24*s+23:24*s]
    output reg  [3:0]  hit_credit,

    input  wire [15:0] vote_tile,
    input  wire [7:0]  packet_errors,

    input  wire        fifo_full,
    output reg         fifo_write,
    output reg  [63:0] fifo_data,
    output reg         eot_written
);

    // ENGINE BUFFERS

    wire [3:0]  head_valid;
    wire [3:0]  head_last;
    wire [23:0] head_data [0:3];
    wire [8:0]  head_column [0:3];
    wire [3:0]  take;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_buffer
            hit_buffer u_buffer (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (hit_valid[s]),
                .push_last  (hit_last[s]),
                .push_data  (hit_data[24*s+23:24*s]),
                .pop        (take[s]),
                .head_valid (head_valid[s]),
                .head_last  (head_last[s]),
                .head_data  (head_data[s])
            );

            localparam [8:0] BASE = 96 * s;

            // tile column, added ahead of the selection
            assign head_column[s] = {2'd0, head_data[s][17:11]} + BASE;
        end
    endgenerate

    // ROUND ROBIN

    // The choice ignores fifo_full, which only gates the take, to keep it off the record path.
    reg [1:0] last_pick;
    reg [1:0] pick;
    reg [1:0] index;
    reg       pick_valid;
    integer   step;

    always @(*) begin
        pick       = last_pick;
        pick_valid = 1'b0;
        for (step = 1; step <= 4; step = step + 1) begin
            index = last_pick + step[1:0];
            if (!pick_valid && head_valid[index]) begin
                pick       = index;
                pick_valid = 1'b1;
            end
        end
    end

    wire pick_marker = head_last[pick];
    wire pick_take   = pick_valid & (pick_marker | ~fifo_full);
    wire cand_write  = pick_take & ~pick_marker;

    assign take = {4{pick_take}} & (4'b0001 << pick);

    // END OF TILE

    reg  [3:0]  marker_seen;
    reg  [13:0] count;
    wire        markers_done = &marker_seen;
    wire        eot_write    = markers_done & ~fifo_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_pick   <= 2'd0;
            marker_seen <= 4'd0;
            count       <= 14'd0;
            hit_credit  <= 4'd0;
        end else begin
            hit_credit  <= take;
            if (pick_take)
                last_pick <= pick;
            if (eot_write)
                marker_seen <= 4'd0;
            else if (pick_take && pick_marker)
                marker_seen <= marker_seen | take;
            if (eot_write)
                count <= 14'd0;
            else if (cand_write)
                count <= count + 14'd1;
        end
    end

    // RECORDS

    // Every candidate of the tile leaves its buffer before its engine's marker,
    // so the end record never meets a candidate write.
    wire [5:0]  pick_row    = head_data[pick][23:18];
    wire [10:0] pick_track  = head_data[pick][10:0];     // ix, iy and height
    wire [63:0] cand_record = {2'b01, vote_tile, pick_row, head_column[pick], pick_track, pick, 18'd0};
    wire [63:0] tile_end    = {2'b10, vote_tile, count, packet_errors, 24'd0};

    wire record_write = cand_write | eot_write;

    // FIFO WRITE REGISTER

    // The write reaches the macros one cycle after the take, and cand_fifo reports
    // full one record early to cover it. eot_written follows the macro write of the
    // end record.
    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (record_write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk)
        fifo_data <= markers_done ? tile_end : cand_record;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write  <= 1'b0;
            eot_written <= 1'b0;
        end else begin
            fifo_write  <= record_write;
            eot_written <= fifo_write & fifo_data[63];      // kind 2'b10
        end
    end

endmodule
