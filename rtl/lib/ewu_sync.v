// Two-flop synchronizer

module ewu_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg sync_meta;
    reg sync_q;

    always @(posedge clk) begin
        sync_meta <= d;
        sync_q <= sync_meta;
    end

    assign q = sync_q;

endmodule
