// Element requantizer

module ewu_requant (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        align_valid,
    input  wire        round_valid,
    input  wire [1:0]  out_format,
    input  wire [7:0]  shared_exponent,
    input  wire [31:0] result,
    output reg  [7:0]  code
);

    // decode the output format
    wire wide = out_format == 2'd0;
    wire narrow_fine = out_format == 2'd1;
    wire long_mantissa = wide | narrow_fine;

    // The FMA never returns a subnormal and its only NaN is the quiet 0x7FC00000,
    // so a zero exponent means zero and the quiet bit alone tells NaN from Inf.
    wire [7:0] exponent = result[30:23];
    wire result_zero = ~(|exponent);
    wire result_special = &exponent;
    wire result_nan = result_special & result[22];
    wire block_nan = &shared_exponent;

    // derive the limits from X while the buffer is read
    wire signed [9:0] x_value = $signed({2'b00, shared_exponent});
    wire signed [9:0] normal_floor = x_value - (wide ? 10'sd6 : 10'sd0);
    wire signed [9:0] shift_floor = normal_floor - 10'sd5;
    wire signed [9:0] largest_exponent = x_value + (wide ? 10'sd8 : 10'sd2);
    wire [3:0]        field_offset = shared_exponent[3:0] - (wide ? 4'd7 : 4'd1);

    // compare the result exponent
    wire signed [9:0] exponent_value = $signed({2'b00, exponent});
    wire too_large = exponent_value > largest_exponent;
    wire below_normal = exponent_value < normal_floor;
    wire below_shift = exponent_value < shift_floor;

    reg [2:0] align_shift;

    always @* begin
        if (!below_normal) begin
            align_shift = 3'd0;
        end else if (below_shift) begin
            align_shift = 3'd5;
        end else begin
            align_shift = normal_floor[2:0] - exponent[2:0];
        end
    end

    // load the align register
    wire align_clk;

    ewu_clock_gate u_align_gate (
        .clk_in      (clk),
        .enable      (align_valid),
        .test_enable (test_enable),
        .clk_out     (align_clk)
    );

    reg       align_sign;
    reg       align_clear;
    reg       align_zero;
    reg       align_saturate;
    reg [3:0] align_field;
    reg [2:0] align_amount;
    reg [3:0] align_mantissa;
    reg       align_sticky;

    always @(posedge align_clk) begin
        align_sign <= result[31];
        align_clear <= block_nan | result_nan;
        align_zero <= result_zero;
        align_saturate <= result_special | too_large;
        align_field <= below_normal ? 4'd0 : exponent[3:0] - field_offset;
        align_amount <= align_shift;
        align_mantissa <= result[22:19];
        align_sticky <= |result[18:0];
    end

    // shift the significand into the subnormal range
    wire [9:0] shifted = {1'b1, align_mantissa, 5'd0} >> align_amount;
    wire       lost = |shifted[4:0];

    // pick the kept, guard and sticky bits
    wire kept_lsb = long_mantissa ? shifted[6] : shifted[8];
    wire guard = long_mantissa ? shifted[5] : shifted[7];
    wire sticky = long_mantissa ? (lost | align_sticky) : (|shifted[6:5] | lost | align_sticky);
    wire round_up = guard & (sticky | kept_lsb);

    // round to nearest even
    reg [6:0] truncated;

    always @* begin
        if (wide) begin
            truncated = {align_field, shifted[8:6]};
        end else if (narrow_fine) begin
            truncated = {2'b00, align_field[1:0], shifted[8:6]};
        end else begin
            truncated = {4'b0000, align_field[1:0], shifted[8]};
        end
    end

    wire [7:0] rounded = {1'b0, truncated} + {7'd0, round_up};

    // saturate and add the sign
    wire [7:0] largest = wide ? 8'h7E : (narrow_fine ? 8'h1F : 8'h07);

    reg [7:0] magnitude;

    always @* begin
        if (align_zero) begin
            magnitude = 8'd0;
        end else if (align_saturate || rounded > largest) begin
            magnitude = largest;
        end else begin
            magnitude = rounded;
        end
    end

    wire [7:0] sign_bit = wide ? 8'h80 : (narrow_fine ? 8'h20 : 8'h08);
    wire [7:0] next_code = align_clear ? 8'd0 : (magnitude | (align_sign ? sign_bit : 8'd0));

    // load the result register
    wire round_clk;

    ewu_clock_gate u_round_gate (
        .clk_in      (clk),
        .enable      (round_valid),
        .test_enable (test_enable),
        .clk_out     (round_clk)
    );

    always @(posedge round_clk) begin
        code <= next_code;
    end

endmodule
