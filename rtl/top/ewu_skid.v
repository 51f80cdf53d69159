// Operand input skid

module ewu_skid (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         job_start,
    input  wire [31:0]  job_blocks,
    input  wire [263:0] s_tdata,
    input  wire         s_tvalid,
    output wire         s_tready,
    input  wire         pop,
    output wire         head_valid,
    output wire [263:0] head_data,
    output wire         head_last
);

    reg          head_full;
    reg          spare_full;
    reg  [264:0] head_beat;
    reg  [264:0] spare_beat;
    reg  [31:0]  remaining;
    reg          ready_q;

    wire         head_clk;
    wire         spare_clk;

    // move entries
    wire push = s_tvalid & ready_q;
    wire beat_last = (remaining == 32'd1);
    wire head_free = ~head_full | pop;
    wire head_load = head_free & (spare_full | push);
    wire spare_load = push & (spare_full | ~head_free);
    wire spare_full_next = spare_load | (spare_full & ~pop);

    // look ahead at the beat count
    // Select on push last, because push carries the late tvalid.
    wire blocks_left = (job_blocks != 32'd0);
    wire remaining_left = (remaining != 32'd0);
    wire more_next = job_start ? blocks_left : (push ? ~beat_last : remaining_left);

    // track occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            head_full <= 1'b0;
            spare_full <= 1'b0;
        end else begin
            if (head_free)
                head_full <= spare_full | push;
            spare_full <= spare_full_next;
        end
    end

    // count beats
    always @(posedge clk) begin
        if (!rst_n)
            remaining <= 32'd0;
        else if (job_start)
            remaining <= job_blocks;
        else if (push)
            remaining <= remaining - 32'd1;
    end

    // register tready
    always @(posedge clk) begin
        if (!rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= more_next & ~spare_full_next;
    end

    // load entries
    ewu_clock_gate u_gate_head (
        .clk_in      (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .clk_out     (head_clk)
    );

    ewu_clock_gate u_gate_spare (
        .clk_in      (clk),
        .enable      (spare_load),
        .test_enable (scan_en),
        .clk_out     (spare_clk)
    );

    always @(posedge head_clk) begin
        if (spare_full)
            head_beat <= spare_beat;
        else
            head_beat <= {beat_last, s_tdata};
    end

    always @(posedge spare_clk) begin
        spare_beat <= {beat_last, s_tdata};
    end

    assign s_tready = ready_q & rst_n;
    assign head_valid = head_full;
    assign head_data = head_beat[263:0];
    assign head_last = head_beat[264];

endmodule
