// ===========================================================================
// sg13g2_slgcp_1.sv  Latch clock gate model for the proofs
// ===========================================================================

// The kit's model is built on a primitive that Yosys cannot read. This one
// has the same function: the enable is latched while CLK is low.

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable_latched;

    always_latch
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
