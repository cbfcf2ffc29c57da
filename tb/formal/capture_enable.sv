// ===========================================================================
// capture_enable.sv  Weight store with capture enable stuck at 1
// ===========================================================================

// The original top runs with its register file, tiles, tree and accumulator
// cut out, and a weight store with the mutation runs beside it on the same
// inputs. Both start from zeros, with scan_en and test_mode at 0 as the
// sign-off configuration's [[inserted]] entry holds them.

module capture_enable_proof (
    input          rst_n,
    input  [47:0]  pixel_data,
    input          pixel_valid,
    input          pixel_first,
    input          pixel_last,
    input          run,
    input  [3:0]   error_clear,
    input          access_request,
    input          access_write,
    input  [2:0]   access_sram,
    input  [7:0]   access_word,
    input          access_upper,
    input  [31:0]  access_wdata,
    input  [3:0]   access_wstrb,
    input          frame_sent,
    input  [383:0] sram_dout
);

    localparam IDLE    = 3'd0;
    localparam REQUEST = 3'd1;
    localparam ADDRESS = 3'd2;
    localparam SAMPLE  = 3'd3;
    localparam CAPTURE = 3'd4;
    localparam RELEASE = 3'd6;

    // -----------------------------------------------------------------------
    // Clock
    // -----------------------------------------------------------------------

    reg phase = 1'b0;

    always @($global_clock)
        phase <= !phase;

    wire clk = phase;

    // -----------------------------------------------------------------------
    // Original
    // -----------------------------------------------------------------------

    wire         capture_enable;
    wire [383:0] capture;
    wire [2:0]   state;
    wire [7:0]   sram_enable;
    wire [7:0]   sram_write;
    wire [95:0]  sram_din;
    wire [95:0]  sram_mask;
    wire [63:0]  row_word;
    wire [31:0]  write_data0;
    wire [31:0]  write_data1;
    wire [5:0]   write_bytes0;
    wire [5:0]   write_bytes1;
    wire [1:0]   column0;
    wire [1:0]   column1;
    wire         upper0;
    wire         upper1;
    wire [1:0]   held;
    wire         frame_processed;
    wire         sram_read;
    wire [7:0]   sram_address;
    wire         idle;
    wire         core_reset_n;
    wire         bus_request;
    wire [7:0]   bus_word;
    wire         bus_read;
    wire         access_ack;
    wire         access_error;
    wire [31:0]  access_rdata;
    wire [191:0] weight_even;
    wire [191:0] weight_odd;
    wire         read_valid;
    wire         read_half;
    wire         lane1_valid;
    wire         lane2_valid;

    original u_original (
        .clk             (clk),
        .aclk            (1'b0),
        .rst_n           (rst_n),
        .aresetn         (1'b1),
        .pixel_data      (pixel_data),
        .pixel_valid     (pixel_valid),
        .pixel_first     (pixel_first),
        .pixel_last      (pixel_last),
        .pixel_ready     (),
        .coef_data       (),
        .coef_valid      (),
        .coef_ready      (1'b0),
        .s_axi_awaddr    (15'd0),
        .s_axi_awvalid   (1'b0),
        .s_axi_awready   (),
        .s_axi_wdata     (32'd0),
        .s_axi_wstrb     (4'd0),
        .s_axi_wvalid    (1'b0),
        .s_axi_wready    (),
        .s_axi_bresp     (),
        .s_axi_bvalid    (),
        .s_axi_bready    (1'b0),
        .s_axi_araddr    (15'd0),
        .s_axi_arvalid   (1'b0),
        .s_axi_arready   (),
        .s_axi_rdata     (),
        .s_axi_rresp     (),
        .s_axi_rvalid    (),
        .s_axi_rready    (1'b0),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (15'd0),
        .scan_out        (),
        .sram_dout       (sram_dout),
        .frame_sent      (frame_sent),
        .run             (run),
        .error_clear     (error_clear),
        .access_request  (access_request),
        .access_write    (access_write),
        .access_sram     (access_sram),
        .access_word     (access_word),
        .access_upper    (access_upper),
        .access_wdata    (access_wdata),
        .access_wstrb    (access_wstrb),
        .capture_enable  (capture_enable),
        .capture         (capture),
        .state           (state),
        .sram_enable     (sram_enable),
        .sram_write      (sram_write),
        .sram_din        (sram_din),
        .sram_mask       (sram_mask),
        .row_word        (row_word),
        .write_data0     (write_data0),
        .write_data1     (write_data1),
        .write_bytes0    (write_bytes0),
        .write_bytes1    (write_bytes1),
        .column0         (column0),
        .column1         (column1),
        .upper0          (upper0),
        .upper1          (upper1),
        .held            (held),
        .frame_processed (frame_processed),
        .sram_read       (sram_read),
        .sram_address    (sram_address),
        .idle            (idle),
        .core_reset_n    (core_reset_n),
        .bus_request     (bus_request),
        .bus_word        (bus_word),
        .bus_read        (bus_read),
        .access_ack      (access_ack),
        .access_error    (access_error),
        .access_rdata    (access_rdata),
        .weight_even     (weight_even),
        .weight_odd      (weight_odd),
        .read_valid      (read_valid),
        .read_half       (read_half),
        .lane1_valid     (lane1_valid),
        .lane2_valid     (lane2_valid)
    );

    // -----------------------------------------------------------------------
    // Mutant
    // -----------------------------------------------------------------------

    wire [383:0] mutant_capture;
    wire [2:0]   mutant_state;
    wire [7:0]   mutant_sram_enable;
    wire [7:0]   mutant_sram_write;
    wire [95:0]  mutant_sram_din;
    wire [95:0]  mutant_sram_mask;
    wire [63:0]  mutant_row_word;
    wire [31:0]  mutant_write_data0;
    wire [31:0]  mutant_write_data1;
    wire [5:0]   mutant_write_bytes0;
    wire [5:0]   mutant_write_bytes1;
    wire [1:0]   mutant_column0;
    wire [1:0]   mutant_column1;
    wire         mutant_upper0;
    wire         mutant_upper1;
    wire         mutant_bus_request;
    wire [7:0]   mutant_bus_word;
    wire         mutant_bus_read;
    wire         mutant_access_ack;
    wire         mutant_access_error;
    wire [31:0]  mutant_access_rdata;
    wire [191:0] mutant_weight_even;
    wire [191:0] mutant_weight_odd;

    mutant u_mutant (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (1'b0),
        .sram_address   (sram_address),
        .sram_read      (sram_read),
        .weight_even    (mutant_weight_even),
        .weight_odd     (mutant_weight_odd),
        .bus_request    (mutant_bus_request),
        .bus_word       (mutant_bus_word),
        .bus_read       (mutant_bus_read),
        .run            (run),
        .idle           (idle),
        .access_request (access_request),
        .access_write   (access_write),
        .access_sram    (access_sram),
        .access_word    (access_word),
        .access_upper   (access_upper),
        .access_wdata   (access_wdata),
        .access_wstrb   (access_wstrb),
        .access_ack     (mutant_access_ack),
        .access_error   (mutant_access_error),
        .access_rdata   (mutant_access_rdata),
        .sram_dout      (sram_dout),
        .capture        (mutant_capture),
        .state          (mutant_state),
        .sram_enable    (mutant_sram_enable),
        .sram_write     (mutant_sram_write),
        .sram_din       (mutant_sram_din),
        .sram_mask      (mutant_sram_mask),
        .row_word       (mutant_row_word),
        .write_data0    (mutant_write_data0),
        .write_data1    (mutant_write_data1),
        .write_bytes0   (mutant_write_bytes0),
        .write_bytes1   (mutant_write_bytes1),
        .column0        (mutant_column0),
        .column1        (mutant_column1),
        .upper0         (mutant_upper0),
        .upper1         (mutant_upper1)
    );

    // -----------------------------------------------------------------------
    // SRAM outputs
    // -----------------------------------------------------------------------

    // One set of SRAM outputs serves both weight stores, whose SRAM pins are
    // asserted equal below. An output changes only at a clk edge at which
    // its macro saw A_MEN and A_REN, as in the kit's behavioural model, and
    // then to any value, which covers every memory content.
    reg  [383:0] dout_before;
    reg          clk_before = 1'b0;
    reg  [7:0]   read_before = 8'd0;
    reg          started = 1'b0;
    wire [7:0]   read_now;
    wire         rising = clk & !clk_before;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_sram
            assign read_now[s] = sram_enable[4 * (s % 2) + s / 2] & sram_read;

            always @*
                if (started && !(rising && read_before[s]))
                    assume (sram_dout[48*s +: 48] == dout_before[48*s +: 48]);
        end
    endgenerate

    always @($global_clock) begin
        clk_before  <= clk;
        read_before <= read_now;
        dout_before <= sram_dout;
        started     <= 1'b1;
    end

    // -----------------------------------------------------------------------
    // Register port and accumulator
    // -----------------------------------------------------------------------

    // The register port holds the access fields while an access is open
    // (access_hold.sby), and the accumulator returns a credit only for a
    // closed frame that the feeder holds (frame_credit.sby).
    reg  [49:0] fields_before;
    reg         busy_before = 1'b0;
    wire [49:0] fields = {access_write, access_sram, access_word, access_upper, access_wdata, access_wstrb};
    wire        busy   = access_request | access_ack | (state != IDLE && state != RELEASE);

    always @($global_clock) begin
        fields_before <= fields;
        busy_before   <= busy;
    end

    always @* begin
        if (started && busy_before)
            assume (fields == fields_before);
        if (frame_sent)
            assume (held > {1'b0, frame_processed});
    end

    // -----------------------------------------------------------------------
    // Clean captures
    // -----------------------------------------------------------------------

    // clean is set at an edge at which the original loads its capture
    // registers. A core reset at an SRAM read clears it, because the
    // original then keeps its old words while the mutant loads the new ones.
    // It starts at 0, because the SRAM outputs start unknown.
    reg clean = 1'b0;

    always @($global_clock)
        if (!clk) begin
            if (!core_reset_n && sram_read)
                clean <= 1'b0;
            else if (capture_enable)
                clean <= 1'b1;
        end

    // -----------------------------------------------------------------------
    // Goal and invariants
    // -----------------------------------------------------------------------

    // The invariants are asserted with the goal in one property, so that
    // k-induction takes them as hypotheses. A tile samples its weights only
    // at edges with pixel_valid (tile_weights.sby), so the weights must
    // agree only while lane2_valid is 1.
    wire same_outputs = mutant_bus_request == bus_request && mutant_bus_word == bus_word
                     && mutant_bus_read == bus_read && mutant_access_ack == access_ack
                     && mutant_access_error == access_error && mutant_access_rdata == access_rdata
                     && (!lane2_valid || (mutant_weight_even == weight_even && mutant_weight_odd == weight_odd));

    wire same_registers = mutant_state == state && mutant_sram_enable == sram_enable
                       && mutant_sram_write == sram_write && mutant_sram_din == sram_din
                       && mutant_sram_mask == sram_mask && mutant_row_word == row_word
                       && mutant_write_data0 == write_data0 && mutant_write_data1 == write_data1
                       && mutant_write_bytes0 == write_bytes0 && mutant_write_bytes1 == write_bytes1
                       && mutant_column0 == column0 && mutant_column1 == column1
                       && mutant_upper0 == upper0 && mutant_upper1 == upper1;

    wire captures_held = (!clean || mutant_capture == capture)
                      && (!clean || capture_enable || capture == sram_dout);

    wire control_held = state != 3'd7
                     && (!read_valid || sram_read)
                     && (!bus_request || (!frame_processed && !(read_valid && !read_half)))
                     && (!idle || (held == 2'd0 && !frame_processed))
                     && (!frame_processed || held != 2'd0)
                     && (!lane1_valid || capture_enable)
                     && (!lane2_valid || clean)
                     && (state != REQUEST || (bus_request && bus_read == !access_write))
                     && (state != ADDRESS || sram_read == !access_write)
                     && (state != SAMPLE || capture_enable)
                     && (state != CAPTURE || clean);

    always @*
        assert (same_outputs && same_registers && captures_held && control_held);

endmodule
