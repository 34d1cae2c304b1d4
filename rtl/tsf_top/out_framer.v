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

    // The output register and one skid register cover the read issued in the
    // cycle in which the host stops, so the link runs one record a cycle.
    reg        out_valid;
    reg        out_last;
    reg [62:0] out_data;
    reg        skid_valid;
    reg [63:0] skid_data;
    reg        read_pending;

    wire take     = out_valid & cand_ready;
    wire out_free = ~out_valid | take;
    wire room     = ~(out_valid & (skid_valid | read_pending)) | take;

    assign fifo_read    = ~fifo_empty & room;
    assign fifo_release = take;

    // CONTROL

    // A core side seen down withdraws the held records together with the pointers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            skid_valid   <= 1'b0;
            read_pending <= 1'b0;
        end else if (!core_alive_seen) begin
            out_valid    <= 1'b0;
            skid_valid   <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            read_pending <= fifo_read;
            if (out_free) begin
                out_valid  <= skid_valid | read_pending;
                skid_valid <= skid_valid & read_pending;
            end else begin
                skid_valid <= skid_valid | read_pending;
            end
        end
    end

    // DATA

    wire        out_load  = out_free & (skid_valid | read_pending);
    wire        skid_load = read_pending & (skid_valid | ~out_free);
    wire [63:0] next_out  = skid_valid ? skid_data : fifo_read_data;
    wire        out_clk;
    wire        skid_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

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

    always @(posedge skid_clk)
        skid_data <= fifo_read_data;

    assign cand_valid = out_valid;
    assign cand_last  = out_last;
    assign cand_data  = {out_last, out_data};

endmodule
