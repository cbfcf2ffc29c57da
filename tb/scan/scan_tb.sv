// ===========================================================================
// scan_tb.sv  Scan shift testbench on the final gate netlists
// ===========================================================================

`timescale 1ns/1ps

module scan_tb;

  // =========================================================================
  // Constants
  // =========================================================================

`ifdef SCAN_TOP
  localparam int CHAINS       = 15;
`else
  localparam int CHAINS       = 2;
`endif
  localparam int LIMIT        = 700;
  localparam int WINDOW       = 256;
  localparam int MARGIN       = 32;
  localparam int MAX_STREAM   = 4 * LIMIT + WINDOW + 4 * MARGIN;
  localparam real SHIFT_NS    = 40.0;
  localparam real CLK_NS      = 7.5;
  localparam int RESET_EDGES  = 3;
  localparam int SETTLE       = 16;

  localparam int PATTERN      = 0;
  localparam int FLUSH0       = 1;
  localparam int FLUSH1       = 2;

  // =========================================================================
  // Clocks
  // =========================================================================

  // Shift mode runs both clocks in phase. The functional pair keeps aclk
  // rising on every other clk rising edge.
  logic clk          = 1'b0;
  logic aclk         = 1'b0;
  logic shift_clocks = 1'b1;

  initial begin
    #(SHIFT_NS / 2.0);
    forever begin
      if (shift_clocks) begin
        clk = 1'b1; aclk = 1'b1; #(SHIFT_NS / 2.0);
        clk = 1'b0; aclk = 1'b0; #(SHIFT_NS / 2.0);
      end else begin
        clk = 1'b1; aclk = 1'b1; #(CLK_NS / 2.0);
        clk = 1'b0;              #(CLK_NS / 2.0);
        clk = 1'b1; aclk = 1'b0; #(CLK_NS / 2.0);
        clk = 1'b0;              #(CLK_NS / 2.0);
      end
    end
  end

  // =========================================================================
  // Design under test
  // =========================================================================

  logic              rst_n     = 1'b0;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic        aresetn   = 1'b0;
  logic        test_mode = 1'b1;
  wire         pixel_ready;
  wire  [33:0] coef_data;
  wire         coef_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;

  cottontail dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .pixel_data    (48'h0),
    .pixel_valid   (1'b0),
    .pixel_first   (1'b0),
    .pixel_last    (1'b0),
    .pixel_ready   (pixel_ready),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (1'b0),
    .s_axi_awaddr  (15'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (15'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Handshake outputs in the order of the names below
  localparam int HANDSHAKES = 7;
  localparam logic [HANDSHAKES-1:0] IDLE_VALUE = 7'b1011100;

  function automatic string handshake_name(int h);
    case (h)
      6:       return "pixel_ready";
      5:       return "coef_valid";
      4:       return "s_axi_awready";
      3:       return "s_axi_wready";
      2:       return "s_axi_arready";
      1:       return "s_axi_bvalid";
      default: return "s_axi_rvalid";
    endcase
  endfunction

  wire [HANDSHAKES-1:0] handshake = {
    pixel_ready, coef_valid, s_axi_awready, s_axi_wready,
    s_axi_arready, s_axi_bvalid, s_axi_rvalid
  };
`else
  wire        sum_valid;
  wire [67:0] sum_data;

  tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pixel_valid (1'b0),
    .pixel_even  (12'h0),
    .pixel_odd   (12'h0),
    .weight_even (48'h0),
    .weight_odd  (48'h0),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  localparam int HANDSHAKES = 1;
  localparam logic [HANDSHAKES-1:0] IDLE_VALUE = 1'b0;

  function automatic string handshake_name(int h);
    return "sum_valid";
  endfunction

  wire [HANDSHAKES-1:0] handshake = sum_valid;
`endif

  // =========================================================================
  // Results
  // =========================================================================

  int misses = 0;

  function automatic void miss(string text);
    misses++;
    $display("scan: MISS  %s", text);
  endfunction

  // =========================================================================
  // Expected lengths
  // =========================================================================

  // A chain that the netlist trace could not follow has the length -1
  int expected [CHAINS];

  task automatic read_lengths();
    string path;
    int    handle;
    int    count;

    if (!$value$plusargs("lengths=%s", path)) begin
      miss("no +lengths file given");
      foreach (expected[c]) expected[c] = -1;
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      miss($sformatf("cannot open %s", path));
      foreach (expected[c]) expected[c] = -1;
      return;
    end
    foreach (expected[c]) begin
      count = $fscanf(handle, "%d\n", expected[c]);
      if (count != 1) begin
        miss($sformatf("%s holds fewer than %0d lengths", path, CHAINS));
        expected[c] = -1;
      end
    end
    $fclose(handle);
  endtask

  // =========================================================================
  // Stream
  // =========================================================================

  // Every chain takes one stream of a pseudo-random pattern, then zeros,
  // then ones, and its output is recorded at each clk falling edge.
  logic sent [CHAINS][MAX_STREAM];
  logic seen [CHAINS][MAX_STREAM];
  int   region_start [3];
  int   stream_length;

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic build_stream(int limit, int seed);
    logic [31:0] state;
    int          flush_length;

    flush_length    = limit + MARGIN;
    region_start[PATTERN] = 0;
    region_start[FLUSH0]  = limit + WINDOW;
    region_start[FLUSH1]  = region_start[FLUSH0] + flush_length;
    stream_length         = region_start[FLUSH1] + flush_length;

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (c * 32'h85EB_CA6B);
      if (state == 0) state = 1;
      for (int n = 0; n < stream_length; n++) begin
        state = next_state(state);
        if (n < region_start[FLUSH0])
          sent[c][n] = state[31];
        else
          sent[c][n] = n >= region_start[FLUSH1];
      end
    end
  endtask

  task automatic shift_stream();
    for (int n = 0; n < stream_length; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][n] = scan_out[c];
        scan_in[c] = sent[c][n];
      end
    end
  endtask

  // =========================================================================
  // Chain checks
  // =========================================================================

  // The length is the first delay at which WINDOW pattern bits come out
  function automatic int measure(int c, int limit);
    int k;

    for (int delay = 1; delay <= limit; delay++) begin
      k = 0;
      while (k < WINDOW && seen[c][delay + k] === sent[c][k])
        k++;
      if (k == WINDOW)
        return delay;
    end
    return -1;
  endfunction

  // Errors among the bits that left the chain from one region
  function automatic int region_errors(int c, int delay, int region);
    int last;
    int errors = 0;

    last = region == FLUSH1 ? stream_length : region_start[region + 1];
    for (int n = region_start[region]; n < last && n + delay < stream_length; n++)
      if (seen[c][n + delay] !== sent[c][n])
        errors++;
    return errors;
  endfunction

  function automatic string verdict(int errors);
    if (errors == 0)
      return "ok";
    return $sformatf("%0d bad", errors);
  endfunction

  task automatic check_chains(int limit);
    int    length;
    int    errors [3];
    bit    good;
    bit    steady;
    string netlist;

    for (int c = 0; c < CHAINS; c++) begin
      length  = measure(c, limit);
      netlist = "none";
      if (expected[c] >= 0)
        netlist = $sformatf("%4d", expected[c]);
      if (length < 0) begin
        steady = 1'b1;
        for (int n = 1; n < stream_length; n++)
          steady &= seen[c][n] === seen[c][0];
        if (steady)
          miss($sformatf("chain %0d: scan_out[%0d] stays %b through all %0d cycles",
                         c, c, seen[c][0], stream_length));
        else
          miss($sformatf("chain %0d: no pattern within %0d cycles", c, limit));
        $display("scan: chain %2d  length none  netlist %s  FAIL", c, netlist);
        continue;
      end

      foreach (errors[region])
        errors[region] = region_errors(c, length, region);
      good = errors[PATTERN] == 0 && errors[FLUSH0] == 0 && errors[FLUSH1] == 0
             && length == expected[c];
      if (expected[c] < 0)
        miss($sformatf("chain %0d: %0d cycles, the netlist gives no count", c, length));
      else if (length != expected[c])
        miss($sformatf("chain %0d: %0d cycles, the netlist gives %0d", c, length, expected[c]));
      if (!good && length == expected[c])
        miss($sformatf("chain %0d: bits differ after the delay", c));

      $display("scan: chain %2d  length %4d  netlist %s  pattern %s  flush0 %s  flush1 %s  %s",
               c, length, netlist, verdict(errors[PATTERN]), verdict(errors[FLUSH0]),
               verdict(errors[FLUSH1]), good ? "PASS" : "FAIL");
    end
  endtask

  // =========================================================================
  // Reset after shift
  // =========================================================================

  task automatic check_handshake(string when, logic [HANDSHAKES-1:0] value);
    for (int h = 0; h < HANDSHAKES; h++)
      if (handshake[h] !== value[h])
        miss($sformatf("%s is %b %s, expected %b",
                       handshake_name(h), handshake[h], when, value[h]));
  endtask

  // The resets stay asserted while shift mode ends and for exactly three
  // aclk edges after test_mode falls, which is their minimum length. The
  // synchronizers hold the flushed ones until then.
  task automatic leave_shift();
    int                    earlier;
    logic [HANDSHAKES-1:0] unknown;

    earlier = misses;
    @(negedge clk);
    scan_en = 1'b0;
`ifdef SCAN_TOP
    @(negedge clk);
    test_mode = 1'b0;
`endif
    shift_clocks = 1'b0;

    // Reset held
    repeat (RESET_EDGES) begin
      @(posedge aclk);
      @(negedge clk);
      check_handshake("while the resets are held", '0);
    end

    // Release
    rst_n = 1'b1;
`ifdef SCAN_TOP
    aresetn = 1'b1;
`endif
    #1;
    check_handshake("as the resets are released", '0);

    unknown = '0;
    repeat (SETTLE) begin
      @(negedge clk);
      for (int h = 0; h < HANDSHAKES; h++)
        unknown[h] |= $isunknown(handshake[h]);
    end
    for (int h = 0; h < HANDSHAKES; h++)
      if (unknown[h])
        miss($sformatf("%s is unknown after the reset", handshake_name(h)));
    check_handshake("when idle", IDLE_VALUE);

    $display("scan: reset after shift  %s", misses == earlier ? "PASS" : "FAIL");
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    int seed;
    int limit;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_lengths();

    // The shift runs past the longest chain that the netlist gives
    limit = 0;
    foreach (expected[c])
      if (expected[c] < 0 || expected[c] > LIMIT - MARGIN)
        limit = LIMIT;
      else if (limit < LIMIT && expected[c] + MARGIN > limit)
        limit = expected[c] + MARGIN;

    build_stream(limit, seed);
    $display("scan: %0d chains, %0d shift cycles at %0.1f ns, seed %0d",
             CHAINS, stream_length, SHIFT_NS, seed);
    shift_stream();
    check_chains(limit);
    leave_shift();

    if (misses == 0)
      $display("scan: PASS");
    else
      $display("scan: FAIL, %0d misses", misses);
    $finish;
  end

endmodule
