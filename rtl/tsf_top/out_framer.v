// Candidate link driver on clk_host.
module out_framer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        core_alive_seen,
    input  wire        fifo_empty,
    input  wire [63:0] fifo_read_data,
    output wire        fifo_read,
    output wire        fifo_release,

    output wire [63:0] cand_data,
    output wire        cand_valid,
    output wire        cand_last,
    input  wire        cand_ready
);

    // RECORD STORAGE

    // A read reaches the read register two cycles after it is issued. The read, skid
    // and output registers hold the two reads in flight when the host stops, and the
    // link still runs one record a cycle.
    reg        read_pending;
    reg        read_valid;
    reg [63:0] read_word;
    reg        skid_valid;
    reg [63:0] skid_data;
    reg        out_valid;
    reg        out_last;
    reg [62:0] out_data;

    wire       take     = out_valid & cand_ready;
    wire       out_free = ~out_valid | take;
    wire [2:0] held     = {2'd0, read_pending} + {2'd0, read_valid} + {2'd0, skid_valid} + {2'd0, out_valid};
    wire       room     = (held < 3'd3) | take;

    assign fifo_read    = ~fifo_empty & room;
    assign fifo_release = take;

    // CONTROL

    // The read word moves to the output register when that is free and the skid
    // register is empty, else to the skid register when that is free or moving.
    wire read_to_skid = read_valid & (skid_valid == out_free);
    wire read_moves   = read_valid & (out_free | ~skid_valid);

    // A core side seen down withdraws the held records together with the pointers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_valid   <= 1'b0;
            skid_valid   <= 1'b0;
            out_valid    <= 1'b0;
        end else if (!core_alive_seen) begin
            read_pending <= 1'b0;
            read_valid   <= 1'b0;
            skid_valid   <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            read_pending <= fifo_read;
            read_valid   <= read_pending | (read_valid & ~read_moves);
            if (out_free) begin
                out_valid  <= skid_valid | read_valid;
                skid_valid <= skid_valid & read_valid;
            end else begin
                skid_valid <= skid_valid | read_valid;
            end
        end
    end

    // DATA

    // The read register takes B_DOUT with nothing in front of it and belongs at the
    // macro pins.
    wire        out_load = out_free & (skid_valid | read_valid);
    wire [63:0] next_out = skid_valid ? skid_data : read_word;
    wire        read_clk;
    wire        skid_clk;
    wire        out_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (read_to_skid),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge read_clk)
        read_word <= fifo_read_data;

    always @(posedge skid_clk)
        skid_data <= read_word;

    always @(posedge out_clk)
        out_data <= next_out[62:0];

    // Bit 63 is the upper kind bit, 1 only in an end-of-tile record. It stays on the
    // ungated clock so that its reset acts even while the gate is closed.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_last <= 1'b0;
        else if (out_load)
            out_last <= next_out[63];
    end

    assign cand_valid = out_valid;
    assign cand_last  = out_last;
    assign cand_data  = {out_last, out_data};

endmodule
