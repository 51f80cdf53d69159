// Top smoke testbench

`timescale 1ns/1ps

module tb_ewu_top;

    localparam STREAM = 0;
    localparam RANDOM = 1;
    localparam STALL = 2;
    localparam CORE_RESET = 3;
    localparam FABRIC_RESET = 4;

    localparam LATENCY = 22;
    localparam MAX_JOBS = 32;
    localparam MAX_BLOCKS = 4096;

    localparam ADDR_CONTROL = 12'h004;
    localparam ADDR_STATUS = 12'h008;
    localparam ADDR_CONFIG = 12'h00C;
    localparam ADDR_ALPHA = 12'h010;
    localparam ADDR_BLOCKS = 12'h014;
    localparam ADDR_IRQ_ENABLE = 12'h018;
    localparam ADDR_IRQ_STATUS = 12'h01C;

    // vectors
    reg [95:0]  jobs [0:MAX_JOBS-1];
    reg [527:0] inputs [0:MAX_BLOCKS-1];
    reg [263:0] outputs [0:MAX_BLOCKS-1];
    reg [3:0]   plan [0:MAX_JOBS-1];
    reg         last_flag [0:MAX_BLOCKS-1];
    reg [1023:0] prefix;

    // clocks and resets
    reg core_clk = 1'b0;
    reg fabric_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg fabric_rst_n = 1'b0;

    always #0.5 core_clk = ~core_clk;

    initial begin
        #0.3;
        forever #1.0 fabric_clk = ~fabric_clk;
    end

    // ports
    reg  [263:0] s_axis_a_tdata = 264'd0;
    reg          s_axis_a_tvalid = 1'b0;
    wire         s_axis_a_tready;
    reg  [263:0] s_axis_b_tdata = 264'd0;
    reg          s_axis_b_tvalid = 1'b0;
    wire         s_axis_b_tready;
    wire [263:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    reg          m_axis_tready = 1'b0;
    reg  [11:0]  s_axil_awaddr = 12'd0;
    reg          s_axil_awvalid = 1'b0;
    wire         s_axil_awready;
    reg  [31:0]  s_axil_wdata = 32'd0;
    reg  [3:0]   s_axil_wstrb = 4'd0;
    reg          s_axil_wvalid = 1'b0;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    reg          s_axil_bready = 1'b0;
    reg  [11:0]  s_axil_araddr = 12'd0;
    reg          s_axil_arvalid = 1'b0;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    reg          s_axil_rready = 1'b0;
    wire         irq;
    wire [10:0]  scan_out;

    ewu_top dut (
        .core_clk        (core_clk),
        .fabric_clk      (fabric_clk),
        .core_rst_n      (core_rst_n),
        .fabric_rst_n    (fabric_rst_n),
        .s_axis_a_tdata  (s_axis_a_tdata),
        .s_axis_a_tvalid (s_axis_a_tvalid),
        .s_axis_a_tready (s_axis_a_tready),
        .s_axis_b_tdata  (s_axis_b_tdata),
        .s_axis_b_tvalid (s_axis_b_tvalid),
        .s_axis_b_tready (s_axis_b_tready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tready   (m_axis_tready),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .irq             (irq),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (11'd0),
        .scan_out        (scan_out)
    );

    // results
    integer passed = 0;
    integer failed = 0;

    task check;
        input       condition;
        input [8*64-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    // core cycle count
    integer cycle = 0;

    always @(posedge core_clk)
        cycle <= cycle + 1;

    // operand feeders
    integer a_next = 0;
    integer b_next = 0;
    integer a_shown = -1;
    integer b_shown = -1;
    integer feed_end = 0;
    integer gap_percent = 0;
    integer in_cycle_a [0:MAX_BLOCKS-1];
    integer in_cycle_b [0:MAX_BLOCKS-1];

    always @(posedge core_clk) begin
        if (s_axis_a_tvalid & s_axis_a_tready) begin
            in_cycle_a[a_next] = cycle;
            a_next = a_next + 1;
        end
        if (s_axis_b_tvalid & s_axis_b_tready) begin
            in_cycle_b[b_next] = cycle;
            b_next = b_next + 1;
        end
    end

    // Drive on the falling edge, and hold a presented beat until it is taken.
    always @(negedge core_clk) begin
        if (!(s_axis_a_tvalid && a_shown == a_next)) begin
            s_axis_a_tvalid <= (a_next < feed_end) && (({$random} % 100) >= gap_percent);
            s_axis_a_tdata <= inputs[a_next][263:0];
            a_shown = a_next;
        end
        if (!(s_axis_b_tvalid && b_shown == b_next)) begin
            s_axis_b_tvalid <= (b_next < feed_end) && (({$random} % 100) >= gap_percent);
            s_axis_b_tdata <= inputs[b_next][527:264];
            b_shown = b_next;
        end
    end

    // output monitor
    integer out_next = 0;
    integer out_first = 0;
    integer out_end = 0;
    integer ready_percent = 100;
    reg     stall = 1'b0;
    reg     bubble_skip = 1'b1;
    integer last_out_cycle = 0;
    integer bubbles = 0;
    integer data_errors = 0;
    integer last_errors = 0;
    integer extra_beats = 0;
    integer latency_min = 0;
    integer latency_max = 0;
    integer latency;

    always @(posedge core_clk) begin
        if (m_axis_tvalid & m_axis_tready) begin
            if (out_next >= out_end) begin
                extra_beats = extra_beats + 1;
            end else begin
                if (m_axis_tdata !== outputs[out_next]) begin
                    data_errors = data_errors + 1;
                    if (data_errors <= 4)
                        $display("  block %0d: got %h, expected %h", out_next, m_axis_tdata, outputs[out_next]);
                end
                if (m_axis_tlast !== last_flag[out_next])
                    last_errors = last_errors + 1;
                latency = cycle - ((in_cycle_a[out_next] > in_cycle_b[out_next]) ? in_cycle_a[out_next] : in_cycle_b[out_next]);
                if (out_next == out_first || latency < latency_min)
                    latency_min = latency;
                if (out_next == out_first || latency > latency_max)
                    latency_max = latency;
                if (!bubble_skip && cycle != last_out_cycle + 1)
                    bubbles = bubbles + 1;
                bubble_skip = 1'b0;
                last_out_cycle = cycle;
                out_next = out_next + 1;
            end
        end
    end

    always @(negedge core_clk)
        m_axis_tready <= !stall && (({$random} % 100) < ready_percent);

    // AXI4-Lite master
    task axil_write;
        input [11:0] addr;
        input [31:0] data;
        begin
            @(negedge fabric_clk);
            s_axil_awaddr = addr;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = 4'hF;
            s_axil_wvalid = 1'b1;
            @(posedge fabric_clk);
            while (!(s_axil_awready && s_axil_wready))
                @(posedge fabric_clk);
            @(negedge fabric_clk);
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            s_axil_bready = 1'b1;
            @(posedge fabric_clk);
            while (!s_axil_bvalid)
                @(posedge fabric_clk);
            @(negedge fabric_clk);
            s_axil_bready = 1'b0;
        end
    endtask

    task axil_read;
        input  [11:0] addr;
        output [31:0] data;
        begin
            @(negedge fabric_clk);
            s_axil_araddr = addr;
            s_axil_arvalid = 1'b1;
            @(posedge fabric_clk);
            while (!s_axil_arready)
                @(posedge fabric_clk);
            @(negedge fabric_clk);
            s_axil_arvalid = 1'b0;
            s_axil_rready = 1'b1;
            @(posedge fabric_clk);
            while (!s_axil_rvalid)
                @(posedge fabric_clk);
            data = s_axil_rdata;
            @(negedge fabric_clk);
            s_axil_rready = 1'b0;
        end
    endtask

    // job runner
    integer offset = 0;
    integer waited;
    integer in_bubbles;
    integer k;
    reg [31:0] value;
    reg [31:0] blocks;
    reg [3:0]  pattern;
    reg        handshake_in_reset;
    reg        started = 1'b0;

    task wait_idle;
        begin
            value = 32'd1;
            waited = 0;
            while (value[0] && waited < 1000) begin
                axil_read(ADDR_STATUS, value);
                waited = waited + 1;
            end
        end
    endtask

    task wait_outputs;
        input integer last_block;
        begin
            waited = 0;
            while (out_next < last_block && waited < 20000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
        end
    endtask

    task start_job;
        input integer j;
        begin
            axil_write(ADDR_CONFIG, jobs[j][31:0]);
            axil_write(ADDR_ALPHA, jobs[j][63:32]);
            axil_write(ADDR_BLOCKS, jobs[j][95:64]);
            axil_read(ADDR_CONFIG, value);
            check(value == jobs[j][31:0], "CONFIG reads back");
            axil_write(ADDR_CONTROL, 32'd1);
            axil_read(ADDR_STATUS, value);
            check(value[2:0] == 3'b001, "BUSY right after START");
        end
    endtask

    task run_job;
        input integer j;
        begin
            blocks = jobs[j][95:64];
            pattern = plan[j];
            $display("job %0d: config 0x%02h alpha 0x%08h blocks %0d pattern %0d", j, jobs[j][31:0], jobs[j][63:32], blocks, pattern);

            // set up the traffic
            feed_end = offset + blocks;
            out_first = offset;
            out_end = offset + blocks;
            gap_percent = (pattern == RANDOM) ? 30 : 0;
            ready_percent = (pattern == RANDOM) ? 60 : 100;

            // Slow the orphaned job down, so that it outlasts the fabric reset.
            if (pattern == FABRIC_RESET) begin
                gap_percent = 50;
                ready_percent = 10;
            end
            stall = (pattern == STALL);
            bubble_skip = 1'b1;
            bubbles = 0;
            data_errors = 0;
            last_errors = 0;
            extra_beats = 0;

            // A job started while the previous one drained is already programmed.
            if (!started)
                start_job(j);
            started = 1'b0;

            // release the output stall once everything has backed up
            if (pattern == STALL) begin
                repeat (100) @(posedge core_clk);
                check(out_next == out_first, "no beat leaves while stalled");
                check(a_next - offset <= 30 && a_next == b_next, "operand ports stop while stalled");
                @(negedge core_clk);
                stall = 1'b0;
                bubble_skip = 1'b1;
            end

            // reset the core in mid-job
            if (pattern == CORE_RESET) begin
                wait_outputs(offset + 10);
                @(negedge core_clk);
                core_rst_n = 1'b0;
                #0.1;
                handshake_in_reset = m_axis_tvalid | s_axis_a_tready | s_axis_b_tready;
                repeat (40) @(posedge core_clk);
                handshake_in_reset = handshake_in_reset | m_axis_tvalid | s_axis_a_tready | s_axis_b_tready;
                check(!handshake_in_reset, "stream handshakes off in core reset");
                feed_end = offset;
                @(negedge core_clk);
                core_rst_n = 1'b1;
                repeat (20) @(posedge core_clk);
                wait_idle;
                check(value[2:0] == 3'b110, "core reset ends the job as an aborted done");
                a_next = offset + blocks;
                b_next = offset + blocks;
                out_next = offset + blocks;
                feed_end = offset + blocks;
            end

            // reset the fabric in mid-job, then start the next job while this one drains
            if (pattern == FABRIC_RESET) begin
                wait_outputs(offset + 10);
                @(negedge fabric_clk);
                fabric_rst_n = 1'b0;
                #0.1;
                handshake_in_reset = s_axil_awready | s_axil_wready | s_axil_bvalid | s_axil_arready | s_axil_rvalid;
                repeat (20) @(posedge fabric_clk);
                check(!handshake_in_reset && irq === 1'b0, "AXI4-Lite handshakes and irq off in fabric reset");
                @(negedge fabric_clk);
                fabric_rst_n = 1'b1;
                repeat (4) @(posedge fabric_clk);
                axil_read(ADDR_ALPHA, value);
                check(value == 32'h3F800000, "fabric reset restores the registers");
                axil_read(ADDR_STATUS, value);
                check(value[2:0] == 3'b000 && out_next < out_end, "orphaned job still drains after the fabric reset");
                axil_write(ADDR_IRQ_ENABLE, 32'd1);
                feed_end = offset + blocks + jobs[j+1][95:64];
                start_job(j + 1);
                started = 1'b1;
                check(out_next < out_end, "next START waits while the orphaned job drains");
                wait_outputs(out_end);
                repeat (4) @(posedge core_clk);
                axil_read(ADDR_STATUS, value);
                check(value[2:0] == 3'b001, "orphaned job reports no done");
                check(data_errors == 0 && last_errors == 0 && out_next == out_end, "orphaned job's beats match the model");
                check(irq === 1'b0, "no irq for the orphaned job");
            end

            if (pattern != CORE_RESET && pattern != FABRIC_RESET) begin
                wait_outputs(out_end);
                wait_idle;
                check(value[2:0] == 3'b010, "DONE after the last beat");
                check(data_errors == 0 && out_next == out_end, "output beats match the model");
                check(last_errors == 0, "tlast on the last beat only");
                repeat (40) @(posedge core_clk);
                check(extra_beats == 0, "no extra beats");
            end

            // pattern checks
            if (pattern == STREAM && blocks != 0) begin
                in_bubbles = 0;
                for (k = offset + 1; k < offset + blocks; k = k + 1)
                    if (in_cycle_a[k] != in_cycle_a[k-1] + 1 || in_cycle_b[k] != in_cycle_b[k-1] + 1)
                        in_bubbles = in_bubbles + 1;
                $display("  latency %0d to %0d cycles, %0d input and %0d output bubbles", latency_min, latency_max, in_bubbles, bubbles);
                check(latency_min == LATENCY && latency_max == LATENCY, "latency 22 on every block");
                check(in_bubbles == 0 && bubbles == 0, "one block a cycle sustained");
            end
            if (pattern == STALL) begin
                $display("  %0d output bubbles after the stall", bubbles);
                check(bubbles == 0, "no bubble after a long stall");
            end

            // interrupt
            if (pattern != FABRIC_RESET) begin
                check(irq === 1'b1, "irq after the done event");
                axil_write(ADDR_IRQ_STATUS, 32'd1);
                axil_read(ADDR_IRQ_STATUS, value);
                @(posedge fabric_clk);
                check(value == 32'd0 && irq === 1'b0, "IRQ_STATUS clears");
            end

            offset = offset + blocks;
        end
    endtask

    // sequence
    integer j;
    integer job_count;
    integer block_count;

    initial begin
        if (!$value$plusargs("vectors=%s", prefix) || !$value$plusargs("jobs=%d", job_count)
            || !$value$plusargs("blocks=%d", block_count) || job_count < 1 || job_count > MAX_JOBS
            || block_count > MAX_BLOCKS) begin
            $display("FAIL give +vectors=PREFIX +jobs=N +blocks=N within the bench's sizes");
            $display("0 passed, 1 failed");
            $finish;
        end
        $readmemh({prefix, ".jobs.hex"}, jobs, 0, job_count - 1);
        $readmemh({prefix, ".plan.hex"}, plan, 0, job_count - 1);
        if (block_count > 0) begin
            $readmemh({prefix, ".in.hex"}, inputs, 0, block_count - 1);
            $readmemh({prefix, ".out.hex"}, outputs, 0, block_count - 1);
        end

        // mark the last block of every job
        k = 0;
        for (j = 0; j < job_count; j = j + 1) begin
            k = k + jobs[j][95:64];
            if (jobs[j][95:64] != 0)
                last_flag[k-1] = 1'b1;
        end
        if (k != block_count) begin
            $display("FAIL the jobs hold %0d blocks, not %0d", k, block_count);
            $display("0 passed, 1 failed");
            $finish;
        end
        for (j = 0; j < k; j = j + 1)
            if (last_flag[j] !== 1'b1)
                last_flag[j] = 1'b0;
        $display("%0d jobs, %0d blocks", job_count, block_count);

        // reset both domains
        repeat (40) @(posedge core_clk);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        repeat (10) @(posedge core_clk);

        axil_read(12'h000, value);
        check(value == 32'h45575531, "ID");
        axil_write(ADDR_IRQ_ENABLE, 32'd1);

        for (j = 0; j < job_count; j = j + 1)
            run_job(j);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // watchdog
    initial begin
        #2000000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
