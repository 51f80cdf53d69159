// Fabric job control

module ewu_fabric_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start_write,
    input  wire        cfg_mode,
    input  wire        cfg_fmt_a,
    input  wire        cfg_fmt_b,
    input  wire [1:0]  cfg_out_fmt,
    input  wire [31:0] cfg_alpha,
    input  wire [31:0] cfg_blocks,
    input  wire        start_ack,
    input  wire        done_req,
    input  wire        core_rst_n,
    output reg         busy,
    output reg         done,
    output reg         aborted,
    output wire        done_event,
    output reg         start_req,
    output reg         done_ack,
    output reg         snap_mode,
    output reg         snap_fmt_a,
    output reg         snap_fmt_b,
    output reg  [1:0]  snap_out_fmt,
    output reg  [31:0] snap_alpha,
    output reg  [31:0] snap_blocks
);

    reg        pending;

    wire       ack_seen;
    wire       done_req_seen;
    wire       core_up;

    // synchronize core signals
    ewu_sync u_sync_ack (
        .clk (clk),
        .d   (start_ack),
        .q   (ack_seen)
    );

    ewu_sync u_sync_done_req (
        .clk (clk),
        .d   (done_req),
        .q   (done_req_seen)
    );

    ewu_sync u_sync_core_rst (
        .clk (clk),
        .d   (core_rst_n),
        .q   (core_up)
    );

    // decode job events
    wire start_accept = start_write & ~busy;
    wire abort = ~core_up & busy;
    wire done_seen = done_req_seen & ~done_ack & core_up;
    wire raise = pending & ~ack_seen & ~done_req_seen & ~done_ack;

    assign done_event = abort | done_seen;

    // update STATUS
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            aborted <= 1'b0;
        end else if (start_accept) begin
            busy <= 1'b1;
            done <= 1'b0;
            aborted <= 1'b0;
        end else if (done_event) begin
            busy <= 1'b0;
            done <= 1'b1;
            aborted <= abort;
        end
    end

    // drive the START request
    // Drop both handshakes whenever the core is seen in reset, whatever their state. A START accepted
    // in such a cycle stays pending, so the next cycle either aborts it or raises its request.
    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
            start_req <= 1'b0;
        end else if (~core_up) begin
            pending <= start_accept;
            start_req <= 1'b0;
        end else if (start_accept) begin
            pending <= 1'b1;
        end else if (raise) begin
            pending <= 1'b0;
            start_req <= 1'b1;
        end else if (ack_seen) begin
            start_req <= 1'b0;
        end
    end

    // drive the done acknowledge
    always @(posedge clk) begin
        if (!rst_n | ~core_up)
            done_ack <= 1'b0;
        else if (done_seen)
            done_ack <= 1'b1;
        else if (~done_req_seen)
            done_ack <= 1'b0;
    end

    // snapshot the settings at START
    always @(posedge clk) begin
        if (start_accept) begin
            snap_mode <= cfg_mode;
            snap_fmt_a <= cfg_fmt_a;
            snap_fmt_b <= cfg_fmt_b;
            snap_out_fmt <= (cfg_out_fmt == 2'd3) ? 2'd0 : cfg_out_fmt;
            snap_alpha <= cfg_alpha;
            snap_blocks <= cfg_blocks;
        end
    end

endmodule
