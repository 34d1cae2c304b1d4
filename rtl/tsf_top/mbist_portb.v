// Port-B read check of the FIFO macros on clk_host.
module mbist_portb (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [1:0]  portb_request,   // from clk_core, [1] selects the inverse background
    output reg         portb_ack_pass,
    output reg         portb_ack_fail,

    output reg         b_bist_en,
    output reg         b_bist_men,
    output reg  [8:0]  b_bist_addr,
    input  wire [63:0] read_data
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] ENTER  = 3'd1;
    localparam [2:0] SETTLE = 3'd2;
    localparam [2:0] READ   = 3'd3;
    localparam [2:0] DRAIN  = 3'd4;
    localparam [2:0] LEAVE  = 3'd5;
    localparam [2:0] ANSWER = 3'd6;

    reg  [2:0] state;
    reg  [1:0] wait_count;
    reg  [8:0] index;
    reg        inverse;
    reg        fail;
    wire [1:0] request_seen;

    sync_2ff #(.WIDTH(2), .STAGES(2)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (portb_request),
        .q     (request_seen)
    );

    wire requested = request_seen != 2'd0;
    wire wait_end  = wait_count == 2'd3;

    // SEQUENCE

    // A request withdrawn by a core reset ends the pass at once, with no answer,
    // so the B-side BIST pins are released before functional reads can resume.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            wait_count     <= 2'd0;
            index          <= 9'd0;
            inverse        <= 1'b0;
            b_bist_en      <= 1'b0;
            b_bist_men     <= 1'b0;
            b_bist_addr    <= 9'd0;
            portb_ack_pass <= 1'b0;
            portb_ack_fail <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (requested) begin
                        state      <= ENTER;
                        wait_count <= 2'd0;
                        inverse    <= request_seen[1];
                    end
                end
                ENTER: begin
                    wait_count <= wait_count + 2'd1;
                    if (!requested) begin
                        state <= IDLE;
                    end else if (wait_end) begin
                        state      <= SETTLE;
                        wait_count <= 2'd0;
                        b_bist_en  <= 1'b1;
                    end
                end
                SETTLE: begin
                    wait_count <= wait_count + 2'd1;
                    if (!requested || wait_end) begin
                        state      <= requested ? READ : DRAIN;
                        wait_count <= 2'd0;
                        index      <= 9'd0;
                    end
                end
                READ: begin
                    b_bist_men  <= requested;
                    b_bist_addr <= index;
                    index       <= index + 9'd1;
                    if (!requested || index == 9'd511) begin
                        state      <= DRAIN;
                        wait_count <= 2'd0;
                    end
                end
                DRAIN: begin
                    b_bist_men <= 1'b0;
                    wait_count <= wait_count + 2'd1;
                    if (wait_end) begin
                        state      <= LEAVE;
                        wait_count <= 2'd0;
                        b_bist_en  <= 1'b0;
                    end
                end
                LEAVE: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_end) begin
                        state          <= requested ? ANSWER : IDLE;
                        portb_ack_pass <= requested & ~fail;
                        portb_ack_fail <= requested & fail;
                    end
                end
                ANSWER: begin
                    if (!requested) begin
                        state          <= IDLE;
                        portb_ack_pass <= 1'b0;
                        portb_ack_fail <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // READ CHECK

    // Data out arrives late in the cycle after the read, so only a four-bit
    // reduction stands between the macro pins and the mismatch register.
    reg         check_stage;
    reg         phase_stage;
    reg  [15:0] mismatch;
    wire [63:0] expected = {32{~phase_stage, phase_stage}};
    wire [63:0] difference = read_data ^ expected;
    wire [15:0] group_error;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            assign group_error[g] = |difference[4*g+3:4*g];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_stage <= 1'b0;
            phase_stage <= 1'b0;
            mismatch    <= 16'd0;
            fail        <= 1'b0;
        end else begin
            check_stage <= b_bist_men;
            phase_stage <= b_bist_addr[0] ^ inverse;
            mismatch    <= group_error & {16{check_stage}};
            if (state == IDLE)
                fail <= 1'b0;
            else if (mismatch != 16'd0)
                fail <= 1'b1;
        end
    end

endmodule
