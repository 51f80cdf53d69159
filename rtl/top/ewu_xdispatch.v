// Shared exponent combine and dispatch

module ewu_xdispatch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [14:0] col0_chain,
    input  wire [14:0] col1_chain,
    input  wire [1:0]  out_fmt,
    input  wire        launch,
    input  wire [4:0]  launch_index,
    input  wire        launch_last,
    input  wire        pop_q,
    output wire        dispatch,
    output wire [7:0]  dispatch_x,
    output wire        dispatch_last,
    output wire [27:0] col_x
);

    localparam ENTRIES = 5'd20;
    localparam OUT_CREDITS = 4'd8;

    reg  [4:0]   pending;
    reg  [4:0]   read_index;
    reg  [3:0]   out_credits;
    wire [159:0] x_entry;
    wire [19:0]  last_entry;

    // combine both columns
    wire       chain_valid = col0_chain[0];
    wire [4:0] chain_index = col0_chain[5:1];
    wire [7:0] col0_exp = col0_chain[13:6];
    wire [7:0] col1_exp = col1_chain[13:6];
    wire       block_nan = col0_chain[14] | col1_chain[14];

    // subtract the format's largest exponent and clamp at 0
    // Reduce both columns before the compare, which then runs beside the subtracts.
    wire [7:0] emax = (out_fmt == 2'd0) ? 8'd8 : 8'd2;
    wire [8:0] col0_diff = {1'b0, col0_exp} - {1'b0, emax};
    wire [8:0] col1_diff = {1'b0, col1_exp} - {1'b0, emax};
    wire [7:0] col0_x = col0_diff[8] ? 8'd0 : col0_diff[7:0];
    wire [7:0] col1_x = col1_diff[8] ? 8'd0 : col1_diff[7:0];
    wire [7:0] block_x = block_nan ? 8'hFF : ((col1_exp > col0_exp) ? col1_x : col0_x);

    // dispatch from the FIFO, or straight through when it is empty
    wire pending_any = (pending != 5'd0);
    wire out_credit = (out_credits != 4'd0) | pop_q;
    assign dispatch = out_credit & (pending_any | chain_valid);
    assign dispatch_x = pending_any ? x_entry[8*read_index +: 8] : block_x;
    assign dispatch_last = last_entry[read_index];

    // count waiting exponents
    always @(posedge clk) begin
        if (!rst_n)
            pending <= 5'd0;
        else if (chain_valid & ~dispatch)
            pending <= pending + 5'd1;
        else if (dispatch & ~chain_valid)
            pending <= pending - 5'd1;
    end

    // step the buffer read index
    always @(posedge clk) begin
        if (!rst_n)
            read_index <= 5'd0;
        else if (dispatch)
            read_index <= (read_index == ENTRIES - 5'd1) ? 5'd0 : read_index + 5'd1;
    end

    // count output credits
    always @(posedge clk) begin
        if (!rst_n)
            out_credits <= OUT_CREDITS;
        else if (dispatch & ~pop_q)
            out_credits <= out_credits - 4'd1;
        else if (pop_q & ~dispatch)
            out_credits <= out_credits + 4'd1;
    end

    // store exponents and last flags by buffer entry
    // Write every exponent, also one that goes straight through, to keep dispatch off the write side.
    genvar n;
    generate
        for (n = 0; n < 20; n = n + 1) begin : g_entry
            reg [7:0] entry_x;
            reg       entry_last;
            wire      entry_clk;

            ewu_clock_gate u_gate_entry (
                .clk_in      (clk),
                .enable      (chain_valid & (chain_index == n)),
                .test_enable (scan_en),
                .clk_out     (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_x <= block_x;
            end

            always @(posedge clk) begin
                if (launch & (launch_index == n))
                    entry_last <= launch_last;
            end

            assign x_entry[8*n+7:8*n] = entry_x;
            assign last_entry[n] = entry_last;
        end
    endgenerate

    // load X registers per column
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_col
            reg       x_valid_q;
            reg [7:0] x_q;
            reg [4:0] read_index_q;

            always @(posedge clk) begin
                if (!rst_n)
                    x_valid_q <= 1'b0;
                else
                    x_valid_q <= dispatch;
            end

            always @(posedge clk) begin
                if (dispatch) begin
                    x_q <= dispatch_x;
                    read_index_q <= read_index;
                end
            end

            assign col_x[14*c+13:14*c] = {read_index_q, x_q, x_valid_q};
        end
    endgenerate

endmodule
