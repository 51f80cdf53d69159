// Normalized window bound

module ewu_fma_window_bound (
    input wire [48:0] product_sum,
    input wire [48:0] product_carry,
    input wire        product_borrow,
    input wire [75:0] addend,
    input wire        subtract,
    input wire        sticky
);

    // Limit the product to 48 bits, as two 24-bit significands give. Any addend is
    // allowed, and the sticky bit is free.
    wire [50:0] product;

    assign product = {2'b00, product_sum} + {2'b00, product_carry} - {1'b0, product_borrow, 49'b0};

    always @* begin
        assume (product < (51'd1 << 48));
    end

    // merge as stage 2 does
    wire [78:0] merged_sum;
    wire [78:0] merged_carry;

    ewu_fma_csa #(
        .WIDTH (79)
    ) u_merge (
        .a     ({{28{product_borrow}}, product_sum, 2'b00}),
        .b     ({28'b0, product_carry, 2'b00}),
        .c     ({{3{subtract}}, addend}),
        .sum   (merged_sum),
        .carry (merged_carry)
    );

    // add
    wire [78:0] total;
    wire [78:0] total_plus_one;

    ewu_fma_adder #(
        .WIDTH  (79),
        .LEVELS (7)
    ) u_adder (
        .a            (merged_sum),
        .b            (merged_carry),
        .sum          (total),
        .sum_plus_one (total_plus_one)
    );

    // anticipate
    wire [6:0] count;

    ewu_fma_lza u_lza (
        .a     (merged_sum),
        .b     (merged_carry),
        .count (count)
    );

    // select the magnitude as stage 3 does
    wire        negative;
    wire        plus_one;
    wire [76:0] magnitude;

    assign negative = subtract & total[78];
    assign plus_one = subtract & ~sticky;
    assign magnitude = negative ? ~total[76:0] : plus_one ? total_plus_one[76:0] : total[76:0];

    // normalize
    wire [25:0] window;

    ewu_fma_normalize u_normalize (
        .magnitude (magnitude),
        .count     (count),
        .window    (window)
    );

    // catch bits that the shifter drops above the window
    wire [205:0] magnitude_shifted;
    wire         lost;

    assign magnitude_shifted = {129'b0, magnitude} << count;
    assign lost = |magnitude_shifted[205:78];

    // A zero total with the +1 leaves a magnitude of 1 and an empty indicator, so the
    // shifter drops the one and the window is empty. The FMA never forms that total
    // (ewu_fma_zero_sum.v).
    always @* begin
        if (plus_one && total == 79'd0) begin
            assert (magnitude == 77'd1);
            assert (count == 7'd127);
            assert (lost);
            assert (window == 26'd0);
        end else if (|magnitude) begin
            assert (!lost);
            assert (window[25] | window[24]);
        end
    end

endmodule
