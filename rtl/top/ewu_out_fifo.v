// Output FIFO

module ewu_out_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write,
    input  wire [263:0] write_data,
    input  wire         write_last,
    output wire [263:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    output wire         m_axis_tlast,
    input  wire         m_axis_tready,
    output reg          pop_q,
    output reg          pop_last_q
);

    localparam RING = 7;

    reg  [RING-1:0] write_slot;
    reg  [RING-1:0] read_slot;
    reg  [2:0]      stored;
    reg             head_valid;
    reg  [264:0]    head_beat;

    wire [265*RING+264:0] ring_or;
    wire [264:0]          ring_out;
    wire                  head_clk;

    // decide head moves
    // Keep m_axis_tready to these lines and the read slot, so that the port can sit beside the head register.
    wire ring_any = (stored != 3'd0);
    wire head_free = ~head_valid | m_axis_tready;
    wire head_take = head_free & (ring_any | write);

    // write ring entries
    genvar n;
    generate
        for (n = 0; n < RING; n = n + 1) begin : g_entry
            reg  [264:0] beat_q;
            wire         entry_clk;

            ewu_clock_gate u_gate_entry (
                .clk_in      (clk),
                .enable      (write & write_slot[n]),
                .test_enable (scan_en),
                .clk_out     (entry_clk)
            );

            always @(posedge entry_clk) begin
                beat_q <= {write_last, write_data};
            end

            // read the oldest entry
            assign ring_or[265*n+529:265*n+265] = ring_or[265*n+264:265*n] | (beat_q & {265{read_slot[n]}});
        end
    endgenerate

    assign ring_or[264:0] = 265'd0;
    assign ring_out = ring_or[265*RING+264:265*RING];

    // advance the one-hot slots
    // A beat that goes straight to the head is written into the ring as well, and its slot is read at once.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= {{(RING-1){1'b0}}, 1'b1};
            read_slot <= {{(RING-1){1'b0}}, 1'b1};
        end else begin
            if (write)
                write_slot <= {write_slot[RING-2:0], write_slot[RING-1]};
            if (head_take)
                read_slot <= {read_slot[RING-2:0], read_slot[RING-1]};
        end
    end

    // count ring entries behind the head
    always @(posedge clk) begin
        if (!rst_n)
            stored <= 3'd0;
        else if (write & ~head_take)
            stored <= stored + 3'd1;
        else if (head_take & ~write)
            stored <= stored - 3'd1;
    end

    // load the head register
    ewu_clock_gate u_gate_head (
        .clk_in      (clk),
        .enable      (head_take),
        .test_enable (scan_en),
        .clk_out     (head_clk)
    );

    always @(posedge head_clk) begin
        if (ring_any)
            head_beat <= ring_out;
        else
            head_beat <= {write_last, write_data};
    end

    always @(posedge clk) begin
        if (!rst_n)
            head_valid <= 1'b0;
        else if (head_free)
            head_valid <= ring_any | write;
    end

    // register the pop for credits and job end
    always @(posedge clk) begin
        if (!rst_n) begin
            pop_q <= 1'b0;
            pop_last_q <= 1'b0;
        end else begin
            pop_q <= head_valid & m_axis_tready;
            pop_last_q <= head_valid & m_axis_tready & head_beat[264];
        end
    end

    assign m_axis_tdata = head_beat[263:0];
    assign m_axis_tvalid = head_valid & rst_n;
    assign m_axis_tlast = head_beat[264] & head_valid;

endmodule
