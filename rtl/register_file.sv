// ===========================================================================
// register_file.sv  AXI4-Lite register port and weight window
// ===========================================================================

module register_file (
    input  logic        aclk,
    input  logic        rst_n,
    input  logic        scan_en,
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
    output logic        run,
    output logic [3:0]  error_clear,
    input  logic        core_reset,
    input  logic        idle,
    input  logic [3:0]  error_flags,
    input  logic [15:0] frame_count,
    input  logic [15:0] first_abandon_count,
    input  logic [15:0] early_last_count,
    input  logic [15:0] stray_beat_count,
    input  logic [15:0] missing_last_count,
    output logic        access_request,
    output logic        access_write,
    output logic [2:0]  access_sram,
    output logic [7:0]  access_word,
    output logic        access_upper,
    output logic [31:0] access_wdata,
    output logic [3:0]  access_wstrb,
    input  logic        access_ack,
    input  logic        access_error,
    input  logic [31:0] access_rdata
);

    // Word addresses (byte address bits 14:2)
    localparam logic [12:0] CONTROL      = 13'h0000;
    localparam logic [12:0] STATUS       = 13'h0001;
    localparam logic [12:0] ERROR_FLAGS  = 13'h0002;
    localparam logic [12:0] FRAME_COUNT  = 13'h0003;
    localparam logic [12:0] ERROR_COUNT0 = 13'h0004;
    localparam logic [12:0] ERROR_COUNT1 = 13'h0005;

    // -----------------------------------------------------------------------
    // Request channels
    // -----------------------------------------------------------------------

    logic        write_start;
    logic        read_start;

    logic        write_address_held;
    logic        write_data_held;
    logic        read_address_held;
    logic [12:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [12:0] read_address;

    logic write_address_accept;
    logic write_data_accept;
    logic read_address_accept;
    logic write_address_next;
    logic write_data_next;
    logic read_address_next;

    assign write_address_accept = s_axi_awvalid & s_axi_awready;
    assign write_data_accept    = s_axi_wvalid & s_axi_wready;
    assign read_address_accept  = s_axi_arvalid & s_axi_arready;

    assign write_address_next = write_address_accept | (write_address_held & !write_start);
    assign write_data_next    = write_data_accept | (write_data_held & !write_start);
    assign read_address_next  = read_address_accept | (read_address_held & !read_start);

    // Each channel holds one request and is not ready while it does
    always_ff @(posedge aclk) begin
        if (!rst_n) begin
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
            read_address_held  <= 1'b0;
            s_axi_awready      <= 1'b0;
            s_axi_wready       <= 1'b0;
            s_axi_arready      <= 1'b0;
        end else begin
            write_address_held <= write_address_next;
            write_data_held    <= write_data_next;
            read_address_held  <= read_address_next;
            s_axi_awready      <= !write_address_next;
            s_axi_wready       <= !write_data_next;
            s_axi_arready      <= !read_address_next;
        end
    end

    logic write_address_clk;
    logic write_data_clk;
    logic read_address_clk;

    clock_gate u_write_address_gate (
        .clk         (aclk),
        .enable      (write_address_accept),
        .test_enable (scan_en),
        .gated_clk   (write_address_clk)
    );

    clock_gate u_write_data_gate (
        .clk         (aclk),
        .enable      (write_data_accept),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    clock_gate u_read_address_gate (
        .clk         (aclk),
        .enable      (read_address_accept),
        .test_enable (scan_en),
        .gated_clk   (read_address_clk)
    );

    always_ff @(posedge write_address_clk)
        write_address <= s_axi_awaddr[14:2];

    always_ff @(posedge write_data_clk) begin
        write_data   <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
    end

    always_ff @(posedge read_address_clk)
        read_address <= s_axi_araddr[14:2];

    // -----------------------------------------------------------------------
    // Access order
    // -----------------------------------------------------------------------

    logic port_free;
    logic last_was_write;

    // One access at a time, and none while a response waits
    assign port_free   = !access_request & !access_ack & !s_axi_bvalid & !s_axi_rvalid;
    assign write_start = port_free & write_address_held & write_data_held & !(read_address_held & last_was_write);
    assign read_start  = port_free & read_address_held & !write_start;

    always_ff @(posedge aclk) begin
        if (!rst_n)
            last_was_write <= 1'b0;
        else if (write_start | read_start)
            last_was_write <= write_start;
    end

    // -----------------------------------------------------------------------
    // Decode
    // -----------------------------------------------------------------------

    logic [12:0] address;
    logic        in_window;
    logic        core_status;
    logic        mapped;
    logic        refused;
    logic        launch;
    logic        immediate;
    logic [31:0] register_value;

    assign address     = write_start ? write_address : read_address;
    assign in_window   = address[12];
    assign core_status = address == ERROR_FLAGS || address == FRAME_COUNT
                      || address == ERROR_COUNT0 || address == ERROR_COUNT1;
    assign mapped      = core_status || address == CONTROL || address == STATUS;
    assign refused     = (!mapped & !in_window) | ((core_status | in_window) & core_reset);
    assign launch      = (write_start | read_start) & in_window & !core_reset;
    assign immediate   = (write_start | read_start) & !launch;

    always_comb begin
        case (address)
            CONTROL:      register_value = {31'h0, run};
            STATUS:       register_value = {30'h0, core_reset, idle & !core_reset};
            ERROR_FLAGS:  register_value = {28'h0, error_flags};
            FRAME_COUNT:  register_value = {16'h0, frame_count};
            ERROR_COUNT0: register_value = {early_last_count, first_abandon_count};
            ERROR_COUNT1: register_value = {missing_last_count, stray_beat_count};
            default:      register_value = 32'h0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Register writes
    // -----------------------------------------------------------------------

    logic register_write;

    assign register_write = write_start & !refused & write_strobe[0];

    always_ff @(posedge aclk) begin
        if (!rst_n) begin
            run         <= 1'b0;
            error_clear <= 4'h0;
        end else begin
            if (register_write && address == CONTROL)
                run <= write_data[0];
            error_clear <= (register_write && address == ERROR_FLAGS) ? write_data[3:0] : 4'h0;
        end
    end

    // -----------------------------------------------------------------------
    // Weight access
    // -----------------------------------------------------------------------

    logic finish;
    logic finish_error;
    logic access_clk;

    // A core reset seen before the acknowledge ends the access with SLVERR
    assign finish       = access_request & (access_ack | core_reset);
    assign finish_error = !access_ack | access_error;

    always_ff @(posedge aclk) begin
        if (!rst_n)
            access_request <= 1'b0;
        else if (launch)
            access_request <= 1'b1;
        else if (finish)
            access_request <= 1'b0;
    end

    clock_gate u_access_gate (
        .clk         (aclk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    // Window address 0x4000 + 0x800 s + 8 w + 4 u
    always_ff @(posedge access_clk) begin
        access_write <= write_start;
        access_sram  <= address[11:9];
        access_word  <= address[8:1];
        access_upper <= address[0];
        access_wdata <= write_data;
        access_wstrb <= write_strobe;
    end

    // -----------------------------------------------------------------------
    // Responses
    // -----------------------------------------------------------------------

    logic write_response;
    logic read_response;
    logic write_error;
    logic read_error;
    logic read_clk;

    assign write_response = (immediate & write_start) | (finish & access_write);
    assign read_response  = (immediate & read_start) | (finish & !access_write);

    always_ff @(posedge aclk) begin
        if (!rst_n) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            if (write_response)
                s_axi_bvalid <= 1'b1;
            else if (s_axi_bready)
                s_axi_bvalid <= 1'b0;
            if (read_response)
                s_axi_rvalid <= 1'b1;
            else if (s_axi_rready)
                s_axi_rvalid <= 1'b0;
        end
    end

    // The write response code is reset so that bresp is known from reset on
    always_ff @(posedge aclk) begin
        if (!rst_n)
            write_error <= 1'b0;
        else if (write_response)
            write_error <= immediate ? refused : finish_error;
    end

    clock_gate u_read_gate (
        .clk         (aclk),
        .enable      (read_response | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // Every SLVERR read returns 0. The read data and code are reset as well,
    // so that rdata and rresp are known from reset on.
    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            read_error  <= 1'b0;
            s_axi_rdata <= 32'h0;
        end else if (immediate) begin
            read_error  <= refused;
            s_axi_rdata <= refused ? 32'h0 : register_value;
        end else begin
            read_error  <= finish_error;
            s_axi_rdata <= finish_error ? 32'h0 : access_rdata;
        end
    end

    assign s_axi_bresp = {write_error, 1'b0};
    assign s_axi_rresp = {read_error, 1'b0};

endmodule
