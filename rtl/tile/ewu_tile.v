// Element-wise tile

module ewu_tile (
    input  wire         core_clk,
    input  wire [255:0] north_op_in,
    output wire [223:0] south_op_out,
    input  wire [74:0]  north_bc_in,
    output wire [74:0]  south_bc_out,
    output wire [127:0] north_res_out,
    input  wire [111:0] south_res_in,
    output wire [14:0]  north_max_out,
    input  wire [14:0]  south_max_in,
    input  wire         south_chain_end,
    input  wire [3:0]   north_scan_in,
    output wire [3:0]   south_scan_out,
    input  wire [3:0]   south_scan_ret_in,
    output wire [3:0]   north_scan_ret_out
);

    localparam LANES = 2;

    // pass the feedthroughs
    assign south_op_out = north_op_in[255:32];
    assign south_bc_out = north_bc_in;
    assign north_res_out[127:16] = south_res_in;
    assign north_scan_ret_out = south_scan_ret_in;

    // Scan insertion connects the chains, so the scan outputs are tied here.
    assign south_scan_out = 4'd0;

    // split the broadcast
    wire        block_valid = north_bc_in[0];
    wire [4:0]  write_index = north_bc_in[5:1];
    wire [7:0]  scale_a = north_bc_in[13:6];
    wire [7:0]  scale_b = north_bc_in[21:14];
    wire        x_valid = north_bc_in[59];
    wire [7:0]  x = north_bc_in[67:60];
    wire [4:0]  read_index = north_bc_in[72:68];
    wire        rst = north_bc_in[73];
    wire        scan_en = north_bc_in[74];

    // reload the settings every cycle
    reg        mode;
    reg        format_a;
    reg        format_b;
    reg [1:0]  out_format;
    reg [31:0] alpha;

    always @(posedge core_clk) begin
        mode <= north_bc_in[22];
        format_a <= north_bc_in[23];
        format_b <= north_bc_in[24];
        out_format <= north_bc_in[26:25];
        alpha <= north_bc_in[58:27];
    end

    // capture slot 0 with its block
    wire operand_clk;

    ewu_clock_gate u_operand_gate (
        .clk_in      (core_clk),
        .enable      (block_valid),
        .test_enable (scan_en),
        .clk_out     (operand_clk)
    );

    reg                operand_valid;
    reg [16*LANES-1:0] operand_elements;
    reg [7:0]          operand_scale_a;
    reg [7:0]          operand_scale_b;
    reg [4:0]          operand_index;

    always @(posedge core_clk) begin
        operand_valid <= block_valid & ~rst;
    end

    always @(posedge operand_clk) begin
        operand_elements <= north_op_in[16*LANES-1:0];
        operand_scale_a <= scale_a;
        operand_scale_b <= scale_b;
        operand_index <= write_index;
    end

    // carry the buffer index beside the FMA
    wire [4:0]  stage_enable;
    reg  [4:0]  stage_valid;
    wire [29:0] stage_index;

    assign stage_enable = {stage_valid[3:0], operand_valid};
    assign stage_index[4:0] = operand_index;

    always @(posedge core_clk) begin
        stage_valid <= stage_enable & {5{~rst}};
    end

    genvar s;

    generate
        for (s = 0; s < 5; s = s + 1) begin : index_stage
            wire      stage_clk;
            reg [4:0] index;

            ewu_clock_gate u_gate (
                .clk_in      (core_clk),
                .enable      (stage_enable[s]),
                .test_enable (scan_en),
                .clk_out     (stage_clk)
            );

            always @(posedge stage_clk) begin
                index <= stage_index[5*s+4:5*s];
            end

            assign stage_index[5*s+9:5*s+5] = index;
        end
    endgenerate

    wire       decode_valid = stage_valid[0];
    wire       result_valid = stage_valid[4];
    wire [4:0] result_index = stage_index[29:25];

    // capture the block scale X
    wire x_clk;

    ewu_clock_gate u_x_gate (
        .clk_in      (core_clk),
        .enable      (x_valid),
        .test_enable (scan_en),
        .clk_out     (x_clk)
    );

    reg       x_register_valid;
    reg [7:0] x_register;
    reg [4:0] x_read_index;
    reg       align_valid;

    always @(posedge core_clk) begin
        x_register_valid <= x_valid & ~rst;
        align_valid <= x_register_valid & ~rst;
    end

    always @(posedge x_clk) begin
        x_register <= x;
        x_read_index <= read_index;
    end

    // build the lanes
    wire [8*LANES-1:0] fma_exponent;
    wire [LANES-1:0]   fma_nan;
    wire [8*LANES-1:0] chain_exponent;
    wire [LANES-1:0]   chain_nan;
    wire [4:0]         chain_index;
    wire [8*LANES-1:0] code;

    genvar l;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            ewu_lane u_lane (
                .clk             (core_clk),
                .rst             (rst),
                .test_enable     (scan_en),
                .operand_valid   (operand_valid),
                .element_a       (operand_elements[16*l+7:16*l]),
                .element_b       (operand_elements[16*l+15:16*l+8]),
                .scale_a         (operand_scale_a),
                .scale_b         (operand_scale_b),
                .format_a        (format_a),
                .format_b        (format_b),
                .mode            (mode),
                .alpha           (alpha),
                .decode_valid    (decode_valid),
                .write_index     (result_index),
                .fma_exponent    (fma_exponent[8*l+7:8*l]),
                .fma_nan         (fma_nan[l]),
                .chain_index     (chain_index),
                .chain_exponent  (chain_exponent[8*l+7:8*l]),
                .chain_nan       (chain_nan[l]),
                .align_valid     (x_register_valid),
                .round_valid     (align_valid),
                .read_index      (x_read_index),
                .shared_exponent (x_register),
                .out_format      (out_format),
                .code            (code[8*l+7:8*l])
            );
        end
    endgenerate

    assign north_res_out[15:0] = code;

    // extend the block maximum chain
    ewu_max_chain #(
        .LANES (LANES)
    ) u_chain (
        .clk             (core_clk),
        .rst             (rst),
        .test_enable     (scan_en),
        .chain_end       (south_chain_end),
        .start_valid     (result_valid),
        .start_index     (result_index),
        .start_exponent  (fma_exponent),
        .start_nan       (fma_nan),
        .south_max       (south_max_in),
        .buffer_exponent (chain_exponent),
        .buffer_nan      (chain_nan),
        .buffer_index    (chain_index),
        .north_max       (north_max_out)
    );

endmodule
