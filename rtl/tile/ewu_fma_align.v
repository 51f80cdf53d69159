// Addend alignment shifter

module ewu_fma_align (
    input  wire [23:0] significand,
    input  wire [6:0]  distance,
    input  wire        far,
    input  wire        invert,
    output wire [75:0] addend
);

    wire [8*76-1:0] steps;

    // Invert for an effective subtraction ahead of the shifter, which then fills with the
    // invert bit. This keeps the inversion off the late end of the path.
    assign steps[75:0] = {significand ^ {24{invert}}, {52{invert}}};

    // shift right by the distance, low bits first as they settle first
    genvar index;
    generate
        for (index = 0; index < 7; index = index + 1) begin : shift
            wire [75:0] current;
            wire [75:0] moved;
            assign current = steps[76*index +: 76];
            assign moved = {{(1 << index){invert}}, current[75:(1 << index)]};
            assign steps[76*(index+1) +: 76] = distance[index] ? moved : current;
        end
    endgenerate

    // clear the window for distances of 128 and more
    assign addend = far ? {76{invert}} : steps[76*7 +: 76];

endmodule
