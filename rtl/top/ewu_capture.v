// Result capture

module ewu_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         dispatch,
    input  wire [7:0]   dispatch_x,
    input  wire         dispatch_last,
    input  wire [255:0] col_res,
    output wire         beat_valid,
    output wire [7:0]   beat_x,
    output wire         beat_last,
    output wire [255:0] beat_codes
);

    // delay valid, last and X to the capture
    // Stage s holds the block dispatched s+1 cycles earlier, and stage 3 lines up with the tile result registers.
    reg  [4:0]  valid_line;
    reg  [4:0]  last_line;
    reg  [39:0] x_line;

    always @(posedge clk) begin
        if (!rst_n)
            valid_line <= 5'd0;
        else
            valid_line <= {valid_line[3:0], dispatch};
    end

    always @(posedge clk) begin
        last_line <= {last_line[3:0], dispatch_last};
        x_line <= {x_line[31:0], dispatch_x};
    end

    // capture results per column
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_col
            reg  [127:0] codes_q;
            wire         capture_clk;

            ewu_clock_gate u_gate_capture (
                .clk_in      (clk),
                .enable      (valid_line[3]),
                .test_enable (scan_en),
                .clk_out     (capture_clk)
            );

            always @(posedge capture_clk) begin
                codes_q <= col_res[128*c+127:128*c];
            end

            assign beat_codes[128*c+127:128*c] = codes_q;
        end
    endgenerate

    assign beat_valid = valid_line[4];
    assign beat_x = x_line[39:32];
    assign beat_last = last_line[4];

endmodule
