// ===========================================================================
// cottontail_tb.sv  Cottontail-CMP self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module cottontail_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int WEIGHT_WORDS    = 2048;
  localparam int MAX_BEATS       = 32768;
  localparam int MAX_COEFS       = 4096;
  localparam int MAX_IDS         = 32768;

  localparam logic [14:0] CONTROL      = 15'h0000;
  localparam logic [14:0] STATUS       = 15'h0004;
  localparam logic [14:0] ERROR_FLAGS  = 15'h0008;
  localparam logic [14:0] FRAME_COUNT  = 15'h000C;
  localparam logic [14:0] ERROR_COUNT0 = 15'h0010;
  localparam logic [14:0] ERROR_COUNT1 = 15'h0014;

  localparam logic [1:0]  OKAY         = 2'b00;
  localparam logic [1:0]  SLVERR       = 2'b10;

  localparam int FIRST_ABANDON   = 0;
  localparam int EARLY_LAST      = 1;
  localparam int STRAY_BEAT      = 2;
  localparam int MISSING_LAST    = 3;

  localparam int PLANNED_LATENCY = 17;
  localparam int LATENCY_LIMIT   = 18;
  localparam int RESET_CYCLES    = 6;

  localparam int PENDING         = 0;
  localparam int ANSWERED        = 1;
  localparam int DROPPED         = 2;

  // =========================================================================
  // Clocks
  // =========================================================================

  real         period_ns = 7.5;
  logic        clk       = 1'b0;
  logic        aclk      = 1'b0;
  int          cycle     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns / 2.0);
        forever begin
          aclk = ~aclk;
          #(period_ns);
        end
      end
    join
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        rst_n         = 1'b1;
  logic        aresetn       = 1'b1;

  logic [47:0] pixel_data    = '0;
  logic        pixel_valid   = 1'b0;
  logic        pixel_ready;
  logic        pixel_first   = 1'b0;
  logic        pixel_last    = 1'b0;
  logic [33:0] coef_data;
  logic        coef_valid;
  logic        coef_ready    = 1'b0;

  logic [14:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [14:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;

  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [14:0] scan_in       = '0;
  logic [14:0] scan_out;

  cottontail dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .pixel_data    (pixel_data),
    .pixel_valid   (pixel_valid),
    .pixel_ready   (pixel_ready),
    .pixel_first   (pixel_first),
    .pixel_last    (pixel_last),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Reporting
  // =========================================================================

  int          errors        = 0;
  string       test_name     = "";
  int          watchdog      = 200000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL: %s (test %s, clk edge %0d)", message, test_name, cycle);
    else if (errors == 61)
      $display("BENCH FAIL: later failures are counted, not printed");
  endfunction

  function automatic void note(string message);
    $display("bench: %s", message);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d check(s) failed in test %s", errors, test_name);
    $finish;
  endfunction

  // A hang or a missing input ends the run at once, because every later
  // check would only repeat it.
  task automatic fatal(string message);
    fail(message);
    finish_run();
    @(stepped);
  endtask

  always @(posedge clk)
    if (cycle == watchdog)
      fatal($sformatf("watchdog: the run did not finish within %0d clk cycles", watchdog));

  // =========================================================================
  // Vectors
  // =========================================================================

  logic [63:0] weight_mem [WEIGHT_WORDS + 1];
  logic [63:0] beat_mem   [MAX_BEATS + 1];
  logic [63:0] coef_mem   [MAX_COEFS + 1];
  logic [63:0] status_mem [7];
  int          beat_total    = 0;
  int          coef_total    = 0;
  string       case_name     = "";

  function automatic bit vector_header(string path);
    int          fd;
    string       line;
    string       expected;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    line = "";
    void'($fgets(line, fd));
    $fclose(fd);
    while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
      line = line.substr(0, line.len() - 2);
    expected = {"// generated by model/make_vectors.py, case ", case_name};
    if (line != expected) begin
      fail($sformatf("%s begins with '%s', not '%s'", path, line, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string       path;
    int          count;
    case_name = name;

    // weights
    path = {"tests/cases/", name, ".weights.hex"};
    foreach (weight_mem[i]) weight_mem[i] = '1;
    if (!vector_header(path)) fatal({"unusable vector file ", path});
    $readmemh(path, weight_mem);
    count = 0;
    while (count <= WEIGHT_WORDS && weight_mem[count] != '1) count++;
    if (count != WEIGHT_WORDS)
      fatal($sformatf("%s holds %0d words, not %0d", path, count, WEIGHT_WORDS));
    foreach (weight_mem[i])
      if (i < WEIGHT_WORDS && weight_mem[i][63:48] != 0)
        fatal($sformatf("%s line %0d is wider than 48 bits", path, i + 2));

    // status
    path = {"tests/cases/", name, ".status.hex"};
    foreach (status_mem[i]) status_mem[i] = '1;
    if (!vector_header(path)) fatal({"unusable vector file ", path});
    $readmemh(path, status_mem);
    if (status_mem[5] == '1 || status_mem[6] != '1)
      fatal($sformatf("%s does not hold exactly 6 values", path));
    beat_total = int'(status_mem[4]);
    coef_total = int'(status_mem[5]);
    if (beat_total > MAX_BEATS || coef_total > MAX_COEFS || coef_total % 4 != 0)
      fatal($sformatf("%s gives %0d beats and %0d coefficient beats", path, beat_total, coef_total));

    // pixel beats
    path = {"tests/cases/", name, ".beats.hex"};
    foreach (beat_mem[i]) beat_mem[i] = '1;
    if (!vector_header(path)) fatal({"unusable vector file ", path});
    $readmemh(path, beat_mem);
    count = 0;
    while (count <= MAX_BEATS && beat_mem[count] != '1) begin
      if (beat_mem[count][63:50] != 0)
        fatal($sformatf("%s line %0d is wider than 50 bits", path, count + 2));
      count++;
    end
    if (count != beat_total)
      fatal($sformatf("%s holds %0d beats, the status file %0d", path, count, beat_total));

    // coefficient beats
    path = {"tests/cases/", name, ".coefs.hex"};
    foreach (coef_mem[i]) coef_mem[i] = '1;
    if (!vector_header(path)) fatal({"unusable vector file ", path});
    $readmemh(path, coef_mem);
    count = 0;
    while (count <= MAX_COEFS && coef_mem[count] != '1) begin
      if (coef_mem[count][63:34] != 0)
        fatal($sformatf("%s line %0d is wider than 34 bits", path, count + 2));
      count++;
    end
    if (count != coef_total)
      fatal($sformatf("%s holds %0d beats, the status file %0d", path, count, coef_total));

    note($sformatf("case %s: %0d pixel beats, %0d coefficient beats", name, beat_total, coef_total));
  endtask

  // =========================================================================
  // Stream engine
  // =========================================================================

  // pixel source
  logic [49:0] source_beat [$];
  int          source_group [$];
  bit          source_presenting  = 1'b0;
  int          source_not_before  = 0;
  int          source_percent     = 100;
  int          beats_sent         = 0;
  int          last_beat_edge     = 0;

  // coefficient sink
  int          coef_percent       = 100;
  bit          coef_hold          = 1'b0;
  int          coef_beats         = 0;

  // frame model
  int          run_model          = 0;
  bit          frame_open         = 1'b0;
  int          frame_processed    = 0;
  int          frame_position     = 0;
  int          frame_group        = 0;
  int          held               = 0;
  int          held_maybe         = 0;
  int          expected_group [$];
  int          expected_edge [$];
  bit          expected_optional [$];
  int          group_beat         = 0;
  int          next_group         = 0;
  logic [3:0]  model_flags        = 4'h0;
  int          model_count [4]    = '{0, 0, 0, 0};
  int          model_frames       = 0;
  int          release_edge       = 0;

  // statistics
  int          beat0_count        = 0;
  int          beat0_first_edge   = 0;
  int          beat0_last_edge    = 0;
  int          max_latency        = 0;
  bit          latency_exact      = 1'b0;
  int          ready_quiet        = 0;
  int          coef_quiet         = 0;

  // reset state
  bit          armed              = 1'b0;
  bit          junk               = 1'b0;
  bit          stream_forced      = 1'b0;
  bit          port_forced        = 1'b0;
  bit          core_in_reset      = 1'b0;
  int          core_wait          = 0;
  int          core_resets        = 0;

  event        stepped;

  function automatic int chance(int percent);
    return ($urandom_range(99, 0) < percent) ? 1 : 0;
  endfunction

  function automatic void model_error(int flag);
    model_flags[flag] = 1'b1;
    if (model_count[flag] < 16'hFFFF)
      model_count[flag]++;
  endfunction

  function automatic void abandon_frame();
    if (frame_processed == 1)
      held--;
    else if (frame_processed == -1)
      held_maybe--;
    frame_open = 1'b0;
  endfunction

  function automatic void model_beat(logic first, logic last, int group, int edge_now);
    if (first) begin
      if (frame_open) begin
        model_error(FIRST_ABANDON);
        abandon_frame();
      end
      frame_open      = 1'b1;
      frame_position  = 1;
      frame_group     = group;
      frame_processed = run_model;
      if (run_model == 1)
        held++;
      else if (run_model == -1)
        held_maybe++;
      if (beat0_count == 0)
        beat0_first_edge = edge_now;
      beat0_last_edge = edge_now;
      beat0_count++;
      if (last) begin
        model_error(EARLY_LAST);
        abandon_frame();
      end
      return;
    end

    if (!frame_open) begin
      model_error(STRAY_BEAT);
      return;
    end

    if (frame_position == 255) begin
      if (!last)
        model_error(MISSING_LAST);
      frame_open = 1'b0;
      if (frame_processed != 0) begin
        if (frame_group < 0)
          frame_group = next_group++;
        if (4 * frame_group + 3 >= coef_total)
          fail($sformatf("frame %0d has no expected coefficients in case %s", frame_group, case_name));
        expected_group.push_back(frame_group);
        expected_edge.push_back(edge_now);
        expected_optional.push_back(frame_processed == -1);
      end
      return;
    end

    if (last) begin
      model_error(EARLY_LAST);
      abandon_frame();
      return;
    end
    frame_position++;
  endfunction

  function automatic void model_coef(logic [33:0] data, int edge_now);
    int          group;
    int          latency;
    logic [33:0] expected;
    if (expected_group.size() == 0) begin
      fail($sformatf("coefficient beat %h accepted with no finished frame", data));
      return;
    end
    group    = expected_group[0];
    expected = coef_mem[4 * group + group_beat][33:0];
    if (data !== expected)
      fail($sformatf("frame %0d beat %0d: coefficients %0d and %0d are %h and %h, expected %h and %h",
                     group, group_beat, 2 * group_beat, 2 * group_beat + 1,
                     data[16:0], data[33:17], expected[16:0], expected[33:17]));
    if (group_beat == 0) begin
      latency = edge_now - expected_edge[0];
      if (latency > max_latency)
        max_latency = latency;
      if (latency_exact && latency != PLANNED_LATENCY)
        fail($sformatf("frame %0d: first coefficient beat %0d edges after its last pixel beat, %0d planned",
                       group, latency, PLANNED_LATENCY));
      if (expected_optional[0]) begin
        expected_optional[0] = 1'b0;
        held_maybe--;
        held++;
      end
    end
    coef_beats++;
    group_beat++;
    if (group_beat == 4) begin
      group_beat = 0;
      void'(expected_group.pop_front());
      void'(expected_edge.pop_front());
      void'(expected_optional.pop_front());
      held--;
      model_frames = (model_frames + 1) % 65536;
      release_edge = edge_now;
    end
  endfunction

  // Frames of unknown run (a CONTROL write in flight at their beat 0) are
  // counted both ways, and pixel_ready is judged only where both agree.
  function automatic void check_pixel_ready();
    bit          open_any;
    bit          open_known;
    bit          expect_any;
    bit          expect_known;
    open_any     = frame_open && frame_processed != 0;
    open_known   = frame_open && frame_processed == 1;
    expect_any   = open_any || (held + held_maybe) < 2;
    expect_known = open_known || held < 2;
    if (expect_any != expect_known || pixel_ready == expect_any || cycle < ready_quiet)
      return;
    ready_quiet = cycle + 64;
    if (!pixel_ready && open_known)
      fail($sformatf("pixel_ready fell inside a processed frame before its beat %0d", frame_position));
    else if (!pixel_ready)
      fail($sformatf("pixel_ready is 0 with %0d frame(s) held and no processed frame open", held));
    else
      fail($sformatf("pixel_ready is 1 with %0d frames held and no processed frame open", held));
  endfunction

  function automatic void core_flush();
    frame_open        = 1'b0;
    held              = 0;
    held_maybe        = 0;
    group_beat        = 0;
    model_flags       = 4'h0;
    model_count       = '{0, 0, 0, 0};
    model_frames      = 0;
    source_presenting = 1'b0;
    expected_group.delete();
    expected_edge.delete();
    expected_optional.delete();
    while (source_beat.size() != 0 && !source_beat[0][49]) begin
      void'(source_beat.pop_front());
      void'(source_group.pop_front());
    end
    core_resets++;
  endfunction

  task automatic core_step();
    int          edge_next;
    int          group;
    logic [49:0] beat;
    edge_next = cycle + 1;

    if (junk) begin
      pixel_valid = 1'($urandom);
      pixel_first = 1'($urandom_range(7, 0) == 0);
      pixel_last  = 1'($urandom_range(7, 0) == 0);
      pixel_data  = 48'({$urandom, $urandom});
      coef_ready  = 1'($urandom);
      return;
    end

    // core reset
    if (!rst_n) begin
      if (armed && pixel_ready)
        fail("pixel_ready is 1 while rst_n is 0");
      if (armed && coef_valid)
        fail("coef_valid is 1 while rst_n is 0");
      if (!core_in_reset)
        core_flush();
      core_in_reset = 1'b1;
      core_wait     = 0;
    end else if (core_in_reset) begin
      if (pixel_ready)
        core_in_reset = 1'b0;
      else if (++core_wait > 8) begin
        if (armed)
          fail("pixel_ready still 0 eight cycles after rst_n rose");
        core_in_reset = 1'b0;
      end
    end

    // output checks
    if (armed && rst_n && !core_in_reset)
      check_pixel_ready();
    if (armed && rst_n && coef_valid && expected_group.size() == 0 && cycle >= coef_quiet) begin
      fail("coef_valid is 1 with no finished frame");
      coef_quiet = cycle + 64;
    end

    // pins driven by the test
    if (stream_forced) begin
      if (pixel_valid && pixel_ready)
        fail("a pixel beat offered by the test was transferred");
      if (coef_valid && coef_ready)
        fail("a coefficient beat was transferred to the test");
      return;
    end

    // pixel source
    if (!source_presenting && source_beat.size() != 0 && edge_next >= source_not_before &&
        chance(source_percent))
      source_presenting = 1'b1;
    if (source_presenting) begin
      beat        = source_beat[0];
      pixel_valid = 1'b1;
      pixel_first = beat[49];
      pixel_last  = beat[48];
      pixel_data  = beat[47:0];
    end else begin
      beat        = '0;
      pixel_valid = 1'b0;
      pixel_first = 1'($urandom);
      pixel_last  = 1'($urandom);
      pixel_data  = 48'({$urandom, $urandom});
    end
    if (pixel_valid && pixel_ready) begin
      void'(source_beat.pop_front());
      group             = source_group.pop_front();
      source_presenting = 1'b0;
      last_beat_edge    = edge_next;
      beats_sent++;
      model_beat(beat[49], beat[48], group, edge_next);
    end

    // coefficient sink
    coef_ready = !coef_hold && chance(coef_percent);
    if (coef_valid && coef_ready)
      model_coef(coef_data, edge_next);
  endtask

  // =========================================================================
  // Register port engine
  // =========================================================================

  // write requests
  logic [14:0] wr_addr     [MAX_IDS];
  logic [31:0] wr_data     [MAX_IDS];
  logic [3:0]  wr_strb     [MAX_IDS];
  int          wr_aw_after [MAX_IDS];
  int          wr_w_after  [MAX_IDS];
  int          wr_state    [MAX_IDS];
  logic [1:0]  wr_resp     [MAX_IDS];
  int          wr_aw_edge  [MAX_IDS];
  int          wr_w_edge   [MAX_IDS];
  int          wr_b_edge   [MAX_IDS];
  int          wr_v_edge   [MAX_IDS];
  int          wr_next            = 0;
  int          aw_ptr             = 0;
  int          w_ptr              = 0;
  int          b_ptr              = 0;

  // read requests
  logic [14:0] rd_addr     [MAX_IDS];
  int          rd_ar_after [MAX_IDS];
  int          rd_state    [MAX_IDS];
  logic [1:0]  rd_resp     [MAX_IDS];
  logic [31:0] rd_data     [MAX_IDS];
  int          rd_ar_edge  [MAX_IDS];
  int          rd_r_edge   [MAX_IDS];
  int          rd_v_edge   [MAX_IDS];
  int          rd_next            = 0;
  int          ar_ptr             = 0;
  int          r_ptr              = 0;

  // channel policy and history
  int          bready_percent     = 100;
  int          rready_percent     = 100;
  bit          hold_through_reset = 1'b0;
  bit          axi_in_reset       = 1'b0;
  bit          b_waiting          = 1'b0;
  bit          r_waiting          = 1'b0;
  logic [1:0]  b_resp_seen        = 2'b00;
  logic [1:0]  r_resp_seen        = 2'b00;
  logic [31:0] r_data_seen        = '0;
  int          aclk_parity        = -1;
  int          axi_release_edges [$];
  bit          core_reset_edges [int];    // aclk edges that see STATUS.CORE_RESET at 1

  // STATUS.CORE_RESET as the specification builds it: rst_n through two clk
  // stages and then two aclk stages
  logic [1:0]  core_sync  = 2'b00;
  logic [1:0]  core_state = 2'b00;
  logic        core_reset_model;

  always @(posedge clk)
    core_sync <= {core_sync[0], rst_n};

  always @(posedge aclk)
    core_state <= {core_state[0], core_sync[1]};

  assign core_reset_model = !core_state[1];

  function automatic void axi_drop();
    for (int id = b_ptr; id < wr_next; id++)
      wr_state[id] = DROPPED;
    aw_ptr = wr_next;
    w_ptr  = wr_next;
    b_ptr  = wr_next;
    for (int id = r_ptr; id < rd_next; id++)
      rd_state[id] = DROPPED;
    ar_ptr = rd_next;
    r_ptr  = rd_next;
  endfunction

  function automatic void drive_requests(int edge_next, bit allowed);
    if (allowed && aw_ptr < wr_next && edge_next >= wr_aw_after[aw_ptr]) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = wr_addr[aw_ptr];
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_awaddr  = 15'($urandom);
    end
    if (allowed && w_ptr < wr_next && edge_next >= wr_w_after[w_ptr]) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata  = wr_data[w_ptr];
      s_axi_wstrb  = wr_strb[w_ptr];
    end else begin
      s_axi_wvalid = 1'b0;
      s_axi_wdata  = $urandom;
      s_axi_wstrb  = 4'($urandom);
    end
    if (allowed && ar_ptr < rd_next && edge_next >= rd_ar_after[ar_ptr]) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = rd_addr[ar_ptr];
    end else begin
      s_axi_arvalid = 1'b0;
      s_axi_araddr  = 15'($urandom);
    end
  endfunction

  task automatic axi_step();
    int edge_next;
    edge_next = cycle + 1;
    if (aclk_parity < 0)
      aclk_parity = edge_next % 2;
    if (core_reset_model)
      core_reset_edges[edge_next] = 1'b1;

    if (junk) begin
      s_axi_awvalid = 1'($urandom);
      s_axi_awaddr  = 15'($urandom);
      s_axi_wvalid  = 1'($urandom);
      s_axi_wdata   = $urandom;
      s_axi_wstrb   = 4'($urandom);
      s_axi_bready  = 1'($urandom);
      s_axi_arvalid = 1'($urandom);
      s_axi_araddr  = 15'($urandom);
      s_axi_rready  = 1'($urandom);
      return;
    end

    // register reset
    if (!aresetn) begin
      if (armed) begin
        if (s_axi_awready) fail("s_axi_awready is 1 while aresetn is 0");
        if (s_axi_wready)  fail("s_axi_wready is 1 while aresetn is 0");
        if (s_axi_arready) fail("s_axi_arready is 1 while aresetn is 0");
        if (s_axi_bvalid)  fail("s_axi_bvalid is 1 while aresetn is 0");
        if (s_axi_rvalid)  fail("s_axi_rvalid is 1 while aresetn is 0");
      end
      if (!axi_in_reset)
        axi_drop();
      axi_in_reset = 1'b1;
      b_waiting    = 1'b0;
      r_waiting    = 1'b0;
      if (port_forced)
        return;
      drive_requests(edge_next, hold_through_reset);
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      return;
    end
    if (axi_in_reset)
      axi_release_edges.push_back(edge_next);
    axi_in_reset = 1'b0;
    if (!armed)
      return;

    // responses
    if (s_axi_bvalid) begin
      if (b_ptr >= aw_ptr || b_ptr >= w_ptr)
        fail("s_axi_bvalid is 1 with no write accepted");
      if (s_axi_bresp != OKAY && s_axi_bresp != SLVERR)
        fail($sformatf("s_axi_bresp is %b", s_axi_bresp));
    end
    if (b_waiting && (!s_axi_bvalid || s_axi_bresp != b_resp_seen))
      fail("the write response changed before s_axi_bready took it");
    if (s_axi_rvalid) begin
      if (r_ptr >= ar_ptr)
        fail("s_axi_rvalid is 1 with no read accepted");
      if (s_axi_rresp != OKAY && s_axi_rresp != SLVERR)
        fail($sformatf("s_axi_rresp is %b", s_axi_rresp));
    end
    if (r_waiting && (!s_axi_rvalid || s_axi_rresp != r_resp_seen || s_axi_rdata != r_data_seen))
      fail("the read response changed before s_axi_rready took it");

    // holding rules
    if (s_axi_awready && (aw_ptr > w_ptr || aw_ptr - b_ptr >= 2))
      fail("s_axi_awready is 1 while a write address is held");
    if (s_axi_wready && (w_ptr > aw_ptr || w_ptr - b_ptr >= 2))
      fail("s_axi_wready is 1 while write data is held");
    if (s_axi_arready && ar_ptr - r_ptr >= 2)
      fail("s_axi_arready is 1 while a read address is held");

    // response valid edges
    if (s_axi_bvalid && !b_waiting && b_ptr < aw_ptr && b_ptr < w_ptr)
      wr_v_edge[b_ptr] = edge_next - 2;
    if (s_axi_rvalid && !r_waiting && r_ptr < ar_ptr)
      rd_v_edge[r_ptr] = edge_next - 2;

    // requests
    drive_requests(edge_next, 1'b1);
    s_axi_bready = 1'(chance(bready_percent));
    s_axi_rready = 1'(chance(rready_percent));

    // transfers at the next edge
    if (s_axi_bvalid && s_axi_bready && b_ptr < aw_ptr && b_ptr < w_ptr) begin
      wr_resp[b_ptr]   = s_axi_bresp;
      wr_b_edge[b_ptr] = edge_next;
      wr_state[b_ptr]  = ANSWERED;
      b_ptr++;
    end
    b_waiting   = s_axi_bvalid && !s_axi_bready;
    b_resp_seen = s_axi_bresp;

    if (s_axi_rvalid && s_axi_rready && r_ptr < ar_ptr) begin
      rd_resp[r_ptr]   = s_axi_rresp;
      rd_data[r_ptr]   = s_axi_rdata;
      rd_r_edge[r_ptr] = edge_next;
      rd_state[r_ptr]  = ANSWERED;
      r_ptr++;
    end
    r_waiting   = s_axi_rvalid && !s_axi_rready;
    r_resp_seen = s_axi_rresp;
    r_data_seen = s_axi_rdata;

    if (s_axi_awvalid && s_axi_awready) begin
      wr_aw_edge[aw_ptr] = edge_next;
      aw_ptr++;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      wr_w_edge[w_ptr] = edge_next;
      w_ptr++;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      rd_ar_edge[ar_ptr] = edge_next;
      ar_ptr++;
    end
  endtask

  // Both engines act on the clk falling edge, half a cycle from every
  // rising edge. The register port acts only on the falling edge just before
  // an aclk rising edge, so that nothing it samples can change before that
  // edge. Resets change a quarter cycle after a rising edge.
  always @(negedge clk) begin
    core_step();
    record_counts(cycle + 1);
    if (aclk == 1'b0)
      axi_step();
    ->stepped;
  end

  // =========================================================================
  // Count history
  // =========================================================================

  // model counts after each recent clk edge, FRAME_COUNT last
  localparam int COUNT_HISTORY = 64;
  localparam int FRAME_INDEX   = 4;

  int          count_history [COUNT_HISTORY][5];

  function automatic void record_counts(int edge_number);
    foreach (model_count[flag])
      count_history[edge_number % COUNT_HISTORY][flag] = model_count[flag];
    count_history[edge_number % COUNT_HISTORY][FRAME_INDEX] = model_frames;
  endfunction

  // A count lags its event by one clk edge and a register read is answered
  // two edges after it is accepted, so a read accepted at edge A may give
  // the model's value after any edge from A - 2 to A.
  function automatic bit count_matches(int index, logic [15:0] value, int accept_edge);
    for (int edge_number = accept_edge - 2; edge_number <= accept_edge; edge_number++)
      if (16'(count_history[edge_number % COUNT_HISTORY][index]) == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // =========================================================================
  // Register access
  // =========================================================================

  function automatic int next_aclk_edge(int edge_number);
    return (edge_number % 2 == aclk_parity) ? edge_number : edge_number + 1;
  endfunction

  function automatic int post_write(logic [14:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                    int aw_after = 0, int w_after = 0);
    int id;
    id = wr_next;
    if (id >= MAX_IDS) begin
      fail("bench write table full");
      finish_run();
    end
    wr_addr[id]     = addr;
    wr_data[id]     = data;
    wr_strb[id]     = strb;
    wr_aw_after[id] = aw_after;
    wr_w_after[id]  = w_after;
    wr_state[id]    = PENDING;
    wr_resp[id]     = 2'b11;
    wr_aw_edge[id]  = -1;
    wr_w_edge[id]   = -1;
    wr_b_edge[id]   = -1;
    wr_v_edge[id]   = -1;
    wr_next++;
    return id;
  endfunction

  function automatic int post_read(logic [14:0] addr, int ar_after = 0);
    int id;
    id = rd_next;
    if (id >= MAX_IDS) begin
      fail("bench read table full");
      finish_run();
    end
    rd_addr[id]     = addr;
    rd_ar_after[id] = ar_after;
    rd_state[id]    = PENDING;
    rd_resp[id]     = 2'b11;
    rd_data[id]     = '0;
    rd_ar_edge[id]  = -1;
    rd_r_edge[id]   = -1;
    rd_v_edge[id]   = -1;
    rd_next++;
    return id;
  endfunction

  task automatic wait_write(int id);
    int          idle;
    int          progress;
    int          seen;
    idle = 0;
    seen = -1;
    while (wr_state[id] == PENDING) begin
      progress = aw_ptr + w_ptr + b_ptr;
      idle = (progress == seen) ? idle + 1 : 0;
      seen = progress;
      if (idle > 2000)
        fatal($sformatf("write of %h to 0x%04h hung (no progress for 2000 cycles)", wr_data[id], wr_addr[id]));
      @(stepped);
    end
  endtask

  task automatic wait_read(int id);
    int          idle;
    int          progress;
    int          seen;
    idle = 0;
    seen = -1;
    while (rd_state[id] == PENDING) begin
      progress = ar_ptr + r_ptr;
      idle = (progress == seen) ? idle + 1 : 0;
      seen = progress;
      if (idle > 2000)
        fatal($sformatf("read of 0x%04h hung (no progress for 2000 cycles)", rd_addr[id]));
      @(stepped);
    end
  endtask

  task automatic write_expect(logic [14:0] addr, logic [31:0] data, logic [3:0] strb,
                              logic [1:0] resp, string what);
    int id;
    id = post_write(addr, data, strb);
    wait_write(id);
    if (wr_state[id] != ANSWERED)
      fail($sformatf("%s: write to 0x%04h was dropped", what, addr));
    else if (wr_resp[id] != resp)
      fail($sformatf("%s: write to 0x%04h answered %b, expected %b", what, addr, wr_resp[id], resp));
  endtask

  task automatic read_expect(logic [14:0] addr, logic [31:0] data, logic [1:0] resp, string what,
                             bit check_data = 1'b1);
    int id;
    id = post_read(addr);
    wait_read(id);
    if (rd_state[id] != ANSWERED)
      fail($sformatf("%s: read of 0x%04h was dropped", what, addr));
    else if (rd_resp[id] != resp)
      fail($sformatf("%s: read of 0x%04h answered %b, expected %b", what, addr, rd_resp[id], resp));
    else if (check_data && rd_data[id] !== data)
      fail($sformatf("%s: read of 0x%04h gave %h, expected %h", what, addr, rd_data[id], data));
  endtask

  task automatic read_value(logic [14:0] addr, output logic [31:0] data, input string what);
    int id;
    id = post_read(addr);
    wait_read(id);
    data = rd_data[id];
    if (rd_state[id] != ANSWERED || rd_resp[id] != OKAY) begin
      fail($sformatf("%s: read of 0x%04h not answered OKAY", what, addr));
      data = '0;
    end
  endtask

  function automatic string flag_name(int flag);
    case (flag)
      FIRST_ABANDON: return "FIRST_ABANDON";
      EARLY_LAST:    return "EARLY_LAST";
      STRAY_BEAT:    return "STRAY_BEAT";
      default:       return "MISSING_LAST";
    endcase
  endfunction

  function automatic string count_name(int index);
    return (index == FRAME_INDEX) ? "FRAME_COUNT" : {flag_name(index), " count"};
  endfunction

  // Reads FRAME_COUNT, ERROR_COUNT0 or ERROR_COUNT1 and compares each count
  // in it with the model's history.
  task automatic read_counts(logic [14:0] addr, output logic [31:0] data, input string what);
    int          id;
    int          low;
    int          high;
    int          accept_edge;
    case (addr)
      FRAME_COUNT:  begin low = FRAME_INDEX;   high = -1;           end
      ERROR_COUNT0: begin low = FIRST_ABANDON; high = EARLY_LAST;   end
      ERROR_COUNT1: begin low = STRAY_BEAT;    high = MISSING_LAST; end
      default:      fatal($sformatf("bench: 0x%04h holds no count", addr));
    endcase
    id = post_read(addr);
    wait_read(id);
    data        = rd_data[id];
    accept_edge = rd_ar_edge[id];
    if (rd_state[id] != ANSWERED || rd_resp[id] != OKAY) begin
      fail($sformatf("%s: read of 0x%04h not answered OKAY", what, addr));
      return;
    end
    if (cycle - accept_edge > COUNT_HISTORY - 4)
      fatal($sformatf("%s: read of 0x%04h answered %0d edges after its acceptance", what, addr,
                      cycle - accept_edge));
    if (!count_matches(low, data[15:0], accept_edge))
      fail($sformatf("%s: %s is %h, the model gives %h to %h over the read", what, count_name(low),
                     data[15:0], 16'(count_history[(accept_edge - 2) % COUNT_HISTORY][low]),
                     16'(count_history[accept_edge % COUNT_HISTORY][low])));
    if (high < 0 && data[31:16] != 16'h0)
      fail($sformatf("%s: FRAME_COUNT bits 31 to 16 are %h", what, data[31:16]));
    else if (high >= 0 && !count_matches(high, data[31:16], accept_edge))
      fail($sformatf("%s: %s is %h, the model gives %h to %h over the read", what, count_name(high),
                     data[31:16], 16'(count_history[(accept_edge - 2) % COUNT_HISTORY][high]),
                     16'(count_history[accept_edge % COUNT_HISTORY][high])));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  // STATUS poll until idle
  task automatic wait_idle(string what);
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      read_value(STATUS, value, what);
      if (value[1:0] == 2'b01)
        return;
      if (value[1] && value[0])
        fail($sformatf("%s: STATUS.IDLE is 1 while STATUS.CORE_RESET is 1", what));
    end
    fatal($sformatf("%s: STATUS never showed IDLE without CORE_RESET", what));
  endtask

  task automatic set_run(bit value);
    int id;
    if (run_model != value)
      run_model = -1;
    id = post_write(CONTROL, {31'($urandom), value});
    wait_write(id);
    if (wr_state[id] != ANSWERED || wr_resp[id] != OKAY)
      fail($sformatf("CONTROL write of run = %0d not answered OKAY", value));
    run_model = value;
  endtask

  // =========================================================================
  // Weights
  // =========================================================================

  logic [47:0] shadow [WEIGHT_WORDS];

  function automatic logic [14:0] weight_addr(int index, int upper);
    return 15'(32'h4000 + (index / 256) * 32'h800 + (index % 256) * 8 + upper * 4);
  endfunction

  function automatic logic [31:0] weight_reg(logic [47:0] word, int upper);
    return upper ? {16'h0000, word[47:32]} : word[31:0];
  endfunction

  function automatic logic [47:0] merge_write(logic [47:0] word, int upper, logic [31:0] data,
                                              logic [3:0] strb);
    logic [47:0] result;
    result = word;
    for (int b = 0; b < 4; b++)
      if (strb[b] && !upper)
        result[8 * b +: 8] = data[8 * b +: 8];
      else if (strb[b] && upper && b < 2)
        result[32 + 8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  // Bits 31 to 16 of every upper register are written with noise, because
  // they must not be stored.
  task automatic load_weights();
    int          first;
    int          last;
    first = wr_next;
    for (int i = 0; i < WEIGHT_WORDS; i++) begin
      void'(post_write(weight_addr(i, 0), weight_mem[i][31:0]));
      last = post_write(weight_addr(i, 1), {16'($urandom), weight_mem[i][47:32]});
      shadow[i] = weight_mem[i][47:0];
    end
    wait_write(last);
    for (int id = first; id <= last; id++)
      if (wr_state[id] != ANSWERED || wr_resp[id] != OKAY)
        fail($sformatf("weight load: write to 0x%04h answered %b", wr_addr[id], wr_resp[id]));
    note($sformatf("weights of case %s loaded by clk edge %0d", case_name, cycle));
  endtask

  task automatic readback_weights(string what);
    int          first;
    int          last;
    int          index;
    logic [31:0] expected;
    first = rd_next;
    for (int i = 0; i < WEIGHT_WORDS; i++) begin
      void'(post_read(weight_addr(i, 0)));
      last = post_read(weight_addr(i, 1));
    end
    wait_read(last);
    for (int id = first; id <= last; id++) begin
      index    = (id - first) / 2;
      expected = weight_reg(shadow[index], (id - first) % 2);
      if (rd_state[id] != ANSWERED || rd_resp[id] != OKAY)
        fail($sformatf("%s: read of 0x%04h answered %b", what, rd_addr[id], rd_resp[id]));
      else if (rd_data[id] !== expected)
        fail($sformatf("%s: SRAM %0d word %0d %s reads %h, expected %h", what, index / 256, index % 256,
                       ((id - first) % 2) ? "upper" : "lower", rd_data[id], expected));
    end
  endtask

  // case image restore
  task automatic restore_weights();
    int last;
    last = -1;
    for (int i = 0; i < WEIGHT_WORDS; i++)
      if (shadow[i] !== weight_mem[i][47:0]) begin
        void'(post_write(weight_addr(i, 0), weight_mem[i][31:0]));
        last = post_write(weight_addr(i, 1), {16'h0, weight_mem[i][47:32]});
        shadow[i] = weight_mem[i][47:0];
      end
    if (last >= 0) begin
      wait_write(last);
      if (wr_resp[last] != OKAY)
        fail("weight restore not answered OKAY");
    end
  endtask

  task automatic check_word(int index, string what);
    read_expect(weight_addr(index, 0), weight_reg(shadow[index], 0), OKAY, what);
    read_expect(weight_addr(index, 1), weight_reg(shadow[index], 1), OKAY, what);
  endtask

  // =========================================================================
  // Streams
  // =========================================================================

  // A group of -1 takes the finished frames in stream order.
  task automatic queue_beats(int first, int count, bit by_position);
    for (int i = first; i < first + count; i++) begin
      source_beat.push_back(beat_mem[i][49:0]);
      source_group.push_back(by_position ? i / 256 : -1);
    end
  endtask

  task automatic queue_frame(int frame);
    queue_beats(256 * frame, 256, 1'b1);
  endtask

  task automatic queue_raw(logic first, logic last, logic [47:0] data);
    source_beat.push_back({first, last, data});
    source_group.push_back(-1);
  endtask

  task automatic wait_sent(string what);
    int          idle;
    int          seen;
    idle = 0;
    seen = -1;
    while (source_beat.size() != 0) begin
      idle = (beats_sent == seen) ? idle + 1 : 0;
      seen = beats_sent;
      if (idle > 3000)
        fatal($sformatf("%s: the pixel stream stalled for 3000 cycles with %0d beats left", what,
                        source_beat.size()));
      @(stepped);
    end
  endtask

  task automatic wait_coefs(string what);
    int          idle;
    int          seen;
    idle = 0;
    seen = -1;
    while (expected_group.size() != 0) begin
      idle = (coef_beats == seen) ? idle + 1 : 0;
      seen = coef_beats;
      if (idle > 3000)
        fatal($sformatf("%s: frame %0d gave no coefficient beat for 3000 cycles", what, expected_group[0]));
      @(stepped);
    end
  endtask

  task automatic wait_stream(string what);
    wait_sent(what);
    wait_coefs(what);
    wait_cycles(40);
  endtask

  task automatic wait_beats(int count, string what);
    int          idle;
    int          seen;
    idle = 0;
    seen = -1;
    while (beats_sent < count) begin
      idle = (beats_sent == seen) ? idle + 1 : 0;
      seen = beats_sent;
      if (idle > 3000)
        fatal($sformatf("%s: the pixel stream stalled at beat %0d", what, beats_sent));
      @(stepped);
    end
  endtask

  task automatic check_status(logic [31:0] flags, logic [31:0] frames, logic [31:0] count0,
                              logic [31:0] count1, string what);
    read_expect(ERROR_FLAGS,  flags,  OKAY, {what, ", ERROR_FLAGS"});
    read_expect(FRAME_COUNT,  frames, OKAY, {what, ", FRAME_COUNT"});
    read_expect(ERROR_COUNT0, count0, OKAY, {what, ", ERROR_COUNT0"});
    read_expect(ERROR_COUNT1, count1, OKAY, {what, ", ERROR_COUNT1"});
  endtask

  task automatic check_status_model(string what);
    check_status({28'h0, model_flags}, model_frames,
                 {16'(model_count[EARLY_LAST]), 16'(model_count[FIRST_ABANDON])},
                 {16'(model_count[MISSING_LAST]), 16'(model_count[STRAY_BEAT])}, what);
  endtask

  // totals against the status vector
  task automatic check_case_totals();
    if (beats_sent != beat_total)
      fail($sformatf("%0d pixel beats sent, the case holds %0d", beats_sent, beat_total));
    if (coef_beats != coef_total)
      fail($sformatf("%0d coefficient beats accepted, the case expects %0d", coef_beats, coef_total));
    if ({28'h0, model_flags} != status_mem[0][31:0] || model_frames != status_mem[1] ||
        {16'(model_count[EARLY_LAST]), 16'(model_count[FIRST_ABANDON])} != status_mem[2][31:0] ||
        {16'(model_count[MISSING_LAST]), 16'(model_count[STRAY_BEAT])} != status_mem[3][31:0])
      fail($sformatf("the bench frame model disagrees with %s.status.hex", case_name));
    check_status(status_mem[0][31:0], status_mem[1][31:0], status_mem[2][31:0], status_mem[3][31:0],
                 {"case ", case_name});
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  int          assert_edge   = 0;

  task automatic after_edge();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Asserts the chosen resets a quarter cycle after the next rising edge and
  // releases them exactly RESET_CYCLES clk periods later.
  task automatic pulse_reset(bit core, bit regs, output int release_at);
    after_edge();
    assert_edge = cycle;
    if (core)
      rst_n = 1'b0;
    if (regs) begin
      aresetn   = 1'b0;
      run_model = -1;
    end
    repeat (RESET_CYCLES) after_edge();
    rst_n      = 1'b1;
    aresetn    = 1'b1;
    release_at = cycle;
    if (regs)
      run_model = 0;
  endtask

  task automatic start_bench(bit random_start);
    if (random_start) begin
      junk = 1'b1;
      repeat ($urandom_range(60, 20)) after_edge();
      rst_n   = 1'b0;
      aresetn = 1'b0;
      junk    = 1'b0;
      repeat (RESET_CYCLES) after_edge();
    end else begin
      rst_n   = 1'b0;
      aresetn = 1'b0;
      repeat (8) after_edge();
    end
    rst_n     = 1'b1;
    aresetn   = 1'b1;
    armed     = 1'b1;
    run_model = 0;
    @(stepped);

    // reset values
    wait_idle("after reset");
    read_expect(CONTROL, 32'h0, OKAY, "CONTROL after reset");
    read_expect(STATUS,  32'h1, OKAY, "STATUS after reset");
    check_status(32'h0, 32'h0, 32'h0, 32'h0, "after reset");
  endtask

  // =========================================================================
  // Test workload
  // =========================================================================

  task automatic test_workload();
    int span;
    load_case("workload");
    start_bench(1'b0);
    load_weights();
    set_run(1'b1);

    latency_exact = 1'b1;
    queue_beats(0, beat_total, 1'b1);
    wait_stream("workload");
    check_case_totals();
    read_expect(STATUS, 32'h1, OKAY, "STATUS after the workload");

    // figures
    if (beat0_count < 2)
      fail("fewer than two frames accepted, frame_cycles undefined");
    else begin
      span = beat0_last_edge - beat0_first_edge;
      if (span % (beat0_count - 1) == 0)
        $display("FIGURE frame_cycles %0d", span / (beat0_count - 1));
      else
        $display("FIGURE frame_cycles %0.2f", real'(span) / real'(beat0_count - 1));
    end
    $display("FIGURE frame_latency %0d", max_latency);
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("first-beat latency %0d is above the specification's limit of %0d",
                     max_latency, LATENCY_LIMIT));
  endtask

  // =========================================================================
  // Test stalls
  // =========================================================================

  task automatic test_stalls();
    int          accepted;
    int          ready_high;
    int          held_frame;
    load_case("workload");
    start_bench(1'b0);
    load_weights();
    set_run(1'b1);

    source_percent  = 70;
    coef_percent = 60;
    queue_beats(0, beat_total, 1'b1);

    // two results held
    while (!(beat0_count >= 4 && frame_open && expected_group.size() == 0)) @(stepped);
    coef_hold = 1'b1;
    held_frame = beat0_count - 1;
    if (held_frame > 5)
      fatal("bench: the coefficient hold started too late in the stream");
    note($sformatf("coef_ready held low from clk edge %0d in frame %0d", cycle, held_frame));
    wait_beats((held_frame + 2) * 256, "stalls");
    accepted   = beats_sent;
    ready_high = 0;
    for (int i = 0; i < 400; i++) begin
      @(stepped);
      if (pixel_ready)
        ready_high++;
    end
    if (beats_sent != accepted)
      fail($sformatf("%0d beats of frame %0d accepted while two frames held their results",
                     beats_sent - accepted, held_frame + 2));
    if (ready_high != 0)
      fail($sformatf("pixel_ready was 1 in %0d of 400 cycles with two results held", ready_high));
    if (expected_group.size() != 2)
      fail($sformatf("%0d finished frames waiting, 2 expected", expected_group.size()));
    read_expect(STATUS, 32'h0, OKAY, "STATUS with two results held");
    coef_hold = 1'b0;
    note($sformatf("coef_ready released at clk edge %0d", cycle));

    wait_stream("stalls");
    check_case_totals();
  endtask

  // =========================================================================
  // Test corners
  // =========================================================================

  task automatic test_corners();
    int release_at;
    load_case("corners");
    start_bench(1'b0);
    watchdog = 400000;
    load_weights();
    set_run(1'b1);
    queue_beats(0, beat_total, 1'b1);
    wait_stream("corners");
    check_case_totals();

    // datapath case
    // A core reset clears FRAME_COUNT, so the second case's totals start
    // from zero as its status file expects.
    set_run(1'b0);
    load_case("datapath");
    pulse_reset(1'b1, 1'b0, release_at);
    wait_idle("before the datapath case");
    beats_sent = 0;
    coef_beats = 0;
    load_weights();
    set_run(1'b1);
    queue_beats(0, beat_total, 1'b1);
    wait_stream("datapath");
    check_case_totals();
  endtask

  // =========================================================================
  // Test weights
  // =========================================================================

  localparam logic [14:0] UNMAPPED [8] = '{15'h0018, 15'h001C, 15'h0020, 15'h0100,
                                          15'h0FFC, 15'h2000, 15'h3000, 15'h3FFC};

  int          refused_words [$];

  // A weight write and read that must be refused, with the word unchanged.
  task automatic refused_access(int index, string what);
    refused_words.push_back(index);
    write_expect(weight_addr(index, 0), ~shadow[index][31:0], 4'hF, SLVERR, what);
    write_expect(weight_addr(index, 1), {16'h0, ~shadow[index][47:32]}, 4'hF, SLVERR, what);
    read_expect(weight_addr(index, 0), 32'h0, SLVERR, what, 1'b0);
  endtask

  task automatic test_weights();
    int          index;
    int          id;
    int          last_beat;
    logic [31:0] data;
    logic [3:0]  strobes [9] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h5, 4'hA, 4'hC, 4'h0, 4'hF};
    bit          refused [$];
    int          offsets [$];

    load_case("workload");
    start_bench(1'b0);
    watchdog = 400000;

    // load and readback
    load_weights();
    readback_weights("readback");

    // halves and byte strobes
    for (int sram = 0; sram < 8; sram++) begin
      index = 256 * sram + $urandom_range(255, 0);
      for (int u = 0; u < 2; u++)
        foreach (strobes[k]) begin
          data = $urandom;
          write_expect(weight_addr(index, u), data, strobes[k], OKAY, "strobed write");
          shadow[index] = merge_write(shadow[index], u, data, strobes[k]);
          check_word(index, $sformatf("SRAM %0d word %0d after strobes %b on the %s half", sram,
                                      index % 256, strobes[k], u ? "upper" : "lower"));
        end
    end

    // undecoded address bits
    index = $urandom_range(WEIGHT_WORDS - 1, 0);
    read_expect(weight_addr(index, 0) | 15'h3, weight_reg(shadow[index], 0), OKAY, "unaligned read");
    read_expect(CONTROL | 15'h2, 32'h0, OKAY, "unaligned CONTROL read");

    // read-only and write-1-to-clear registers
    write_expect(STATUS,       32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write");
    write_expect(FRAME_COUNT,  32'hFFFF_FFFF, 4'hF, OKAY, "FRAME_COUNT write");
    write_expect(ERROR_COUNT0, 32'hFFFF_FFFF, 4'hF, OKAY, "ERROR_COUNT0 write");
    write_expect(ERROR_COUNT1, 32'hFFFF_FFFF, 4'hF, OKAY, "ERROR_COUNT1 write");
    write_expect(ERROR_FLAGS,  32'hFFFF_FFFF, 4'hF, OKAY, "ERROR_FLAGS write");
    read_expect(STATUS, 32'h1, OKAY, "STATUS after writes");
    check_status(32'h0, 32'h0, 32'h0, 32'h0, "read-only registers after writes");
    write_expect(CONTROL, 32'hFFFF_FFFE, 4'hF, OKAY, "CONTROL write of unused bits");
    read_expect(CONTROL, 32'h0, OKAY, "CONTROL unused bits");

    // unmapped addresses
    foreach (UNMAPPED[k]) begin
      write_expect(UNMAPPED[k], 32'h0000_0001, 4'hF, SLVERR, $sformatf("unmapped 0x%04h", UNMAPPED[k]));
      read_expect(UNMAPPED[k], 32'h0, SLVERR, $sformatf("unmapped 0x%04h", UNMAPPED[k]));
    end
    read_expect(CONTROL, 32'h0, OKAY, "CONTROL after unmapped writes");

    // run set, datapath idle
    set_run(1'b1);
    read_expect(STATUS, 32'h1, OKAY, "STATUS idle with run = 1");
    index = $urandom_range(WEIGHT_WORDS - 1, 0);
    refused_access(index, "weight access with run = 1");
    set_run(1'b0);
    check_word(index, "word after refused writes with run = 1");

    // frame open, run cleared
    restore_weights();
    set_run(1'b1);
    queue_beats(0, 100, 1'b1);
    wait_sent("weights");
    set_run(1'b0);
    read_expect(STATUS, 32'h0, OKAY, "STATUS with a frame open");
    index = $urandom_range(WEIGHT_WORDS - 1, 0);
    refused_access(index, "weight access with a frame open");

    // frame in the pipeline
    coef_hold = 1'b1;
    queue_beats(100, 156, 1'b1);
    wait_sent("weights");
    last_beat = last_beat_edge;
    index = $urandom_range(WEIGHT_WORDS - 1, 0);
    id = post_write(weight_addr(index, 0), ~shadow[index][31:0]);
    wait_write(id);
    if (wr_resp[id] != SLVERR)
      fail("weight write with the frame in the pipeline not refused");
    if (wr_w_edge[id] - last_beat >= 12)
      fail($sformatf("bench: pipeline write accepted %0d edges after the last beat", wr_w_edge[id] - last_beat));
    note($sformatf("pipeline write accepted %0d edges after the last pixel beat", wr_w_edge[id] - last_beat));
    refused_access(index, "weight access with the frame in the pipeline");

    // result waiting in the buffer
    wait_cycles(60);
    read_expect(STATUS, 32'h0, OKAY, "STATUS with the result waiting");
    refused_access(index, "weight access with the result waiting");

    // after the last coefficient beat
    coef_hold = 1'b0;
    wait_coefs("weights");
    index = $urandom_range(WEIGHT_WORDS - 1, 0);
    data  = $urandom;
    write_expect(weight_addr(index, 0), data, 4'hF, OKAY, "weight write after the last coefficient beat");
    shadow[index] = merge_write(shadow[index], 0, data, 4'hF);
    read_expect(STATUS, 32'h1, OKAY, "STATUS after the frame left");
    check_word(index, "word written after the frame left");

    // write sweep across the frame end
    for (int k = -3; k <= 25; k += 2) begin
      restore_weights();
      set_run(1'b1);
      source_not_before = next_aclk_edge(cycle + 8);
      last_beat         = source_not_before + 255;
      queue_frame(k & 1);
      wait_beats(beats_sent + 10, "weights sweep");
      set_run(1'b0);
      index = $urandom_range(WEIGHT_WORDS - 1, 0);
      data  = $urandom;
      id = post_write(weight_addr(index, 0), data, 4'hF, last_beat + k, last_beat + k);
      wait_write(id);
      wait_stream("weights sweep");
      if (last_beat_edge != last_beat)
        fail($sformatf("bench: sweep frame ended at edge %0d, not %0d", last_beat_edge, last_beat));
      if (wr_resp[id] == OKAY && wr_b_edge[id] <= release_edge)
        fail($sformatf("weight write answered OKAY at edge %0d, before the frame left at edge %0d",
                       wr_b_edge[id], release_edge));
      if (wr_resp[id] == SLVERR && wr_aw_edge[id] > release_edge && wr_w_edge[id] > release_edge)
        fail($sformatf("weight write accepted at edge %0d, after the frame left at %0d, refused",
                       wr_w_edge[id], release_edge));
      if (wr_resp[id] == OKAY)
        shadow[index] = merge_write(shadow[index], 0, data, 4'hF);
      if (refused.size() != 0 && refused[$] == 1'b0 && wr_resp[id] == SLVERR)
        fail("weight write refused after a later-timed one was done");
      refused.push_back(wr_resp[id] == SLVERR);
      offsets.push_back(wr_w_edge[id] - release_edge);
      check_word(index, $sformatf("word after the sweep write at offset %0d", k));
    end
    data = 0;
    foreach (refused[k])
      data += refused[k];
    note($sformatf("frame-end sweep: %0d of %0d writes refused, accepted from %0d to %0d edges after the frame left",
                   data, refused.size(), offsets[0], offsets[$]));

    // refused words unchanged
    foreach (refused_words[k])
      check_word(refused_words[k], "word after refused writes");
  endtask

  // =========================================================================
  // Test frames
  // =========================================================================

  // A clear of one flag meets an error beat of that flag at every offset
  // around the clear write. Whether the clear or the new error came first
  // cannot be seen at the pins, so each trial only has to be consistent.
  task automatic clear_sweep(int flag);
    int          id;
    int          start;
    int          beat_edge;
    int          first_set;
    int          span;
    string       pattern;
    logic [31:0] value;

    // timing of a clear
    id = post_write(ERROR_FLAGS, 32'h0);
    wait_write(id);
    span = wr_b_edge[id] - wr_w_edge[id];

    first_set = 99;
    pattern   = "";
    for (int k = -3; k <= span + 4; k++) begin
      start = next_aclk_edge(cycle + 8);
      id = post_write(ERROR_FLAGS, 32'h1 << flag, 4'hF, start, start);
      source_not_before = start + k;
      if (flag == STRAY_BEAT)
        queue_raw(1'b0, 1'b0, 48'($urandom));
      else
        queue_raw(1'b1, 1'b1, 48'($urandom));
      wait_write(id);
      wait_sent("clear sweep");
      wait_cycles(20);
      beat_edge = last_beat_edge;
      read_value(ERROR_FLAGS, value, "clear sweep");
      if (value[31:0] & ~(32'h1 << flag))
        fail($sformatf("clear sweep: ERROR_FLAGS is %h with only flag %0d raised", value, flag));
      if (value[flag] && (beat_edge <= wr_w_edge[id] || beat_edge <= wr_aw_edge[id]))
        fail($sformatf("flag %0d raised at edge %0d survived a clear accepted at edge %0d",
                       flag, beat_edge, wr_w_edge[id]));
      if (!value[flag] && beat_edge > wr_b_edge[id])
        fail($sformatf("flag %0d raised at edge %0d lost to a clear answered at edge %0d",
                       flag, beat_edge, wr_b_edge[id]));
      if (!value[flag] && first_set != 99)
        fail($sformatf("flag %0d cleared at offset %0d after being kept at offset %0d", flag, k, first_set));
      if (value[flag] && first_set == 99)
        first_set = k;
      pattern = {pattern, value[flag] ? "1" : "0"};
      model_flags[flag] = value[flag];
      write_expect(ERROR_FLAGS, 32'h1 << flag, 4'hF, OKAY, "clear after the sweep trial");
      model_flags[flag] = 1'b0;
    end
    note($sformatf("clear sweep of flag %0d, offsets from -3: %s", flag, pattern));
  endtask

  // An odd beat with pixel_last abandons its frame and returns the credit at
  // its own edge, while run is already 0. A write of a word that the beat's
  // pair would read, and its readback, then start at each aclk edge from
  // three edges before the abandoning beat to nine after it. The abandoning
  // beat must release no pair, so none of these accesses may meet its reads.
  task automatic abandon_access_sweep();
    int          abandon_beat;
    int          abandon_edge;
    int          index;
    int          upper;
    int          write_id;
    int          read_id;
    int          first_done;
    logic [31:0] data;
    logic [31:0] expected;
    string       pattern;

    first_done = 99;
    pattern    = "";
    for (int k = -3; k <= 9; k += 2) begin
      restore_weights();
      set_run(1'b1);
      abandon_beat      = 2 * $urandom_range(100, 60) + 1;
      source_not_before = next_aclk_edge(cycle + 8);
      abandon_edge      = source_not_before + abandon_beat;
      for (int beat = 0; beat <= abandon_beat; beat++)
        queue_raw(beat == 0, beat == abandon_beat, 48'({$urandom, $urandom}));
      wait_beats(beats_sent + 10, "abandon sweep");
      set_run(1'b0);

      // access to the pair's word
      index    = 256 * $urandom_range(7, 0) + 2 * (abandon_beat / 2) + $urandom_range(1, 0);
      upper    = $urandom_range(1, 0);
      data     = $urandom;
      write_id = post_write(weight_addr(index, upper), data, 4'hF, abandon_edge + k, abandon_edge + k);
      wait_write(write_id);
      read_id = post_read(weight_addr(index, upper));
      wait_read(read_id);
      wait_sent("abandon sweep");
      if (last_beat_edge != abandon_edge)
        fail($sformatf("bench: abandoning beat at edge %0d, not %0d", last_beat_edge, abandon_edge));

      // responses
      if (wr_resp[write_id] == OKAY && wr_b_edge[write_id] <= abandon_edge)
        fail($sformatf("weight write answered OKAY at edge %0d, before the abandoning beat at edge %0d",
                       wr_b_edge[write_id], abandon_edge));
      if (wr_resp[write_id] == SLVERR && wr_aw_edge[write_id] > abandon_edge &&
          wr_w_edge[write_id] > abandon_edge)
        fail($sformatf("weight write accepted at edge %0d, after the abandoning beat at edge %0d, refused",
                       wr_w_edge[write_id], abandon_edge));
      if (wr_resp[write_id] == SLVERR && first_done != 99)
        fail($sformatf("weight write at offset %0d refused after one at offset %0d was done", k, first_done));
      if (wr_resp[write_id] == OKAY) begin
        shadow[index] = merge_write(shadow[index], upper, data, 4'hF);
        if (first_done == 99)
          first_done = k;
      end
      pattern = {pattern, (wr_resp[write_id] == OKAY) ? "D" : "r"};

      // readback and memory
      expected = weight_reg(shadow[index], upper);
      if (rd_resp[read_id] != OKAY)
        fail($sformatf("readback at offset %0d after the abandoning beat answered %b", k, rd_resp[read_id]));
      else if (rd_data[read_id] !== expected)
        fail($sformatf("readback at offset %0d of SRAM %0d word %0d gave %h, expected %h", k, index / 256,
                       index % 256, rd_data[read_id], expected));
      check_word(index, $sformatf("word after the access at offset %0d", k));
      check_word(index ^ 1, $sformatf("other half of the pair after the access at offset %0d", k));
      read_expect(STATUS, 32'h1, OKAY, "STATUS after the abandon sweep trial");
    end
    note($sformatf("weight access around an abandoning odd beat, offsets from -3 in aclk steps (D done, r refused): %s",
                   pattern));
    restore_weights();
  endtask

  // One error at every edge takes its count to 0xFFFF with an event
  // pending, and 1,024 more follow. The count's register is read back to
  // back from 256 events before saturation to the end of the burst.
  // FIRST_ABANDON takes beats with pixel_first only, each inside the frame
  // that the beat before opened, and its last beat has pixel_last as well
  // so that no frame is left open.
  task automatic error_burst(int flag);
    int          burst_first;
    int          saturate_beat;
    int          burst_end;
    int          rising_reads;
    int          saturated_reads;
    logic [14:0] addr;
    logic [15:0] count;
    logic [31:0] value;
    string       what;

    what = $sformatf("%s burst", flag_name(flag));
    if (flag == MISSING_LAST)
      fatal("bench: MISSING_LAST takes 256 beats an event and has no burst");

    // flags cleared first
    write_expect(ERROR_FLAGS, 32'hF, 4'hF, OKAY, {"ERROR_FLAGS clear before the ", what});
    model_flags = 4'h0;
    check_status_model({"before the ", what});
    if (frame_open || source_beat.size() != 0 || model_count[flag] > 65535 - 256)
      fatal($sformatf("bench: the %s starts with a frame open, beats queued or the count at %0d",
                      what, model_count[flag]));

    burst_first   = beats_sent;
    saturate_beat = burst_first + 65535 - model_count[flag] + (flag == FIRST_ABANDON);
    burst_end     = saturate_beat + 1024;
    for (int beat = burst_first; beat < burst_end; beat++)
      case (flag)
        FIRST_ABANDON: queue_raw(1'b1, beat == burst_end - 1, 48'({$urandom, $urandom}));
        EARLY_LAST:    queue_raw(1'b1, 1'b1, 48'({$urandom, $urandom}));
        default:       queue_raw(1'b0, 1'($urandom), 48'({$urandom, $urandom}));
      endcase

    // count reads
    addr = (flag == STRAY_BEAT) ? ERROR_COUNT1 : ERROR_COUNT0;
    wait_beats(saturate_beat - 256, what);
    rising_reads    = 0;
    saturated_reads = 0;
    while (source_beat.size() != 0) begin
      read_counts(addr, value, what);
      count = (flag == EARLY_LAST) ? value[31:16] : value[15:0];
      if (count != 16'hFFFF)
        rising_reads++;
      else if (source_beat.size() != 0)
        saturated_reads++;
    end
    if (rising_reads == 0 || saturated_reads < 16)
      fail($sformatf("%s: %0d reads before saturation and %0d after it, during the burst", what,
                     rising_reads, saturated_reads));
    wait_sent(what);
    wait_cycles(20);
    if (model_count[flag] != 16'hFFFF)
      fail($sformatf("%s: the bench model counts %0d events", what, model_count[flag]));
    check_status_model({"after the ", what});
    note($sformatf("%s of %0d beats, %s read %0d times before 0xFFFF and %0d after", what,
                   burst_end - burst_first, (addr == ERROR_COUNT1) ? "ERROR_COUNT1" : "ERROR_COUNT0",
                   rising_reads, saturated_reads));

    // flag at a saturated count
    write_expect(ERROR_FLAGS, 32'h1 << flag, 4'hF, OKAY, $sformatf("%s clear at 0xFFFF", flag_name(flag)));
    model_flags[flag] = 1'b0;
    check_status_model($sformatf("after the %s clear at 0xFFFF", flag_name(flag)));
    case (flag)
      FIRST_ABANDON: begin
        queue_raw(1'b1, 1'b0, 48'({$urandom, $urandom}));
        queue_raw(1'b1, 1'b1, 48'({$urandom, $urandom}));
      end
      EARLY_LAST:    queue_raw(1'b1, 1'b1, 48'({$urandom, $urandom}));
      default:       queue_raw(1'b0, 1'b0, 48'({$urandom, $urandom}));
    endcase
    wait_sent($sformatf("%s at 0xFFFF", flag_name(flag)));
    wait_cycles(20);
    check_status_model($sformatf("after a %s at 0xFFFF", flag_name(flag)));
  endtask

  task automatic test_frames();
    logic [31:0] flags;
    int          last_frame;
    load_case("frames");
    start_bench(1'b0);
    load_weights();
    set_run(1'b1);

    queue_beats(0, beat_total, 1'b0);
    wait_stream("frames");
    check_case_totals();

    // write 1 to clear
    flags = status_mem[0][31:0];
    write_expect(ERROR_FLAGS, 32'h0, 4'hF, OKAY, "ERROR_FLAGS write of 0");
    read_expect(ERROR_FLAGS, flags, OKAY, "ERROR_FLAGS after writing 0");
    write_expect(ERROR_FLAGS, 32'hFFFF_FFF0, 4'hF, OKAY, "ERROR_FLAGS write of unused bits");
    read_expect(ERROR_FLAGS, flags, OKAY, "ERROR_FLAGS after writing unused bits");
    for (int flag = 0; flag < 4; flag++) begin
      write_expect(ERROR_FLAGS, 32'h1 << flag, 4'hF, OKAY, "ERROR_FLAGS clear");
      flags[flag] = 1'b0;
      read_expect(ERROR_FLAGS, flags, OKAY, $sformatf("ERROR_FLAGS after clearing flag %0d", flag));
    end
    model_flags = 4'h0;
    read_expect(ERROR_COUNT0, status_mem[2][31:0], OKAY, "ERROR_COUNT0 after the clears");
    read_expect(ERROR_COUNT1, status_mem[3][31:0], OKAY, "ERROR_COUNT1 after the clears");

    // clear meets a new error
    clear_sweep(STRAY_BEAT);
    clear_sweep(EARLY_LAST);
    check_status_model("after the clear sweeps");

    // weight access after an abandoning odd beat
    abandon_access_sweep();
    check_status_model("after the abandon sweep");

    // STRAY_BEAT count saturation
    error_burst(STRAY_BEAT);
    set_run(1'b1);

    // last frame, then without pixel_last
    last_frame = coef_total / 4 - 1;
    if (!beat_mem[beat_total - 256][49] || !beat_mem[beat_total - 1][48])
      fail("the frames case does not end with a good frame");
    else
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        for (int i = beat_total - 256; i < beat_total; i++) begin
          source_beat.push_back(beat_mem[i][49:0]);
          source_group.push_back(last_frame);
        end
        if (repeat_count == 1)
          source_beat[source_beat.size() - 1][48] = 1'b0;
        wait_stream("frames, last frame again");
        check_status_model($sformatf("after the last frame, %s", repeat_count ? "no pixel_last" : "as sent"));
      end
  endtask

  // =========================================================================
  // Test counts
  // =========================================================================

  task automatic test_counts();
    load_case("small");
    start_bench(1'b0);
    watchdog = 400000;
    load_weights();
    set_run(1'b1);

    traffic(2);
    wait_stream("counts, frames before the bursts");
    check_status_model("frames before the bursts");

    // one error at every edge
    error_burst(FIRST_ABANDON);
    error_burst(EARLY_LAST);

    traffic(2);
    wait_stream("counts, frames after the bursts");
    check_status_model("frames after the bursts");
  endtask

  // =========================================================================
  // Test wraps
  // =========================================================================

  // Every frame's beat 255 comes without pixel_last, so the MISSING_LAST
  // count saturates at frame 65,535 and FRAME_COUNT wraps at frame 65,536.
  // The two counts are read back to back from eight frames before the first
  // to eight frames after the second, and every 1,024 frames elsewhere. This
  // run takes about 17 million clk cycles and is not a sign-off run.
  localparam int WRAP_FRAMES = 65536 + 64;

  task automatic test_wraps();
    int          dense_first;
    int          dense_end;
    int          next_poll;
    int          missing_rising;
    int          missing_saturated;
    int          frames_top;
    int          frames_wrapped;
    logic [31:0] value;

    load_case("small");
    start_bench(1'b0);
    watchdog = 256 * WRAP_FRAMES + 200000;
    load_weights();
    set_run(1'b1);
    latency_exact = 1'b1;

    dense_first       = 256 * (65535 - 8);
    dense_end         = 256 * (65536 + 8);
    next_poll         = 0;
    missing_rising    = 0;
    missing_saturated = 0;
    frames_top        = 0;
    frames_wrapped    = 0;
    fork
      // frames without pixel_last
      for (int frame = 0; frame < WRAP_FRAMES; frame++) begin
        while (source_beat.size() >= 256) @(stepped);
        queue_frame(frame % 2);
        source_beat[source_beat.size() - 1][48] = 1'b0;
      end

      // count reads
      while (beats_sent < 256 * WRAP_FRAMES) begin
        if (beats_sent < next_poll && (beats_sent < dense_first || beats_sent >= dense_end)) begin
          @(stepped);
          continue;
        end
        if (beats_sent >= next_poll)
          next_poll += 256 * 1024;
        read_counts(ERROR_COUNT1, value, "wraps");
        if (value[31:16] >= 16'hFFF0 && value[31:16] != 16'hFFFF)
          missing_rising++;
        else if (value[31:16] == 16'hFFFF && beats_sent < 256 * (WRAP_FRAMES - 1))
          missing_saturated++;
        read_counts(FRAME_COUNT, value, "wraps");
        if (value[15:0] == 16'hFFFF)
          frames_top++;
        else if (frames_top != 0 && value[15:0] < 16'h0100)
          frames_wrapped++;
      end
    join
    wait_stream("wraps");

    // coverage of the reads
    if (missing_rising == 0 || missing_saturated < 16)
      fail($sformatf("wraps: MISSING_LAST count read %0d times from 0xFFF0 to 0xFFFE and %0d times at 0xFFFF with frames to come",
                     missing_rising, missing_saturated));
    if (frames_top == 0 || frames_wrapped == 0)
      fail($sformatf("wraps: FRAME_COUNT read %0d times at 0xFFFF and %0d times after the wrap",
                     frames_top, frames_wrapped));
    if (model_count[MISSING_LAST] != 16'hFFFF || model_frames != WRAP_FRAMES % 65536)
      fail($sformatf("wraps: the bench model counts %0d missing pixel_last beats and FRAME_COUNT %0d",
                     model_count[MISSING_LAST], model_frames));
    check_status_model("after the wraps");
    note($sformatf("wraps: %0d frames, MISSING_LAST count read %0d times below 0xFFFF from 0xFFF0 and %0d at it, FRAME_COUNT %0d times at 0xFFFF and %0d after the wrap",
                   WRAP_FRAMES, missing_rising, missing_saturated, frames_top, frames_wrapped));

    // flag at a saturated count
    write_expect(ERROR_FLAGS, 32'h1 << MISSING_LAST, 4'hF, OKAY, "MISSING_LAST clear at 0xFFFF");
    model_flags[MISSING_LAST] = 1'b0;
    check_status_model("after the MISSING_LAST clear at 0xFFFF");
    queue_frame(0);
    source_beat[source_beat.size() - 1][48] = 1'b0;
    wait_stream("frame after the wraps");
    check_status_model("after a missing pixel_last at 0xFFFF");
  endtask

  // =========================================================================
  // Test axi
  // =========================================================================

  task automatic test_axi();
    int          base;
    int          index [4];
    int          id;
    int          write_ids [3];
    int          read_ids [3];
    int          first;
    logic [31:0] value [4];
    logic [31:0] data;
    int          written [$];

    load_case("small");
    start_bench(1'b0);

    for (int i = 0; i < 4; i++) begin
      index[i] = 256 * (2 * i + 1) + $urandom_range(255, 0);
      value[i] = $urandom;
      write_expect(weight_addr(index[i], 0), value[i], 4'hF, OKAY, "setup write");
    end

    // AW before W
    base = next_aclk_edge(cycle + 4);
    data = $urandom;
    id = post_write(weight_addr(index[0], 0), data, 4'hF, base, base + 12);
    wait_write(id);
    if (!(wr_aw_edge[id] < wr_w_edge[id]))
      fail("bench: AW was not accepted before W");
    if (wr_resp[id] != OKAY)
      fail("write with AW before W not answered OKAY");
    value[0] = data;
    read_expect(weight_addr(index[0], 0), value[0], OKAY, "AW before W");

    // W before AW
    base = next_aclk_edge(cycle + 4);
    data = $urandom;
    id = post_write(weight_addr(index[0], 0), data, 4'hF, base + 12, base);
    wait_write(id);
    if (!(wr_w_edge[id] < wr_aw_edge[id]))
      fail("bench: W was not accepted before AW");
    if (wr_resp[id] != OKAY)
      fail("write with W before AW not answered OKAY");
    value[0] = data;
    read_expect(weight_addr(index[0], 0), value[0], OKAY, "W before AW");

    // AW and W together
    data = $urandom;
    id = post_write(weight_addr(index[0], 0), data, 4'hF);
    wait_write(id);
    if (wr_w_edge[id] != wr_aw_edge[id])
      fail("bench: AW and W were not accepted together");
    if (wr_resp[id] != OKAY)
      fail("write with AW and W together not answered OKAY");
    value[0] = data;
    read_expect(weight_addr(index[0], 0), value[0], OKAY, "AW and W together");

    // read first after a write
    bready_percent = 0;
    write_ids[0] = post_write(weight_addr(index[1], 0), ~value[1]);
    while (!s_axi_bvalid) @(stepped);
    data   = $urandom;
    write_ids[1] = post_write(weight_addr(index[0], 0), data);
    read_ids[0] = post_read(weight_addr(index[0], 0));
    wait_cycles(30);
    if (s_axi_rvalid)
      fail("a read was done while a write response waited for s_axi_bready");
    if (wr_aw_edge[write_ids[1]] < 0 || wr_w_edge[write_ids[1]] < 0 || rd_ar_edge[read_ids[0]] < 0)
      fail("requests were not accepted while a write response waited");
    bready_percent = 100;
    wait_write(write_ids[1]);
    wait_read(read_ids[0]);
    if (wr_resp[write_ids[0]] != OKAY || wr_resp[write_ids[1]] != OKAY || rd_resp[read_ids[0]] != OKAY)
      fail("write-then-read-and-write sequence not answered OKAY");
    if (rd_data[read_ids[0]] !== value[0])
      fail($sformatf("read waiting with a write after a write returned %h, expected the old value %h",
                     rd_data[read_ids[0]], value[0]));
    value[1] = ~value[1];
    value[0] = data;
    read_expect(weight_addr(index[0], 0), value[0], OKAY, "write done after the read");

    // write first after a read
    rready_percent = 0;
    read_ids[0] = post_read(weight_addr(index[1], 0));
    while (!s_axi_rvalid) @(stepped);
    data   = $urandom;
    write_ids[0] = post_write(weight_addr(index[0], 0), data);
    read_ids[1] = post_read(weight_addr(index[0], 0));
    wait_cycles(30);
    if (s_axi_bvalid)
      fail("a write was done while a read response waited for s_axi_rready");
    if (wr_aw_edge[write_ids[0]] < 0 || wr_w_edge[write_ids[0]] < 0 || rd_ar_edge[read_ids[1]] < 0)
      fail("requests were not accepted while a read response waited");
    rready_percent = 100;
    wait_read(read_ids[1]);
    wait_write(write_ids[0]);
    if (rd_data[read_ids[0]] !== value[1])
      fail($sformatf("read held by s_axi_rready returned %h, expected %h", rd_data[read_ids[0]], value[1]));
    if (rd_data[read_ids[1]] !== data)
      fail($sformatf("read waiting with a write after a read returned %h, expected the new value %h",
                     rd_data[read_ids[1]], data));
    value[0] = data;

    // back-to-back writes with s_axi_bready low
    bready_percent = 0;
    for (int i = 0; i < 3; i++) begin
      value[i + 1] = $urandom;
      write_ids[i] = post_write(weight_addr(index[i + 1], 0), value[i + 1]);
    end
    wait_cycles(40);
    if (aw_ptr != write_ids[0] + 2 || w_ptr != write_ids[0] + 2)
      fail($sformatf("%0d addresses and %0d data words accepted with a response waiting, 2 expected",
                     aw_ptr - write_ids[0], w_ptr - write_ids[0]));
    if (!s_axi_bvalid)
      fail("no write response offered with s_axi_bready low");
    read_ids[0] = post_read(weight_addr(index[0], 0));
    wait_cycles(30);
    if (s_axi_rvalid)
      fail("a read was answered while write responses waited");
    for (int i = 0; i < 3; i++) begin
      first = b_ptr;
      bready_percent = 100;
      while (b_ptr == first) @(stepped);
      bready_percent = 0;
      wait_cycles(12);
    end
    bready_percent = 100;
    wait_read(read_ids[0]);
    for (int i = 0; i < 3; i++) begin
      if (wr_resp[write_ids[i]] != OKAY)
        fail($sformatf("back-to-back write %0d answered %b", i, wr_resp[write_ids[i]]));
      if (i > 0 && wr_b_edge[write_ids[i]] <= wr_b_edge[write_ids[i - 1]])
        fail("back-to-back write responses out of order");
    end
    if (rd_data[read_ids[0]] !== value[0])
      fail("read after back-to-back writes returned the wrong value");
    for (int i = 1; i < 4; i++)
      read_expect(weight_addr(index[i], 0), value[i], OKAY, $sformatf("back-to-back write %0d", i));

    // back-to-back reads with s_axi_rready low
    rready_percent = 0;
    for (int i = 0; i < 3; i++)
      read_ids[i] = post_read(weight_addr(index[i + 1], 0));
    wait_cycles(40);
    if (ar_ptr != read_ids[0] + 2)
      fail($sformatf("%0d read addresses accepted with a response waiting, 2 expected", ar_ptr - read_ids[0]));
    if (!s_axi_rvalid)
      fail("no read response offered with s_axi_rready low");
    for (int i = 0; i < 3; i++) begin
      first = r_ptr;
      rready_percent = 100;
      while (r_ptr == first) @(stepped);
      rready_percent = 0;
      wait_cycles(12);
    end
    rready_percent = 100;
    for (int i = 0; i < 3; i++)
      if (rd_resp[read_ids[i]] != OKAY || rd_data[read_ids[i]] !== value[i + 1])
        fail($sformatf("back-to-back read %0d gave %h, expected %h", i, rd_data[read_ids[i]], value[i + 1]));

    // random traffic with random ready
    bready_percent = 50;
    rready_percent = 50;
    first = wr_next;
    for (int i = 0; i < 200; i++) begin
      index[0] = $urandom_range(WEIGHT_WORDS - 1, 0);
      shadow[index[0]] = 48'({$urandom, $urandom});
      void'(post_write(weight_addr(index[0], 0), shadow[index[0]][31:0], 4'hF,
                       cycle + $urandom_range(6, 0), cycle + $urandom_range(6, 0)));
      id = post_write(weight_addr(index[0], 1), {16'($urandom), shadow[index[0]][47:32]}, 4'hF,
                      cycle + $urandom_range(6, 0), cycle + $urandom_range(6, 0));
      written.push_back(index[0]);
      if ($urandom_range(3, 0) == 0)
        wait_cycles($urandom_range(20, 1));
    end
    wait_write(id);
    for (int w = first; w < wr_next; w++)
      if (wr_resp[w] != OKAY)
        fail($sformatf("random write to 0x%04h answered %b", wr_addr[w], wr_resp[w]));
    first = rd_next;
    for (int i = 0; i < 200; i++) begin
      index[0] = written[$urandom_range(written.size() - 1, 0)];
      id = post_read(weight_addr(index[0], i % 2), cycle + $urandom_range(6, 0));
      if ($urandom_range(3, 0) == 0)
        wait_cycles($urandom_range(20, 1));
    end
    wait_read(id);
    for (int r = first; r < rd_next; r++) begin
      data = weight_reg(shadow[(int'(rd_addr[r]) - 32'h4000) / 8], rd_addr[r][2]);
      if (rd_resp[r] != OKAY || rd_data[r] !== data)
        fail($sformatf("random read of 0x%04h gave %h (%b), expected %h", rd_addr[r], rd_data[r],
                       rd_resp[r], data));
    end
    bready_percent = 100;
    rready_percent = 100;
  endtask

  // =========================================================================
  // Test run
  // =========================================================================

  task automatic test_run();
    int          id;
    int          start;
    int          coef_before;
    int          ready_low;
    int          handshake;
    bit          processed;
    bit          seen_new;
    int          frames_done;
    string       pattern;

    load_case("small");
    start_bench(1'b0);
    load_weights();
    set_run(1'b1);

    // run cleared mid-frame
    queue_frame(0);
    queue_frame(1);
    wait_beats(256 + 100, "run");
    set_run(1'b0);
    wait_stream("run");
    if (coef_beats != 8)
      fail($sformatf("%0d coefficient beats from the two processed frames, 8 expected", coef_beats));

    // skipped frames
    coef_before = coef_beats;
    ready_low = 0;
    queue_frame(0);
    queue_frame(1);
    while (source_beat.size() != 0) begin
      @(stepped);
      if (!pixel_ready)
        ready_low++;
    end
    wait_cycles(60);
    if (ready_low != 0)
      fail($sformatf("pixel_ready was 0 in %0d cycles of skipped frames", ready_low));
    if (coef_beats != coef_before)
      fail("skipped frames gave coefficients");
    read_expect(STATUS, 32'h1, OKAY, "STATUS after skipped frames");
    check_status(32'h0, 32'h2, 32'h0, 32'h0, "after skipped frames");

    // malformed skipped frames
    queue_raw(1'b0, 1'b0, 48'h0);
    queue_beats(0, 20, 1'b1);
    source_beat[source_beat.size() - 1][48] = 1'b1;
    wait_sent("run");
    wait_cycles(20);
    check_status_model("after malformed skipped frames");
    write_expect(ERROR_FLAGS, 32'hF, 4'hF, OKAY, "ERROR_FLAGS clear");
    model_flags = 4'h0;

    // run set inside a skipped frame
    queue_frame(0);
    wait_beats(beats_sent + 100, "run");
    set_run(1'b1);
    wait_sent("run");
    if (coef_beats != coef_before)
      fail("a frame whose beat 0 came with run = 0 gave coefficients");
    queue_frame(1);
    wait_stream("run");
    if (coef_beats != coef_before + 4)
      fail("the first frame after run was set gave no coefficients");
    check_status_model("after run was set again");

    // run written around beat 0
    for (int value = 1; value >= 0; value--) begin
      set_run(!value);
      id = post_write(CONTROL, !value);
      wait_write(id);
      handshake = wr_b_edge[id] - wr_w_edge[id];
      seen_new  = 1'b0;
      pattern   = "";
      for (int k = -3; k <= handshake + 3; k++) begin
        set_run(!value);
        start             = next_aclk_edge(cycle + 8);
        source_not_before = start + k;
        frames_done       = model_frames;
        queue_frame(k & 1);
        run_model = -1;
        id = post_write(CONTROL, value, 4'hF, start, start);
        wait_write(id);
        run_model = value;
        wait_sent("run toggle");
        wait_cycles(60);
        while (expected_group.size() != 0) begin
          if (!expected_optional[0])
            fail($sformatf("toggle frame %0d gave no coefficients", expected_group[0]));
          else
            held_maybe--;
          void'(expected_group.pop_front());
          void'(expected_edge.pop_front());
          void'(expected_optional.pop_front());
        end
        if (wr_resp[id] != OKAY)
          fail("CONTROL write answered SLVERR");
        processed = (model_frames != frames_done);
        if (beat0_last_edge != start + k)
          fail($sformatf("bench: toggle frame opened at edge %0d, not %0d", beat0_last_edge, start + k));
        if (processed == value && beat0_last_edge <= wr_w_edge[id])
          fail($sformatf("beat 0 at edge %0d used run = %0d before its write was accepted at edge %0d",
                         beat0_last_edge, value, wr_w_edge[id]));
        if (processed != value && beat0_last_edge > wr_b_edge[id])
          fail($sformatf("beat 0 at edge %0d used the old run after the write was answered at edge %0d",
                         beat0_last_edge, wr_b_edge[id]));
        if (processed != value && seen_new)
          fail($sformatf("beat 0 at offset %0d used the old run after an earlier one used the new", k));
        if (processed == value)
          seen_new = 1'b1;
        pattern = {pattern, processed ? "P" : "s"};
        read_expect(STATUS, 32'h1, OKAY, "STATUS after a toggle trial");
      end
      note($sformatf("run written to %0d around beat 0, offsets from -3 (P processed, s skipped): %s",
                     value, pattern));
    end
    set_run(1'b0);
    check_status_model("after the run tests");
  endtask

  // =========================================================================
  // Test resets
  // =========================================================================

  // Reads of STATUS are queued back to back so that the short CORE_RESET
  // window is sampled about every other aclk cycle.
  task automatic poll_status(int count, output bit seen_reset);
    int first;
    first = rd_next;
    for (int i = 0; i < count; i++)
      void'(post_read(STATUS));
    wait_read(rd_next - 1);
    seen_reset = 1'b0;
    for (int id = first; id < first + count; id++) begin
      if (rd_state[id] != ANSWERED) continue;
      if (rd_resp[id] != OKAY)
        fail("STATUS read answered SLVERR");
      if (rd_data[id][1] && rd_data[id][0])
        fail("STATUS.IDLE is 1 while STATUS.CORE_RESET is 1");
      if (rd_data[id][1])
        seen_reset = 1'b1;
    end
  endtask

  task automatic traffic(int frames);
    for (int i = 0; i < frames; i++)
      queue_frame(i % 2);
  endtask

  function automatic string reset_kind(bit core, bit regs);
    if (core && regs)
      return "core and register";
    return core ? "core" : "register";
  endfunction

  // One reset of the chosen kind at a given offset from the acceptance of
  // one weight write or read, with the word checked afterwards.
  task automatic reset_trial(bit core, bit regs, bit is_write, int offset, int index, int upper);
    int          id;
    int          follow;
    int          start;
    int          release_at;
    logic [47:0] old_word;
    logic [47:0] new_word;
    logic [31:0] data;
    logic [31:0] now_value;
    bit          done;
    string       where;

    where    = $sformatf("%s reset at offset %0d of a weight %s", reset_kind(core, regs), offset,
                         is_write ? "write" : "read");
    old_word = shadow[index];
    data     = upper ? {16'($urandom), ~old_word[47:32]} : ~old_word[31:0];
    new_word = merge_write(old_word, upper, data, 4'hF);
    start    = next_aclk_edge(cycle + 6);
    if (is_write)
      id = post_write(weight_addr(index, upper), data, 4'hF, start, start);
    else
      id = post_read(weight_addr(index, upper), start);

    // reset
    while (cycle + 1 < start + offset) after_edge();
    fork
      pulse_reset(core, regs, release_at);
      begin
        if (regs) begin
          while (!axi_in_reset) @(stepped);
          hold_through_reset = 1'b1;
          follow = post_read(weight_addr(index, upper));
        end
      end
    join
    if (assert_edge != start + offset)
      fail($sformatf("bench: %s asserted after edge %0d", where, assert_edge));
    if (!regs)
      follow = post_read(weight_addr(index, upper));
    hold_through_reset = 1'b0;

    // responses
    if (is_write)
      wait_write(id);
    else
      wait_read(id);
    wait_read(follow);
    if (rd_state[follow] != ANSWERED)
      fail($sformatf("%s: the access after the reset was dropped", where));
    if (regs && rd_ar_edge[follow] <= release_at)
      fail($sformatf("%s: a read was accepted at edge %0d with aresetn low until edge %0d", where,
                     rd_ar_edge[follow], release_at));
    if (!regs && (is_write ? wr_state[id] : rd_state[id]) != ANSWERED)
      fail($sformatf("%s: the access was dropped without a register reset", where));
    if (rd_ar_edge[follow] - release_at > 16)
      fail($sformatf("%s: the first read after the reset was accepted %0d edges after the release", where,
                     rd_ar_edge[follow] - release_at));
    wait_idle(where);

    // memory
    read_value(weight_addr(index, upper), now_value, where);
    read_expect(weight_addr(index, 1 - upper), weight_reg(old_word, 1 - upper), OKAY,
                {where, ", other half"});
    done = (now_value === weight_reg(new_word, upper));
    if (!is_write && now_value !== weight_reg(old_word, upper))
      fail($sformatf("%s: the word changed to %h", where, now_value));
    if (is_write && !done && now_value !== weight_reg(old_word, upper))
      fail($sformatf("%s: the word is %h, neither old %h nor new %h", where, now_value,
                     weight_reg(old_word, upper), weight_reg(new_word, upper)));
    if (is_write && wr_state[id] == ANSWERED && wr_resp[id] == OKAY && !done)
      fail($sformatf("%s: write answered OKAY but not done", where));
    if (!is_write && rd_state[id] == ANSWERED && rd_resp[id] == OKAY && rd_data[id] !== now_value)
      fail($sformatf("%s: read answered OKAY with %h, the word holds %h", where, rd_data[id], now_value));
    if (!is_write && rd_state[id] == ANSWERED && rd_resp[id] == SLVERR && rd_data[id] !== 32'h0)
      fail($sformatf("%s: refused read returned %h, not 0", where, rd_data[id]));
    if (rd_resp[follow] == OKAY && rd_data[follow] !== now_value)
      fail($sformatf("%s: the first read after the reset returned %h, the word holds %h", where,
                     rd_data[follow], now_value));
    if (rd_resp[follow] == SLVERR && rd_data[follow] !== 32'h0)
      fail($sformatf("%s: the first read after the reset was refused with data %h", where, rd_data[follow]));

    // restore
    if (done && is_write)
      write_expect(weight_addr(index, upper), weight_reg(old_word, upper), 4'hF, OKAY, {where, ", restore"});
  endtask

  // One reset of the chosen kind at a given offset from the acceptance of an
  // ERROR_FLAGS clear, which crosses from aclk to clk as a pulse. A new flag
  // raised after the reset must then stay set until it is cleared.
  task automatic clear_reset_trial(bit core, bit regs, int offset);
    int          id;
    int          start;
    int          release_at;
    logic [31:0] value;
    string       where;

    where = $sformatf("%s reset at offset %0d of an ERROR_FLAGS clear", reset_kind(core, regs), offset);
    queue_raw(1'b0, 1'b0, 48'($urandom));
    wait_sent(where);
    wait_cycles(8);
    start = next_aclk_edge(cycle + 6);
    id = post_write(ERROR_FLAGS, 32'h1 << STRAY_BEAT, 4'hF, start, start);

    // reset
    while (cycle + 1 < start + offset) after_edge();
    pulse_reset(core, regs, release_at);
    if (assert_edge != start + offset)
      fail($sformatf("bench: %s asserted after edge %0d", where, assert_edge));
    wait_write(id);
    wait_idle(where);

    // flag after the reset
    read_value(ERROR_FLAGS, value, where);
    if (core && value !== 32'h0)
      fail($sformatf("%s: ERROR_FLAGS is %h after the core reset", where, value));
    if (value & ~(32'h1 << STRAY_BEAT))
      fail($sformatf("%s: ERROR_FLAGS is %h with only STRAY_BEAT raised", where, value));
    if (wr_state[id] == ANSWERED && wr_resp[id] == OKAY && value[STRAY_BEAT])
      fail($sformatf("%s: clear answered OKAY but STRAY_BEAT still set", where));
    if (!core && !regs && wr_state[id] != ANSWERED)
      fail($sformatf("%s: the clear was dropped without a register reset", where));
    model_flags[STRAY_BEAT] = value[STRAY_BEAT];

    // no stale clear
    queue_raw(1'b0, 1'b0, 48'($urandom));
    wait_sent(where);
    wait_cycles(20);
    read_expect(ERROR_FLAGS, 32'h1 << STRAY_BEAT, OKAY, {where, ", flag raised after the reset"});
    write_expect(ERROR_FLAGS, 32'h1 << STRAY_BEAT, 4'hF, OKAY, {where, ", clear after the reset"});
    read_expect(ERROR_FLAGS, 32'h0, OKAY, {where, ", flag cleared after the reset"});
    model_flags[STRAY_BEAT] = 1'b0;
  endtask

  task automatic test_resets();
    int          release_at;
    int          id;
    int          write_span;
    int          read_span;
    int          index;
    int          frames_before;
    bit          seen_reset;
    int          kinds [3][2] = '{'{1, 0}, '{0, 1}, '{1, 1}};

    load_case("small");
    start_bench(1'b1);
    watchdog = 400000;
    load_weights();
    set_run(1'b1);
    coef_percent = 70;

    // core reset in traffic
    queue_raw(1'b0, 1'b0, 48'h0);
    traffic(4);
    wait_beats(1 + 512, "resets");
    wait_cycles(14);
    if (model_frames == 0 && expected_group.size() == 0)
      fail("bench: no coefficients in flight before the core reset");
    note($sformatf("core reset at beat %0d, %0d finished frames waiting", beats_sent, expected_group.size()));
    fork
      pulse_reset(1'b1, 1'b0, release_at);
      poll_status(12, seen_reset);
    join
    id = post_read(FRAME_COUNT);
    wait_read(id);
    if (rd_resp[id] == OKAY && rd_data[id] !== 32'h0)
      fail($sformatf("FRAME_COUNT read just after the core reset gave %h", rd_data[id]));
    if (rd_resp[id] == SLVERR && rd_data[id] !== 32'h0)
      fail($sformatf("refused FRAME_COUNT read gave %h", rd_data[id]));
    if (!seen_reset)
      fail("STATUS.CORE_RESET never read 1 during a core reset");
    poll_status(1, seen_reset);
    wait_cycles(20);
    poll_status(1, seen_reset);
    if (seen_reset)
      fail("STATUS.CORE_RESET still 1 well after the core reset");
    check_status(32'h0, 32'h0, 32'h0, 32'h0, "after the core reset");
    read_expect(CONTROL, 32'h1, OKAY, "CONTROL after the core reset");
    wait_stream("after the core reset");
    check_status_model("traffic after the core reset");

    // register reset in traffic
    traffic(4);
    wait_beats(beats_sent + 512, "resets");
    wait_cycles(14);
    frames_before = beat0_count;
    id = post_read(FRAME_COUNT);
    fork
      pulse_reset(1'b0, 1'b1, release_at);
      begin
        while (!axi_in_reset) @(stepped);
        hold_through_reset = 1'b1;
        id = post_read(CONTROL);
      end
    join
    hold_through_reset = 1'b0;
    wait_read(id);
    if (rd_ar_edge[id] <= release_at)
      fail("a read was accepted while aresetn was low");
    if (rd_resp[id] != OKAY || rd_data[id] !== 32'h0)
      fail($sformatf("CONTROL after the register reset read %h (%b)", rd_data[id], rd_resp[id]));
    read_expect(STATUS, 32'h0, OKAY, "STATUS during the open frame after the register reset");
    wait_stream("after the register reset");
    if (beat0_count - frames_before != 1)
      fail("bench: register reset traffic did not send one more frame");
    check_status_model("after the register reset");
    set_run(1'b1);
    traffic(2);
    wait_stream("run after the register reset");
    check_status_model("traffic after the register reset");

    // both resets in traffic
    traffic(4);
    wait_beats(beats_sent + 256, "resets");
    wait_cycles(14);
    pulse_reset(1'b1, 1'b1, release_at);
    wait_idle("after both resets");
    read_expect(CONTROL, 32'h0, OKAY, "CONTROL after both resets");
    check_status_model("after both resets");
    wait_stream("after both resets");
    set_run(1'b1);
    traffic(1);
    wait_stream("run after both resets");
    check_status_model("traffic after both resets");

    // reset sweeps over weight accesses
    set_run(1'b0);
    coef_percent = 100;
    wait_idle("before the reset sweeps");
    index = $urandom_range(WEIGHT_WORDS - 1, 0);
    id = post_write(weight_addr(index, 0), shadow[index][31:0]);
    wait_write(id);
    write_span = wr_b_edge[id] - wr_aw_edge[id];
    id = post_read(weight_addr(index, 0));
    wait_read(id);
    read_span = rd_r_edge[id] - rd_ar_edge[id];
    note($sformatf("weight write answered %0d edges and read %0d edges after acceptance",
                   write_span, read_span));
    for (int kind = 0; kind < 3; kind++)
      for (int is_write = 1; is_write >= 0; is_write--)
        for (int offset = -2; offset <= (is_write ? write_span : read_span) + 2; offset++) begin
          index = 256 * $urandom_range(7, 0) + $urandom_range(255, 0);
          reset_trial(kinds[kind][0], kinds[kind][1], is_write, offset, index, $urandom_range(1, 0));
        end

    // reset sweeps over ERROR_FLAGS clears
    id = post_write(ERROR_FLAGS, 32'hF);
    wait_write(id);
    model_flags = 4'h0;
    write_span = wr_b_edge[id] - wr_w_edge[id];
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -2; offset <= write_span + 2; offset++)
        clear_reset_trial(kinds[kind][0], kinds[kind][1], offset);
    check_status_model("after the clear sweeps");

    // stream after all resets
    set_run(1'b1);
    traffic(2);
    wait_stream("after the reset sweeps");
    check_status_model("after the reset sweeps");
    note($sformatf("%0d core resets seen", core_resets));
  endtask

  // =========================================================================
  // Test refused
  // =========================================================================

  localparam int OFFER_STRAY_BEAT  = 0;
  localparam int OFFER_FOURTH_COEF = 1;
  localparam int OFFER_FIRST_BEAT  = 2;
  localparam int OFFER_BEAT_254    = 3;

  localparam int WRITE_WEIGHT      = 0;
  localparam int WRITE_RUN         = 1;
  localparam int WRITE_CLEAR       = 2;

  localparam logic [14:0] CORE_REGISTERS [5] = '{STATUS, ERROR_FLAGS, FRAME_COUNT, ERROR_COUNT0,
                                                 ERROR_COUNT1};

  function automatic string offer_name(int offer);
    case (offer)
      OFFER_STRAY_BEAT:  return "stray beat";
      OFFER_FOURTH_COEF: return "fourth coefficient beat";
      OFFER_FIRST_BEAT:  return "beat 0";
      default:           return "beat 254";
    endcase
  endfunction

  function automatic string write_name(int write);
    case (write)
      WRITE_WEIGHT: return "weight write";
      WRITE_RUN:    return "CONTROL write of run = 1";
      default:      return "ERROR_FLAGS clear";
    endcase
  endfunction

  function automatic string phase_name(bit on_aclk);
    if (on_aclk)
      return "an aclk edge";
    return "a clk-only edge";
  endfunction

  function automatic string register_name(logic [14:0] addr);
    case (addr)
      CONTROL:      return "CONTROL";
      STATUS:       return "STATUS";
      ERROR_FLAGS:  return "ERROR_FLAGS";
      FRAME_COUNT:  return "FRAME_COUNT";
      ERROR_COUNT0: return "ERROR_COUNT0";
      ERROR_COUNT1: return "ERROR_COUNT1";
      default:      return $sformatf("0x%04h", addr);
    endcase
  endfunction

  // core register as the bench model gives it, with no core reset seen
  function automatic logic [31:0] model_register(logic [14:0] addr);
    case (addr)
      STATUS:       return {31'h0, held == 0 && held_maybe == 0};
      ERROR_FLAGS:  return {28'h0, model_flags};
      FRAME_COUNT:  return 32'(model_frames);
      ERROR_COUNT0: return {16'(model_count[EARLY_LAST]), 16'(model_count[FIRST_ABANDON])};
      default:      return {16'(model_count[MISSING_LAST]), 16'(model_count[STRAY_BEAT])};
    endcase
  endfunction

  // rst_n falls a quarter cycle after edge F, and the test offers a transfer
  // on the pins from the same moment. The synchronized reset acts at edge
  // F + 3, so no unit may move at F + 1 or F + 2. The read is accepted at F
  // or F + 1, whichever is an aclk edge, so that its response at F + 2 or
  // F + 3 samples the register after one of those two edges.
  task automatic core_refused_trial(int offer, bit on_aclk, logic [14:0] addr);
    int          fall;
    int          accept_edge;
    int          first;
    int          id;
    logic [31:0] expected;
    string       where;

    where = $sformatf("%s offered from a core reset after %s, %s read", offer_name(offer),
                      phase_name(on_aclk), register_name(addr));

    // state before the fall
    case (offer)
      OFFER_FOURTH_COEF: begin
        first = coef_beats;
        queue_frame(0);
        wait_sent(where);

        // The third beat is transferred at the coming edge, and coef_ready
        // falls at the falling edge after it.
        while (coef_beats < first + 3) @(stepped);
        coef_hold = 1'b1;
      end
      OFFER_BEAT_254: begin
        queue_beats(0, 254, 1'b1);
        wait_sent(where);
      end
      default: ;
    endcase
    expected = model_register(addr);
    read_expect(addr, expected, OKAY, {where, ", before the reset"});
    if (!pixel_ready || coef_valid != (offer == OFFER_FOURTH_COEF))
      fatal($sformatf("bench: %s: pixel_ready %b and coef_valid %b before the reset", where, pixel_ready,
                      coef_valid));

    // reset with the transfer offered
    fall        = next_aclk_edge(cycle + 6) + (on_aclk ? 0 : 1);
    accept_edge = on_aclk ? fall : fall + 1;
    id = post_read(addr, accept_edge);
    while (cycle < fall) after_edge();
    rst_n         = 1'b0;
    stream_forced = 1'b1;
    pixel_valid   = offer != OFFER_FOURTH_COEF;
    pixel_first   = offer == OFFER_FIRST_BEAT;
    pixel_last    = 1'b0;
    pixel_data    = 48'({$urandom, $urandom});
    coef_ready    = offer == OFFER_FOURTH_COEF;
    repeat (RESET_CYCLES) after_edge();
    pixel_valid   = 1'b0;
    coef_ready    = 1'b0;
    coef_hold     = 1'b0;
    stream_forced = 1'b0;
    rst_n         = 1'b1;

    // read in the window
    wait_read(id);
    if (rd_ar_edge[id] != accept_edge || rd_v_edge[id] != accept_edge + 2)
      fail($sformatf("bench: %s: read accepted at edge %0d and answered at %0d, not %0d and %0d", where,
                     rd_ar_edge[id], rd_v_edge[id], accept_edge, accept_edge + 2));
    else if (rd_resp[id] != OKAY || rd_data[id] !== expected)
      fail($sformatf("%s: answered %h (%b) at edge %0d after rst_n fell at edge %0d, expected %h (OKAY)",
                     where, rd_data[id], rd_resp[id], rd_v_edge[id], fall, expected));

    wait_idle(where);
    check_status_model({where, ", after the reset"});
  endtask

  // aresetn falls a quarter cycle after edge F, and the test offers a write
  // on AW and W, a read of the same address on AR and both response readies
  // from the same moment, and withdraws the requests before the release.
  // The port refuses all of them, so none may take effect.
  task automatic port_refused_trial(int write, bit on_aclk, int beat0_offset);
    int          release_at;
    int          fall;
    int          index;
    int          upper;
    logic [14:0] addr;
    logic [31:0] data;
    string       where;

    where = $sformatf("%s offered from a register reset after %s", write_name(write), phase_name(on_aclk));
    if (write == WRITE_RUN)
      where = $sformatf("%s, beat 0 at edge %0d after the fall", where, beat0_offset);

    // A core reset first clears the counts, so that a frame processed in
    // one trial is reported by that trial alone.
    pulse_reset(1'b1, 1'b0, release_at);
    wait_idle(where);

    // request
    case (write)
      WRITE_WEIGHT: begin
        index = 256 * $urandom_range(7, 0) + $urandom_range(255, 0);
        upper = $urandom_range(1, 0);
        addr  = weight_addr(index, upper);
        data  = ~weight_reg(shadow[index], upper);
      end
      WRITE_RUN: begin
        addr = CONTROL;
        data = 32'h1;
      end
      default: begin
        queue_raw(1'b0, 1'b0, 48'($urandom));
        wait_sent(where);
        wait_cycles(8);
        read_expect(ERROR_FLAGS, 32'h1 << STRAY_BEAT, OKAY, {where, ", before the reset"});
        addr = ERROR_FLAGS;
        data = 32'hF;
      end
    endcase

    // reset with the requests offered
    fall = next_aclk_edge(cycle + 6) + (on_aclk ? 0 : 1);
    if (write == WRITE_RUN) begin
      source_not_before = fall + beat0_offset;
      queue_frame(beat0_offset & 1);
    end
    while (cycle < fall) after_edge();
    aresetn       = 1'b0;
    port_forced   = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    repeat (RESET_CYCLES) after_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    port_forced   = 1'b0;
    aresetn       = 1'b1;

    // nothing done
    wait_idle(where);
    read_expect(CONTROL, 32'h0, OKAY, {where, ", CONTROL"});
    case (write)
      WRITE_WEIGHT: check_word(index, {where, ", word"});
      WRITE_RUN: begin
        wait_stream(where);
        if (beat0_last_edge != fall + beat0_offset)
          fail($sformatf("bench: %s: beat 0 accepted at edge %0d, not %0d", where, beat0_last_edge,
                         fall + beat0_offset));
      end
      default: begin
        read_expect(ERROR_FLAGS, 32'h1 << STRAY_BEAT, OKAY, {where, ", ERROR_FLAGS"});
        write_expect(ERROR_FLAGS, 32'h1 << STRAY_BEAT, 4'hF, OKAY, {where, ", clear after the reset"});
        model_flags[STRAY_BEAT] = 1'b0;
      end
    endcase
    check_status_model(where);
  endtask

  task automatic test_refused();
    int          core_trials;
    int          port_trials;

    load_case("small");
    start_bench(1'b0);
    load_weights();

    // core reset
    set_run(1'b1);
    core_trials = 0;
    for (int offer = OFFER_STRAY_BEAT; offer <= OFFER_BEAT_254; offer++)
      for (int on_aclk = 1; on_aclk >= 0; on_aclk--)
        foreach (CORE_REGISTERS[k]) begin
          core_refused_trial(offer, on_aclk, CORE_REGISTERS[k]);
          core_trials++;
        end

    // register reset
    set_run(1'b0);
    port_trials = 0;
    for (int on_aclk = 1; on_aclk >= 0; on_aclk--) begin
      port_refused_trial(WRITE_WEIGHT, on_aclk, 0);
      port_refused_trial(WRITE_CLEAR, on_aclk, 0);
      port_trials += 2;

      // run is sampled only at beat 0, so beat 0 is swept over the reset
      for (int offset = 1; offset <= RESET_CYCLES + 2; offset++) begin
        port_refused_trial(WRITE_RUN, on_aclk, offset);
        port_trials++;
      end
    end
    note($sformatf("%0d core reset trials and %0d register reset trials with refused transfers",
                   core_trials, port_trials));
  endtask

  // =========================================================================
  // Response times
  // =========================================================================

  // clk edges from the request handshake to the edge after which the valid
  // bit is 1, with the port free
  localparam int REGISTER_TIME     = 2;
  localparam int REFUSED_TIME      = 4;
  localparam int WEIGHT_WRITE_TIME = 6;
  localparam int WEIGHT_READ_TIME  = 10;
  localparam int SETTLE_EDGES      = 16;

  localparam int TIMED_REGISTER    = 0;
  localparam int TIMED_REFUSED     = 1;
  localparam int TIMED_WRITE       = 2;
  localparam int TIMED_READ        = 3;
  localparam int TIMED_CORE_RESET  = 4;
  localparam int TIMED_ENDED       = 5;
  localparam int TIMED_SKIPPED     = 6;

  int          timed [7] = '{0, 0, 0, 0, 0, 0, 0};

  // The port takes a free request at the next aclk edge. Requests just after
  // a register reset are left out, because the core may still be finishing
  // the access that the reset dropped.
  function automatic void time_response(bit is_write, logic [14:0] addr, logic [1:0] resp, int request,
                                        int valid, bit busy);
    int          launch;
    int          expected;
    int          kind;
    string       what;
    foreach (axi_release_edges[k])
      if (request >= axi_release_edges[k] && request < axi_release_edges[k] + SETTLE_EDGES)
        busy = 1'b1;
    if (busy) begin
      timed[TIMED_SKIPPED]++;
      return;
    end
    launch = request + 2;
    if (!addr[14]) begin
      kind     = TIMED_REGISTER;
      expected = REGISTER_TIME;
    end else if (core_reset_edges.exists(launch)) begin
      kind     = TIMED_CORE_RESET;
      expected = REGISTER_TIME;
      if (resp != SLVERR)
        fail($sformatf("weight %s of 0x%04h taken with STATUS.CORE_RESET at 1 answered %b",
                       is_write ? "write" : "read", addr, resp));
    end else if (resp == OKAY) begin
      kind     = is_write ? TIMED_WRITE : TIMED_READ;
      expected = is_write ? WEIGHT_WRITE_TIME : WEIGHT_READ_TIME;
    end else begin
      kind     = TIMED_REFUSED;
      expected = REFUSED_TIME;
      for (int edge_number = launch + 2; edge_number <= valid; edge_number += 2)
        if (core_reset_edges.exists(edge_number)) begin
          kind     = TIMED_ENDED;
          expected = edge_number - request;
          break;
        end
    end
    timed[kind]++;
    what = is_write ? "write" : "read";
    if (valid < 0)
      fail($sformatf("bench: no response edge recorded for the %s of 0x%04h", what, addr));
    else if (valid - request != expected)
      fail($sformatf("%s of 0x%04h (%b) answered %0d clk edges after its request at edge %0d, %0d expected",
                     what, addr, resp, valid - request, request, expected));
  endfunction

  function automatic void check_response_times();
    int          other;
    int          request;
    int          other_request;
    bit          busy;

    // writes
    other = 0;
    for (int id = 0; id < wr_next; id++) begin
      if (wr_state[id] != ANSWERED) continue;
      request = (wr_aw_edge[id] > wr_w_edge[id]) ? wr_aw_edge[id] : wr_w_edge[id];
      while (other < rd_next && (rd_state[other] != ANSWERED || rd_r_edge[other] <= request))
        other++;
      busy = (id > 0 && wr_state[id - 1] == ANSWERED && wr_b_edge[id - 1] > request) ||
             (other < rd_next && rd_ar_edge[other] <= request);
      time_response(1'b1, wr_addr[id], wr_resp[id], request, wr_v_edge[id], busy);
    end

    // reads
    other = 0;
    for (int id = 0; id < rd_next; id++) begin
      if (rd_state[id] != ANSWERED) continue;
      request = rd_ar_edge[id];
      while (other < wr_next && (wr_state[other] != ANSWERED || wr_b_edge[other] <= request))
        other++;
      busy = id > 0 && rd_state[id - 1] == ANSWERED && rd_r_edge[id - 1] > request;
      if (other < wr_next) begin
        other_request = (wr_aw_edge[other] > wr_w_edge[other]) ? wr_aw_edge[other] : wr_w_edge[other];
        busy |= other_request <= request;
      end
      time_response(1'b0, rd_addr[id], rd_resp[id], request, rd_v_edge[id], busy);
    end

    note($sformatf("response times checked: %0d register, %0d refused, %0d weight write, %0d weight read, %0d refused in a core reset, %0d ended by a core reset, %0d left out (port busy or register reset)",
                   timed[TIMED_REGISTER], timed[TIMED_REFUSED], timed[TIMED_WRITE], timed[TIMED_READ],
                   timed[TIMED_CORE_RESET], timed[TIMED_ENDED], timed[TIMED_SKIPPED]));

    // accesses that each run must time
    if (timed[TIMED_REGISTER] == 0)
      fail("no register access was timed");
    if ((test_name == "weights" || test_name == "axi") && (timed[TIMED_WRITE] == 0 || timed[TIMED_READ] == 0))
      fail("no weight write or no weight read was timed");
    if (test_name == "weights" && timed[TIMED_REFUSED] == 0)
      fail("no refused weight access was timed");
    if (test_name == "resets" && timed[TIMED_CORE_RESET] == 0)
      fail("no weight access refused in a core reset was timed");
  endfunction

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fatal("no +test= given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload": test_workload();
      "stalls":   test_stalls();
      "corners":  test_corners();
      "weights":  test_weights();
      "frames":   test_frames();
      "counts":   test_counts();
      "wraps":    test_wraps();
      "axi":      test_axi();
      "run":      test_run();
      "resets":   test_resets();
      "refused":  test_refused();
      default:    fatal($sformatf("unknown test %s", test_name));
    endcase

    // nothing left over
    wait_cycles(40);
    check_response_times();
    if (expected_group.size() != 0)
      fail($sformatf("%0d finished frames never gave their coefficients", expected_group.size()));
    if (b_ptr != wr_next || r_ptr != rd_next)
      fail("register accesses left without a response");
    note($sformatf("%0d pixel beats, %0d coefficient beats, %0d writes, %0d reads, %0d clk cycles",
                   beats_sent, coef_beats, wr_next, rd_next, cycle));
    finish_run();
  end

endmodule
