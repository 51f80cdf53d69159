// Compound prefix adder

module ewu_fma_adder #(
    parameter WIDTH = 79,
    parameter LEVELS = 7
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] sum_plus_one
);

    wire [WIDTH-1:0]            half;
    wire [(LEVELS+1)*WIDTH-1:0] group_generate;
    wire [(LEVELS+1)*WIDTH-1:0] group_propagate;
    wire [WIDTH-1:0]            carry_generate;
    wire [WIDTH-1:0]            carry_propagate;

    // bit generate and propagate
    assign half = a ^ b;
    assign group_generate[WIDTH-1:0] = a & b;
    assign group_propagate[WIDTH-1:0] = half;

    // combine prefixes, Kogge-Stone
    genvar level;
    genvar position;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix
            for (position = 0; position < WIDTH; position = position + 1) begin : node
                wire generate_here;
                wire propagate_here;
                assign generate_here = group_generate[WIDTH*level + position];
                assign propagate_here = group_propagate[WIDTH*level + position];
                if (position >= (1 << level)) begin : combine
                    assign group_generate[WIDTH*(level+1) + position] = generate_here | (propagate_here & group_generate[WIDTH*level + position - (1 << level)]);
                    assign group_propagate[WIDTH*(level+1) + position] = propagate_here & group_propagate[WIDTH*level + position - (1 << level)];
                end else begin : keep
                    assign group_generate[WIDTH*(level+1) + position] = generate_here;
                    assign group_propagate[WIDTH*(level+1) + position] = propagate_here;
                end
            end
        end
    endgenerate

    // carries with no carry in and with a carry in
    assign carry_generate = group_generate[WIDTH*LEVELS +: WIDTH];
    assign carry_propagate = group_propagate[WIDTH*LEVELS +: WIDTH];

    assign sum = half ^ {carry_generate[WIDTH-2:0], 1'b0};
    assign sum_plus_one = half ^ {carry_generate[WIDTH-2:0] | carry_propagate[WIDTH-2:0], 1'b1};

endmodule
