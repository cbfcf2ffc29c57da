// ===========================================================================
// cottontail.sv  Cottontail-CMP projection compressor top level
// ===========================================================================

module cottontail (
    input  logic        clk,
    input  logic        aclk,
    input  logic        rst_n,
    input  logic        aresetn,
    input  logic [47:0] pixel_data,
    input  logic        pixel_valid,
    input  logic        pixel_first,
    input  logic        pixel_last,
    output logic        pixel_ready,
    output logic [33:0] coef_data,
    output logic        coef_valid,
    input  logic        coef_ready,
    input  logic [14:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [14:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [14:0] scan_in,
    output logic [14:0] scan_out
);

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    logic core_reset_n;
    logic register_reset_n;
    logic core_reset_seen_n;
    logic core_reset;

    reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    reset_sync u_axi_reset (
        .clk         (aclk),
        .reset_in_n  (aresetn),
        .test_mode   (test_mode),
        .reset_out_n (register_reset_n)
    );

    // The only synchronizer between the clocks carries the core reset state
    reset_sync u_core_reset_state (
        .clk         (aclk),
        .reset_in_n  (core_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_seen_n)
    );

    assign core_reset = !core_reset_seen_n;

    // Handshakes seen by the units
    // Each raw reset pin masks the inputs of its handshakes as well as the
    // outputs, so that no unit takes a transfer that the port refused in the
    // two edges before the synchronized reset acts.
    logic feeder_valid;
    logic accumulator_ready;
    logic awvalid;
    logic wvalid;
    logic arvalid;
    logic bready;
    logic rready;

    assign feeder_valid      = pixel_valid & rst_n;
    assign accumulator_ready = coef_ready & rst_n;
    assign awvalid           = s_axi_awvalid & aresetn;
    assign wvalid            = s_axi_wvalid & aresetn;
    assign arvalid           = s_axi_arvalid & aresetn;
    assign bready            = s_axi_bready & aresetn;
    assign rready            = s_axi_rready & aresetn;

    // -----------------------------------------------------------------------
    // Pixel feeder
    // -----------------------------------------------------------------------

    logic        feeder_ready;
    logic        run;
    logic [7:0]  sram_address;
    logic        sram_read;
    logic        bus_request;
    logic [7:0]  bus_word;
    logic        bus_read;
    logic        read_valid;
    logic        read_half;
    logic        read_first;
    logic        read_last;
    logic [47:0] read_even;
    logic [47:0] read_odd;
    logic        frame_sent;
    logic        idle;
    logic [3:0]  error_flags;
    logic [3:0]  error_clear;
    logic [15:0] frame_count;
    logic [15:0] first_abandon_count;
    logic [15:0] early_last_count;
    logic [15:0] stray_beat_count;
    logic [15:0] missing_last_count;

    pixel_feeder u_feeder (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .pixel_data          (pixel_data),
        .pixel_valid         (feeder_valid),
        .pixel_first         (pixel_first),
        .pixel_last          (pixel_last),
        .pixel_ready         (feeder_ready),
        .run                 (run),
        .sram_address        (sram_address),
        .sram_read           (sram_read),
        .bus_request         (bus_request),
        .bus_word            (bus_word),
        .bus_read            (bus_read),
        .read_valid          (read_valid),
        .read_half           (read_half),
        .read_first          (read_first),
        .read_last           (read_last),
        .read_even           (read_even),
        .read_odd            (read_odd),
        .frame_sent          (frame_sent),
        .idle                (idle),
        .error_flags         (error_flags),
        .error_clear         (error_clear),
        .frame_count         (frame_count),
        .first_abandon_count (first_abandon_count),
        .early_last_count    (early_last_count),
        .stray_beat_count    (stray_beat_count),
        .missing_last_count  (missing_last_count)
    );

    // -----------------------------------------------------------------------
    // Weight store
    // -----------------------------------------------------------------------

    logic [191:0] weight_even;
    logic [191:0] weight_odd;
    logic         access_request;
    logic         access_write;
    logic [2:0]   access_sram;
    logic [7:0]   access_word;
    logic         access_upper;
    logic [31:0]  access_wdata;
    logic [3:0]   access_wstrb;
    logic         access_ack;
    logic         access_error;
    logic [31:0]  access_rdata;

    weight_store u_weights (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .sram_address   (sram_address),
        .sram_read      (sram_read),
        .weight_even    (weight_even),
        .weight_odd     (weight_odd),
        .bus_request    (bus_request),
        .bus_word       (bus_word),
        .bus_read       (bus_read),
        .run            (run),
        .idle           (idle),
        .access_request (access_request),
        .access_write   (access_write),
        .access_sram    (access_sram),
        .access_word    (access_word),
        .access_upper   (access_upper),
        .access_wdata   (access_wdata),
        .access_wstrb   (access_wstrb),
        .access_ack     (access_ack),
        .access_error   (access_error),
        .access_rdata   (access_rdata)
    );

    // -----------------------------------------------------------------------
    // Lane pipeline
    // -----------------------------------------------------------------------

    // Two stages match the SRAM read and DOUT capture
    logic        lane1_valid;
    logic        lane2_valid;
    logic        lane1_clk;
    logic        lane2_clk;
    logic [47:0] lane1_even;
    logic [47:0] lane1_odd;
    logic [47:0] lane2_even;
    logic [47:0] lane2_odd;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            lane1_valid <= 1'b0;
            lane2_valid <= 1'b0;
        end else begin
            lane1_valid <= read_valid;
            lane2_valid <= lane1_valid;
        end
    end

    clock_gate u_lane1_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (lane1_clk)
    );

    clock_gate u_lane2_gate (
        .clk         (clk),
        .enable      (lane1_valid),
        .test_enable (scan_en),
        .gated_clk   (lane2_clk)
    );

    always_ff @(posedge lane1_clk) begin
        lane1_even <= read_even;
        lane1_odd  <= read_odd;
    end

    always_ff @(posedge lane2_clk) begin
        lane2_even <= lane1_even;
        lane2_odd  <= lane1_odd;
    end

    // Pair flags {half, first, last}, aligned with the tree output
    logic [12:1][2:0] control_line;

    always_ff @(posedge clk)
        control_line <= {control_line[11:1], {read_half, read_first, read_last}};

    // -----------------------------------------------------------------------
    // Tiles
    // -----------------------------------------------------------------------

    logic             tile_valid;
    logic [3:0][67:0] tile_sum;

    tile u_tile0 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .pixel_valid (lane2_valid),
        .pixel_even  (lane2_even[12*0 +: 12]),
        .pixel_odd   (lane2_odd[12*0 +: 12]),
        .weight_even (weight_even[48*0 +: 48]),
        .weight_odd  (weight_odd[48*0 +: 48]),
        .sum_valid   (tile_valid),
        .sum_data    (tile_sum[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7+2*0 +: 2]),
        .scan_out    (scan_out[7+2*0 +: 2])
    );

    tile u_tile1 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .pixel_valid (lane2_valid),
        .pixel_even  (lane2_even[12*1 +: 12]),
        .pixel_odd   (lane2_odd[12*1 +: 12]),
        .weight_even (weight_even[48*1 +: 48]),
        .weight_odd  (weight_odd[48*1 +: 48]),
        .sum_valid   (),
        .sum_data    (tile_sum[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7+2*1 +: 2]),
        .scan_out    (scan_out[7+2*1 +: 2])
    );

    tile u_tile2 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .pixel_valid (lane2_valid),
        .pixel_even  (lane2_even[12*2 +: 12]),
        .pixel_odd   (lane2_odd[12*2 +: 12]),
        .weight_even (weight_even[48*2 +: 48]),
        .weight_odd  (weight_odd[48*2 +: 48]),
        .sum_valid   (),
        .sum_data    (tile_sum[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7+2*2 +: 2]),
        .scan_out    (scan_out[7+2*2 +: 2])
    );

    tile u_tile3 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .pixel_valid (lane2_valid),
        .pixel_even  (lane2_even[12*3 +: 12]),
        .pixel_odd   (lane2_odd[12*3 +: 12]),
        .weight_even (weight_even[48*3 +: 48]),
        .weight_odd  (weight_odd[48*3 +: 48]),
        .sum_valid   (),
        .sum_data    (tile_sum[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7+2*3 +: 2]),
        .scan_out    (scan_out[7+2*3 +: 2])
    );

    // -----------------------------------------------------------------------
    // Tree and accumulators
    // -----------------------------------------------------------------------

    logic        tree_valid;
    logic [67:0] tree_sum;
    logic        accumulator_valid;

    slice_tree u_tree (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .in_valid  (tile_valid),
        .tile0_sum (tile_sum[0]),
        .tile1_sum (tile_sum[1]),
        .tile2_sum (tile_sum[2]),
        .tile3_sum (tile_sum[3]),
        .out_valid (tree_valid),
        .tree_sum  (tree_sum)
    );

    coef_accumulator u_accumulator (
        .clk        (clk),
        .rst_n      (core_reset_n),
        .scan_en    (scan_en),
        .sum_valid  (tree_valid),
        .sum_half   (control_line[12][2]),
        .sum_first  (control_line[12][1]),
        .sum_last   (control_line[12][0]),
        .sum_data   (tree_sum),
        .coef_data  (coef_data),
        .coef_valid (accumulator_valid),
        .coef_ready (accumulator_ready),
        .frame_sent (frame_sent)
    );

    // -----------------------------------------------------------------------
    // Register file
    // -----------------------------------------------------------------------

    logic awready;
    logic wready;
    logic bvalid;
    logic arready;
    logic rvalid;

    register_file u_registers (
        .aclk                (aclk),
        .rst_n               (register_reset_n),
        .scan_en             (scan_en),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_awvalid       (awvalid),
        .s_axi_awready       (awready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_wvalid        (wvalid),
        .s_axi_wready        (wready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_bvalid        (bvalid),
        .s_axi_bready        (bready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_arvalid       (arvalid),
        .s_axi_arready       (arready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .s_axi_rvalid        (rvalid),
        .s_axi_rready        (rready),
        .run                 (run),
        .error_clear         (error_clear),
        .core_reset          (core_reset),
        .idle                (idle),
        .error_flags         (error_flags),
        .frame_count         (frame_count),
        .first_abandon_count (first_abandon_count),
        .early_last_count    (early_last_count),
        .stray_beat_count    (stray_beat_count),
        .missing_last_count  (missing_last_count),
        .access_request      (access_request),
        .access_write        (access_write),
        .access_sram         (access_sram),
        .access_word         (access_word),
        .access_upper        (access_upper),
        .access_wdata        (access_wdata),
        .access_wstrb        (access_wstrb),
        .access_ack          (access_ack),
        .access_error        (access_error),
        .access_rdata        (access_rdata)
    );

    // -----------------------------------------------------------------------
    // Handshake masks and scan
    // -----------------------------------------------------------------------

    // Each raw reset pin masks its handshake outputs to avoid a transfer
    // while the pin is low and the synchronizer has not yet acted.
    assign pixel_ready   = feeder_ready & rst_n;
    assign coef_valid    = accumulator_valid & rst_n;
    assign s_axi_awready = awready & aresetn;
    assign s_axi_wready  = wready & aresetn;
    assign s_axi_arready = arready & aresetn;
    assign s_axi_bvalid  = bvalid & aresetn;
    assign s_axi_rvalid  = rvalid & aresetn;

    // Top chains are stitched after synthesis
    assign scan_out[6:0] = 7'h00;

endmodule
