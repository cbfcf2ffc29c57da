// ===========================================================================
// frame_credit.sv  Credit returns only for a closed, held frame
// ===========================================================================

// The original top runs with its register file cut out, from zeros. The
// held frames are counted against the open processed frame and the last
// pairs on their way through the pipeline and the output buffer.

module frame_credit_proof (
    input         rst_n,
    input  [47:0] pixel_data,
    input         pixel_valid,
    input         pixel_first,
    input         pixel_last,
    input         coef_ready,
    input         run,
    input  [3:0]  error_clear,
    input         access_request,
    input         access_write,
    input  [2:0]  access_sram,
    input  [7:0]  access_word,
    input         access_upper,
    input  [31:0] access_wdata,
    input  [3:0]  access_wstrb
);

    // -----------------------------------------------------------------------
    // Clock
    // -----------------------------------------------------------------------

    reg phase = 1'b0;

    always @($global_clock)
        phase <= !phase;

    wire clk = phase;

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    wire [1:0]  held;
    wire        frame_processed;
    wire        frame_sent;
    wire        read_valid;
    wire        read_half;
    wire        read_last;
    wire [12:1] stage_valid;
    wire [35:0] control_line;
    wire        sum_valid;
    wire        sum_half;
    wire        sum_last;
    wire        result_valid;
    wire        result_half;
    wire        result_last;
    wire        low_final;
    wire        fast_pending;
    wire        waiting;
    wire [3:0]  beat_valid;

    original u_original (
        .clk                    (clk),
        .aclk                   (1'b0),
        .rst_n                  (rst_n),
        .aresetn                (1'b1),
        .pixel_data             (pixel_data),
        .pixel_valid            (pixel_valid),
        .pixel_first            (pixel_first),
        .pixel_last             (pixel_last),
        .pixel_ready            (),
        .coef_data              (),
        .coef_valid             (),
        .coef_ready             (coef_ready),
        .s_axi_awaddr           (15'd0),
        .s_axi_awvalid          (1'b0),
        .s_axi_awready          (),
        .s_axi_wdata            (32'd0),
        .s_axi_wstrb            (4'd0),
        .s_axi_wvalid           (1'b0),
        .s_axi_wready           (),
        .s_axi_bresp            (),
        .s_axi_bvalid           (),
        .s_axi_bready           (1'b0),
        .s_axi_araddr           (15'd0),
        .s_axi_arvalid          (1'b0),
        .s_axi_arready          (),
        .s_axi_rdata            (),
        .s_axi_rresp            (),
        .s_axi_rvalid           (),
        .s_axi_rready           (1'b0),
        .scan_en                (1'b0),
        .test_mode              (1'b0),
        .scan_in                (15'd0),
        .scan_out               (),
        .run                    (run),
        .error_clear            (error_clear),
        .access_request         (access_request),
        .access_write           (access_write),
        .access_sram            (access_sram),
        .access_word            (access_word),
        .access_upper           (access_upper),
        .access_wdata           (access_wdata),
        .access_wstrb           (access_wstrb),
        .held                   (held),
        .frame_processed        (frame_processed),
        .frame_sent             (frame_sent),
        .read_valid             (read_valid),
        .read_half              (read_half),
        .read_last              (read_last),
        .lane1_valid            (stage_valid[1]),
        .lane2_valid            (stage_valid[2]),
        .tile_input_valid       (stage_valid[3]),
        .tile_product_valid     (stage_valid[4]),
        .tile_add_valid         (stage_valid[5]),
        .tile_sum_valid         (stage_valid[6]),
        .tree_input_valid       (stage_valid[7]),
        .tree_first_add_valid   (stage_valid[8]),
        .tree_first_level_valid (stage_valid[9]),
        .tree_middle_valid      (stage_valid[10]),
        .tree_second_add_valid  (stage_valid[11]),
        .tree_out_valid         (stage_valid[12]),
        .control_line           (control_line),
        .sum_valid              (sum_valid),
        .sum_half               (sum_half),
        .sum_last               (sum_last),
        .result_valid           (result_valid),
        .result_half            (result_half),
        .result_last            (result_last),
        .low_final              (low_final),
        .fast_pending           (fast_pending),
        .waiting                (waiting),
        .beat_valid             (beat_valid)
    );

    // -----------------------------------------------------------------------
    // Closed frames not yet sent
    // -----------------------------------------------------------------------

    // A closed frame is its last pair's half 0 in the pipeline, a final low
    // half, a result waiting for the buffer, or the beats in the buffer.
    // control_line[k] holds {half, first, last} beside stage k.
    reg [4:0] pending;
    integer   k;

    always @* begin
        pending = {4'd0, read_valid & !read_half & read_last};
        for (k = 1; k <= 12; k = k + 1)
            pending = pending + {4'd0, stage_valid[k] & !control_line[3*k-1] & control_line[3*k-3]};
        pending = pending + {4'd0, sum_valid & !sum_half & sum_last}
                          + {4'd0, result_valid & !result_half & result_last}
                          + {4'd0, low_final} + {4'd0, waiting} + {4'd0, beat_valid != 4'd0};
    end

    // -----------------------------------------------------------------------
    // Goal and invariants
    // -----------------------------------------------------------------------

    // The goal is assumed in capture_enable.sv. The invariants are asserted
    // with it, so that k-induction takes them as hypotheses.
    wire buffer_shape = (beat_valid == 4'b0000 || beat_valid == 4'b0001 || beat_valid == 4'b0011
                      || beat_valid == 4'b0111 || beat_valid == 4'b1111)
                     && (!fast_pending || beat_valid == 4'b0011);

    always @*
        assert (buffer_shape && held != 2'd3 && {3'd0, held} == pending + {4'd0, frame_processed}
                && (!frame_sent || held > {1'b0, frame_processed}));

endmodule
