// ===========================================================================
// weight_store.sv  Weight SRAMs, DOUT capture and weight access
// ===========================================================================

module weight_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [7:0]   sram_address,
    input  logic         sram_read,
    output logic [191:0] weight_even,
    output logic [191:0] weight_odd,
    output logic         bus_request,
    output logic [7:0]   bus_word,
    output logic         bus_read,
    input  logic         run,
    input  logic         idle,
    input  logic         access_request,
    input  logic         access_write,
    input  logic [2:0]   access_sram,
    input  logic [7:0]   access_word,
    input  logic         access_upper,
    input  logic [31:0]  access_wdata,
    input  logic [3:0]   access_wstrb,
    output logic         access_ack,
    output logic         access_error,
    output logic [31:0]  access_rdata
);

    // -----------------------------------------------------------------------
    // SRAMs
    // -----------------------------------------------------------------------

    // SRAM s = 2t + q serves tile t, q = 0 even and q = 1 odd pixels.
    // Row q holds the SRAMs of parity q, column t those of tile t.
    logic [1:0][3:0]  sram_enable;
    logic [1:0][3:0]  sram_write;
    logic [1:0][47:0] sram_data;
    logic [1:0][47:0] sram_mask;
    logic [7:0][47:0] data_out;

    weight_sram u_sram0 (
        .clk      (clk),
        .enable   (sram_enable[0][0]),
        .write    (sram_write[0][0]),
        .read     (sram_read),
        .address  (sram_address),
        .data_in  (sram_data[0]),
        .mask     (sram_mask[0]),
        .data_out (data_out[0])
    );

    weight_sram u_sram1 (
        .clk      (clk),
        .enable   (sram_enable[1][0]),
        .write    (sram_write[1][0]),
        .read     (sram_read),
        .address  (sram_address),
        .data_in  (sram_data[1]),
        .mask     (sram_mask[1]),
        .data_out (data_out[1])
    );

    weight_sram u_sram2 (
        .clk      (clk),
        .enable   (sram_enable[0][1]),
        .write    (sram_write[0][1]),
        .read     (sram_read),
        .address  (sram_address),
        .data_in  (sram_data[0]),
        .mask     (sram_mask[0]),
        .data_out (data_out[2])
    );

    weight_sram u_sram3 (
        .clk      (clk),
        .enable   (sram_enable[1][1]),
        .write    (sram_write[1][1]),
        .read     (sram_read),
        .address  (sram_address),
        .data_in  (sram_data[1]),
        .mask     (sram_mask[1]),
        .data_out (data_out[3])
    );

    weight_sram u_sram4 (
        .clk      (clk),
        .enable   (sram_enable[0][2]),
        .write    (sram_write[0][2]),
        .read     (sram_read),
        .address  (sram_address),
        .data_in  (sram_data[0]),
        .mask     (sram_mask[0]),
        .data_out (data_out[4])
    );

    weight_sram u_sram5 (
        .clk      (clk),
        .enable   (sram_enable[1][2]),
        .write    (sram_write[1][2]),
        .read     (sram_read),
        .address  (sram_address),
        .data_in  (sram_data[1]),
        .mask     (sram_mask[1]),
        .data_out (data_out[5])
    );

    weight_sram u_sram6 (
        .clk      (clk),
        .enable   (sram_enable[0][3]),
        .write    (sram_write[0][3]),
        .read     (sram_read),
        .address  (sram_address),
        .data_in  (sram_data[0]),
        .mask     (sram_mask[0]),
        .data_out (data_out[6])
    );

    weight_sram u_sram7 (
        .clk      (clk),
        .enable   (sram_enable[1][3]),
        .write    (sram_write[1][3]),
        .read     (sram_read),
        .address  (sram_address),
        .data_in  (sram_data[1]),
        .mask     (sram_mask[1]),
        .data_out (data_out[7])
    );

    // -----------------------------------------------------------------------
    // DOUT capture
    // -----------------------------------------------------------------------

    logic             capture_enable;
    logic [7:0][47:0] capture;

    always_ff @(posedge clk) begin
        if (!rst_n)
            capture_enable <= 1'b0;
        else
            capture_enable <= sram_read;
    end

    for (genvar s = 0; s < 8; s++) begin : g_capture
        logic        capture_clk;
        logic [47:0] captured;

        clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (capture_enable),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk)
            captured <= data_out[s];

        assign capture[s] = captured;
    end

    for (genvar t = 0; t < 4; t++) begin : g_tile
        assign weight_even[48*t +: 48] = capture[2*t];
        assign weight_odd[48*t +: 48]  = capture[2*t+1];
    end

    // -----------------------------------------------------------------------
    // Access sequence
    // -----------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        REQUEST,
        ADDRESS,
        SAMPLE,
        CAPTURE,
        SELECT,
        RELEASE
    } access_state_t;

    access_state_t state;
    logic          refuse;
    logic          start;

    assign refuse = run | !idle;
    assign start  = state == IDLE && access_request && !refuse;

    // Leaving reset in RELEASE makes a request that is still high from
    // before the reset wait until it has been seen low.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= RELEASE;
            bus_request  <= 1'b0;
            access_ack   <= 1'b0;
            access_error <= 1'b0;
        end else begin
            bus_request <= start;
            unique case (state)
                IDLE: begin
                    if (access_request && refuse) begin
                        state        <= RELEASE;
                        access_ack   <= 1'b1;
                        access_error <= 1'b1;
                    end else if (access_request) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    state <= ADDRESS;
                end
                ADDRESS: begin
                    if (access_write) begin
                        state        <= RELEASE;
                        access_ack   <= 1'b1;
                        access_error <= 1'b0;
                    end else begin
                        state <= SAMPLE;
                    end
                end
                SAMPLE: begin
                    state <= CAPTURE;
                end
                CAPTURE: begin
                    state <= SELECT;
                end
                SELECT: begin
                    state        <= RELEASE;
                    access_ack   <= 1'b1;
                    access_error <= 1'b0;
                end
                RELEASE: begin
                    if (!access_request) begin
                        state      <= IDLE;
                        access_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Address bus request
    // -----------------------------------------------------------------------

    logic bus_clk;

    clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
        bus_word <= access_word;
        bus_read <= !access_write;
    end

    // -----------------------------------------------------------------------
    // SRAM rows
    // -----------------------------------------------------------------------

    // Each row assembles its own write word and selects its own read word
    // beside its SRAM pins, so that one 32-bit word crosses the weight block
    // each way. The even row (g_row[0]) is fenced into the tree strip by its
    // instance name.
    logic [1:0][31:0] row_data;
    logic [1:0][5:0]  row_bytes;
    logic [1:0][31:0] row_word;

    for (genvar q = 0; q < 2; q++) begin : g_row
        weight_row #(
            .ROW (q)
        ) u_row (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .load         (bus_request),
            .access_write (access_write),
            .access_sram  (access_sram),
            .access_upper (access_upper),
            .access_wdata (access_wdata),
            .access_wstrb (access_wstrb),
            .sram_read    (sram_read),
            .sram_enable  (sram_enable[q]),
            .sram_write   (sram_write[q]),
            .write_data   (row_data[q]),
            .write_bytes  (row_bytes[q]),
            .read_load    (state == CAPTURE),
            .captured     ({capture[6+q], capture[4+q], capture[2+q], capture[q]}),
            .read_word    (row_word[q])
        );

        // The upper register's bits 15:0 land on word bits 47:32
        assign sram_data[q] = {row_data[q][15:0], row_data[q]};

        for (genvar b = 0; b < 6; b++) begin : g_byte
            assign sram_mask[q][8*b +: 8] = {8{row_bytes[q][b]}};
        end
    end

    // -----------------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------------

    logic rdata_clk;

    clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (state == SELECT),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk)
        access_rdata <= row_word[access_sram[0]];

    // -----------------------------------------------------------------------
    // Access hold
    // -----------------------------------------------------------------------

    // The access fields are read as late as edge 6 and must not change at
    // an edge before which the request, the acknowledge or the sequence was
    // open. The pins cannot show this, so it is asserted here. The check
    // keeps its own copy of the previous edge because Icarus has no $past,
    // and synthesis removes that copy with the assertion.
    logic        hold_open;
    logic [48:0] hold_fields;

    // A simulation may start from random register contents, so the check
    // waits for a core reset held at three edges. The reset synchronizer's
    // two stages can show at most two low edges by chance.
    logic [1:0]  hold_reset_edges = 2'd0;
    logic        hold_armed       = 1'b0;

    always @(posedge clk) begin
        if (hold_armed && hold_open)
            access_fields_held: assert ({access_write, access_sram, access_word, access_upper,
                                         access_wdata, access_wstrb} === hold_fields);
        hold_open   <= access_request | access_ack | (state != IDLE && state != RELEASE);
        hold_fields <= {access_write, access_sram, access_word, access_upper, access_wdata,
                        access_wstrb};

        if (rst_n)
            hold_reset_edges <= 2'd0;
        else if (hold_reset_edges != 2'd3)
            hold_reset_edges <= hold_reset_edges + 2'd1;

        if (hold_reset_edges == 2'd3)
            hold_armed <= 1'b1;
    end

endmodule

// ===========================================================================
// SRAM row
// ===========================================================================

module weight_row #(
    parameter int ROW = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             load,
    input  logic             access_write,
    input  logic [2:0]       access_sram,
    input  logic             access_upper,
    input  logic [31:0]      access_wdata,
    input  logic [3:0]       access_wstrb,
    input  logic             sram_read,
    output logic [3:0]       sram_enable,
    output logic [3:0]       sram_write,
    output logic [31:0]      write_data,
    output logic [5:0]       write_bytes,
    input  logic             read_load,
    input  logic [3:0][47:0] captured,
    output logic [31:0]      read_word
);

    // -----------------------------------------------------------------------
    // Write enables
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n)
            sram_write <= 4'h0;
        else if (load && access_write && access_sram[0] == 1'(ROW))
            sram_write <= 4'h1 << access_sram[2:1];
        else
            sram_write <= 4'h0;
    end

    assign sram_enable = {4{sram_read}} | sram_write;

    // -----------------------------------------------------------------------
    // Write word, byte mask and read select
    // -----------------------------------------------------------------------

    // Loaded at the edge where the feeder takes bus_word. The word and the
    // byte mask leave the row unexpanded, so that synthesis puts no buffer
    // between one register and two output bits.
    logic       load_clk;
    logic [1:0] column;
    logic       upper;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        write_data  <= access_wdata;
        write_bytes <= access_upper ? {access_wstrb[1:0], 4'h0} : {2'b00, access_wstrb};
        column      <= access_sram[2:1];
        upper       <= access_upper;
    end

    // -----------------------------------------------------------------------
    // Read word
    // -----------------------------------------------------------------------

    logic        read_clk;
    logic [47:0] selected;

    assign selected = captured[column];

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk)
        read_word <= upper ? {16'h0, selected[47:32]} : selected[31:0];

endmodule
