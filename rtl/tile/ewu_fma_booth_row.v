// Booth radix-4 partial product row

module ewu_fma_booth_row (
    input  wire [23:0] multiplicand,
    input  wire [2:0]  digit,
    output wire [25:0] row,
    output wire        negative
);

    wire        select_one;
    wire        select_two;
    wire [25:0] multiple;

    // decode the digit
    assign select_one = digit[1] ^ digit[0];
    assign select_two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    assign negative = digit[2];

    // select the multiple, one's complement for negative digits
    assign multiple = ({26{select_one}} & {2'b00, multiplicand}) | ({26{select_two}} & {1'b0, multiplicand, 1'b0});
    assign row = multiple ^ {26{negative}};

endmodule
