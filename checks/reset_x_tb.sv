`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_PERIOD = 8.68;
    localparam real HOST_PERIOD = 10.0;
    localparam int  RESET_NS    = 200;      // twice the minimum reset length
    localparam int  ACTED_NS    = 100;      // the minimum reset length
    localparam int  CYCLES      = 400;      // clk_core cycles after release

    // PORTS
    logic        clk_core = 1'b0;
    logic        clk_host = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_host_n = 1'b0;
    logic [63:0] img_data = '0;
    logic        img_valid = 1'b0;
    logic        cand_ready = 1'b1;
    logic        bist_start = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [71:0] scan_in = '0;
    wire         img_ready;
    wire  [63:0] cand_data;
    wire         cand_valid;
    wire         cand_last;
    wire         bist_done;
    wire         bist_fail;
    wire  [71:0] scan_out;

    tsf_top dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .img_data   (img_data),
        .img_valid  (img_valid),
        .img_ready  (img_ready),
        .clk_host   (clk_host),
        .rst_host_n (rst_host_n),
        .cand_data  (cand_data),
        .cand_valid (cand_valid),
        .cand_last  (cand_last),
        .cand_ready (cand_ready),
        .bist_start (bist_start),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // CLOCKS
    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(HOST_PERIOD / 2) clk_host = ~clk_host;

    // CONTROL OUTPUTS
    wire [4:0] controls = {img_ready, cand_valid, cand_last, bist_done, bist_fail};
    bit checking = 1'b0;
    int samples = 0;
    int unknown = 0;

    task automatic look(input string when);
        if (checking) begin
            samples++;
            if ((^controls) === 1'bx) begin
                unknown++;
                if (unknown <= 10)
                    $display("X at %0.2f ns (%s): img_ready=%b cand_valid=%b cand_last=%b bist_done=%b bist_fail=%b",
                             $realtime, when, img_ready, cand_valid, cand_last, bist_done, bist_fail);
            end
        end
    endtask

    always @(controls) look("change");
    always @(negedge clk_core) look("clk_core");
    always @(negedge clk_host) look("clk_host");

    // SEQUENCE
    // Both resets are asserted from the start with both clocks running. The outputs are
    // judged once the reset has lasted its minimum length, and through the idle cycles, a
    // BIST request and a host that drops cand_ready at times after the release.
    initial begin
        #(ACTED_NS);
        checking = 1'b1;
        #(RESET_NS - ACTED_NS);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        @(negedge clk_host);
        rst_host_n = 1'b1;

        repeat (50) @(negedge clk_core);
        bist_start = 1'b1;
        @(negedge clk_core);
        bist_start = 1'b0;

        fork
            repeat (CYCLES - 51) @(negedge clk_core);
            repeat ((CYCLES - 51) * 868 / 1000) begin
                @(negedge clk_host);
                cand_ready = $urandom_range(3) != 0;
            end
        join

        $display("FIGURE x_samples %0d", samples);
        $display("FIGURE x_unknown %0d", unknown);
        if (unknown)
            $display("XCHECK FAIL %0d of %0d samples of the control outputs are X or Z", unknown, samples);
        else
            $display("XCHECK PASS %0d samples of the control outputs over %0d clk_core cycles after reset", samples, CYCLES);
        $finish;
    end

endmodule
