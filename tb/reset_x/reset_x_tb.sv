// ===========================================================================
// reset_x_tb.sv  Four-state reset testbench on the RTL top
// ===========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam real CLK_NS       = 7.5;
  localparam int  RESET_CYCLES = 6;
  localparam int  OBSERVE      = 48;

  localparam int  CORE         = 0;
  localparam int  REGISTER     = 1;

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk  = 1'b0;
  logic aclk = 1'b0;

  initial begin
    #(CLK_NS / 2.0);
    forever begin
      clk = 1'b1; aclk = 1'b1; #(CLK_NS / 2.0);
      clk = 1'b0;              #(CLK_NS / 2.0);
      clk = 1'b1; aclk = 1'b0; #(CLK_NS / 2.0);
      clk = 1'b0;              #(CLK_NS / 2.0);
    end
  end

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        rst_n   = 1'b1;
  logic        aresetn = 1'b1;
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
  wire  [14:0] scan_out;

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
    .coef_ready    (1'b1),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (15'h0),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Observed outputs
  // =========================================================================

  // scan_out is left out because the RTL ties it low. The chains exist only
  // in the netlist, where the scan testbench covers them.
  localparam int OUTPUTS = 10;

  function automatic string output_name(int index);
    case (index)
      0:       return "pixel_ready";
      1:       return "coef_valid";
      2:       return "coef_data";
      3:       return "s_axi_awready";
      4:       return "s_axi_wready";
      5:       return "s_axi_arready";
      6:       return "s_axi_bvalid";
      7:       return "s_axi_rvalid";
      8:       return "s_axi_bresp";
      default: return "s_axi_rresp_rdata";
    endcase
  endfunction

  function automatic int output_domain(int index);
    return index < 3 ? CORE : REGISTER;
  endfunction

  function automatic bit is_handshake(int index);
    return index != 2 && index < 8;
  endfunction

  // The coefficient beat counts only while coef_valid is 1
  function automatic logic [65:0] output_value(int index);
    case (index)
      0:       return pixel_ready;
      1:       return coef_valid;
      2:       return coef_valid === 1'b0 ? '0 : {coef_valid, coef_data};
      3:       return s_axi_awready;
      4:       return s_axi_wready;
      5:       return s_axi_arready;
      6:       return s_axi_bvalid;
      7:       return s_axi_rvalid;
      8:       return s_axi_bresp;
      default: return {s_axi_rresp, s_axi_rdata};
    endcase
  endfunction

  // Handshake values once both resets have been released and nothing moves
  function automatic logic idle_value(int index);
    return index == 0 || index == 3 || index == 4 || index == 5;
  endfunction

  // =========================================================================
  // Checks
  // =========================================================================

  int  misses = 0;
  bit  released [2];
  bit  asserted [2];
  real first_unknown [OUTPUTS];
  int  unknown_count [OUTPUTS];
  int  wrong_count [OUTPUTS];
  bit  release_wrong [OUTPUTS];

  function automatic void miss(string text);
    misses++;
    $display("reset_x: MISS  %s", text);
  endfunction

  // Rising clocks at a clock gate with an unknown latched enable, from the
  // cell model, counted once both resets are released
  string gates_unknown [$];
  int    gate_unknown_count [$];
  real   gate_first_unknown [$];

  function automatic void unknown_enable(string gate);
    if (!(released[CORE] && released[REGISTER]))
      return;
    foreach (gates_unknown[index])
      if (gates_unknown[index] == gate) begin
        gate_unknown_count[index]++;
        return;
      end
    gates_unknown.push_back(gate);
    gate_unknown_count.push_back(1);
    gate_first_unknown.push_back($realtime);
  endfunction

  // Sampled 1 ns after every clk edge
  logic [65:0] sample;
  int          domain;

  always @(negedge clk or posedge clk) begin
    #1;
    for (int index = 0; index < OUTPUTS; index++) begin
      domain = output_domain(index);
      sample = output_value(index);
      if (released[domain] && $isunknown(sample)) begin
        if (unknown_count[index] == 0)
          first_unknown[index] = $realtime;
        unknown_count[index]++;
      end
      if (asserted[domain] && is_handshake(index) && sample[0] !== 1'b0)
        wrong_count[index]++;
    end
  end

  // Each handshake output holds its register's reset value between the
  // release of the pin and the release of the synchronizer.
  task automatic check_reset_values(int domain);
    logic [65:0] value;

    #1;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_domain(index) != domain || !is_handshake(index))
        continue;
      value = output_value(index);
      if (value[0] !== 1'b0) begin
        release_wrong[index] = 1'b1;
        miss($sformatf("%s is %b as its reset pin is released, expected 0",
                       output_name(index), value[0]));
      end
    end
  endtask

  task automatic assert_reset(int domain);
    if (domain == CORE)
      rst_n = 1'b0;
    else
      aresetn = 1'b0;
    #1;
    asserted[domain] = 1'b1;
  endtask

  task automatic release_reset(int domain);
    asserted[domain] = 1'b0;
    if (domain == CORE)
      rst_n = 1'b1;
    else
      aresetn = 1'b1;
    check_reset_values(domain);
    released[domain] = 1'b1;
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  // The first reset is asserted one aclk period ahead of the second. Each
  // is held for exactly its minimum length, so the two overlap by two aclk
  // periods and the first is released first.
  initial begin
    string order;
    int    first;
    int    second;
    logic  value;
    bit    good;

    if (!$value$plusargs("order=%s", order))
      order = "core_first";
    if (order == "core_first") begin
      first  = CORE;
      second = REGISTER;
    end else if (order == "register_first") begin
      first  = REGISTER;
      second = CORE;
    end else begin
      miss($sformatf("unknown order %s", order));
      $display("reset_x: FAIL, %0d misses", misses);
      $finish;
    end
    $display("reset_x: order %s, resets held %0d clk periods each", order, RESET_CYCLES);

    repeat (4) @(posedge aclk);
    @(negedge clk);
    assert_reset(first);
    repeat (2) @(negedge clk);
    assert_reset(second);
    repeat (RESET_CYCLES - 2) @(negedge clk);
    release_reset(first);
    repeat (2) @(negedge clk);
    release_reset(second);

    repeat (OBSERVE) @(negedge clk);
    #2;

    for (int index = 0; index < OUTPUTS; index++) begin
      good = unknown_count[index] == 0 && wrong_count[index] == 0 && !release_wrong[index];
      if (unknown_count[index] != 0)
        miss($sformatf("%s is unknown at %0d samples from %0.2f ns", output_name(index),
                       unknown_count[index], first_unknown[index]));
      if (wrong_count[index] != 0)
        miss($sformatf("%s is not 0 at %0d samples while its reset pin is low",
                       output_name(index), wrong_count[index]));
      if (is_handshake(index)) begin
        value = output_value(index);
        if (value !== idle_value(index)) begin
          good = 1'b0;
          miss($sformatf("%s is %b when idle, expected %b", output_name(index), value,
                         idle_value(index)));
        end
      end
      $display("reset_x: %-18s %s", output_name(index), good ? "PASS" : "FAIL");
    end

    foreach (gates_unknown[index])
      miss($sformatf("%s has an unknown enable at %0d rising clocks from %0.2f ns",
                     gates_unknown[index], gate_unknown_count[index], gate_first_unknown[index]));
    $display("reset_x: %-18s %s", "clock_enables", gates_unknown.size() == 0 ? "PASS" : "FAIL");

    if (misses == 0)
      $display("reset_x: PASS");
    else
      $display("reset_x: FAIL, %0d misses", misses);
    $finish;
  end

endmodule
