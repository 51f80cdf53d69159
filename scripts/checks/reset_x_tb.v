// Reset X testbench

`timescale 1ns/1ps

module reset_x_tb;

    // set the specification's reset length
    localparam RESET_NS = 32;
    localparam BLOCKS = 3;
    localparam TIMEOUT_CYCLES = 300;

    reg          core_clk = 1'b0;
    reg          fabric_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          fabric_rst_n = 1'b0;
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
    reg          scan_en = 1'b0;
    reg          scan_mode = 1'b0;
    reg  [10:0]  scan_in = 11'd0;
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
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // run the clocks
    always #0.5 core_clk = ~core_clk;
    always #1 fabric_clk = ~fabric_clk;

    // sample the control outputs mid-cycle
    reg         checking = 1'b0;
    reg  [15:0] reported = 16'd0;
    integer     samples = 0;
    integer     unknown = 0;

    task look;
        input value;
        input [8*16-1:0] name;
        input integer index;
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                unknown = unknown + 1;
                if (!reported[index])
                    $display("reset-x: unknown %0s at %0t ps", name, $time);
                reported[index] = 1'b1;
            end
        end
    endtask

    task inspect;
        begin
            samples = samples + 1;
            look(s_axis_a_tready, "s_axis_a_tready", 0);
            look(s_axis_b_tready, "s_axis_b_tready", 1);
            look(m_axis_tvalid, "m_axis_tvalid", 2);
            look(m_axis_tlast, "m_axis_tlast", 3);
            look(irq, "irq", 4);
            look(s_axil_awready, "s_axil_awready", 5);
            look(s_axil_wready, "s_axil_wready", 6);
            look(s_axil_bvalid, "s_axil_bvalid", 7);
            look(s_axil_bresp[0], "s_axil_bresp[0]", 8);
            look(s_axil_bresp[1], "s_axil_bresp[1]", 9);
            look(s_axil_arready, "s_axil_arready", 10);
            look(s_axil_rvalid, "s_axil_rvalid", 11);
            look(s_axil_rresp[0], "s_axil_rresp[0]", 12);
            look(s_axil_rresp[1], "s_axil_rresp[1]", 13);
        end
    endtask

    always @(negedge core_clk)
        if (checking)
            inspect;

    always @(negedge fabric_clk)
        if (checking)
            inspect;

    // access the register bank
    integer waited;

    task axil_write;
        input [11:0] address;
        input [31:0] data;
        begin
            @(negedge fabric_clk);
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = 4'hf;
            s_axil_wvalid = 1'b1;
            s_axil_bready = 1'b1;
            waited = 0;
            @(posedge fabric_clk);
            while (!(s_axil_awready && s_axil_wready) && waited < TIMEOUT_CYCLES) begin
                waited = waited + 1;
                @(posedge fabric_clk);
            end
            @(negedge fabric_clk);
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            while (!s_axil_bvalid && waited < TIMEOUT_CYCLES) begin
                waited = waited + 1;
                @(negedge fabric_clk);
            end
            @(negedge fabric_clk);
            s_axil_bready = 1'b0;
            if (waited >= TIMEOUT_CYCLES)
                $display("reset-x: write to 0x%03h timed out", address);
        end
    endtask

    reg [31:0] read_data;

    task axil_read;
        input [11:0] address;
        begin
            @(negedge fabric_clk);
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
            s_axil_rready = 1'b1;
            waited = 0;
            @(posedge fabric_clk);
            while (!s_axil_arready && waited < TIMEOUT_CYCLES) begin
                waited = waited + 1;
                @(posedge fabric_clk);
            end
            @(negedge fabric_clk);
            s_axil_arvalid = 1'b0;
            while (!s_axil_rvalid && waited < TIMEOUT_CYCLES) begin
                waited = waited + 1;
                @(negedge fabric_clk);
            end
            read_data = s_axil_rdata;
            @(negedge fabric_clk);
            s_axil_rready = 1'b0;
            if (waited >= TIMEOUT_CYCLES)
                $display("reset-x: read of 0x%03h timed out", address);
        end
    endtask

    // send operand beats
    integer a_sent = 0;
    integer b_sent = 0;
    integer seed = 11;

    task send_a;
        begin
            while (a_sent < BLOCKS) begin
                @(negedge core_clk);
                s_axis_a_tvalid = 1'b1;
                s_axis_a_tdata = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
                @(posedge core_clk);
                while (!s_axis_a_tready)
                    @(posedge core_clk);
                a_sent = a_sent + 1;
            end
            @(negedge core_clk);
            s_axis_a_tvalid = 1'b0;
        end
    endtask

    task send_b;
        begin
            while (b_sent < BLOCKS) begin
                @(negedge core_clk);
                s_axis_b_tvalid = 1'b1;
                s_axis_b_tdata = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
                @(posedge core_clk);
                while (!s_axis_b_tready)
                    @(posedge core_clk);
                b_sent = b_sent + 1;
            end
            @(negedge core_clk);
            s_axis_b_tvalid = 1'b0;
        end
    endtask

    integer polls;

    // count output beats
    integer received = 0;

    always @(posedge core_clk)
        if (m_axis_tvalid === 1'b1 && m_axis_tready)
            received = received + 1;

    // release both resets, then run one job
    initial begin
        #(RESET_NS);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        checking = 1'b1;
        $display("reset-x: both resets released at %0t ps", $time);
        m_axis_tready = 1'b1;
        axil_write(12'h014, BLOCKS);
        axil_write(12'h00c, 32'd0);
        axil_write(12'h004, 32'd1);
        $display("reset-x: job of %0d blocks started at %0t ps", BLOCKS, $time);
        fork
            send_a;
            send_b;
        join
        $display("reset-x: %0d operand beats sent at %0t ps", BLOCKS, $time);
        read_data = 32'd0;
        polls = 0;
        while (read_data[1] !== 1'b1 && polls < 40) begin
            axil_read(12'h008);
            polls = polls + 1;
        end
        if (read_data[1] === 1'b1)
            $display("reset-x: job done with %0d output beats at %0t ps", received, $time);
        else
            $display("reset-x: job did not finish, STATUS reads %h", read_data);
        axil_read(12'h01c);
        repeat (100)
            @(posedge fabric_clk);
        $display("reset-x: %0d samples, %0d unknown", samples, unknown);
        $finish(0);
    end

endmodule
