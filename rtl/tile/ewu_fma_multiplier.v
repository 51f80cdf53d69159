// Significand multiplier

module ewu_fma_multiplier (
    input  wire [23:0] multiplicand,
    input  wire [23:0] multiplier,
    output wire [48:0] sum,
    output wire [48:0] carry,
    output wire        borrow
);

    localparam ROWS = 13;
    localparam WIDTH = 50;
    localparam LEVELS = 5;

    // rows left after a number of 3:2 levels
    function integer rows_at;
        input integer level;
        integer count;
        integer step;
        begin
            count = ROWS;
            for (step = 0; step < level; step = step + 1)
                count = (count / 3) * 2 + count % 3;
            rows_at = count;
        end
    endfunction

    // first row of a level in tree_rows
    function integer first_row;
        input integer level;
        integer total;
        integer step;
        begin
            total = 0;
            for (step = 0; step < level; step = step + 1)
                total = total + rows_at(step);
            first_row = total;
        end
    endfunction

    localparam TOTAL_ROWS = first_row(LEVELS + 1);

    wire [26:0]                 digits;
    wire [ROWS-1:0]             negative;
    wire [TOTAL_ROWS*WIDTH-1:0] tree_rows;
    wire [WIDTH-1:0]            final_sum;
    wire [WIDTH-1:0]            final_carry;

    // pad the multiplier for overlapping digit groups
    assign digits = {2'b00, multiplier, 1'b0};

    genvar index;
    genvar level;
    genvar group;
    genvar spare;
    generate

        // encode and place the partial products
        for (index = 0; index < ROWS; index = index + 1) begin : partial
            wire [25:0] row;

            ewu_fma_booth_row u_row (
                .multiplicand (multiplicand),
                .digit        (digits[2*index+2:2*index]),
                .row          (row),
                .negative     (negative[index])
            );

            // Sign extension is replaced by the usual constant pattern. The rows then sum to
            // the product plus 2^49, so no column ever carries out of the 50-bit tree.
            if (index == 0) begin : head
                assign tree_rows[0 +: WIDTH] = {22'b0, ~row[25], row[25], row[25], row[24:0]};
            end else if (index < ROWS - 1) begin : body
                assign tree_rows[WIDTH*index +: WIDTH] = {21'b0, 1'b1, ~row[25], row[24:0], 1'b0, negative[index-1]} << (2*index - 2);
            end else begin : tail
                assign tree_rows[WIDTH*index +: WIDTH] = {23'b0, row[24:0], 1'b0, negative[index-1]} << (2*index - 2);
            end
        end

        // reduce with 3:2 levels
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam COUNT = rows_at(level);
            localparam GROUPS = COUNT / 3;
            localparam SOURCE = first_row(level);
            localparam TARGET = first_row(level + 1);

            for (group = 0; group < GROUPS; group = group + 1) begin : compress
                ewu_fma_csa #(
                    .WIDTH (WIDTH)
                ) u_csa (
                    .a     (tree_rows[WIDTH*(SOURCE+3*group) +: WIDTH]),
                    .b     (tree_rows[WIDTH*(SOURCE+3*group+1) +: WIDTH]),
                    .c     (tree_rows[WIDTH*(SOURCE+3*group+2) +: WIDTH]),
                    .sum   (tree_rows[WIDTH*(TARGET+2*group) +: WIDTH]),
                    .carry (tree_rows[WIDTH*(TARGET+2*group+1) +: WIDTH])
                );
            end

            for (spare = 3 * GROUPS; spare < COUNT; spare = spare + 1) begin : pass
                assign tree_rows[WIDTH*(TARGET+2*GROUPS+spare-3*GROUPS) +: WIDTH] = tree_rows[WIDTH*(SOURCE+spare) +: WIDTH];
            end
        end

    endgenerate

    assign final_sum = tree_rows[WIDTH*first_row(LEVELS) +: WIDTH];
    assign final_carry = tree_rows[WIDTH*(first_row(LEVELS)+1) +: WIDTH];

    // The product is sum + carry - borrow * 2^49. Exactly one of bit 49 and the carry out
    // of bits 48:0 holds the 2^49 offset, so the offset folds into a single borrow bit.
    assign sum = final_sum[48:0];
    assign carry = final_carry[48:0];
    assign borrow = ~(final_sum[49] | final_carry[49]);

endmodule
