// Memory BIST controller for the engine and FIFO macros.
module mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        bist_start,
    output reg         bist_done,
    output reg         bist_fail,
    output reg         bist_hold,

    input  wire        rx_idle,
    input  wire        tile_busy,
    input  wire        fifo_drained,
    input  wire        host_alive_seen,

    output reg         bist_enable,
    output reg  [8:0]  bist_addr,
    output reg         bist_write,
    output reg         bist_read,
    output wire [1:0]  bist_pattern,
    output wire        bist_check,
    input  wire [15:0] engine_fail,

    output reg         fifo_men,
    output reg         fifo_wen,
    output wire        fifo_ren,
    output wire [63:0] fifo_din,
    input  wire [63:0] fifo_dout,

    output reg  [1:0]  portb_request,   // [0] checkerboard pass, [1] inverse pass
    input  wire        portb_ack_pass,
    input  wire        portb_ack_fail
);

    localparam [3:0] IDLE         = 4'd0;
    localparam [3:0] ENTER        = 4'd1;
    localparam [3:0] SETTLE       = 4'd2;
    localparam [3:0] MARCH        = 4'd3;
    localparam [3:0] FILL         = 4'd4;
    localparam [3:0] REQUEST      = 4'd5;
    localparam [3:0] WAIT_ACK     = 4'd6;
    localparam [3:0] WAIT_RELEASE = 4'd7;
    localparam [3:0] EXIT         = 4'd8;
    localparam [3:0] LEAVE        = 4'd9;

    reg  [3:0] state;
    reg        pending;
    reg  [1:0] wait_count;
    reg  [2:0] element;
    reg  [8:0] index;
    reg        phase;
    reg        pass;
    reg        fail_flag;
    reg        din_even;
    reg        din_odd;
    reg        data_ones;
    wire [1:0] ack_seen;
    wire       mismatch;

    // REQUEST

    wire idle  = state == IDLE;
    wire start = pending & idle & rx_idle & ~tile_busy & fifo_drained;

    sync_2ff #(.WIDTH(2), .STAGES(2)) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({portb_ack_fail, portb_ack_pass}),
        .q     (ack_seen)
    );

    // MARCH C- ELEMENTS

    // up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)
    wire       two_ops     = (element != 3'd0) && (element != 3'd5);
    wire       op_write    = (element == 3'd0) || phase;
    wire       write_one   = (element == 3'd1) || (element == 3'd3);
    wire       read_one    = (element == 3'd2) || (element == 3'd4);
    wire       op_value    = op_write ? write_one : read_one;
    wire       descending  = (element == 3'd3) || (element == 3'd4);
    wire [8:0] march_addr  = descending ? ~index : index;
    wire       address_end = index == 9'd511;
    wire       wait_end    = wait_count == 2'd2;
    wire       leave_end   = (state == LEAVE) && wait_end;

    // SEQUENCE

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            pending       <= 1'b0;
            wait_count    <= 2'd0;
            element       <= 3'd0;
            index         <= 9'd0;
            phase         <= 1'b0;
            pass          <= 1'b0;
            fail_flag     <= 1'b0;
            bist_done     <= 1'b0;
            bist_fail     <= 1'b0;
            bist_enable   <= 1'b0;
            portb_request <= 2'd0;
            bist_hold     <= 1'b0;
        end else begin
            pending <= ~start & (pending | (bist_start & idle));
            // The hold is loaded with the next cycle's pending | ~idle. The receiver
            // sees it in the same cycles as the former decode, which keeps the
            // packet-boundary rule.
            bist_hold <= pending | (idle ? bist_start : ~leave_end);
            if (mismatch)
                fail_flag <= 1'b1;
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= ENTER;
                        wait_count <= 2'd0;
                        element    <= 3'd0;
                        index      <= 9'd0;
                        phase      <= 1'b0;
                        pass       <= 1'b0;
                        fail_flag  <= 1'b0;
                        bist_done  <= 1'b0;
                        bist_fail  <= 1'b0;
                    end
                end
                ENTER: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_end) begin
                        state       <= SETTLE;
                        wait_count  <= 2'd0;
                        bist_enable <= 1'b1;
                    end
                end
                SETTLE: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_end) begin
                        state      <= MARCH;
                        wait_count <= 2'd0;
                    end
                end
                MARCH: begin
                    if (two_ops && !phase) begin
                        phase <= 1'b1;
                    end else begin
                        phase <= 1'b0;
                        index <= index + 9'd1;
                        if (address_end) begin
                            element <= element + 3'd1;
                            if (element == 3'd5)
                                state <= FILL;
                        end
                    end
                end
                FILL: begin
                    index <= index + 9'd1;
                    if (address_end)
                        state <= REQUEST;
                end
                REQUEST: begin
                    if (!host_alive_seen) begin
                        fail_flag <= 1'b1;
                        state     <= EXIT;
                    end else begin
                        portb_request[pass] <= 1'b1;
                        state               <= WAIT_ACK;
                    end
                end
                WAIT_ACK: begin
                    if (!host_alive_seen) begin
                        fail_flag     <= 1'b1;
                        portb_request <= 2'd0;
                        state         <= EXIT;
                    end else if (ack_seen != 2'd0) begin
                        if (ack_seen[1])
                            fail_flag <= 1'b1;
                        portb_request <= 2'd0;
                        state         <= WAIT_RELEASE;
                    end
                end
                WAIT_RELEASE: begin
                    if (ack_seen == 2'd0) begin
                        if (pass) begin
                            state <= EXIT;
                        end else begin
                            pass  <= 1'b1;
                            state <= FILL;
                        end
                    end
                end
                EXIT: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_end) begin
                        state       <= LEAVE;
                        wait_count  <= 2'd0;
                        bist_enable <= 1'b0;
                    end
                end
                LEAVE: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_end) begin
                        state     <= IDLE;
                        bist_done <= 1'b1;
                        bist_fail <= fail_flag | (|engine_fail);
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // MACRO OPERATIONS

    wire march = state == MARCH;
    wire fill  = state == FILL;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_addr  <= 9'd0;
            bist_write <= 1'b0;
            bist_read  <= 1'b0;
            data_ones  <= 1'b0;
            fifo_men   <= 1'b0;
            fifo_wen   <= 1'b0;
            din_even   <= 1'b0;
            din_odd    <= 1'b0;
        end else begin
            bist_addr  <= fill ? index : march_addr;
            bist_write <= march & op_write;
            bist_read  <= march & ~op_write;
            data_ones  <= op_value;
            fifo_men   <= march | fill;
            fifo_wen   <= (march & op_write) | fill;
            // checkerboard bit i of word a is (i + a) mod 2, inverted on the second pass
            din_even   <= fill ? (index[0] ^ pass) : op_value;
            din_odd    <= fill ? (~index[0] ^ pass) : op_value;
        end
    end

    // Every march read is checked, on the engines and on the FIFO macros alike.
    assign bist_check   = bist_read;
    assign bist_pattern = {1'b0, data_ones};
    assign fifo_ren     = bist_read;
    assign fifo_din     = {32{din_odd, din_even}};

    // FIFO READ CHECK

    // Data out comes late in the cycle after the read, so it is captured before the compare.
    reg        read_stage;
    reg        compare_valid;
    reg        expect_stage;
    reg        expect_value;
    reg [63:0] capture;
    wire       capture_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage    <= 1'b0;
            compare_valid <= 1'b0;
            expect_stage  <= 1'b0;
            expect_value  <= 1'b0;
        end else begin
            read_stage    <= fifo_ren;
            compare_valid <= read_stage;
            expect_stage  <= din_even;
            expect_value  <= expect_stage;
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_stage),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk)
        capture <= fifo_dout;

    assign mismatch = compare_valid & (capture != {64{expect_value}});

endmodule
