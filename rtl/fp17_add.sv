// ===========================================================================
// fp17_add.sv  Two-stage FP17 adder, round to nearest even
// ===========================================================================

module fp17_add (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [16:0] a,
    input  logic [16:0] b,
    output logic [16:0] sum
);

    // -----------------------------------------------------------------------
    // Stage 1 alignment and addition
    // -----------------------------------------------------------------------

    // Alignment with sticky
    // The significand is placed above two guard bits and shifted right. Any
    // difference of 13 or more leaves only sticky bits. The sticky bit is
    // taken from the unshifted significand and the distance, so that it is
    // ready with the shifter output and not after it.
    function automatic logic [13:0] align(input logic [10:0] significand,
                                          input logic [5:0]  difference);
        logic [12:0] window;
        logic        sticky;

        window = {significand, 2'b00} >> difference[3:0];
        sticky = 1'b0;
        for (int i = 0; i < 11; i++)
            sticky |= significand[i] & (difference[3:0] > 4'(i + 2));

        if (difference[5:4] != 2'b00)
            return {13'd0, |significand};
        return {window, sticky};
    endfunction

    logic        zero_a;
    logic        zero_b;
    logic [10:0] significand_a;
    logic [10:0] significand_b;
    logic        b_larger;
    logic [5:0]  difference_ab;
    logic [5:0]  difference_ba;
    logic [13:0] aligned_a;
    logic [13:0] aligned_b;
    logic        sign_large;
    logic [5:0]  exponent_large;
    logic [10:0] significand_large;
    logic [13:0] aligned_small;
    logic        subtract;
    logic [14:0] raw_sum;

    // Zero operands
    // An exponent of 0 is zero whatever the fraction, so the fraction is
    // cleared before alignment.
    assign zero_a        = a[15:10] == 6'd0;
    assign zero_b        = b[15:10] == 6'd0;
    assign significand_a = {!zero_a, a[9:0] & {10{!zero_a}}};
    assign significand_b = {!zero_b, b[9:0] & {10{!zero_b}}};

    // Order by magnitude
    // The fractions are compared as they arrive. They differ from the
    // cleared ones only when both exponents are 0, and either order then
    // gives +0. With equal magnitudes a is taken as the larger.
    assign b_larger = b[15:0] > a[15:0];

    // Align both ways
    // Each operand is aligned to the other while the compare runs, so that
    // the compare and its fanout stay off the shifter path. Only the result
    // for the smaller operand is used.
    assign difference_ab = a[15:10] - b[15:10];
    assign difference_ba = b[15:10] - a[15:10];
    assign aligned_b     = align(significand_b, difference_ab);
    assign aligned_a     = align(significand_a, difference_ba);

    // Select large and small
    assign sign_large        = b_larger ? b[16] : a[16];
    assign exponent_large    = b_larger ? b[15:10] : a[15:10];
    assign significand_large = b_larger ? significand_b : significand_a;
    assign aligned_small     = b_larger ? aligned_a : aligned_b;

    // Add or subtract
    assign subtract = a[16] ^ b[16];
    assign raw_sum  = {1'b0, significand_large, 3'b000}
                    + ({1'b0, aligned_small} ^ {15{subtract}})
                    + {14'd0, subtract};

    // Stage register
    logic        stage_clk;
    logic        stage_sign;
    logic [5:0]  stage_exponent;
    logic [14:0] stage_sum;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_sign     <= sign_large;
        stage_exponent <= exponent_large;
        stage_sum      <= raw_sum;
    end

    // -----------------------------------------------------------------------
    // Stage 2 normalization and rounding
    // -----------------------------------------------------------------------

    logic [3:0]  leading;
    logic [14:0] normalized;
    logic [9:0]  mantissa;
    logic        round_bit;
    logic        sticky;
    logic        round_up;
    logic [9:0]  increment;
    logic [9:0]  fraction;
    logic        carry;
    logic [7:0]  exponent_base;
    logic [7:0]  exponent_next;
    logic        vanish_base;
    logic        vanish_next;
    logic        overflow_base;
    logic        overflow_next;
    logic        vanish;
    logic        overflow;

    // Leading zero count
    always_comb begin
        leading = 4'd15;
        for (int i = 0; i < 15; i++)
            if (stage_sum[i])
                leading = 4'(14 - i);
    end

    // Normalize
    assign normalized = stage_sum << leading;
    assign mantissa   = normalized[13:4];
    assign round_bit  = normalized[3];
    assign sticky     = |normalized[2:0];

    // Round to nearest even
    // The carry into each fraction bit is formed on its own from the
    // round-up and the bits below it. A carry out of the rounding leaves
    // the fraction at zero, so only the exponent needs the carry.
    assign round_up = round_bit & (sticky | mantissa[0]);

    always_comb begin
        for (int i = 0; i < 10; i++)
            increment[i] = round_up & &(mantissa | (10'h3FF << i));
    end

    assign fraction = mantissa ^ increment;
    assign carry    = round_up & (&mantissa);

    // Exponent
    // The exponent is formed with and without the rounding carry, and the
    // carry picks one after the range checks.
    assign exponent_base = {2'b00, stage_exponent} + 8'd1 - {4'd0, leading};
    assign exponent_next = {2'b00, stage_exponent} + 8'd2 - {4'd0, leading};

    // Range limits
    // A result below 2^-30 is always exact, so flushing it after rounding is
    // the same as flushing it before.
    assign vanish_base   = exponent_base[7] | (exponent_base == 8'd0);
    assign vanish_next   = exponent_next[7] | (exponent_next == 8'd0);
    assign overflow_base = exponent_base[7:6] == 2'b01;
    assign overflow_next = exponent_next[7:6] == 2'b01;
    assign vanish        = (leading == 4'd15) | (carry ? vanish_next : vanish_base);
    assign overflow      = carry ? overflow_next : overflow_base;

    always_comb begin
        if (vanish)
            sum = 17'd0;
        else if (overflow)
            sum = {stage_sign, 16'hFFFF};
        else
            sum = {stage_sign, carry ? exponent_next[5:0] : exponent_base[5:0], fraction};
    end

endmodule
