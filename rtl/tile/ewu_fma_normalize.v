// Normalization shifter

module ewu_fma_normalize (
    input  wire [76:0] magnitude,
    input  wire [6:0]  count,
    output wire [25:0] window
);

    wire [8*78-1:0] steps;

    assign steps[77:0] = {1'b0, magnitude};

    // shift left by the count, largest step first
    genvar step;
    generate
        for (step = 0; step < 7; step = step + 1) begin : shift
            wire [77:0] current;
            assign current = steps[78*step +: 78];
            assign steps[78*(step+1) +: 78] = count[6-step] ? (current << (64 >> step)) : current;
        end
    endgenerate

    // keep the bits that reach the rounding window
    assign window = steps[78*7+52 +: 26];

endmodule
