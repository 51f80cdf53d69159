// Clock gate cell for the proofs

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // The proofs tie SE to 1, where the cell passes CLK and this gate folds to a wire.
    // The enable latch is left out, because SBY takes a clock made by logic only in
    // multiclock mode.
    assign GCLK = CLK & (ENA | SE);

endmodule
