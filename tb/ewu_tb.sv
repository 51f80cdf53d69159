// Lachute-EWU top-level testbench

`timescale 1ns/1ps

module ewu_tb;

  // bench sizes
  localparam int MAX_BLOCKS = 16384;
  localparam int MAX_JOBS = 1024;
  localparam int MAX_PLAN = 1024;
  localparam int LATENCY_BOUND = 45;
  localparam int STALL_LIMIT = 2000;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CONFIG = 12'h00C;
  localparam logic [11:0] ADDR_ALPHA = 12'h010;
  localparam logic [11:0] ADDR_BLOCKS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4557_5531;
  localparam logic [31:0] ALPHA_RESET = 32'h3F80_0000;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_0037;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_ABORTED = 32'h4;

  // source and sink policies
  localparam int FLOW_ALWAYS = 0;
  localparam int FLOW_RANDOM = 1;
  localparam int FLOW_HOLD = 2;
  localparam int FLOW_BURST = 3;
  localparam int FLOW_TOGGLE = 4;
  localparam int FLOW_DROPS = 5;

  // expected end of a job
  localparam int END_NORMAL = 0;
  localparam int END_ABORTED = 1;
  localparam int END_EITHER = 2;

  // clocks and resets
  real period_ns = 1.0;
  real edge_margin = 0.05;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  // operand streams
  logic [263:0] s_axis_a_tdata = '0;
  logic s_axis_a_tvalid = 1'b0;
  wire s_axis_a_tready;
  logic [263:0] s_axis_b_tdata = '0;
  logic s_axis_b_tvalid = 1'b0;
  wire s_axis_b_tready;

  // result stream
  wire [263:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tready;

  // register bank
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire irq;

  // scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [10:0] scan_in = '0;
  wire [10:0] scan_out;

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

  // Every bench process samples the ports just before a clock edge and drives them just after it,
  // so no result depends on the simulator's order of events within the edge's time step.
  event core_sample_e;
  event core_drive_e;
  event fabric_sample_e;
  event fabric_drive_e;
  int core_ticks = 0;
  int fabric_ticks = 0;
  real core_drive_time = -1.0;
  real fabric_drive_time = -1.0;
  bit bench_running = 1'b0;
  bit period_known = 1'b0;
  // A test shifts the fabric clock against the core clock by stretching one low phase by this much.
  real fabric_stretch = 0.0;

  // generate clocks
  initial begin
    wait (period_known);
    fork
      begin
        #(0.5 * period_ns - edge_margin);
        forever begin
          core_ticks++;
          ->core_sample_e;
          #(edge_margin) core_clk = 1'b1;
          #(edge_margin);
          core_drive_time = $realtime;
          ->core_drive_e;
          #(0.5 * period_ns - edge_margin) core_clk = 1'b0;
          #(0.5 * period_ns - edge_margin);
        end
      end
      // Fabric edges sit 0.6 core periods after core edges, clear of every sample and drive point.
      // A shift keeps them 0.55 to 0.85 core periods after core edges.
      begin
        #(1.1 * period_ns - edge_margin);
        forever begin
          fabric_ticks++;
          ->fabric_sample_e;
          #(edge_margin) fabric_clk = 1'b1;
          #(edge_margin);
          fabric_drive_time = $realtime;
          ->fabric_drive_e;
          #(period_ns - edge_margin) fabric_clk = 1'b0;
          #(period_ns - edge_margin + fabric_stretch);
          fabric_stretch = 0.0;
        end
      end
    join
  end

  `include "ewu_tb_stream.sv"
  `include "ewu_tb_axil.sv"
  `include "ewu_tb_tests.sv"

  // select and run the test
  initial begin
    string test_name;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    edge_margin = 0.05 * period_ns;
    period_known = 1'b1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h5bd1_e995);
    if (random_state == 0)
      random_state = 32'h1234_5678;
    $display("ewu_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    power_on_reset();

    case (test_name)
      "workload":     test_workload();
      "formats":      test_formats();
      "special":      test_special();
      "chain":        test_chain();
      "backpressure": test_backpressure();
      "skew":         test_skew();
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets":  test_both_resets();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
