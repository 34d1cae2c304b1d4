// Tile sequencing from the header to the end-of-tile record.
module tile_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        tile_start,
    input  wire        e1_last,
    input  wire [15:0] packet_tile,
    input  wire        eot_written,

    output reg         tile_busy,
    output reg         seq_start,
    output reg  [15:0] vote_tile
);

    // LOAD TO VOTE DELAY

    // Four stages take e1_last from E1 to E5, so seq_start leaves its register at E6.
    reg  [3:0] last_stage;
    wire       vote_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_stage <= 4'd0;
            seq_start  <= 1'b0;
        end else begin
            last_stage <= {last_stage[2:0], e1_last};
            seq_start  <= last_stage[3];
        end
    end

    // TILE NUMBER

    clock_gate u_vote_gate (
        .clk         (clk),
        .enable      (last_stage[3]),
        .test_enable (scan_en),
        .gated_clk   (vote_clk)
    );

    always @(posedge vote_clk)
        vote_tile <= packet_tile;

    // BUSY FROM HEADER TO END RECORD

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tile_busy <= 1'b0;
        else if (tile_start)
            tile_busy <= 1'b1;
        else if (eot_written)
            tile_busy <= 1'b0;
    end

endmodule
