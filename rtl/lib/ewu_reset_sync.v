// Reset synchronizer

module ewu_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg sync_meta;
    reg sync_q;

    // assert at once, release two edges later
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_meta <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            sync_meta <= 1'b1;
            sync_q <= sync_meta;
        end
    end

    // scan_mode hands the pin straight to the logic so that test controls the reset
    assign rst_n_out = scan_mode ? rst_n_in : sync_q;

endmodule
