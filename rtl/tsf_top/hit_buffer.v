// Four-entry buffer for the hit transfers of one engine.
module hit_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        push,
    input  wire        push_last,
    input  wire [23:0] push_data,

    input  wire        pop,
    output wire        head_valid,
    output wire        head_last,
    output wire [23:0] head_data
);

    // POINTERS

    reg [2:0] write_ptr;
    reg [2:0] read_ptr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 3'd1;
            if (pop)
                read_ptr <= read_ptr + 3'd1;
        end
    end

    assign head_valid = write_ptr != read_ptr;

    // ENTRIES

    wire [24:0] entry [0:3];

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            reg  [24:0] value;
            wire        entry_clk;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (push && write_ptr[1:0] == i),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                value <= {push_last, push_data};

            assign entry[i] = value;
        end
    endgenerate

    assign head_last = entry[read_ptr[1:0]][24];
    assign head_data = entry[read_ptr[1:0]][23:0];

endmodule
