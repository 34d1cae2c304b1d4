// Configuration registers, their range checks and the copy to the engines.
module cfg_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [39:0] reg_value,
    output wire        reg_error,
    input  wire        tile_accept,

    output wire [12:0] tile_words,
    output reg  [8:0]  columns_active,
    output reg  [6:0]  rows_active,

    output reg         cfg_valid,
    output reg  [2:0]  cfg_addr,
    output reg  [39:0] cfg_data
);

    localparam [39:0] SLOPE_RESET = 40'h39461ff779;   // -7, -5, -3, -1, 1, 3, 5, 7

    // RANGE CHECKS

    wire [4:0] threshold_value = reg_value[4:0];
    wire [3:0] nx_value        = reg_value[3:0];
    wire [3:0] ny_value        = reg_value[11:8];
    wire [8:0] columns_value   = reg_value[8:0];
    wire [6:0] rows_value      = reg_value[22:16];

    wire threshold_ok = (threshold_value != 5'd0) & (threshold_value <= 5'd16);
    wire grid_ok      = (nx_value != 4'd0) & (nx_value <= 4'd8) & (ny_value != 4'd0) & (ny_value <= 4'd8);
    wire geometry_ok  = (columns_value != 9'd0) & (columns_value <= 9'd384) & (rows_value != 7'd0) & (rows_value <= 7'd64);
    wire [7:0] slope_field_ok;

    // A 5-bit field lies in -8 to +8 when bit 3 follows the sign, or it is exactly +8.
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_slope
            wire [4:0] field = reg_value[5*i+4:5*i];
            assign slope_field_ok[i] = field[4] ? field[3] : (~field[3] | (field[2:0] == 3'd0));
        end
    endgenerate

    wire slope_ok = &slope_field_ok;

    wire write_threshold = reg_write & (reg_address == 8'h00) & threshold_ok;
    wire write_grid      = reg_write & (reg_address == 8'h01) & grid_ok;
    wire write_slope_x   = reg_write & (reg_address == 8'h02) & slope_ok;
    wire write_slope_y   = reg_write & (reg_address == 8'h03) & slope_ok;
    wire write_geometry  = reg_write & (reg_address == 8'h04) & geometry_ok;

    assign reg_error = ~(write_threshold | write_grid | write_slope_x | write_slope_y | write_geometry);

    // REGISTERS

    // These banks keep their reset values through enables rather than clock gates,
    // because a gated clock does not run during a reset held from time zero and
    // a simulator then never loads the value.
    reg  [4:0]  threshold;
    reg  [3:0]  nx;
    reg  [3:0]  ny;
    reg  [39:0] slope_x;
    reg  [39:0] slope_y;
    reg  [8:0]  columns;
    reg  [6:0]  rows;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 5'd10;
            nx        <= 4'd8;
            ny        <= 4'd8;
            slope_x   <= SLOPE_RESET;
            slope_y   <= SLOPE_RESET;
            columns   <= 9'd384;
            rows      <= 7'd64;
        end else begin
            if (write_threshold)
                threshold <= threshold_value;
            if (write_grid) begin
                nx <= nx_value;
                ny <= ny_value;
            end
            if (write_slope_x)
                slope_x <= reg_value;
            if (write_slope_y)
                slope_y <= reg_value;
            if (write_geometry) begin
                columns <= columns_value;
                rows    <= rows_value;
            end
        end
    end

    assign tile_words = {rows, 6'd0} + {1'b0, rows, 5'd0};

    // GEOMETRY IN FORCE

    wire active_clk;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (tile_accept),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk) begin
        columns_active <= columns;
        rows_active    <= rows;
    end

    // SHADOW COPY

    reg  [2:0]  copy_index;
    reg         copy_active;
    reg  [39:0] copy_value;
    wire        copy_clk;

    always @(*) begin
        case (copy_index)
            3'd0:    copy_value = {35'd0, threshold};
            3'd1:    copy_value = {28'd0, ny, 4'd0, nx};
            3'd2:    copy_value = slope_x;
            3'd3:    copy_value = slope_y;
            default: copy_value = {17'd0, rows, 7'd0, columns};
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_active <= 1'b0;
            copy_index  <= 3'd0;
            cfg_valid   <= 1'b0;
        end else begin
            cfg_valid <= copy_active;
            if (tile_accept) begin
                copy_active <= 1'b1;
                copy_index  <= 3'd0;
            end else if (copy_active) begin
                copy_active <= copy_index != 3'd4;
                copy_index  <= copy_index + 3'd1;
            end
        end
    end

    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_active),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        cfg_addr <= copy_index;
        cfg_data <= copy_value;
    end

endmodule
