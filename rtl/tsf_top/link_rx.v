// Image link receiver: pin registers, packet parsing and link error count.
module link_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [63:0] img_data,
    input  wire        img_valid,
    output reg         img_ready,

    input  wire        tile_busy,
    input  wire        bist_hold,
    output wire        rx_idle,

    input  wire [12:0] tile_words,      // 96 * rows from the GEOMETRY register
    input  wire [8:0]  columns_active,
    input  wire [6:0]  rows_active,

    output wire        reg_write,
    output wire [7:0]  reg_address,
    output wire [39:0] reg_value,
    input  wire        reg_error,
    output wire        tile_accept,

    output reg         e1_valid,
    output reg         e1_last,
    output reg  [5:0]  e1_word,         // one-hot word within the row
    output reg  [3:0]  e1_layer,
    output reg  [5:0]  e1_row,
    output reg  [63:0] e1_data,
    output reg         tile_start,

    output reg  [15:0] packet_tile,
    output reg  [7:0]  packet_errors
);

    // PIN REGISTERS

    reg        ready_copy;
    reg        ready_seen;
    reg        in_valid;
    reg [63:0] in_data;
    wire       ready_next;
    wire       in_clk;

    clock_gate u_in_gate (
        .clk         (clk),
        .enable      (ready_copy),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always @(posedge in_clk)
        in_data <= img_data;

    // img_ready and its copy share one D. Both flops carry keep, because synthesis
    // would otherwise merge them and the pin flop must drive only the pin.
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            img_ready  <= 1'b0;
            ready_copy <= 1'b0;
        end else begin
            img_ready  <= ready_next;
            ready_copy <= ready_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
            in_valid   <= 1'b0;
        end else begin
            ready_seen <= ready_copy;
            in_valid   <= img_valid;
        end
    end

    // WORD SELECTION

    // A word accepted in the cycle after the receiver closes stays in the input
    // register, which a closed receiver does not load, so that register is also
    // the skid register and skid_full marks its word as not yet parsed. While
    // ready_copy is 1 the input register loads at the next edge, so a word in it
    // is parsed then even under a hold that has just risen.
    reg         expect_header;
    reg         skid_full;
    reg         kind_tile;
    reg         kind_config;
    reg  [15:0] remaining;

    wire in_word      = in_valid & ready_seen;
    wire word_present = in_word | skid_full;
    wire hold         = tile_busy | bist_hold;
    wire consume      = word_present & (ready_copy | ~(expect_header & hold));

    // HEADER DECODE

    wire        marker_ok   = in_data[63:56] == 8'hA5;
    wire        type_tile   = in_data[55:52] == 4'h1;
    wire        type_config = in_data[55:52] == 4'h2;
    wire [15:0] length      = in_data[15:0];
    wire        length_zero = length == 16'd0;
    wire        length_ok   = length == {3'd0, tile_words};

    wire header       = consume & expect_header;
    wire config_start = header & marker_ok & type_config & ~length_zero;
    wire drop_start   = header & marker_ok & type_tile & ~length_ok & ~length_zero;
    wire header_error = header & ~(marker_ok & ((type_tile & length_ok) | type_config));
    wire packet_begin = tile_accept | config_start | drop_start;

    assign tile_accept = header & marker_ok & type_tile & length_ok;

    // PAYLOAD

    wire payload    = consume & ~expect_header;
    wire packet_end = remaining == 16'd1;
    wire pixel      = payload & kind_tile;

    assign reg_write   = payload & kind_config;
    assign reg_address = in_data[63:56];
    assign reg_value   = in_data[39:0];

    // PACKET STATE

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_header <= 1'b1;
            skid_full     <= 1'b0;
            kind_tile     <= 1'b0;
            kind_config   <= 1'b0;
            remaining     <= 16'd0;
        end else begin
            skid_full <= word_present & ~consume;
            if (packet_begin) begin
                expect_header <= 1'b0;
                kind_tile     <= tile_accept;
                kind_config   <= config_start;
                remaining     <= length;
            end else if (payload) begin
                expect_header <= packet_end;
                remaining     <= remaining - 16'd1;
            end
        end
    end

    // The receiver closes whenever the next word would open a packet that must wait.
    wire expect_next = expect_header ? ~packet_begin : (payload & packet_end);

    assign ready_next = ~(expect_next & hold);
    assign rx_idle    = expect_header & ~ready_copy & ~ready_seen;

    // PIXEL POSITION

    reg  [2:0] word;
    reg  [5:0] row;
    reg  [3:0] layer;
    wire [6:0] row_next = {1'b0, row} + 7'd1;
    wire       row_end  = word == 3'd5;
    wire       row_wrap = row_next == rows_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word  <= 3'd0;
            row   <= 6'd0;
            layer <= 4'd0;
        end else if (tile_accept) begin
            word  <= 3'd0;
            row   <= 6'd0;
            layer <= 4'd0;
        end else if (pixel) begin
            if (!row_end) begin
                word <= word + 3'd1;
            end else begin
                word <= 3'd0;
                if (row_wrap) begin
                    row   <= 6'd0;
                    layer <= layer + 4'd1;
                end else begin
                    row <= row_next[5:0];
                end
            end
        end
    end

    // COLUMN MASK

    // Bit i of the word is tile column 64*word+i, kept only below the width in force.
    wire [9:0] column_limit = {1'b0, columns_active} - {1'b0, word, 6'd0};
    wire       limit_low    = column_limit[9];
    wire       limit_high   = ~column_limit[9] & (column_limit[8:6] != 3'd0);
    wire [63:0] column_mask;
    wire [5:0]  word_onehot;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : g_mask
            assign column_mask[i] = limit_high | (~limit_low & (column_limit[5:0] > i));
        end
        for (i = 0; i < 6; i = i + 1) begin : g_onehot
            assign word_onehot[i] = word == i;
        end
    endgenerate

    // E1 PARSE REGISTER

    wire e1_clk;

    clock_gate u_e1_gate (
        .clk         (clk),
        .enable      (pixel),
        .test_enable (scan_en),
        .gated_clk   (e1_clk)
    );

    always @(posedge e1_clk) begin
        e1_data  <= in_data & column_mask;
        e1_word  <= word_onehot;
        e1_layer <= layer;
        e1_row   <= row;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e1_valid   <= 1'b0;
            e1_last    <= 1'b0;
            tile_start <= 1'b0;
        end else begin
            e1_valid   <= pixel;
            e1_last    <= pixel & packet_end;
            tile_start <= tile_accept;
        end
    end

    // LINK ERRORS

    reg  [7:0] errors;
    wire       link_error = header_error | (reg_write & reg_error);
    wire       tile_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            errors <= 8'd0;
        else if (tile_accept)
            errors <= 8'd0;
        else if (link_error && errors != 8'd255)
            errors <= errors + 8'd1;
    end

    clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (tile_accept),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    always @(posedge tile_clk) begin
        packet_tile   <= in_data[47:32];
        packet_errors <= errors;
    end

endmodule
