// Zero total with the +1

module ewu_fma_zero_sum_bound (
    input wire        clk,
    input wire        rst,
    input wire        in_valid,
    input wire [31:0] x,
    input wire [31:0] y,
    input wire [31:0] z
);

    // Hold test_enable at 1, so every stage loads on each clock. With the gates in use a
    // stage that holds still holds a value formed from some earlier input, so the stage 1
    // contents that stage 2 can see are the same.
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

    // Stage 2 never takes the +1 of a subtraction on a zero total, whose count of 127
    // would shift the magnitude of 1 out of the window.
    always @* begin
        if (!started) begin
            assume (rst);
        end
        if (started && u_fma.stage1_valid) begin
            assert (!(u_fma.plus_one && u_fma.total == 79'd0));
        end
    end

endmodule
