// Prefix incrementer

module ewu_fma_increment #(
    parameter WIDTH = 12,
    parameter LEVELS = 4
) (
    input  wire [WIDTH-1:0] value,
    output wire [WIDTH-1:0] incremented
);

    // bit i of the last level is set when value[i:0] is all ones
    wire [(LEVELS+1)*WIDTH-1:0] all_ones;

    assign all_ones[WIDTH-1:0] = value;

    genvar level;
    genvar position;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix
            for (position = 0; position < WIDTH; position = position + 1) begin : node
                if (position >= (1 << level)) begin : combine
                    assign all_ones[WIDTH*(level+1) + position] = all_ones[WIDTH*level + position] & all_ones[WIDTH*level + position - (1 << level)];
                end else begin : keep
                    assign all_ones[WIDTH*(level+1) + position] = all_ones[WIDTH*level + position];
                end
            end
        end
    endgenerate

    // flip every bit above a run of ones from bit 0
    assign incremented = value ^ {all_ones[WIDTH*LEVELS +: WIDTH-1], 1'b1};

endmodule
