// Tile lane datapath

module ewu_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,
    input  wire        operand_valid,
    input  wire [7:0]  element_a,
    input  wire [7:0]  element_b,
    input  wire [7:0]  scale_a,
    input  wire [7:0]  scale_b,
    input  wire        format_a,
    input  wire        format_b,
    input  wire        mode,
    input  wire [31:0] alpha,
    input  wire        decode_valid,
    input  wire [4:0]  write_index,
    output wire [7:0]  fma_exponent,
    output wire        fma_nan,
    input  wire [4:0]  chain_index,
    output wire [7:0]  chain_exponent,
    output wire        chain_nan,
    input  wire        align_valid,
    input  wire        round_valid,
    input  wire [4:0]  read_index,
    input  wire [7:0]  shared_exponent,
    input  wire [1:0]  out_format,
    output wire [7:0]  code
);

    // decode both operands
    wire [31:0] value_a;
    wire [31:0] value_b;

    ewu_decode u_decode_a (
        .element (element_a),
        .scale   (scale_a),
        .format  (format_a),
        .value   (value_a)
    );

    ewu_decode u_decode_b (
        .element (element_b),
        .scale   (scale_b),
        .format  (format_b),
        .value   (value_b)
    );

    // place the operands for a*b or alpha*a+b
    wire decode_clk;

    ewu_clock_gate u_decode_gate (
        .clk_in      (clk),
        .enable      (operand_valid),
        .test_enable (test_enable),
        .clk_out     (decode_clk)
    );

    reg [31:0] fma_x;
    reg [31:0] fma_y;
    reg [31:0] fma_z;

    always @(posedge decode_clk) begin
        fma_x <= mode ? alpha : value_a;
        fma_y <= mode ? value_a : value_b;
        fma_z <= mode ? value_b : 32'h80000000;
    end

    // run the FMA
    wire        fma_valid;
    wire [31:0] fma_result;

    ewu_fma u_fma (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .in_valid    (decode_valid),
        .x           (fma_x),
        .y           (fma_y),
        .z           (fma_z),
        .out_valid   (fma_valid),
        .result      (fma_result)
    );

    // flag the FMA result for the chain start
    assign fma_exponent = fma_result[30:23];
    assign fma_nan = (&fma_result[30:23]) & fma_result[22];

    // hold results until the block scale returns
    wire [31:0] read_data;

    ewu_result_buffer u_buffer (
        .clk            (clk),
        .test_enable    (test_enable),
        .write_valid    (fma_valid),
        .write_index    (write_index),
        .write_data     (fma_result),
        .read_index     (read_index),
        .read_data      (read_data),
        .chain_index    (chain_index),
        .chain_exponent (chain_exponent),
        .chain_nan      (chain_nan)
    );

    // requantize against the block scale
    ewu_requant u_requant (
        .clk             (clk),
        .test_enable     (test_enable),
        .align_valid     (align_valid),
        .round_valid     (round_valid),
        .out_format      (out_format),
        .shared_exponent (shared_exponent),
        .result          (read_data),
        .code            (code)
    );

endmodule
