// FP32 fused multiply-add

module ewu_fma (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [31:0] x,
    input  wire [31:0] y,
    input  wire [31:0] z,
    output wire        out_valid,
    output wire [31:0] result
);

    // valid pipeline
    reg stage1_valid;
    reg stage2_valid;
    reg stage3_valid;
    reg stage4_valid;

    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
        end
    end

    assign out_valid = stage4_valid;

    // stage clock gates
    wire stage1_clk;
    wire stage2_clk;
    wire stage3_clk;
    wire stage4_clk;

    ewu_clock_gate u_gate_stage1 (
        .clk_in      (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .clk_out     (stage1_clk)
    );

    ewu_clock_gate u_gate_stage2 (
        .clk_in      (clk),
        .enable      (stage1_valid),
        .test_enable (test_enable),
        .clk_out     (stage2_clk)
    );

    ewu_clock_gate u_gate_stage3 (
        .clk_in      (clk),
        .enable      (stage2_valid),
        .test_enable (test_enable),
        .clk_out     (stage3_clk)
    );

    ewu_clock_gate u_gate_stage4 (
        .clk_in      (clk),
        .enable      (stage3_valid),
        .test_enable (test_enable),
        .clk_out     (stage4_clk)
    );

    // Stage 1 multiplies the significands and aligns the addend. The sum is formed in a
    // 79-bit window with the product in bits 49:2 and the addend at most in bits 75:52.
    // Exponents are biased by 127 and kept in 10-bit two's complement, because a product
    // of two subnormals lies far below the FP32 range.

    // unpack the operands
    wire        x_sign;
    wire        y_sign;
    wire        z_sign;
    wire [7:0]  x_biased;
    wire [7:0]  y_biased;
    wire [7:0]  z_biased;
    wire        x_normal;
    wire        y_normal;
    wire        z_normal;
    wire [23:0] x_significand;
    wire [23:0] y_significand;
    wire [23:0] z_significand;
    wire [7:0]  x_exponent;
    wire [7:0]  y_exponent;

    assign x_sign = x[31];
    assign y_sign = y[31];
    assign z_sign = z[31];
    assign x_biased = x[30:23];
    assign y_biased = y[30:23];
    assign z_biased = z[30:23];
    assign x_normal = |x_biased;
    assign y_normal = |y_biased;
    assign z_normal = |z_biased;

    // Subnormal factors take the exponent of the smallest normal. A subnormal addend keeps
    // its zero exponent field and doubles its fraction instead, which keeps its zero test
    // off the distance adder.
    assign x_significand = {x_normal, x[22:0]};
    assign y_significand = {y_normal, y[22:0]};
    assign z_significand = z_normal ? {1'b1, z[22:0]} : {z[22:0], 1'b0};
    assign x_exponent = {x_biased[7:1], x_biased[0] | ~x_normal};
    assign y_exponent = {y_biased[7:1], y_biased[0] | ~y_normal};

    // classify the operands
    wire x_zero;
    wire y_zero;
    wire z_zero;
    wire x_inf;
    wire y_inf;
    wire z_inf;
    wire x_nan;
    wire y_nan;
    wire z_nan;

    assign x_zero = ~|x[30:0];
    assign y_zero = ~|y[30:0];
    assign z_zero = ~|z[30:0];
    assign x_inf = (&x_biased) & ~|x[22:0];
    assign y_inf = (&y_biased) & ~|y[22:0];
    assign z_inf = (&z_biased) & ~|z[22:0];
    assign x_nan = (&x_biased) & |x[22:0];
    assign y_nan = (&y_biased) & |y[22:0];
    assign z_nan = (&z_biased) & |z[22:0];

    // decide NaN and Inf results
    wire product_sign;
    wire product_zero;
    wire product_inf;
    wire subtract;
    wire special_nan;
    wire special;
    wire special_sign;

    assign product_sign = x_sign ^ y_sign;
    assign product_zero = x_zero | y_zero;
    assign product_inf = x_inf | y_inf;
    assign subtract = product_sign ^ z_sign;
    assign special_nan = x_nan | y_nan | z_nan | (product_inf & product_zero) | (product_inf & z_inf & subtract);
    assign special = special_nan | product_inf | z_inf;
    assign special_sign = product_inf ? product_sign : z_sign;

    // multiply the significands
    wire [48:0] product_sum;
    wire [48:0] product_carry;
    wire        product_borrow;

    ewu_fma_multiplier u_multiplier (
        .multiplicand (x_significand),
        .multiplier   (y_significand),
        .sum          (product_sum),
        .carry        (product_carry),
        .borrow       (product_borrow)
    );

    // Distance from the top addend position down to the aligned one, x + y - z - 100,
    // formed as x + y + ~z + 925 in ten bits.
    wire [8:0] product_exponent;
    wire [9:0] distance_sum;
    wire [9:0] distance_carry;
    wire [9:0] distance_merged_sum;
    wire [9:0] distance_merged_carry;
    wire [9:0] distance;

    assign product_exponent = {1'b0, x_exponent} + {1'b0, y_exponent};

    ewu_fma_csa #(
        .WIDTH (10)
    ) u_distance_csa (
        .a     ({2'b00, x_exponent}),
        .b     ({2'b00, y_exponent}),
        .c     ({2'b11, ~z_biased}),
        .sum   (distance_sum),
        .carry (distance_carry)
    );

    ewu_fma_csa #(
        .WIDTH (10)
    ) u_distance_merge (
        .a     (distance_sum),
        .b     (distance_carry),
        .c     (10'd925),
        .sum   (distance_merged_sum),
        .carry (distance_merged_carry)
    );

    ewu_fma_adder #(
        .WIDTH  (10),
        .LEVELS (4)
    ) u_distance_adder (
        .a            (distance_merged_sum),
        .b            (distance_merged_carry),
        .sum          (distance),
        .sum_plus_one ()
    );

    // A negative distance means that the addend exceeds the product by more than the
    // window. The rounded sum is then the addend itself, or a flushed zero when it is
    // subnormal, and stage 2 puts it in place of the sum. A distance of 128 or more leaves
    // the addend wholly below the window.
    wire addend_dominant;
    wire addend_far;

    assign addend_dominant = (distance[9] | product_zero) & ~z_zero;
    assign addend_far = distance[8] | distance[7];

    // align the addend
    wire [75:0] shifted_addend;

    ewu_fma_align u_align (
        .significand (z_significand),
        .distance    (distance[6:0]),
        .far         (addend_far),
        .invert      (subtract),
        .addend      (shifted_addend)
    );

    // exponent of window bit 77
    wire [9:0] window_exponent;

    assign window_exponent = addend_dominant ? ({2'b00, z_biased} + 10'd2) : ({1'b0, product_exponent} - 10'd98);

    // stage 1 register
    reg [48:0] stage1_sum;
    reg [48:0] stage1_carry;
    reg        stage1_borrow;
    reg [75:0] stage1_addend;
    reg [6:0]  stage1_distance;
    reg        stage1_far;
    reg        stage1_dominant;
    reg [23:0] stage1_significand;
    reg        stage1_subtract;
    reg [9:0]  stage1_exponent;
    reg        stage1_product_sign;
    reg        stage1_addend_sign;
    reg        stage1_special;
    reg        stage1_special_nan;
    reg        stage1_special_sign;

    always @(posedge stage1_clk) begin
        stage1_sum <= product_sum;
        stage1_carry <= product_carry;
        stage1_borrow <= product_borrow;
        stage1_addend <= shifted_addend;
        stage1_distance <= distance[6:0];
        stage1_far <= addend_far;
        stage1_dominant <= addend_dominant;
        stage1_significand <= z_significand;
        stage1_subtract <= subtract;
        stage1_exponent <= window_exponent;
        stage1_product_sign <= product_sign;
        stage1_addend_sign <= z_sign;
        stage1_special <= special;
        stage1_special_nan <= special_nan;
        stage1_special_sign <= special_sign;
    end

    // Stage 2 merges the product with the addend, adds, and anticipates the leading digit.

    // Addend bit j falls under the window when the distance exceeds 52 + j. The test is
    // made here, off the critical path of stage 1.
    wire [23:0] addend_dropped;
    wire        addend_sticky;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : drop
            assign addend_dropped[bit_index] = stage1_significand[bit_index] & (stage1_distance > 52 + bit_index);
        end
    endgenerate

    assign addend_sticky = ~stage1_dominant & (stage1_far ? |stage1_significand : |addend_dropped);

    // merge the product with the addend
    wire [78:0] window_sum;
    wire [78:0] window_carry;
    wire [78:0] window_addend;
    wire [78:0] merged_sum;
    wire [78:0] merged_carry;

    assign window_sum = {{28{stage1_borrow}}, stage1_sum, 2'b00};
    assign window_carry = {28'b0, stage1_carry, 2'b00};
    assign window_addend = {{3{stage1_subtract}}, stage1_addend};

    ewu_fma_csa #(
        .WIDTH (79)
    ) u_merge (
        .a     (window_sum),
        .b     (window_carry),
        .c     (window_addend),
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

    // anticipate the leading digit
    wire [6:0] lead_count;

    ewu_fma_lza u_lza (
        .a     (merged_sum),
        .b     (merged_carry),
        .count (lead_count)
    );

    // The inverted addend still lacks its +1. A negative total is complemented, which gives
    // the magnitude at once. A positive one takes the +1 unless addend bits went to the
    // sticky bit, whose nonzero fraction then stands in for it. Both sums are registered so
    // that the late sign selects between them in stage 3.
    wire negative;
    wire plus_one;
    wire sum_sign;

    assign negative = stage1_subtract & total[78] & ~stage1_dominant;
    assign plus_one = stage1_subtract & ~addend_sticky & ~stage1_dominant;
    assign sum_sign = stage1_special ? stage1_special_sign : (negative | stage1_dominant) ? stage1_addend_sign : stage1_product_sign;

    // put a dominant addend in place of the sum, leading bit in 75
    wire [76:0] sum_total;
    wire [6:0]  sum_count;

    assign sum_total = stage1_dominant ? {1'b0, stage1_significand, 52'b0} : total[76:0];
    assign sum_count = stage1_dominant ? 7'd2 : lead_count;

    // stage 2 register
    reg [76:0] stage2_total;
    reg [76:0] stage2_total_plus_one;
    reg        stage2_negative;
    reg        stage2_plus_one;
    reg [6:0]  stage2_count;
    reg        stage2_sticky;
    reg [9:0]  stage2_exponent;
    reg        stage2_sign;
    reg        stage2_zero_sign;
    reg        stage2_special;
    reg        stage2_special_nan;

    always @(posedge stage2_clk) begin
        stage2_total <= sum_total;
        stage2_total_plus_one <= total_plus_one[76:0];
        stage2_negative <= negative;
        stage2_plus_one <= plus_one;
        stage2_count <= sum_count;
        stage2_sticky <= addend_sticky;
        stage2_exponent <= stage1_exponent;
        stage2_sign <= sum_sign;
        stage2_zero_sign <= stage1_product_sign & stage1_addend_sign;
        stage2_special <= stage1_special;
        stage2_special_nan <= stage1_special_nan;
    end

    // Stage 3 selects the magnitude and normalizes it.

    // select the magnitude
    wire [76:0] magnitude;

    assign magnitude = stage2_negative ? ~stage2_total : stage2_plus_one ? stage2_total_plus_one : stage2_total;

    // normalize into the rounding window, leading one in bit 25 or 24
    wire [25:0] window;

    ewu_fma_normalize u_normalize (
        .magnitude (magnitude),
        .count     (stage2_count),
        .window    (window)
    );

    // exponent of the predicted leading bit
    wire [9:0] lead_exponent;

    assign lead_exponent = stage2_exponent - {3'b000, stage2_count};

    // Magnitude bit j ends up under the rounding window when j + count <= 51. The test
    // runs beside the shifter instead of after it.
    wire [51:0] kept_low;
    wire        sticky_low;

    genvar low_index;
    generate
        for (low_index = 0; low_index < 52; low_index = low_index + 1) begin : low
            assign kept_low[low_index] = magnitude[low_index] & ({3'b000, stage2_count} <= 10'd51 - low_index);
        end
    endgenerate

    assign sticky_low = |kept_low;

    // Flag the all-ones runs shared by the candidate significands here, so that stage 4
    // has no long carry chain.
    wire ones_core;
    wire ones_low_core;

    assign ones_core = &window[24:2];
    assign ones_low_core = &window[12:2];

    // An exact zero sum is negative only when both terms are negative zeros.
    wire zero;
    wire sign;

    assign zero = ~|magnitude;
    assign sign = (zero & ~stage2_special) ? stage2_zero_sign : stage2_sign;

    // stage 3 register
    reg [25:0] stage3_window;
    reg        stage3_sticky;
    reg        stage3_ones_core;
    reg        stage3_ones_low_core;
    reg [9:0]  stage3_exponent;
    reg        stage3_zero;
    reg        stage3_sign;
    reg        stage3_special;
    reg        stage3_special_nan;

    always @(posedge stage3_clk) begin
        stage3_window <= window;
        stage3_sticky <= stage2_sticky | sticky_low;
        stage3_ones_core <= ones_core;
        stage3_ones_low_core <= ones_low_core;
        stage3_exponent <= lead_exponent;
        stage3_zero <= zero;
        stage3_sign <= sign;
        stage3_special <= stage2_special;
        stage3_special_nan <= stage2_special_nan;
    end

    // Stage 4 rounds and packs the result.

    // The leading one lies in window bit 25, or in bit 24 when the anticipator placed it
    // one bit high. The +1 of stage 2 never carries above the anticipated bit.
    wire        lead_top;
    wire [23:0] significand;
    wire        round_bit;
    wire        sticky;
    wire        full;
    wire        full_low;
    wire [9:0]  exponent;
    wire [9:0]  exponent_up;

    assign lead_top = stage3_window[25];
    assign significand = lead_top ? stage3_window[25:2] : stage3_window[24:1];
    assign round_bit = lead_top ? stage3_window[1] : stage3_window[0];
    assign sticky = stage3_sticky | (lead_top & stage3_window[0]);
    assign full = stage3_ones_core & (lead_top | stage3_window[1]);
    assign full_low = stage3_ones_low_core & (lead_top ? stage3_window[13] : stage3_window[1]);
    assign exponent = lead_top ? stage3_exponent : (stage3_exponent - 10'd1);
    assign exponent_up = lead_top ? (stage3_exponent + 10'd1) : stage3_exponent;

    // round to nearest even, in two halves
    wire        round_up;
    wire        carry_low;
    wire        carry_out;
    wire [11:0] low_up;
    wire [11:0] high_up;
    wire [22:0] fraction;

    assign round_up = round_bit & (sticky | significand[0]);
    assign carry_low = round_up & full_low;
    assign carry_out = round_up & full;

    ewu_fma_increment #(
        .WIDTH  (12),
        .LEVELS (4)
    ) u_round_low (
        .value       (significand[11:0]),
        .incremented (low_up)
    );

    ewu_fma_increment #(
        .WIDTH  (12),
        .LEVELS (4)
    ) u_round_high (
        .value       (significand[23:12]),
        .incremented (high_up)
    );

    assign fraction[11:0] = round_up ? low_up : significand[11:0];
    assign fraction[22:12] = carry_low ? high_up[10:0] : significand[22:12];

    // Detect overflow and flush for the exponent with and without the rounding carry. A
    // carry from exponent 254 packs as Inf by itself, so overflow needs no carried form.
    wire [7:0] final_exponent;
    wire       overflow;
    wire       flush_kept;
    wire       flush_carried;
    wire       flush;
    wire [31:0] packed_result;

    assign final_exponent = carry_out ? exponent_up[7:0] : exponent[7:0];
    assign overflow = ~exponent[9] & (exponent[8] | (&exponent[7:0]));
    assign flush_kept = exponent[9] | ~|exponent;
    assign flush_carried = exponent_up[9] | ~|exponent_up;
    assign flush = stage3_zero | (carry_out ? flush_carried : flush_kept);

    // pack NaN, Inf, zero or the rounded value
    assign packed_result = stage3_special_nan ? 32'h7FC00000
                         : (stage3_special | overflow) ? {stage3_sign, 8'hFF, 23'b0}
                         : flush ? {stage3_sign, 31'b0}
                         : {stage3_sign, final_exponent, fraction};

    // stage 4 register
    reg [31:0] stage4_result;

    always @(posedge stage4_clk) begin
        stage4_result <= packed_result;
    end

    assign result = stage4_result;

endmodule
