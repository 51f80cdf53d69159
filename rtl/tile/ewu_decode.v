// MX element decode

module ewu_decode (
    input  wire [7:0]  element,
    input  wire [7:0]  scale,
    input  wire        format,
    output reg  [31:0] value
);

    // split the element fields
    wire       sign = element[7];
    wire [4:0] element_exponent = format ? element[6:2] : {1'b0, element[6:3]};
    wire [2:0] element_mantissa = format ? {element[1:0], 1'b0} : element[2:0];

    // classify the element
    wire scale_nan = &scale;
    wire exponent_ones = format ? (&element[6:2]) : (&element[6:3]);
    wire element_nan = format ? (exponent_ones & (|element[1:0])) : (exponent_ones & (&element[2:0]));
    wire element_inf = format & exponent_ones & ~(|element[1:0]);
    wire subnormal = ~(|element_exponent);
    wire zero = subnormal & ~(|element_mantissa);

    // normalize a subnormal element
    reg [2:0] subnormal_fraction;
    reg [1:0] leading_zeros;

    always @* begin
        if (element_mantissa[2]) begin
            subnormal_fraction = {element_mantissa[1:0], 1'b0};
            leading_zeros = 2'd0;
        end else if (element_mantissa[1]) begin
            subnormal_fraction = {element_mantissa[0], 2'b00};
            leading_zeros = 2'd1;
        end else begin
            subnormal_fraction = 3'b000;
            leading_zeros = 2'd2;
        end
    end

    wire [2:0] fraction = subnormal ? subnormal_fraction : element_mantissa;

    // The sum carries an offset of 3 so that a subnormal element, whose exponent
    // is 0, -1 or -2 after normalization, adds the plain complement of its count.
    wire [9:0] normal_sum = {2'b00, scale} + {5'd0, element_exponent} + 10'd3;
    wire [9:0] subnormal_sum = {2'b00, scale} + {8'd0, ~leading_zeros};
    wire [9:0] sum = subnormal ? subnormal_sum : normal_sum;

    // compare against the FP32 range, bias and offset included
    wire       overflow = format ? (sum > 10'd272) : (sum > 10'd264);
    wire       result_subnormal = format ? (sum < 10'd19) : (sum < 10'd11);
    wire [7:0] biased_exponent = sum[7:0] - (format ? 8'd18 : 8'd10);

    // shift into the FP32 subnormal range
    wire [4:0]  subnormal_shift = (format ? 5'd18 : 5'd10) - sum[4:0];
    wire [22:0] shifted_fraction = {1'b1, fraction, 19'd0} >> subnormal_shift;

    // select the result
    always @* begin
        if (scale_nan || element_nan) begin
            value = 32'h7FC00000;
        end else if (element_inf) begin
            value = {sign, 31'h7F800000};
        end else if (zero) begin
            value = {sign, 31'd0};
        end else if (overflow) begin
            value = {sign, 31'h7F7FFFFF};
        end else if (result_subnormal) begin
            value = {sign, 8'd0, shifted_fraction};
        end else begin
            value = {sign, biased_exponent, fraction, 20'd0};
        end
    end

endmodule
