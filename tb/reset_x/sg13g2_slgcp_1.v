// ===========================================================================
// sg13g2_slgcp_1.v  Clock gate model that keeps an unknown enable
// ===========================================================================

`timescale 1ns/10ps

// GCLK follows CLK only while the latched enable is exactly 1, because the
// kit's AND of CLK with an unknown enable makes a 0-to-X step that loads
// every register behind the gate. A held register can still keep a known
// value where the cell might have loaded, so every rising CLK that meets an
// unknown enable is also passed to the testbench, which fails it after reset.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE, CLK, SCE;

    reg enable_latched;

    // Enable latch, open while CLK is low
    always @(CLK or GATE or SCE) begin
        if (CLK === 1'b0)
            enable_latched = GATE | SCE;
        else if (CLK !== 1'b1 && enable_latched !== (GATE | SCE))
            enable_latched = 1'bx;
    end

    always @(posedge CLK)
        if (enable_latched !== 1'b0 && enable_latched !== 1'b1)
            reset_x_tb.unknown_enable($sformatf("%m"));

    assign GCLK = enable_latched === 1'b1 ? CLK : 1'b0;

endmodule
