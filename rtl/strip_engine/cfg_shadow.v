// Configuration shadow registers of one strip engine.
module cfg_shadow (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_valid,
    input  wire [2:0]  cfg_addr,
    input  wire [39:0] cfg_data,
    output reg  [4:0]  threshold,
    output reg  [3:0]  nx,
    output reg  [3:0]  ny,
    output reg  [39:0] slope_x,
    output reg  [39:0] slope_y,
    output reg  [8:0]  columns,
    output reg  [6:0]  rows
);

    // reset slopes -7, -5, -3, -1, 1, 3, 5, 7
    localparam [39:0] SLOPE_RESET = 40'h39461ff779;

    // PIN REGISTERS
    reg        valid_q;
    reg [2:0]  addr_q;
    reg [39:0] data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= cfg_valid;
        end
    end

    wire gclk_pin;

    clock_gate u_cg_pin (
        .clk         (clk),
        .enable      (cfg_valid),
        .test_enable (scan_en),
        .gated_clk   (gclk_pin)
    );

    always @(posedge gclk_pin) begin
        addr_q <= cfg_addr;
        data_q <= cfg_data;
    end

    // WRITE ENABLES
    // Addresses 0 to 4 match the top's registers 8'h00 to 8'h04. The top has
    // already checked the field ranges, so the data is taken as written.
    wire [4:0] we;
    wire [4:0] gclk_reg;

    genvar a;
    generate
        for (a = 0; a < 5; a = a + 1) begin : g_we
            localparam [2:0] AA = a;

            // one gated bank per address
            assign we[a] = valid_q & (addr_q == AA);
            clock_gate u_cg (
                .clk         (clk),
                .enable      (we[a]),
                .test_enable (scan_en),
                .gated_clk   (gclk_reg[a])
            );
        end
    endgenerate

    // THRESHOLD
    always @(posedge gclk_reg[0] or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 5'd10;
        end else begin
            threshold <= data_q[4:0];
        end
    end

    // GRID
    always @(posedge gclk_reg[1] or negedge rst_n) begin
        if (!rst_n) begin
            nx <= 4'd8;
            ny <= 4'd8;
        end else begin
            nx <= data_q[3:0];
            ny <= data_q[11:8];
        end
    end

    // SLOPE_X
    always @(posedge gclk_reg[2] or negedge rst_n) begin
        if (!rst_n) begin
            slope_x <= SLOPE_RESET;
        end else begin
            slope_x <= data_q;
        end
    end

    // SLOPE_Y
    always @(posedge gclk_reg[3] or negedge rst_n) begin
        if (!rst_n) begin
            slope_y <= SLOPE_RESET;
        end else begin
            slope_y <= data_q;
        end
    end

    // GEOMETRY
    always @(posedge gclk_reg[4] or negedge rst_n) begin
        if (!rst_n) begin
            columns <= 9'd384;
            rows    <= 7'd64;
        end else begin
            columns <= data_q[8:0];
            rows    <= data_q[22:16];
        end
    end

endmodule
