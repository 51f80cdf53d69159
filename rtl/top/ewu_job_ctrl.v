// Core job control

module ewu_job_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start_req,
    input  wire        done_ack,
    input  wire        fabric_rst_n,
    input  wire        snap_mode,
    input  wire        snap_fmt_a,
    input  wire        snap_fmt_b,
    input  wire [1:0]  snap_out_fmt,
    input  wire [31:0] snap_alpha,
    input  wire [31:0] snap_blocks,
    input  wire        job_end,
    output reg         start_ack,
    output reg         done_req,
    output wire        job_start,
    output reg         mode,
    output reg         fmt_a,
    output reg         fmt_b,
    output reg  [1:0]  out_fmt,
    output reg  [31:0] alpha,
    output reg  [31:0] blocks
);

    localparam IDLE = 3'd0;
    localparam WAIT = 3'd1;
    localparam JOB = 3'd2;
    localparam DONE = 3'd3;
    localparam CLOSE = 3'd4;

    reg  [2:0] state;
    reg  [1:0] wait_count;
    reg        armed;
    reg        running;
    reg        report;

    wire       req_seen;
    wire       done_ack_seen;
    wire       fabric_up;

    // synchronize fabric signals
    ewu_sync u_sync_req (
        .clk (clk),
        .d   (start_req),
        .q   (req_seen)
    );

    ewu_sync u_sync_done_ack (
        .clk (clk),
        .d   (done_ack),
        .q   (done_ack_seen)
    );

    ewu_sync u_sync_fabric_rst (
        .clk (clk),
        .d   (fabric_rst_n),
        .q   (fabric_up)
    );

    // accept, then commit three cycles later if the request still stands
    wire accept = (state == IDLE) & armed & req_seen & ~start_ack & fabric_up;
    wire withdrawn = ~req_seen | ~fabric_up;
    assign job_start = (state == WAIT) & ~withdrawn & (wait_count == 2'd2);

    // step the job sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    wait_count <= 2'd0;
                    if (accept)
                        state <= WAIT;
                end
                WAIT: begin
                    wait_count <= wait_count + 2'd1;
                    if (withdrawn)
                        state <= IDLE;
                    else if (job_start)
                        state <= JOB;
                end
                JOB: begin
                    if (~running & ~start_ack)
                        state <= (report & fabric_up) ? DONE : IDLE;
                end
                DONE: begin
                    if (~fabric_up)
                        state <= IDLE;
                    else if (done_ack_seen)
                        state <= CLOSE;
                end
                CLOSE: begin
                    if (~done_ack_seen)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // arm after seeing the request low
    always @(posedge clk) begin
        if (!rst_n)
            armed <= 1'b0;
        else if (~fabric_up)
            armed <= 1'b0;
        else if (~req_seen)
            armed <= 1'b1;
    end

    // drive the START acknowledge
    always @(posedge clk) begin
        if (!rst_n)
            start_ack <= 1'b0;
        else if (withdrawn)
            start_ack <= 1'b0;
        else if (job_start)
            start_ack <= 1'b1;
    end

    // track the running job
    always @(posedge clk) begin
        if (!rst_n)
            running <= 1'b0;
        else if (job_start)
            running <= (blocks != 32'd0);
        else if (job_end)
            running <= 1'b0;
    end

    // A fabric reset orphans the job, which still drains but reports no done.
    always @(posedge clk) begin
        if (!rst_n)
            report <= 1'b0;
        else if (job_start)
            report <= 1'b1;
        else if (~fabric_up)
            report <= 1'b0;
    end

    // drive the done request
    always @(posedge clk) begin
        if (!rst_n)
            done_req <= 1'b0;
        else if ((state == JOB) & ~running & ~start_ack & report & fabric_up)
            done_req <= 1'b1;
        else if (done_ack_seen | ~fabric_up)
            done_req <= 1'b0;
    end

    // capture the settings with the request high
    always @(posedge clk) begin
        if (accept) begin
            mode <= snap_mode;
            fmt_a <= snap_fmt_a;
            fmt_b <= snap_fmt_b;
            out_fmt <= snap_out_fmt;
            alpha <= snap_alpha;
            blocks <= snap_blocks;
        end
    end

endmodule
