// Leading zero anticipator

module ewu_fma_lza (
    input  wire [78:0] a,
    input  wire [78:0] b,
    output wire [6:0]  count
);

    wire [78:0] toggle;
    wire [78:0] both_one;
    wire [78:0] both_zero;
    wire [77:0] one_below;
    wire [77:0] zero_below;
    wire [77:0] indicator;

    // classify each column of the two addends
    assign toggle = a ^ b;
    assign both_one = a & b;
    assign both_zero = ~(a | b);
    assign one_below = {both_one[76:0], 1'b0};
    assign zero_below = {both_zero[76:0], 1'b1};

    // Mark the leading digit of a + b for either sign, after Schmookler and Nowka, "Leading
    // Zero Anticipation and Detection -- A Comparison of Methods" (ARITH 15, 2001). The
    // highest mark is exact or one column too high.
    assign indicator = (toggle[78:1] & ((both_one[77:0] & ~zero_below) | (both_zero[77:0] & ~one_below)))
                     | (~toggle[78:1] & ((both_zero[77:0] & ~zero_below) | (both_one[77:0] & ~one_below)));

    // count from bit 77
    ewu_fma_lzc u_lzc (
        .value (indicator),
        .count (count)
    );

endmodule
