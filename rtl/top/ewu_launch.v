// Block launch and front credits

module ewu_launch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         a_valid,
    input  wire [263:0] a_data,
    input  wire         a_last,
    input  wire         b_valid,
    input  wire [263:0] b_data,
    input  wire         credit_return,
    input  wire         mode,
    input  wire         fmt_a,
    input  wire         fmt_b,
    input  wire [1:0]   out_fmt,
    input  wire [31:0]  alpha,
    output wire         launch,
    output wire [4:0]   launch_index,
    output wire         launch_last,
    output wire [511:0] col_op,
    output wire [117:0] col_bc,
    output wire [1:0]   col_rst
);

    localparam CREDITS = 5'd20;

    reg  [4:0]   credits;
    reg  [4:0]   write_index;

    // join the ports and check credits
    assign launch = a_valid & b_valid & (credits != 5'd0);

    // count front credits
    always @(posedge clk) begin
        if (!rst_n)
            credits <= CREDITS;
        else if (launch & ~credit_return)
            credits <= credits - 5'd1;
        else if (credit_return & ~launch)
            credits <= credits + 5'd1;
    end

    // step the buffer write index
    always @(posedge clk) begin
        if (!rst_n)
            write_index <= 5'd0;
        else if (launch)
            write_index <= (write_index == CREDITS - 5'd1) ? 5'd0 : write_index + 5'd1;
    end

    assign launch_index = write_index;
    assign launch_last = a_last;

    // load launch registers per column
    genvar c;
    genvar m;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_col
            reg          valid_q;
            reg  [255:0] op_q;
            reg  [20:0]  tag_q;
            reg  [36:0]  settings_q;
            reg          rst_q;
            wire [255:0] slots;
            wire         launch_clk;

            // place element 16c+m of both operands in lane m%2 of row m/2
            for (m = 0; m < 16; m = m + 1) begin : g_elem
                assign slots[16*m+7:16*m] = a_data[8*(16*c+m)+7:8*(16*c+m)];
                assign slots[16*m+15:16*m+8] = b_data[8*(16*c+m)+7:8*(16*c+m)];
            end

            ewu_clock_gate u_gate_launch (
                .clk_in      (clk),
                .enable      (launch),
                .test_enable (scan_en),
                .clk_out     (launch_clk)
            );

            always @(posedge clk) begin
                if (!rst_n)
                    valid_q <= 1'b0;
                else
                    valid_q <= launch;
            end

            always @(posedge launch_clk) begin
                op_q <= slots;
                tag_q <= {b_data[263:256], a_data[263:256], write_index};
            end

            // Load the settings every cycle without an enable, because they change only with the array empty.
            always @(posedge clk) begin
                settings_q <= {alpha, out_fmt, fmt_b, fmt_a, mode};
            end

            always @(posedge clk) begin
                rst_q <= ~rst_n;
            end

            assign col_op[256*c+255:256*c] = op_q;
            assign col_bc[59*c+58:59*c] = {settings_q, tag_q, valid_q};
            assign col_rst[c] = rst_q;
        end
    endgenerate

endmodule
