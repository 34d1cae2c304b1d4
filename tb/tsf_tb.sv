`timescale 1ns / 1ps

module tsf_tb;

  // STIMULUS COMMANDS
  localparam logic [15:0] CMD_WORD       = 16'h0000;
  localparam logic [15:0] CMD_HEADER     = 16'h0001;
  localparam logic [15:0] CMD_IDLE       = 16'h0010;
  localparam logic [15:0] CMD_WAIT_READY = 16'h0011;
  localparam logic [15:0] CMD_DRAIN      = 16'h0012;
  localparam logic [15:0] CMD_BIST       = 16'h0020;
  localparam logic [15:0] CMD_BIST_WAIT  = 16'h0021;
  localparam logic [15:0] CMD_HOST       = 16'h0030;
  localparam logic [15:0] CMD_HOST_STALL = 16'h0031;
  localparam logic [15:0] CMD_RESET      = 16'h0040;
  localparam logic [15:0] CMD_SEGMENT    = 16'h0041;
  localparam logic [15:0] CMD_TEST_MODE  = 16'h0050;
  localparam logic [15:0] CMD_END        = 16'h00FF;

  localparam int FLAG_MEASURE         = 1;
  localparam int FLAG_CALIBRATE_SHORT = 2;
  localparam int FLAG_CALIBRATE_LONG  = 4;

  localparam int HOST_RANDOM    = 0;
  localparam int HOST_ALTERNATE = 1;
  localparam int HOST_BURSTS    = 2;

  localparam int RESET_CORE = 1;
  localparam int RESET_HOST = 2;
  localparam int RESET_BOTH = 3;

  localparam int WHEN_ANY         = 0;
  localparam int WHEN_VALID_READY = 1;
  localparam int WHEN_VALID_HELD  = 2;
  localparam int WHEN_NOT_VALID   = 3;
  localparam int WHEN_LAST_READY  = 4;

  // tile checking modes
  localparam int MODE_EXACT   = 0;  // every record, in order per strip
  localparam int MODE_LOSSY   = 1;  // a host reset may have discarded some
  localparam int MODE_ABORTED = 2;  // a core reset ended it
  localparam int MODE_DISCARD = 3;  // it sat whole in the FIFO at a host reset

  localparam int STIM_DEPTH       = 65536;
  localparam int EXPECT_DEPTH     = 32768;
  localparam int TILE_LIMIT       = 128;
  localparam int WATCHDOG         = 60000;    // clk_core cycles without progress
  localparam int CYCLE_LIMIT      = 3000000;
  localparam int HELD_LIMIT       = 516;      // FIFO words and framer registers
  localparam int CALIBRATION_STEP = 512;      // 8 more rows, 8 angles in y, 8 cycles a pass
  localparam int ROW_RECORDS      = 128;      // candidates a row at the stated density
  localparam int MARCH_ACCESSES   = 10 * 512;
  localparam int PORT_B_WORDS     = 2 * 512;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_host = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic [63:0] img_data = '0;
  logic        source_valid = 1'b0;
  wire         img_valid = source_valid & rst_core_n;
  wire         img_ready;
  wire  [63:0] cand_data;
  wire         cand_valid;
  wire         cand_last;
  logic        cand_ready = 1'b0;
  logic        bist_start = 1'b0;
  logic        test_mode = 1'b0;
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
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (72'b0),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string       test_name = "";
  real         period_ns = 8.68;
  real         host_offset_ns = 0.0;
  int unsigned seed = 0;
  int unsigned host_random = 0;
  bit          checking = 1'b0;
  bit          verbose = 1'b0;
  int          errors = 0;
  int          error_limit = 10;
  longint      core_cycle = 0;
  longint      host_edges = 0;
  longint      progress_cycle = 0;

  logic [111:0] stim [STIM_DEPTH];  // {command, argument, data}
  logic [63:0]  expect_mem [EXPECT_DEPTH];

  // expected tiles
  int          tile_count = 0;
  int          tile_of [65536];
  logic [15:0] tile_number [TILE_LIMIT];
  logic [63:0] tile_end [TILE_LIMIT];
  int          strip_first [TILE_LIMIT][4];
  int          strip_total [TILE_LIMIT][4];
  int          tile_candidates [TILE_LIMIT];
  int          tile_rows [TILE_LIMIT];

  // tiles as the run goes
  bit          tile_sent [TILE_LIMIT];
  bit          tile_skipped [TILE_LIMIT];
  bit          tile_ended [TILE_LIMIT];
  int          tile_mode [TILE_LIMIT];
  int          tile_flags [TILE_LIMIT];
  int          strip_next [TILE_LIMIT][4];
  int          tile_delivered [TILE_LIMIT];
  longint      abort_edge [TILE_LIMIT];
  realtime     first_pixel_time [TILE_LIMIT];
  realtime     last_pixel_time [TILE_LIMIT];
  realtime     end_time [TILE_LIMIT];
  realtime     first_record_time [TILE_LIMIT];
  realtime     voting_record_time [TILE_LIMIT];  // last record from a row before the tile's last
  int          current_tile = -1;
  int          pixels_left = 0;
  int          pixels_sent = 0;
  realtime     last_pixel_seen = 0;

  // resets as the run goes
  int          core_resets = 0;
  int          handled_resets = 0;
  int          resets_pending = 0;
  int          core_holds = 0;
  int          host_holds = 0;
  bit          core_quiet_check = 1'b0;
  longint      core_quiet_edge = 0;
  bit          ready_force_value = 1'b0;
  int          ready_force_edges = 0;

  // host behaviour
  int          host_mode = HOST_RANDOM;
  int          host_percent = 100;
  longint      stall_until = 0;
  int          burst_left = 0;
  bit          burst_level = 1'b1;
  bit          alternate_level = 1'b0;

  // BIST
  int          bist_rises = 0;
  bit          bist_result [16];
  bit          bist_running = 1'b0;
  bit          bist_zero_expected = 1'b1;
  int          requests_since_rise = 0;
  realtime     bist_fall_time = 0;

  // REPORTING
  task automatic finish_fail(input string reason);
    $display("at %0.1f ns: clk_core cycle %0d, clk_host edge %0d, img_valid %b img_ready %b, cand_valid %b cand_ready %b",
             $realtime, core_cycle, host_edges, img_valid, img_ready, cand_valid, cand_ready);
    $display("BENCH FAIL: %s (%0d errors)", reason, errors);
    $error("tsf_tb %s failed: %s", test_name, reason);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= error_limit)
      finish_fail("too many errors");
  endtask

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned name_hash(input string text);
    int unsigned h = 32'h811C9DC5;
    for (int i = 0; i < text.len(); i++)
      h = (h ^ text[i]) * 32'h01000193;
    return h;
  endfunction

  // CASE FILES
  task automatic load_cases();
    string stim_path = {"tests/cases/", test_name, "/stim.hex"};
    string expect_path = {"tests/cases/", test_name, "/expect.hex"};
    int fd;
    int index;
    int t;

    fd = $fopen(stim_path, "r");
    if (fd == 0) finish_fail({"cannot open ", stim_path});
    $fclose(fd);
    fd = $fopen(expect_path, "r");
    if (fd == 0) finish_fail({"cannot open ", expect_path});
    $fclose(fd);
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_mem);

    for (int n = 0; n < 65536; n++) tile_of[n] = -1;
    for (int k = 0; k < TILE_LIMIT; k++) begin
      tile_sent[k] = 0;
      tile_skipped[k] = 0;
      tile_ended[k] = 0;
      tile_mode[k] = MODE_EXACT;
      tile_flags[k] = 0;
      tile_delivered[k] = 0;
      tile_candidates[k] = 0;
      abort_edge[k] = 0;
      first_pixel_time[k] = 0;
      last_pixel_time[k] = 0;
      end_time[k] = 0;
      first_record_time[k] = 0;
      voting_record_time[k] = 0;
      for (int s = 0; s < 4; s++) begin
        strip_first[k][s] = 0;
        strip_total[k][s] = 0;
        strip_next[k][s] = 0;
      end
    end

    // records come grouped by tile, then by strip, each tile closed by its end record
    index = 0;
    t = 0;
    while (expect_mem[index][63:62] != 2'b00) begin
      logic [63:0] record = expect_mem[index];
      int strip = record[19:18];
      if (index >= EXPECT_DEPTH - 1 || t >= TILE_LIMIT) finish_fail("expected records do not fit");
      if (record[63:62] == 2'b01) begin
        if (strip_total[t][strip] == 0) strip_first[t][strip] = index;
        else if (strip_first[t][strip] + strip_total[t][strip] != index)
          finish_fail("expected records not grouped by strip");
        strip_total[t][strip]++;
        tile_candidates[t]++;
      end else begin
        tile_number[t] = record[61:46];
        tile_end[t] = record;
        if (tile_of[record[61:46]] != -1) finish_fail("tile number used twice in a run");
        tile_of[record[61:46]] = t;
        t++;
      end
      index++;
    end
    tile_count = t;

    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i][111:96] == CMD_END) break;
      if (i == STIM_DEPTH - 1) finish_fail("stimulus has no end");
    end
    $display("run %s: %0d tiles, %0d expected records", test_name, tile_count, index);
  endtask

  // CLOCKS AND START
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $error("no test name");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = seed ^ name_hash(test_name);
    if (seed == 0) seed = 1;
    host_random = seed ^ 32'h5EED_0001;
    void'(xorshift(host_random));
    host_offset_ns = 0.25 + (seed % 9500) / 1000.0;
    $display("run %s: clk_core %0.3f ns, clk_host 10 ns starting at %0.3f ns", test_name, period_ns,
             host_offset_ns);
    load_cases();

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(host_offset_ns);
        forever #5.0 clk_host = ~clk_host;
      end
    join_none

    // power-on reset, the host side released first
    #(150.0 + host_offset_ns);
    rst_host_n = 1'b1;
    #(60.0);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    checking = 1'b1;
    progress_cycle = core_cycle;
  end

  initial forever begin
    @(posedge clk_core);
    core_cycle++;
    if (checking && core_cycle - progress_cycle > WATCHDOG)
      finish_fail($sformatf("watchdog: no progress for %0d clk_core cycles", WATCHDOG));
    if (core_cycle > CYCLE_LIMIT) finish_fail("watchdog: run too long");
  end

  // IMAGE LINK MONITOR
  initial begin
    static bit previous_ready = 1'b0;
    forever begin
      @(posedge clk_core);
      if (verbose && checking && img_ready != previous_ready)
        $display("%0.1f ns: img_ready %b", $realtime, img_ready);
      previous_ready = img_ready;
    end
  end

  initial forever begin
    @(posedge clk_core);
    if (checking && !rst_core_n && img_ready) fail("img_ready high during core reset");
    if (checking && rst_core_n && !aborted() && pixels_sent > 0 && pixels_left > 0 && !img_ready)
      fail("img_ready low in the middle of a tile packet");
  end

  // CANDIDATE SIDE
  function automatic bit earlier_tile_open(input int t);
    for (int u = 0; u < t; u++)
      if (tile_sent[u] && !tile_ended[u] && tile_mode[u] == MODE_EXACT) return 1;
    return 0;
  endfunction

  task automatic take_record(input logic [63:0] record, input logic last);
    int t;
    int strip;
    int position;
    bit found;
    progress_cycle = core_cycle;

    if (record[63:62] == 2'b01 && last) fail($sformatf("candidate %h with cand_last", record));
    if (record[63:62] == 2'b10 && !last) fail($sformatf("end-of-tile record %h without cand_last", record));
    if (record[63:62] != 2'b01 && record[63:62] != 2'b10) begin
      fail($sformatf("record %h of unknown kind", record));
      return;
    end
    t = tile_of[record[61:46]];
    if (verbose)
      $display("%0.1f ns: record %h%s", $realtime, record, last ? " last" : "");
    if (t < 0) begin
      fail($sformatf("record %h of tile %h, which is not in the run", record, record[61:46]));
      return;
    end
    if (!tile_sent[t]) begin
      fail($sformatf("record %h of tile %h before its header was accepted", record, record[61:46]));
      return;
    end
    if (tile_ended[t]) begin
      fail($sformatf("record %h of tile %h after its end-of-tile record", record, record[61:46]));
      return;
    end
    if (tile_mode[t] == MODE_DISCARD) begin
      fail($sformatf("record %h of tile %h, which was in the FIFO at a host reset", record, record[61:46]));
      return;
    end
    if (tile_mode[t] == MODE_ABORTED && host_edges > abort_edge[t]) begin
      fail($sformatf("record %h of tile %h delivered after a core reset", record, record[61:46]));
      return;
    end
    if (tile_mode[t] == MODE_EXACT && earlier_tile_open(t))
      fail($sformatf("record %h of tile %h before an earlier tile has ended", record, record[61:46]));

    if (record[63:62] == 2'b01) begin
      if (first_record_time[t] == 0) first_record_time[t] = $realtime;
      if (record[45:40] < tile_rows[t] - 1) voting_record_time[t] = $realtime;
      strip = record[19:18];
      position = strip_next[t][strip];
      if (tile_mode[t] == MODE_LOSSY) begin
        found = 0;
        while (position < strip_total[t][strip] && !found) begin
          found = expect_mem[strip_first[t][strip] + position] == record;
          position++;
        end
        if (!found) fail($sformatf("record %h of tile %h strip %0d not expected here", record,
                                   record[61:46], strip));
        else strip_next[t][strip] = position;
      end else if (position >= strip_total[t][strip]) begin
        fail($sformatf("extra record %h in tile %h strip %0d", record, record[61:46], strip));
      end else if (expect_mem[strip_first[t][strip] + position] != record) begin
        fail($sformatf("tile %h strip %0d record %0d: got %h, expected %h", record[61:46], strip,
                       position, record, expect_mem[strip_first[t][strip] + position]));
        strip_next[t][strip] = position + 1;
      end else begin
        strip_next[t][strip] = position + 1;
      end
      tile_delivered[t]++;
    end else begin
      if (record != tile_end[t])
        fail($sformatf("end-of-tile record %h, expected %h", record, tile_end[t]));
      if (tile_mode[t] != MODE_LOSSY)
        for (int s = 0; s < 4; s++)
          if (strip_next[t][s] != strip_total[t][s])
            fail($sformatf("end-of-tile record of tile %h with strip %0d at %0d of %0d records",
                           record[61:46], s, strip_next[t][s], strip_total[t][s]));
      tile_ended[t] = 1;
      end_time[t] = $realtime;
    end
  endtask

  function automatic bit next_ready();
    if (ready_force_edges > 0) begin
      ready_force_edges--;
      return ready_force_value;
    end
    if (core_cycle < stall_until) return 0;
    case (host_mode)
      HOST_ALTERNATE: begin
        alternate_level = !alternate_level;
        return alternate_level;
      end
      HOST_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = (xorshift(host_random) % 100) < host_percent;
          burst_left = 1 + xorshift(host_random) % 32;
        end
        burst_left--;
        return burst_level;
      end
      default: return (xorshift(host_random) % 100) < host_percent;
    endcase
  endfunction

  initial begin
    static bit          offered = 1'b0;
    static logic [63:0] offered_data = '0;
    static logic        offered_last = 1'b0;
    forever begin
      @(posedge clk_host);
      if (checking && offered && rst_host_n && host_edges > core_quiet_edge + 2 &&
          (!cand_valid || cand_data != offered_data || cand_last != offered_last))
        fail($sformatf("record %h withdrawn or changed before the host took it", offered_data));
      offered = checking && cand_valid && !cand_ready && rst_host_n;
      offered_data = cand_data;
      offered_last = cand_last;
      @(negedge clk_host);
    end
  end

  initial forever begin
    @(posedge clk_host);
    host_edges++;
    if (checking) begin
      if (cand_valid && cand_ready) take_record(cand_data, cand_last);
      if (!rst_host_n && cand_valid) fail("cand_valid high during host reset");
      if (core_quiet_check && host_edges > core_quiet_edge && cand_valid)
        fail("cand_valid still high more than 4 clk_host cycles after a core reset");
    end
    @(negedge clk_host);
    cand_ready = next_ready();
  end

  // BIST MONITOR
  function automatic bit all_tiles_read();
    for (int t = 0; t < tile_count; t++)
      if (tile_sent[t] && !tile_ended[t] && tile_mode[t] == MODE_EXACT) return 0;
    return 1;
  endfunction

  // a header held unparsed in the skid register has started no packet yet
  function automatic bit loaded_tiles_read();
    for (int t = 0; t < tile_count; t++)
      if (tile_sent[t] && first_pixel_time[t] > 0 && !tile_ended[t] && tile_mode[t] == MODE_EXACT)
        return 0;
    return 1;
  endfunction

  initial begin
    static bit previous_done = 1'b0;
    static bit previous_fail = 1'b0;
    static int resets_seen = 0;
    forever begin
      @(posedge clk_core);
      if (!checking) continue;
      if (!rst_core_n || core_resets != resets_seen) begin
        resets_seen = core_resets;
        bist_zero_expected = 1'b1;
        bist_running = 1'b0;
        requests_since_rise = 0;
        previous_done = 1'b0;
        previous_fail = 1'b0;
        continue;
      end
      if (bist_zero_expected && requests_since_rise == 0 && (bist_done || bist_fail))
        fail("bist_done or bist_fail set after a core reset with no BIST requested");
      if (bist_done && !previous_done) begin
        progress_cycle = core_cycle;
        if (requests_since_rise == 0) fail("bist_done rose with no request");
        if (!loaded_tiles_read()) fail("BIST ended while records of a tile were still to be read");
        // the march and the port A writes take a clk_core cycle per access, the port B reads a clk_host cycle
        if (bist_running && !bist_fail &&
            $realtime - bist_fall_time < (MARCH_ACCESSES + PORT_B_WORDS) * period_ns + PORT_B_WORDS * 10.0)
          fail($sformatf("BIST took %0.0f clk_core cycles, too few for the march and the port B pass",
                         ($realtime - bist_fall_time) / period_ns));
        bist_result[bist_rises % 16] = bist_fail;
        bist_rises++;
        $display("BIST %0d ended at %0.1f ns, bist_fail %0d, %0.0f clk_core cycles after bist_done fell",
                 bist_rises, $realtime, bist_fail,
                 bist_running ? ($realtime - bist_fall_time) / period_ns : 0.0);
        bist_running = 1'b0;
        bist_zero_expected = 1'b0;
        requests_since_rise = 0;
      end
      if (!bist_done && previous_done) begin
        progress_cycle = core_cycle;
        if (verbose) $display("%0.1f ns: bist_done fell", $realtime);
        if (requests_since_rise == 0) fail("a BIST started with no request pending");
        if (!loaded_tiles_read()) fail("a BIST started while records were still to be read");
        bist_running = 1'b1;
        bist_fall_time = $realtime;
      end
      if (bist_done && previous_done && bist_fail != previous_fail)
        fail("bist_fail changed while bist_done was high");
      if (bist_running && img_ready) fail("img_ready high while the BIST runs");
      previous_done = bist_done;
      previous_fail = bist_fail;
    end
  end

  task automatic pulse_bist();
    @(negedge clk_core);
    bist_start = 1'b1;
    requests_since_rise++;
    @(negedge clk_core);
    bist_start = 1'b0;
  endtask

  task automatic bist_while_running();
    wait (bist_running);
    repeat (50) @(posedge clk_core);
    if (!bist_running) fail("the BIST ended before the request raised while it ran");
    pulse_bist();
  endtask

  // RESETS
  task automatic assert_core();
    core_holds++;
    rst_core_n = 1'b0;
    core_resets++;
    progress_cycle = core_cycle;
    for (int t = 0; t < tile_count; t++)
      if (tile_sent[t] && !tile_ended[t] && tile_mode[t] != MODE_DISCARD) begin
        tile_mode[t] = MODE_ABORTED;
        abort_edge[t] = host_edges + 4;
      end
    core_quiet_edge = host_edges + 4;
    core_quiet_check = 1'b1;
    #0.1;
    if (img_ready) fail("img_ready still high just after core reset assertion");
  endtask

  task automatic release_core(input bit alone);
    int edges;
    core_holds--;
    if (core_holds != 0) return;
    rst_core_n = 1'b1;
    progress_cycle = core_cycle;
    if (!alone) return;
    edges = 0;
    do begin
      @(posedge clk_core);
      #0.1;
      edges++;
    end while (!img_ready && edges < 20 && rst_core_n);
    if (edges < 3 || edges > 8)
      fail($sformatf("img_ready rose %0d clk_core cycles after core reset release, not 3 to 8", edges));
  endtask

  task automatic assert_host(input int discard_tile);
    host_holds++;
    rst_host_n = 1'b0;
    progress_cycle = core_cycle;
    // records are written only after a tile's last pixel word, so a tile still loading loses none
    for (int t = 0; t < tile_count; t++)
      if (tile_sent[t] && !tile_ended[t] && tile_mode[t] == MODE_EXACT && last_pixel_time[t] > 0)
        tile_mode[t] = MODE_LOSSY;
    if (discard_tile >= 0) begin
      if (tile_delivered[discard_tile] != 0)
        fail("bench: the tile to be discarded was already partly read");
      tile_mode[discard_tile] = MODE_DISCARD;
    end
    #0.1;
    if (cand_valid) fail("cand_valid still high just after host reset assertion");
  endtask

  task automatic release_host();
    host_holds--;
    if (host_holds != 0) return;
    rst_host_n = 1'b1;
    progress_cycle = core_cycle;
    ready_force_value = 1'b1;
    ready_force_edges = 20;
  endtask

  task automatic hold_core(input real length_ns, input bit alone);
    assert_core();
    #(length_ns - 0.1);
    release_core(alone);
  endtask

  task automatic hold_host(input real length_ns, input int discard_tile);
    assert_host(discard_tile);
    #(length_ns - 0.1);
    release_host();
  endtask

  task automatic do_reset(input logic [31:0] arg, input logic [63:0] data);
    int kind = data[1:0];
    bit by_records = data[2];
    bit discard = data[3];
    int condition = data[6:4];
    int phase = data[10:8];
    int delay = data[31:16];
    real length_ns = data[63:32];
    real host_length_ns = arg[15:0];
    real host_delay_ns = $signed(arg[31:16]);
    real phase_ns [5] = '{0.1, 2.5, 5.1, 7.5, 9.9};
    int t = current_tile;
    int tries = 0;

    // traffic state, judged just after a clk_host edge
    if (by_records) begin
      forever begin
        @(posedge clk_host);
        #0.1;
        if (t < 0 || tile_delivered[t] >= delay) break;
        if (tile_ended[t] || tile_mode[t] == MODE_ABORTED || tile_mode[t] == MODE_DISCARD) begin
          fail($sformatf("reset trigger: tile %h ended after %0d of %0d records", tile_number[t],
                         tile_delivered[t], delay));
          return;
        end
      end
    end else begin
      repeat (delay) @(posedge clk_core);
      @(posedge clk_host);
      #0.1;
    end

    // phase of a record transfer
    forever begin
      bit match;
      case (condition)
        WHEN_VALID_READY: match = cand_valid;
        WHEN_VALID_HELD:  match = cand_valid;
        WHEN_NOT_VALID:   match = !cand_valid;
        WHEN_LAST_READY:  match = cand_valid && cand_last;
        default:          match = 1;
      endcase
      if (match) break;
      if (++tries > 20000) begin
        fail($sformatf("reset condition %0d never met", condition));
        return;
      end
      @(posedge clk_host);
      #0.1;
    end
    if (condition == WHEN_VALID_READY || condition == WHEN_LAST_READY) begin
      ready_force_value = 1'b1;
      ready_force_edges = 1;
    end else if (condition == WHEN_VALID_HELD) begin
      ready_force_value = 1'b0;
      ready_force_edges = 8;
    end
    #(phase_ns[phase] - 0.1);
    $display("reset %0d at %0.1f ns, condition %0d, phase %0.1f ns", kind, $realtime, condition,
             phase_ns[phase]);

    case (kind)
      RESET_CORE: hold_core(length_ns, 1);
      RESET_HOST: hold_host(length_ns, discard ? t : -1);
      default: begin
        if (host_delay_ns >= 0.0)
          fork
            hold_core(length_ns, 0);
            begin
              #(host_delay_ns);
              hold_host(host_length_ns, discard ? t : -1);
            end
          join
        else
          fork
            hold_host(host_length_ns, discard ? t : -1);
            begin
              #(-host_delay_ns);
              hold_core(length_ns, 0);
            end
          join
      end
    endcase
  endtask

  // IMAGE SOURCE

  function automatic bit aborted();
    return core_resets != handled_resets;
  endfunction

  task automatic accept_word(input logic [15:0] code, input logic [63:0] word, input int flags);
    int t;
    int held;
    progress_cycle = core_cycle;
    if (code == CMD_HEADER) begin
      t = tile_of[word[47:32]];
      if (t < 0) finish_fail("bench: header of a tile that the expected records lack");
      if (verbose) $display("%0.1f ns: header of tile %h accepted", $realtime, word[47:32]);
      tile_sent[t] = 1'b1;
      tile_flags[t] = flags;
      current_tile = t;
      pixels_left = word[15:0];
      tile_rows[t] = pixels_left / 96;
      pixels_sent = 0;
      // a header taken in the cycle after a tile's last pixel word waits in the skid register
      held = 0;
      if ($realtime - last_pixel_seen > 1.5 * period_ns)
        for (int u = 0; u < tile_count; u++)
          if (tile_sent[u] && u != t && tile_mode[u] == MODE_EXACT && !tile_ended[u])
            held += tile_candidates[u] - tile_delivered[u] + 1;
      if (held > HELD_LIMIT)
        fail($sformatf("header of tile %h accepted with %0d records of earlier tiles unread",
                       word[47:32], held));
      core_quiet_check = 1'b0;
    end else if (pixels_left > 0) begin
      if (pixels_sent == 0) first_pixel_time[current_tile] = $realtime;
      pixels_sent++;
      pixels_left--;
      if (pixels_left == 0) begin
        if (verbose) $display("%0.1f ns: last pixel word of tile %h", $realtime, tile_number[current_tile]);
        last_pixel_time[current_tile] = $realtime;
        last_pixel_seen = $realtime;
      end
    end
  endtask

  task automatic send_word(input logic [15:0] code, input logic [63:0] word, input int gap,
                           input int flags);
    for (int g = 0; g < gap; g++) begin
      @(negedge clk_core);
      source_valid = 1'b0;
      @(posedge clk_core);
      if (aborted()) return;
    end
    @(negedge clk_core);
    if (aborted()) return;
    img_data = word;
    source_valid = 1'b1;
    forever begin
      @(posedge clk_core);
      if (aborted()) return;
      if (img_valid && img_ready) break;
    end
    accept_word(code, word, flags);
  endtask

  task automatic idle_source();
    @(negedge clk_core);
    source_valid = 1'b0;
  endtask

  task automatic skip_segment(inout int pointer);
    source_valid = 1'b0;
    pixels_left = 0;
    while (stim[pointer][111:96] != CMD_SEGMENT && stim[pointer][111:96] != CMD_END) begin
      if (stim[pointer][111:96] == CMD_HEADER) begin
        int t = tile_of[stim[pointer][47:32]];
        if (t >= 0 && !tile_sent[t]) tile_skipped[t] = 1'b1;
      end
      if (stim[pointer][111:96] == CMD_RESET) finish_fail("bench: a core reset skipped a later reset");
      pointer++;
    end
  endtask

  initial begin : image_source
    static int pointer = 0;
    logic [15:0] code;
    logic [31:0] arg;
    logic [63:0] data;
    wait (checking);
    forever begin
      if (aborted()) begin
        skip_segment(pointer);
        if (stim[pointer][111:96] == CMD_END) finish_fail("bench: core reset with no segment after it");
      end
      code = stim[pointer][111:96];
      arg = stim[pointer][95:64];
      data = stim[pointer][63:0];
      case (code)
        CMD_WORD, CMD_HEADER: send_word(code, data, arg[15:0], arg[23:16]);
        CMD_IDLE: begin
          idle_source();
          repeat (arg) @(posedge clk_core);
        end
        CMD_WAIT_READY: begin
          bit low_seen;
          low_seen = 1'b0;
          idle_source();
          forever begin
            @(posedge clk_core);
            if (aborted()) break;
            if (!img_ready) low_seen = 1'b1;
            else if (low_seen) break;
          end
        end
        CMD_DRAIN: begin
          idle_source();
          while ((resets_pending != 0 || !all_tiles_read()) && !aborted()) @(posedge clk_core);
          repeat (arg) @(posedge clk_core);
        end
        CMD_BIST: begin
          if (arg == 0)
            fork
              pulse_bist();
            join_none
          else
            fork
              bist_while_running();
            join_none
        end
        CMD_BIST_WAIT: begin
          idle_source();
          while (bist_rises < data && !aborted()) @(posedge clk_core);
          if (!aborted() && bist_result[(data - 1) % 16] != arg[0])
            fail($sformatf("BIST %0d ended with bist_fail %0d, expected %0d", data,
                           bist_result[(data - 1) % 16], arg[0]));
        end
        CMD_HOST: begin
          host_mode = arg[15:8];
          host_percent = arg[7:0];
        end
        CMD_HOST_STALL: stall_until = core_cycle + data;
        CMD_TEST_MODE: begin
          idle_source();
          test_mode = arg[0];
        end
        CMD_RESET: begin
          automatic logic [31:0] reset_arg = arg;
          automatic logic [63:0] reset_data = data;
          if (resets_pending != 0) finish_fail("bench: a reset armed while another is pending");
          resets_pending++;
          fork
            begin
              do_reset(reset_arg, reset_data);
              resets_pending--;
            end
          join_none
        end
        CMD_SEGMENT: begin
          idle_source();
          while (!aborted()) @(posedge clk_core);
          do begin
            handled_resets = core_resets;
            wait (rst_core_n);
          end while (handled_resets != core_resets);
        end
        CMD_END: break;
        default: finish_fail($sformatf("bench: unknown stimulus command %h", code));
      endcase
      // an entry cut short by a core reset is looked at again by skip_segment
      if (!aborted()) pointer++;
    end
    idle_source();
    finish_run();
  end

  // END OF RUN
  task automatic finish_run();
    int delivered = 0;
    int exact = 0;
    real worst_vote = 0.0;
    real worst_load = 0.0;
    real short_vote = -1.0;
    real long_vote = -1.0;
    bit measured = 0;

    while (!all_tiles_read()) @(posedge clk_core);
    repeat (400) @(posedge clk_core);

    for (int t = 0; t < tile_count; t++) begin
      if (tile_sent[t] && tile_ended[t])
        $display("tile %h: %0d candidates, load %0.0f cycles, vote %0.0f cycles to the end record at the port",
                 tile_number[t], tile_candidates[t],
                 (last_pixel_time[t] - first_pixel_time[t]) / period_ns + 1.0,
                 (end_time[t] - last_pixel_time[t]) / period_ns);
      delivered += tile_delivered[t];
      if (!tile_sent[t] && !tile_skipped[t]) fail($sformatf("tile %h was never sent", tile_number[t]));
      if (tile_sent[t] && tile_mode[t] == MODE_EXACT) begin
        exact++;
        if (!tile_ended[t]) fail($sformatf("tile %h has no end-of-tile record", tile_number[t]));
      end
      if (tile_sent[t] && tile_ended[t]) begin
        real vote = (end_time[t] - last_pixel_time[t]) / period_ns;
        real load = (last_pixel_time[t] - first_pixel_time[t]) / period_ns + 1.0;
        if (tile_flags[t] & FLAG_MEASURE) begin
          measured = 1;
          if (vote > worst_vote) worst_vote = vote;
          if (load > worst_load) worst_load = load;
        end
        if (tile_flags[t] & FLAG_CALIBRATE_SHORT) short_vote = vote;
        if (tile_flags[t] & FLAG_CALIBRATE_LONG) long_vote = vote;
      end
    end
    $display("run %s: %0d tiles checked whole, %0d candidate records delivered, %0d BIST runs",
             test_name, exact, delivered, bist_rises);

    if (measured) begin
      int passes;
      int lanes;
      int peak_tile = -1;
      if (short_vote < 0.0 || long_vote < 0.0) fail("calibration tiles were not measured");
      // eight more rows on the 8 x 8 grid take 8 * 8 * P * 8 cycles
      passes = $rtoi((long_vote - short_vote) / CALIBRATION_STEP + 0.5);
      case (passes)
        2: lanes = 4;
        3: lanes = 3;
        4: lanes = 2;
        default: begin
          lanes = 0;
          fail($sformatf("calibration gives %0.2f passes per row and angle",
                         (long_vote - short_vote) / CALIBRATION_STEP));
        end
      endcase
      // Each row's records leave while the next row is voted, so a measured tile may end later than
      // an empty tile of its height only by its last row's records at the host's rate, and by
      // 16 cycles of crossing jitter.
      for (int t = 0; t < tile_count; t++)
        if (tile_ended[t] && (tile_flags[t] & FLAG_MEASURE)) begin
          real vote = (end_time[t] - last_pixel_time[t]) / period_ns;
          real empty = short_vote + (tile_rows[t] - 8) * (long_vote - short_vote) / 8.0;
          real limit = empty + ROW_RECORDS * 10.0 / period_ns + 16.0;
          if (vote > limit)
            fail($sformatf("tile %h took %0.0f cycles to its end record, above %0.0f for its density",
                           tile_number[t], vote, limit));
        end
      $display("vote_cycles is measured to the end-of-tile record's transfer at the candidate port");
      $display("calibration: %0.0f and %0.0f cycles for 8 and 16 rows", short_vote, long_vote);
      $display("FIGURE vote_cycles %0d", $rtoi(worst_vote));
      $display("FIGURE load_cycles %0d", $rtoi(worst_load + 0.5));
      $display("FIGURE lanes %0d", lanes);

      // peak window: the densest measured tile, from its first record to the last one sent while its last row is voted
      for (int t = 0; t < tile_count; t++)
        if (tile_ended[t] && (tile_flags[t] & FLAG_MEASURE) && voting_record_time[t] > first_record_time[t] &&
            (peak_tile < 0 || tile_candidates[t] > tile_candidates[peak_tile]))
          peak_tile = t;
      if (peak_tile < 0) begin
        fail("no measured tile streams records while it votes");
      end else begin
        $display("peak window: tile %h, %0d candidates, %0.0f cycles from %0.0f cycles after its last pixel word",
                 tile_number[peak_tile], tile_candidates[peak_tile],
                 (voting_record_time[peak_tile] - first_record_time[peak_tile]) / period_ns,
                 (first_record_time[peak_tile] - last_pixel_time[peak_tile]) / period_ns);
        $display("FIGURE peak_start_ns %0d", $rtoi(first_record_time[peak_tile]));
        $display("FIGURE peak_end_ns %0d", $rtoi(voting_record_time[peak_tile]));
      end
    end

    if (errors != 0) finish_fail("mismatches against the model");
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
