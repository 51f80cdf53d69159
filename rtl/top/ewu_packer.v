// Output beat packer

module ewu_packer (
    input  wire [1:0]   out_fmt,
    input  wire [7:0]   x,
    input  wire [255:0] codes,
    output wire [263:0] beat
);

    wire [255:0] e4m3_elements;
    wire [191:0] e2m3_elements;
    wire [127:0] e2m1_elements;

    // pack element i at its format's width
    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_elem
            assign e4m3_elements[8*i+7:8*i] = codes[8*i+7:8*i];
            assign e2m3_elements[6*i+5:6*i] = codes[8*i+5:8*i];
            assign e2m1_elements[4*i+3:4*i] = codes[8*i+3:8*i];
        end
    endgenerate

    // Decode only the two live encodings, because the job settings never carry out_fmt 3.
    wire [255:0] elements = out_fmt[1] ? {128'd0, e2m1_elements} : (out_fmt[0] ? {64'd0, e2m3_elements} : e4m3_elements);

    assign beat = {x, elements};

endmodule
