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
    localparam SLICES = 10;
    localparam SLICE_BITS = 27;

    reg  [RING-1:0] write_slot;
    reg  [RING-1:0] read_slot;
    reg  [2:0]      stored;
    reg             head_valid;

    wire [265*RING+264:0] ring_or;
    wire [264:0]          ring_out;
    wire [264:0]          head_next;
    wire [264:0]          head_beat;

    // decide head moves
    // Keep m_axis_tready to these lines, the read slot and the head's clock gates, so that the port can sit
    // beside the head register.
    wire ring_any = (stored != 3'd0);
    wire have_next = ring_any | write;
    wire take_idle = ~head_valid & have_next;
    wire head_free = ~head_valid | m_axis_tready;
    wire head_take = take_idle | (m_axis_tready & have_next);

    // The head's gates open whenever the head is free, even with nothing to take, so that
    // m_axis_tready reaches them through one OR gate. A stale beat that the head then loads is never
    // shown, because its valid flag is low in the next cycle.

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
    assign head_next = ring_any ? ring_out : {write_last, write_data};

    // The head loads in slices of at most 27 flops, each behind its own clock gate. A gate that fed all
    // 265 flops would sit a deep tree ahead of them, and its enable, which m_axis_tready drives, would
    // have to settle that much earlier than the flops' own clock.
    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : g_head
            localparam LOW = SLICE_BITS * s;
            localparam HIGH = (LOW + SLICE_BITS > 265) ? 264 : LOW + SLICE_BITS - 1;

            reg  [HIGH-LOW:0] beat_q;
            wire              slice_clk;

            ewu_clock_gate u_gate_head (
                .clk_in      (clk),
                .enable      (head_free),
                .test_enable (scan_en),
                .clk_out     (slice_clk)
            );

            always @(posedge slice_clk) begin
                beat_q <= head_next[HIGH:LOW];
            end

            assign head_beat[HIGH:LOW] = beat_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            head_valid <= 1'b0;
        else if (head_free)
            head_valid <= have_next;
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
