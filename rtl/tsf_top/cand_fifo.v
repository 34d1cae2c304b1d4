// Candidate FIFO of 512 records between clk_core and clk_host.
module cand_fifo (
    input  wire        test_mode,

    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        write,
    input  wire [63:0] write_data,
    output wire        full,
    output wire        drained,         // write pointer equals the synchronized release pointer
    output wire        host_alive_seen,

    input  wire        a_bist_en,
    input  wire        a_bist_men,
    input  wire        a_bist_wen,
    input  wire        a_bist_ren,
    input  wire [8:0]  a_bist_addr,
    input  wire [63:0] a_bist_din,
    output wire [63:0] a_dout,

    input  wire        clk_host,
    input  wire        host_rst_n,
    input  wire        read,
    input  wire        release_record,
    output wire        empty,
    output wire [63:0] read_data,
    output wire        core_alive_seen,

    input  wire        b_bist_en,
    input  wire        b_bist_men,
    input  wire        b_bist_ren,
    input  wire [8:0]  b_bist_addr
);

    // CROSSING STATE

    reg        core_alive;
    reg        host_alive;
    reg  [9:0] release_gray;

    // WRITE SIDE

    reg  [9:0] write_bin;
    reg  [9:0] write_gray;
    wire [9:0] release_gray_seen;
    wire [9:0] write_bin_next  = write_bin + 10'd1;
    wire [9:0] write_gray_next = write_bin_next ^ (write_bin_next >> 1);

    sync_2ff #(.WIDTH(1), .STAGES(2)) u_host_alive_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (host_alive),
        .q     (host_alive_seen)
    );

    sync_2ff #(.WIDTH(10), .STAGES(3)) u_release_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (release_gray),
        .q     (release_gray_seen)
    );

    // A write side that does not see the host alive clears its pointer and reports full.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_alive <= 1'b0;
            write_bin  <= 10'd0;
            write_gray <= 10'd0;
        end else begin
            core_alive <= 1'b1;
            if (!host_alive_seen) begin
                write_bin  <= 10'd0;
                write_gray <= 10'd0;
            end else if (write) begin
                write_bin  <= write_bin_next;
                write_gray <= write_gray_next;
            end
        end
    end

    // Full is reported from 511 records on, which leaves room for the write that
    // cand_merge holds in its register.
    assign full    = ~host_alive_seen
                   | (write_gray == {~release_gray_seen[9:8], release_gray_seen[7:0]})
                   | (write_gray_next == {~release_gray_seen[9:8], release_gray_seen[7:0]});
    assign drained = write_gray == release_gray_seen;

    // READ SIDE

    // The read pointer runs ahead of the release pointer by the records that the
    // framer holds, and only the release pointer is passed to the write side.
    reg  [9:0] read_bin;
    reg  [9:0] read_gray;
    reg  [9:0] release_bin;
    wire [9:0] write_gray_seen;
    wire [9:0] read_bin_next     = read_bin + 10'd1;
    wire [9:0] read_gray_next    = read_bin_next ^ (read_bin_next >> 1);
    wire [9:0] release_bin_next  = release_bin + 10'd1;
    wire [9:0] release_gray_next = release_bin_next ^ (release_bin_next >> 1);

    sync_2ff #(.WIDTH(1), .STAGES(2)) u_core_alive_sync (
        .clk   (clk_host),
        .rst_n (host_rst_n),
        .d     (core_alive),
        .q     (core_alive_seen)
    );

    sync_2ff #(.WIDTH(10), .STAGES(3)) u_write_sync (
        .clk   (clk_host),
        .rst_n (host_rst_n),
        .d     (write_gray),
        .q     (write_gray_seen)
    );

    always @(posedge clk_host or negedge host_rst_n) begin
        if (!host_rst_n) begin
            host_alive   <= 1'b0;
            read_bin     <= 10'd0;
            read_gray    <= 10'd0;
            release_bin  <= 10'd0;
            release_gray <= 10'd0;
        end else begin
            host_alive <= 1'b1;
            if (!core_alive_seen) begin
                read_bin     <= 10'd0;
                read_gray    <= 10'd0;
                release_bin  <= 10'd0;
                release_gray <= 10'd0;
            end else begin
                if (read) begin
                    read_bin  <= read_bin_next;
                    read_gray <= read_gray_next;
                end
                if (release_record) begin
                    release_bin  <= release_bin_next;
                    release_gray <= release_gray_next;
                end
            end
        end
    end

    assign empty = ~core_alive_seen | (read_gray == write_gray_seen);

    // MEMORIES

    wire [31:0] ones = 32'hffffffff;

    sram_tp_512x32 u_fifo_mem_lo (
        .test_mode   (test_mode),
        .a_clk       (clk_core),
        .a_men       (write),
        .a_wen       (write),
        .a_ren       (1'b0),
        .a_addr      (write_bin[8:0]),
        .a_din       (write_data[31:0]),
        .a_bm        (ones),
        .a_dout      (a_dout[31:0]),
        .a_bist_en   (a_bist_en),
        .a_bist_men  (a_bist_men),
        .a_bist_wen  (a_bist_wen),
        .a_bist_ren  (a_bist_ren),
        .a_bist_addr (a_bist_addr),
        .a_bist_din  (a_bist_din[31:0]),
        .a_bist_bm   (ones),
        .b_clk       (clk_host),
        .b_men       (read),
        .b_ren       (read),
        .b_addr      (read_bin[8:0]),
        .b_dout      (read_data[31:0]),
        .b_bist_en   (b_bist_en),
        .b_bist_men  (b_bist_men),
        .b_bist_ren  (b_bist_ren),
        .b_bist_addr (b_bist_addr)
    );

    sram_tp_512x32 u_fifo_mem_hi (
        .test_mode   (test_mode),
        .a_clk       (clk_core),
        .a_men       (write),
        .a_wen       (write),
        .a_ren       (1'b0),
        .a_addr      (write_bin[8:0]),
        .a_din       (write_data[63:32]),
        .a_bm        (ones),
        .a_dout      (a_dout[63:32]),
        .a_bist_en   (a_bist_en),
        .a_bist_men  (a_bist_men),
        .a_bist_wen  (a_bist_wen),
        .a_bist_ren  (a_bist_ren),
        .a_bist_addr (a_bist_addr),
        .a_bist_din  (a_bist_din[63:32]),
        .a_bist_bm   (ones),
        .b_clk       (clk_host),
        .b_men       (read),
        .b_ren       (read),
        .b_addr      (read_bin[8:0]),
        .b_dout      (read_data[63:32]),
        .b_bist_en   (b_bist_en),
        .b_bist_men  (b_bist_men),
        .b_bist_ren  (b_bist_ren),
        .b_bist_addr (b_bist_addr)
    );

endmodule
