// ===========================================================================
// pixel_feeder.sv  Frame tracking, frame credit and SRAM read issue
// ===========================================================================

module pixel_feeder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [47:0] pixel_data,
    input  logic        pixel_valid,
    input  logic        pixel_first,
    input  logic        pixel_last,
    output logic        pixel_ready,
    input  logic        run,
    output logic [7:0]  sram_address,
    output logic        sram_read,
    input  logic        bus_request,
    input  logic [7:0]  bus_word,
    input  logic        bus_read,
    output logic        read_valid,
    output logic        read_half,
    output logic        read_first,
    output logic        read_last,
    output logic [47:0] read_even,
    output logic [47:0] read_odd,
    input  logic        frame_sent,
    output logic        idle,
    output logic [3:0]  error_flags,
    input  logic [3:0]  error_clear,
    output logic [15:0] frame_count,
    output logic [15:0] first_abandon_count,
    output logic [15:0] early_last_count,
    output logic [15:0] stray_beat_count,
    output logic [15:0] missing_last_count
);

    // -----------------------------------------------------------------------
    // Beat classification
    // -----------------------------------------------------------------------

    logic       frame_open;
    logic       frame_processed;
    logic [7:0] beat_index;

    logic accept;
    logic opens;
    logic continues;
    logic stray;
    logic final_beat;
    logic closes;
    logic early_last;
    logic release_pair;
    logic second_half;

    assign accept     = pixel_valid & pixel_ready;
    assign opens      = accept & pixel_first;
    assign continues  = accept & !pixel_first & frame_open;
    assign stray      = accept & !pixel_first & !frame_open;
    assign final_beat = &beat_index;
    assign closes     = continues & (pixel_last | final_beat);
    assign early_last = pixel_last & (opens | (continues & !final_beat));

    // Odd beats release their pair, except an early pixel_last
    assign release_pair = continues & frame_processed & beat_index[0] & (final_beat | !pixel_last);
    assign second_half  = read_valid & !read_half;

    // -----------------------------------------------------------------------
    // Steps from the registered state
    // -----------------------------------------------------------------------

    // The increments are made in a block of their own, so that synthesis
    // cannot fold the late beat classification into their carry chains.
    // The pixel pins arrive after a crossing of the weight block, and
    // folded in they rippled through every bit.
    logic [7:0] beat_step;
    logic [1:0] held;
    logic [1:0] held_up;
    logic [1:0] held_down;
    logic [1:0] held_down_two;

    feeder_steps u_steps (
        .beat_index    (beat_index),
        .held          (held),
        .beat_step     (beat_step),
        .held_up       (held_up),
        .held_down     (held_down),
        .held_down_two (held_down_two)
    );

    // -----------------------------------------------------------------------
    // Frame state
    // -----------------------------------------------------------------------

    logic open_next;
    logic processed_next;

    always_comb begin
        open_next      = frame_open;
        processed_next = frame_processed;
        if (opens) begin
            open_next      = !pixel_last;
            processed_next = run & !pixel_last;
        end else if (closes) begin
            open_next      = 1'b0;
            processed_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_open      <= 1'b0;
            frame_processed <= 1'b0;
            beat_index      <= 8'd0;
        end else begin
            frame_open      <= open_next;
            frame_processed <= processed_next;
            if (opens)
                beat_index <= 8'd1;
            else if (continues)
                beat_index <= beat_step;
        end
    end

    // -----------------------------------------------------------------------
    // Frame credit
    // -----------------------------------------------------------------------

    logic [1:0] held_next;
    logic       credit_take;
    logic       credit_abandon;

    // A beat 0 with pixel_last takes no credit, because it closes its own
    // frame at once. The old open frame, if processed, returns its credit.
    assign credit_take    = opens & run & !pixel_last;
    assign credit_abandon = frame_processed & (opens | (continues & pixel_last & !final_beat));

    always_comb begin
        case ({credit_take, credit_abandon, frame_sent})
            3'b100:                 held_next = held_up;
            3'b010, 3'b001, 3'b111: held_next = held_down;
            3'b011:                 held_next = held_down_two;
            default:                held_next = held;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held        <= 2'd0;
            idle        <= 1'b1;
            pixel_ready <= 1'b0;
        end else begin
            held        <= held_next;
            idle        <= held_next == 2'd0;
            pixel_ready <= processed_next | !held_next[1];
        end
    end

    // -----------------------------------------------------------------------
    // Even beat and pair release
    // -----------------------------------------------------------------------

    logic        even_load;
    logic        even_loaded;
    logic        input_clk;
    logic        even_clk;
    logic        release_clk;
    logic [47:0] input_pixels;
    logic [47:0] even_pixels;

    assign even_load = opens ? run : (continues & frame_processed & !beat_index[0]);

    // The even beat is loaded one edge after its acceptance, from a copy of
    // every beat that can be loaded, because even_load comes from the pixel
    // pins too late for a gate that sees the clock early. The copy's enable
    // covers every edge at which even_load can be 1.
    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (pixel_ready & (run | frame_processed)),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk)
        input_pixels <= pixel_data;

    always_ff @(posedge clk)
        even_loaded <= even_load;

    clock_gate u_even_gate (
        .clk         (clk),
        .enable      (even_loaded),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk)
        even_pixels <= input_pixels;

    clock_gate u_release_gate (
        .clk         (clk),
        .enable      (release_pair),
        .test_enable (scan_en),
        .gated_clk   (release_clk)
    );

    // An odd beat right after its even beat takes the even pixels from the copy
    always_ff @(posedge release_clk) begin
        read_even  <= even_loaded ? input_pixels : even_pixels;
        read_odd   <= pixel_data;
        read_first <= beat_index[7:1] == 7'd0;
        read_last  <= final_beat;
    end

    // Half 0 at release, half 1 one edge later
    always_ff @(posedge clk) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= release_pair | second_half;
    end

    always_ff @(posedge clk)
        read_half <= !release_pair;

    // A pair released by an abandoning beat would be read after the frame's
    // credit returns, where a weight access can meet it. The pins cannot
    // show this, so it is asserted here.
    always @(posedge clk)
        if (rst_n && release_pair)
            abandon_releases_no_pair: assert (final_beat || !pixel_last);

    // -----------------------------------------------------------------------
    // SRAM address and read
    // -----------------------------------------------------------------------

    logic address_clk;

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (bus_request | release_pair | second_half),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    // Weight access first
    always_ff @(posedge address_clk) begin
        if (bus_request)
            sram_address <= bus_word;
        else if (release_pair)
            sram_address <= {beat_index[7:1], 1'b0};
        else
            sram_address <= {sram_address[7:1], 1'b1};
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            sram_read <= 1'b0;
        else if (bus_request)
            sram_read <= bus_read;
        else
            sram_read <= release_pair | second_half;
    end

    // -----------------------------------------------------------------------
    // Error flags and counters
    // -----------------------------------------------------------------------

    logic       clear_seen;
    logic [3:0] clear_now;
    logic [3:0] error_event;

    assign error_event = {continues & final_beat & !pixel_last, stray, early_last, opens & frame_open};

    // error_clear lasts one aclk cycle, which is two clk edges. It is applied
    // at the first edge only, because a clear at the second edge would
    // remove a flag set at the first.
    assign clear_now = error_clear & {4{!clear_seen}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_seen  <= 1'b0;
            error_flags <= 4'h0;
        end else begin
            clear_seen  <= |error_clear;
            error_flags <= error_event | (error_flags & ~clear_now);
        end
    end

    // The counters take registered events, so that the pin budgets of the
    // pixel stream and coef_ready end at a register and not at a 16-bit
    // increment. A count changes one clk edge after its flag.
    logic [3:0] count_event;
    logic       count_frame;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_event <= 4'h0;
            count_frame <= 1'b0;
        end else begin
            count_event <= error_event;
            count_frame <= frame_sent;
        end
    end

    logic [3:0][15:0] error_count;

    for (genvar i = 0; i < 4; i++) begin : g_count
        always_ff @(posedge clk) begin
            if (!rst_n)
                error_count[i] <= 16'd0;
            else if (count_event[i] && error_count[i] != 16'hFFFF)
                error_count[i] <= error_count[i] + 16'd1;
        end
    end

    assign first_abandon_count = error_count[0];
    assign early_last_count    = error_count[1];
    assign stray_beat_count    = error_count[2];
    assign missing_last_count  = error_count[3];

    always_ff @(posedge clk) begin
        if (!rst_n)
            frame_count <= 16'd0;
        else if (count_frame)
            frame_count <= frame_count + 16'd1;
    end

endmodule

// ---------------------------------------------------------------------------
// Count steps of the pixel feeder
// ---------------------------------------------------------------------------

module feeder_steps (
    input  logic [7:0] beat_index,
    input  logic [1:0] held,
    output logic [7:0] beat_step,
    output logic [1:0] held_up,
    output logic [1:0] held_down,
    output logic [1:0] held_down_two
);

    assign beat_step     = beat_index + 8'd1;
    assign held_up       = held + 2'd1;
    assign held_down     = held - 2'd1;
    assign held_down_two = held - 2'd2;

endmodule
