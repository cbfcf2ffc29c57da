// ===========================================================================
// access_hold.sv  Register port holds the access fields while busy
// ===========================================================================

// The original top runs with its tiles, tree and accumulator cut out, from
// zeros, with clk and aclk as the specification gives them and every reset
// held for six clk periods or more.

module access_hold_proof (
    input         rst_n,
    input         aresetn,
    input  [47:0] pixel_data,
    input         pixel_valid,
    input         pixel_first,
    input         pixel_last,
    input  [14:0] s_axi_awaddr,
    input         s_axi_awvalid,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    input         s_axi_wvalid,
    input         s_axi_bready,
    input  [14:0] s_axi_araddr,
    input         s_axi_arvalid,
    input         s_axi_rready,
    input         frame_sent
);

    localparam IDLE    = 3'd0;
    localparam RELEASE = 3'd6;

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------

    // aclk rises with every other rising edge of clk
    reg [1:0] phase = 2'd0;

    always @($global_clock)
        phase <= phase + 2'd1;

    wire clk  = phase[0];
    wire aclk = phase[1] ^ phase[0];

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    reg       clk_before     = 1'b0;
    reg       rst_n_before   = 1'b1;
    reg       aresetn_before = 1'b1;
    reg [2:0] core_low       = 3'd0;
    reg [2:0] register_low   = 3'd0;
    wire      rising         = clk & !clk_before;

    always @($global_clock) begin
        clk_before     <= clk;
        rst_n_before   <= rst_n;
        aresetn_before <= aresetn;
        if (rst_n)
            core_low <= 3'd0;
        else if (rising && core_low != 3'd7)
            core_low <= core_low + 3'd1;
        if (aresetn)
            register_low <= 3'd0;
        else if (rising && register_low != 3'd7)
            register_low <= register_low + 3'd1;
    end

    always @* begin
        if (rst_n && !rst_n_before)
            assume (core_low >= 3'd6);
        if (aresetn && !aresetn_before)
            assume (register_low >= 3'd6);
    end

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    wire        access_request;
    wire        access_write;
    wire [2:0]  access_sram;
    wire [7:0]  access_word;
    wire        access_upper;
    wire [31:0] access_wdata;
    wire [3:0]  access_wstrb;
    wire        access_ack;
    wire [2:0]  state;

    original u_original (
        .clk            (clk),
        .aclk           (aclk),
        .rst_n          (rst_n),
        .aresetn        (aresetn),
        .pixel_data     (pixel_data),
        .pixel_valid    (pixel_valid),
        .pixel_first    (pixel_first),
        .pixel_last     (pixel_last),
        .pixel_ready    (),
        .coef_data      (),
        .coef_valid     (),
        .coef_ready     (1'b0),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (),
        .s_axi_bresp    (),
        .s_axi_bvalid   (),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (),
        .s_axi_rdata    (),
        .s_axi_rresp    (),
        .s_axi_rvalid   (),
        .s_axi_rready   (s_axi_rready),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (15'd0),
        .scan_out       (),
        .frame_sent     (frame_sent),
        .access_request (access_request),
        .access_write   (access_write),
        .access_sram    (access_sram),
        .access_word    (access_word),
        .access_upper   (access_upper),
        .access_wdata   (access_wdata),
        .access_wstrb   (access_wstrb),
        .access_ack     (access_ack),
        .state          (state)
    );

    // -----------------------------------------------------------------------
    // Goal
    // -----------------------------------------------------------------------

    // The same condition is assumed in capture_enable.sv
    reg  [49:0] fields_before;
    reg         busy_before = 1'b0;
    reg         started     = 1'b0;
    wire [49:0] fields = {access_write, access_sram, access_word, access_upper, access_wdata, access_wstrb};
    wire        busy   = access_request | access_ack | (state != IDLE && state != RELEASE);

    always @($global_clock) begin
        fields_before <= fields;
        busy_before   <= busy;
        started       <= 1'b1;
    end

    always @*
        if (started && busy_before)
            assert (fields == fields_before);

endmodule
