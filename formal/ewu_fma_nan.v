// Canonical NaN at the FMA output

module ewu_fma_nan_bound (
    input wire        clk,
    input wire        rst,
    input wire        in_valid,
    input wire [31:0] x,
    input wire [31:0] y,
    input wire [31:0] z
);

    // Hold test_enable at 1, so every stage loads on each clock, as in the zero total bound.
    wire        out_valid;
    wire [31:0] result;

    ewu_fma u_fma (
        .clk         (clk),
        .rst         (rst),
        .test_enable (1'b1),
        .in_valid    (in_valid),
        .x           (x),
        .y           (y),
        .z           (z),
        .out_valid   (out_valid),
        .result      (result)
    );

    // start in reset
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    // The result buffer, the chain and the requantizer tell NaN from Inf by bit 22 alone.
    always @* begin
        if (!started) begin
            assume (rst);
        end
        if (started && out_valid && (&result[30:23]) && (|result[22:0])) begin
            assert (result == 32'h7FC00000);
        end
    end

endmodule
