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

    localparam DEPTH = 8;

    reg  [DEPTH-1:0] write_slot;
    reg  [DEPTH-1:0] read_slot;
    reg  [3:0]       stored;
    reg              head_valid;

    wire [265*DEPTH+264:0] ring_or;
    wire [264:0]           head_beat;

    // Keep m_axis_tready to the pop, which moves only the read slot, the count and the valid flag.
    // The head is the entry under the registered read slot, so no register loads on tready.
    wire pop = head_valid & m_axis_tready;

    // write entries
    genvar n;
    generate
        for (n = 0; n < DEPTH; n = n + 1) begin : g_entry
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
    assign head_beat = ring_or[265*DEPTH+264:265*DEPTH];

    // advance the one-hot slots
    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else begin
            if (write)
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            if (pop)
                read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
        end
    end

    // count stored entries, the head included
    always @(posedge clk) begin
        if (!rst_n)
            stored <= 4'd0;
        else if (write & ~pop)
            stored <= stored + 4'd1;
        else if (pop & ~write)
            stored <= stored - 4'd1;
    end

    // The head is valid while an entry is stored: a write, or a second entry, or the one entry kept.
    always @(posedge clk) begin
        if (!rst_n)
            head_valid <= 1'b0;
        else
            head_valid <= write | (stored > 4'd1) | ((stored == 4'd1) & ~pop);
    end

    // register the pop for credits and job end
    always @(posedge clk) begin
        if (!rst_n) begin
            pop_q <= 1'b0;
            pop_last_q <= 1'b0;
        end else begin
            pop_q <= pop;
            pop_last_q <= pop & head_beat[264];
        end
    end

    assign m_axis_tdata = head_beat[263:0];
    assign m_axis_tvalid = head_valid & rst_n;
    assign m_axis_tlast = head_beat[264] & head_valid;

endmodule
