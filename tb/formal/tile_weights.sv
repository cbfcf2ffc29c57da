// ===========================================================================
// tile_weights.sv  Tile samples its weights only with pixel_valid
// ===========================================================================

// Two tiles from zeros see the same inputs, except that the second one's
// weights are free while pixel_valid is 0. scan_en is held at 0.

module tile_weights_proof (
    input         rst_n,
    input         pixel_valid,
    input  [11:0] pixel_even,
    input  [11:0] pixel_odd,
    input  [47:0] weight_even,
    input  [47:0] weight_odd,
    input  [47:0] other_even,
    input  [47:0] other_odd
);

    // -----------------------------------------------------------------------
    // Clock
    // -----------------------------------------------------------------------

    reg phase = 1'b0;

    always @($global_clock)
        phase <= !phase;

    wire clk = phase;

    // -----------------------------------------------------------------------
    // Tiles
    // -----------------------------------------------------------------------

    wire        first_valid;
    wire        second_valid;
    wire [67:0] first_sum;
    wire [67:0] second_sum;

    tile u_first (
        .clk         (clk),
        .rst_n       (rst_n),
        .pixel_valid (pixel_valid),
        .pixel_even  (pixel_even),
        .pixel_odd   (pixel_odd),
        .weight_even (weight_even),
        .weight_odd  (weight_odd),
        .sum_valid   (first_valid),
        .sum_data    (first_sum),
        .scan_en     (1'b0),
        .scan_in     (2'b00),
        .scan_out    ()
    );

    tile u_second (
        .clk         (clk),
        .rst_n       (rst_n),
        .pixel_valid (pixel_valid),
        .pixel_even  (pixel_even),
        .pixel_odd   (pixel_odd),
        .weight_even (pixel_valid ? weight_even : other_even),
        .weight_odd  (pixel_valid ? weight_odd : other_odd),
        .sum_valid   (second_valid),
        .sum_data    (second_sum),
        .scan_en     (1'b0),
        .scan_in     (2'b00),
        .scan_out    ()
    );

    // -----------------------------------------------------------------------
    // Goal
    // -----------------------------------------------------------------------

    always @*
        assert (first_valid == second_valid && first_sum == second_sum);

endmodule
