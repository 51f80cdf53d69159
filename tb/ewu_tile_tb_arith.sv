// Tile testbench arithmetic

package ewu_tile_tb_arith;

  localparam int WIDE = 448;
  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [31:0] FP32_MAX = 32'h7F7F_FFFF;
  localparam logic [31:0] FP32_INF = 32'h7F80_0000;
  localparam logic [31:0] FP32_NEG_ZERO = 32'h8000_0000;

  // FP32 fields
  function automatic bit is_nan(input logic [31:0] bits);
    return bits[30:23] == 8'hFF && bits[22:0] != 0;
  endfunction

  function automatic bit is_inf(input logic [31:0] bits);
    return bits[30:0] == FP32_INF[30:0];
  endfunction

  function automatic int bit_length(input logic [63:0] value);
    for (int i = 63; i >= 0; i--)
      if (value[i])
        return i + 1;
    return 0;
  endfunction

  function automatic int wide_bit_length(input logic [WIDE-1:0] value);
    for (int word = WIDE / 32 - 1; word >= 0; word--)
      if (value[32 * word +: 32] != 0)
        for (int i = 31; i >= 0; i--)
          if (value[32 * word + i])
            return 32 * word + i + 1;
    return 0;
  endfunction

  // split a finite value into significand * 2^exponent
  function automatic void unpack_finite(input logic [31:0] bits, output logic [23:0] significand,
                                        output int exponent);
    if (bits[30:23] == 0) begin
      significand = {1'b0, bits[22:0]};
      exponent = -149;
    end else begin
      significand = {1'b1, bits[22:0]};
      exponent = int'(bits[30:23]) - 150;
    end
  endfunction

  // encode a value that FP32 holds exactly, subnormals included
  function automatic logic [31:0] encode_exact(input bit sign, input logic [63:0] significand,
                                               input int exponent);
    int length;
    int lead;
    logic [63:0] fraction;
    if (significand == 0)
      return {sign, 31'd0};
    length = bit_length(significand);
    lead = exponent + length - 1;
    if (lead < -126) begin
      fraction = significand << (exponent + 149);
      return {sign, 8'd0, fraction[22:0]};
    end
    fraction = significand << (23 - (length - 1));
    return {sign, 8'(lead + 127), fraction[22:0]};
  endfunction

  // shift right with rounding to nearest, ties to even
  function automatic longint round_shift(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift <= 0)
      return value << -shift;
    if (shift > 60)
      return 0;
    quotient = value >> shift;
    remainder = value & ((longint'(1) << shift) - 1);
    half = longint'(1) << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  // element times its E8M0 scale, format 0 E4M3 and 1 E5M2
  function automatic logic [31:0] decode(input logic [7:0] element, input logic [7:0] scale, input bit format);
    bit sign;
    logic [63:0] significand;
    int power;
    if (scale == 8'hFF)
      return FP32_NAN;
    sign = element[7];
    if (!format) begin
      if (element[6:0] == 7'h7F)
        return FP32_NAN;
      if (element[6:3] == 0) begin
        significand = 64'(element[2:0]);
        power = -9;
      end else begin
        significand = 64'({1'b1, element[2:0]});
        power = int'(element[6:3]) - 10;
      end
    end else begin
      if (element[6:2] == 5'h1F)
        return element[1:0] != 0 ? FP32_NAN : {sign, FP32_INF[30:0]};
      if (element[6:2] == 0) begin
        significand = 64'(element[1:0]);
        power = -16;
      end else begin
        significand = 64'({1'b1, element[1:0]});
        power = int'(element[6:2]) - 17;
      end
    end
    if (significand == 0)
      return {sign, 31'd0};

    // saturate at 2^128
    power += int'(scale) - 127;
    if (power + bit_length(significand) - 1 >= 128)
      return {sign, FP32_MAX[30:0]};
    return encode_exact(sign, significand, power);
  endfunction

  // x*y + z with one rounding to 24 bits, flushing results below 2^-126
  function automatic logic [31:0] fma(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    bit product_sign;
    bit sign;
    logic [23:0] x_significand;
    logic [23:0] y_significand;
    logic [23:0] z_significand;
    int x_exponent;
    int y_exponent;
    int z_exponent;
    int product_exponent;
    int base;
    int shift;
    int exponent;
    int lead;
    logic [47:0] product;
    logic [WIDE-1:0] product_term;
    logic [WIDE-1:0] z_term;
    logic [WIDE-1:0] magnitude;
    logic [WIDE-1:0] below;
    logic [WIDE-1:0] kept;
    logic [24:0] significand;

    if (is_nan(x) || is_nan(y) || is_nan(z))
      return FP32_NAN;

    // resolve Inf operands
    product_sign = x[31] ^ y[31];
    if (is_inf(x) || is_inf(y)) begin
      if (x[30:0] == 0 || y[30:0] == 0)
        return FP32_NAN;
      if (is_inf(z) && z[31] != product_sign)
        return FP32_NAN;
      return {product_sign, FP32_INF[30:0]};
    end
    if (is_inf(z))
      return z;

    // form the exact sum
    unpack_finite(x, x_significand, x_exponent);
    unpack_finite(y, y_significand, y_exponent);
    unpack_finite(z, z_significand, z_exponent);
    product = x_significand * y_significand;
    product_exponent = x_exponent + y_exponent;
    base = product_exponent < z_exponent ? product_exponent : z_exponent;
    product_term = WIDE'(product) << (product_exponent - base);
    z_term = WIDE'(z_significand) << (z_exponent - base);
    if (product_sign == z[31]) begin
      magnitude = product_term + z_term;
      sign = product_sign;
    end else if (product_term >= z_term) begin
      magnitude = product_term - z_term;
      sign = product_sign;
    end else begin
      magnitude = z_term - product_term;
      sign = z[31];
    end

    // A zero sum is -0 only when both terms are negative zeros.
    if (magnitude == 0)
      return {product == 0 && product_sign && z_significand == 0 && z[31], 31'd0};

    // round to 24 bits with an unbounded exponent
    shift = wide_bit_length(magnitude) - 24;
    if (shift <= 0) begin
      significand = 25'(magnitude << -shift);
    end else begin
      kept = magnitude >> shift;
      below = magnitude & ((WIDE'(1) << (shift - 1)) - 1);
      significand = 25'(kept);
      if (magnitude[shift - 1] && (below != 0 || kept[0]))
        significand++;
    end
    exponent = base + shift;
    if (significand[24]) begin
      significand = significand >> 1;
      exponent++;
    end
    lead = exponent + 23;

    // overflow first, then the flush
    if (lead >= 128)
      return {sign, FP32_INF[30:0]};
    if (lead < -126)
      return {sign, 31'd0};
    return {sign, 8'(lead + 127), significand[22:0]};
  endfunction

  // one lane, mode 0 MUL and 1 AXPY
  function automatic logic [31:0] lane_result(input logic [7:0] element_a, input logic [7:0] element_b,
                                              input logic [7:0] scale_a, input logic [7:0] scale_b,
                                              input bit format_a, input bit format_b, input bit mode,
                                              input logic [31:0] alpha);
    logic [31:0] a;
    logic [31:0] b;
    a = decode(element_a, scale_a, format_a);
    b = decode(element_b, scale_b, format_b);
    return mode ? fma(alpha, a, b) : fma(a, b, FP32_NEG_ZERO);
  endfunction

  // output format 0 E4M3, 1 E2M3, 2 E2M1
  function automatic int largest_exponent(input logic [1:0] out_fmt);
    return out_fmt == 2'd0 ? 8 : 2;
  endfunction

  // shared exponent of a block whose results hold this largest biased exponent
  function automatic logic [7:0] shared_exponent(input logic [7:0] exponent, input bit nan, input logic [1:0] out_fmt);
    if (nan)
      return 8'hFF;
    if (int'(exponent) <= largest_exponent(out_fmt))
      return 8'd0;
    return 8'(int'(exponent) - largest_exponent(out_fmt));
  endfunction

  // code of result r in a block of scale x
  function automatic logic [7:0] requant(input logic [31:0] r, input logic [7:0] x, input logic [1:0] out_fmt);
    int mantissa_bits;
    int bias;
    int max_code;
    int sign_code;
    int exponent;
    int lead;
    int quantum;
    longint code;
    logic [23:0] significand;
    case (out_fmt)
      2'd1: begin
        mantissa_bits = 3;
        bias = 1;
        max_code = 'h1F;
        sign_code = 'h20;
      end
      2'd2: begin
        mantissa_bits = 1;
        bias = 1;
        max_code = 'h07;
        sign_code = 'h08;
      end
      default: begin
        mantissa_bits = 3;
        bias = 7;
        max_code = 'h7E;
        sign_code = 'h80;
      end
    endcase
    if (x == 8'hFF || is_nan(r))
      return 8'd0;
    sign_code = r[31] ? sign_code : 0;
    if (is_inf(r))
      return 8'(sign_code | max_code);
    unpack_finite(r, significand, exponent);
    if (significand == 0)
      return 8'(sign_code);

    // round q = r / 2^(x-127) on the grid of its binade
    exponent += 127 - int'(x);
    lead = exponent + bit_length(64'(significand)) - 1;
    quantum = (lead > 1 - bias ? lead : 1 - bias) - mantissa_bits;
    code = longint'(quantum + mantissa_bits + bias - 1) * (longint'(1) << mantissa_bits) +
           round_shift(longint'(significand), quantum - exponent);
    return 8'(sign_code | (code < max_code ? int'(code) : max_code));
  endfunction

endpackage
