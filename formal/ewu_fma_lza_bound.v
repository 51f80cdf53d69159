// Anticipator bound

module ewu_fma_lza_bound (
    input wire [78:0] a,
    input wire [78:0] b
);

    // anticipate
    wire [6:0] count;

    ewu_fma_lza u_lza (
        .a     (a),
        .b     (b),
        .count (count)
    );

    // Form the sum and its magnitude. A negative sum is complemented without the +1,
    // as the FMA does.
    wire [78:0] total;
    wire        in_window;
    wire        positive;
    wire [77:0] magnitude;
    wire [77:0] incremented;

    assign total = a + b;
    assign in_window = total[78] == total[77];
    assign positive = ~total[78] & |total;
    assign magnitude = total[78] ? ~total[77:0] : total[77:0];
    assign incremented = total[77:0] + 78'd1;

    // shift by the count into a field that loses no bit
    wire [205:0] magnitude_shifted;
    wire [205:0] incremented_shifted;

    assign magnitude_shifted = {128'b0, magnitude} << count;
    assign incremented_shifted = {128'b0, incremented} << count;

    // leading one in bit 77, or in bit 76 when anticipated one bit high
    wire magnitude_placed;
    wire incremented_placed;

    assign magnitude_placed = ~|magnitude_shifted[205:78] & (magnitude_shifted[77] | magnitude_shifted[76]);
    assign incremented_placed = ~|incremented_shifted[205:78] & (incremented_shifted[77] | incremented_shifted[76]);

    // A zero sum has an empty indicator, so its +1 is not placed. The FMA never forms
    // that sum with the +1 (ewu_fma_zero_sum.v).
    always @* begin
        if (in_window && |magnitude) begin
            assert (magnitude_placed);
        end
        if (in_window && positive) begin
            assert (incremented_placed);
        end
        if (total == 79'd0) begin
            assert (count == 7'd127);
        end
    end

endmodule
