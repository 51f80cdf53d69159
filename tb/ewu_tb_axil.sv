// Register bank master and job control

  // master behaviour
  int axil_delay_max = 2;
  int axil_style = -1;
  bit axil_fast = 1'b0;

  // last transfers, in fabric ticks
  bit write_aborted = 1'b0;
  bit read_aborted = 1'b0;
  int write_issue_tick = 0;
  int write_tick = 0;
  real write_time = 0.0;
  int read_issue_tick = 0;
  int ar_tick = 0;
  real ar_time = 0.0;
  event write_handshake_e;
  logic [11:0] write_handshake_addr = '0;

  task automatic fabric_align();
    if ($realtime != fabric_drive_time)
      @(fabric_drive_e);
  endtask

  task automatic core_align();
    if ($realtime != core_drive_time)
      @(core_drive_e);
  endtask

  task automatic core_wait(input int cycles);
    core_align();
    repeat (cycles) @(core_drive_e);
  endtask

  task automatic fabric_wait(input int cycles);
    fabric_align();
    repeat (cycles) @(fabric_drive_e);
  endtask

  task automatic wait_fabric_tick(input int tick);
    fabric_align();
    while (fabric_ticks < tick)
      @(fabric_drive_e);
  endtask

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] value = old_value;
    for (int i = 0; i < 4; i++)
      if (strb[i])
        value[8 * i +: 8] = data[8 * i +: 8];
    return value;
  endfunction

  // follow a write into the shadows at its handshake
  function automatic void write_taken(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] enable;
    write_tick = fabric_ticks;
    write_time = $realtime;
    write_handshake_addr = addr;
    case (addr & 12'hFFC)
      ADDR_CONFIG: shadow_config = merge_bytes(shadow_config, data, strb) & CONFIG_MASK;
      ADDR_ALPHA: shadow_alpha = merge_bytes(shadow_alpha, data, strb);
      ADDR_BLOCKS: shadow_blocks = merge_bytes(shadow_blocks, data, strb);
      ADDR_IRQ_ENABLE: begin
        enable = merge_bytes(shadow_irq_enable, data, strb) & 32'h1;
        if (enable != shadow_irq_enable)
          irq_enable_change_tick = fabric_ticks;
        shadow_irq_enable = enable;
      end
      default: ;
    endcase
    ->write_handshake_e;
  endfunction

  // Address and data go out together, address first or data first, with random gaps. A fabric reset
  // ends the transfer, as it ends the slave's side.
  task automatic write_transfer(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int style;
    int lead;
    int aw_wait;
    int w_wait;
    int b_wait;
    int taken;
    style = axil_fast ? 0 : (axil_style >= 0 ? axil_style : random_range(0, 2));
    lead = style == 0 ? 0 : random_range(1, 3);
    aw_wait = (axil_fast ? 0 : random_range(0, axil_delay_max)) + (style == 2 ? lead : 0);
    w_wait = (axil_fast ? 0 : random_range(0, axil_delay_max)) + (style == 1 ? lead : 0);
    b_wait = axil_fast ? 0 : random_range(0, axil_delay_max + 1);
    write_aborted = 1'b0;
    taken = 0;
    fabric_align();
    write_issue_tick = fabric_ticks;
    if (axil_fast)
      s_axil_bready = 1'b1;
    fork
      begin
        repeat (aw_wait) @(fabric_drive_e);
        s_axil_awaddr = addr;
        s_axil_awvalid = 1'b1;
        do @(fabric_sample_e); while (fabric_rst_n && !s_axil_awready);
        if (!fabric_rst_n) begin
          write_aborted = 1'b1;
        end else begin
          taken++;
          if (taken == 2)
            write_taken(addr, data, strb);
        end
        @(fabric_drive_e);
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'(random_word());
      end
      begin
        repeat (w_wait) @(fabric_drive_e);
        s_axil_wdata = data;
        s_axil_wstrb = strb;
        s_axil_wvalid = 1'b1;
        do @(fabric_sample_e); while (fabric_rst_n && !s_axil_wready);
        if (!fabric_rst_n) begin
          write_aborted = 1'b1;
        end else begin
          taken++;
          if (taken == 2)
            write_taken(addr, data, strb);
        end
        @(fabric_drive_e);
        s_axil_wvalid = 1'b0;
        s_axil_wdata = random_word();
        s_axil_wstrb = 4'(random_word());
      end
    join

    // take the response
    if (!write_aborted) begin
      if (!axil_fast) begin
        repeat (b_wait) @(fabric_drive_e);
        s_axil_bready = 1'b1;
      end
      do @(fabric_sample_e); while (fabric_rst_n && !s_axil_bvalid);
      if (!fabric_rst_n)
        write_aborted = 1'b1;
      else if (s_axil_bresp !== 2'b00)
        fail($sformatf("write to 0x%03h answered bresp %b", addr, s_axil_bresp));
      @(fabric_drive_e);
    end
    s_axil_bready = 1'b0;
    note_progress();
  endtask

  task automatic read_transfer(input logic [11:0] addr, output logic [31:0] data);
    int ar_wait;
    int r_wait;
    ar_wait = axil_fast ? 0 : random_range(0, axil_delay_max);
    r_wait = axil_fast ? 0 : random_range(0, axil_delay_max + 1);
    read_aborted = 1'b0;
    data = '0;
    fabric_align();
    repeat (ar_wait) @(fabric_drive_e);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    if (axil_fast)
      s_axil_rready = 1'b1;
    read_issue_tick = fabric_ticks;
    do @(fabric_sample_e); while (fabric_rst_n && !s_axil_arready);
    if (!fabric_rst_n) begin
      read_aborted = 1'b1;
      @(fabric_drive_e);
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      return;
    end
    ar_tick = fabric_ticks;
    ar_time = $realtime;
    @(fabric_drive_e);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'(random_word());

    // take the data
    if (!axil_fast) begin
      repeat (r_wait) @(fabric_drive_e);
      s_axil_rready = 1'b1;
    end
    do @(fabric_sample_e); while (fabric_rst_n && !s_axil_rvalid);
    if (!fabric_rst_n) begin
      read_aborted = 1'b1;
    end else begin
      data = s_axil_rdata;
      if (s_axil_rresp !== 2'b00)
        fail($sformatf("read of 0x%03h answered rresp %b", addr, s_axil_rresp));
    end
    @(fabric_drive_e);
    s_axil_rready = 1'b0;
    note_progress();
  endtask

  // The simulator copies a timed task into every caller, so each transfer runs in one service process and
  // callers hand it a request. The service starts in the caller's time step, so no cycle is lost.
  logic [11:0] write_request_addr = '0;
  logic [31:0] write_request_data = '0;
  logic [3:0] write_request_strb = '0;
  bit write_request = 1'b0;
  logic [11:0] read_request_addr = '0;
  logic [31:0] read_result = '0;
  bit read_request = 1'b0;

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    if (write_request)
      fail("bench: two writes at once");
    write_request_addr = addr;
    write_request_data = data;
    write_request_strb = strb;
    write_request = 1'b1;
    wait (!write_request);
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    if (read_request)
      fail("bench: two reads at once");
    read_request_addr = addr;
    read_request = 1'b1;
    wait (!read_request);
    data = read_result;
  endtask

  initial forever begin
    wait (write_request);
    write_transfer(write_request_addr, write_request_data, write_request_strb);
    write_request = 1'b0;
  end

  initial forever begin
    wait (read_request);
    read_transfer(read_request_addr, read_result);
    read_request = 1'b0;
  end

  // register access tasks
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    axil_write(addr, data, strb);
    if (write_aborted)
      fail($sformatf("write to 0x%03h was cut short by a fabric reset the test did not expect", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    axil_read(addr, data);
    if (read_aborted)
      fail($sformatf("read of 0x%03h was cut short by a fabric reset the test did not expect", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads %h, expected %h", what, addr, value, expected));
  endtask

  function automatic logic [31:0] shadow_value(input logic [11:0] addr);
    case (addr & 12'hFFC)
      ADDR_ID: return ID_VALUE;
      ADDR_CONFIG: return shadow_config;
      ADDR_ALPHA: return shadow_alpha;
      ADDR_BLOCKS: return shadow_blocks;
      ADDR_IRQ_ENABLE: return shadow_irq_enable;
      default: return '0;
    endcase
  endfunction

  // check the settings and the enable against what was written
  task automatic expect_settings(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_CONFIG, shadow_config, what);
    reg_expect(ADDR_ALPHA, shadow_alpha, what);
    reg_expect(ADDR_BLOCKS, shadow_blocks, what);
    reg_expect(ADDR_IRQ_ENABLE, shadow_irq_enable, what);
  endtask

  task automatic expect_reset_values(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_CONTROL, 32'h0, what);
    reg_expect(ADDR_STATUS, 32'h0, what);
    reg_expect(ADDR_CONFIG, 32'h0, what);
    reg_expect(ADDR_ALPHA, ALPHA_RESET, what);
    reg_expect(ADDR_BLOCKS, 32'h0, what);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, what);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, what);
    if (irq)
      fail($sformatf("%s: irq is high with the registers at their reset values", what));
  endtask

  // job control
  int start_tick = 0;

  task automatic program_job(input int p);
    int order;
    order = random_range(0, 2);
    for (int i = 0; i < 3; i++) begin
      case ((order + i) % 3)
        0: reg_write(ADDR_CONFIG, plan_config[p]);
        1: reg_write(ADDR_ALPHA, plan_alpha[p]);
        default: reg_write(ADDR_BLOCKS, plan_blocks[p]);
      endcase
    end
  endtask

  task automatic start_job(input int p);
    plan_started[p] = 1'b1;
    job_active = 1'b1;
    last_stream_tick = core_ticks;
    axil_write(ADDR_CONTROL, 32'h1, 4'hF);
    start_tick = write_tick;
  endtask

  // Poll STATUS until the job's done. Every read after START must show BUSY alone until a read shows
  // DONE alone, and that read must come after the job's last beat left m_axis.
  task automatic done_poll(input int p, input int outcome, input string what);
    logic [31:0] status;
    bit fast;
    int begin_tick;
    fast = axil_fast;
    axil_fast = 1'b1;
    begin_tick = core_ticks;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[31:3] != 0)
        fail($sformatf("%s: STATUS reads %h, with unused bits set", what, status));
      if (status[0] && status[1])
        fail($sformatf("%s: STATUS reads BUSY and DONE together (%h)", what, status));
      if (!status[0] && !status[1])
        fail($sformatf("%s: STATUS reads BUSY 0 and DONE 0 while the job is owed its done", what));
      if (!status[0])
        break;
      if (status[2])
        fail($sformatf("%s: STATUS reads ABORTED while BUSY", what));
      if (plan_finished(p) && core_ticks - plan_end_tick[p] > 600)
        fail($sformatf("%s: no done 600 cycles after the last beat", what));
      if (core_ticks - begin_tick > 60000)
        fail($sformatf("%s: no done after %0d cycles", what, core_ticks - begin_tick));
    end
    case (outcome)
      END_NORMAL: begin
        if (status[2])
          fail($sformatf("%s: the job ended ABORTED", what));
        if (plan_blocks[p] > 0 && (!plan_finished(p) || plan_end_time[p] >= ar_time))
          fail($sformatf("%s: STATUS shows DONE before the job's last beat left m_axis (%0d of %0d beats out)",
                         what, plan_delivered[p], plan_blocks[p]));
      end
      END_ABORTED: begin
        if (!status[2])
          fail($sformatf("%s: expected an aborted done, STATUS reads %h", what, status));
      end
      default: begin
        if (!status[2] && plan_blocks[p] > 0 && (!plan_finished(p) || plan_end_time[p] >= ar_time))
          fail($sformatf("%s: STATUS shows DONE before the job's last beat left m_axis (%0d of %0d beats out)",
                         what, plan_delivered[p], plan_blocks[p]));
      end
    endcase
    axil_fast = fast;
    job_active = 1'b0;
    note_progress();
  endtask

  // IRQ_STATUS holds the done, and a write of 1 clears it
  task automatic clear_irq_status(input string what);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, {what, ": IRQ_STATUS after the done"});
    reg_write(ADDR_IRQ_STATUS, 32'h1, 4'h1);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after its clear"});
  endtask

  task automatic job_run(input int p, input string what);
    program_job(p);
    reg_expect(ADDR_CONFIG, plan_config[p] & CONFIG_MASK, what);
    reg_expect(ADDR_ALPHA, plan_alpha[p], what);
    reg_expect(ADDR_BLOCKS, plan_blocks[p], what);
    start_job(p);
    wait_done(p, END_NORMAL, what);
    clear_irq_status(what);
    note($sformatf("%s: job %0d, %0d blocks, config %h alpha %h, checked", what, p, plan_blocks[p], plan_config[p],
                   plan_alpha[p]));
  endtask

  int done_request_job = 0;
  int done_request_outcome = 0;
  string done_request_what = "";
  bit done_request = 1'b0;
  int run_request_job = 0;
  string run_request_what = "";
  bit run_request = 1'b0;

  task automatic wait_done(input int p, input int outcome, input string what);
    done_request_job = p;
    done_request_outcome = outcome;
    done_request_what = what;
    done_request = 1'b1;
    wait (!done_request);
  endtask

  task automatic run_job(input int p, input string what);
    run_request_job = p;
    run_request_what = what;
    run_request = 1'b1;
    wait (!run_request);
  endtask

  initial forever begin
    wait (done_request);
    done_poll(done_request_job, done_request_outcome, done_request_what);
    done_request = 1'b0;
  end

  initial forever begin
    wait (run_request);
    job_run(run_request_job, run_request_what);
    run_request = 1'b0;
  end

  // resets
  real core_reset_time = 0.0;
  real fabric_reset_time = 0.0;

  function automatic real reset_phase();
    return (10 + random_range(0, 30)) / 100.0;
  endfunction

  task automatic check_core_ports_quiet(input string what);
    if (s_axis_a_tready || s_axis_b_tready || m_axis_tvalid)
      fail($sformatf("%s: s_axis tready or m_axis_tvalid did not fall with core_rst_n", what));
  endtask

  task automatic check_fabric_ports_quiet(input string what);
    if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
      fail($sformatf("%s: an AXI4-Lite ready or valid did not fall with fabric_rst_n", what));
  endtask

  // Resets are asserted between a core edge and the next fabric edge, clear of every sample point.
  task automatic core_reset_assert(input real phase);
    core_align();
    #(phase * period_ns);
    core_rst_n = 1'b0;
    core_reset_count++;
    core_reset_time = $realtime;
    #(0.001);
    check_core_ports_quiet("core reset");
  endtask

  task automatic core_reset_release();
    if ($realtime > core_reset_time + 32.0 * period_ns)
      fail("bench: core reset held past its minimum length");
    #(core_reset_time + 32.0 * period_ns - $realtime);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_assert(input real phase);
    core_align();
    #(phase * period_ns);
    fabric_rst_n = 1'b0;
    fabric_reset_count++;
    fabric_reset_time = $realtime;
    #(0.001);
    check_fabric_ports_quiet("fabric reset");
  endtask

  task automatic fabric_reset_release();
    if ($realtime > fabric_reset_time + 32.0 * period_ns)
      fail("bench: fabric reset held past its minimum length");
    #(fabric_reset_time + 32.0 * period_ns - $realtime);
    fabric_rst_n = 1'b1;
  endtask

  task automatic both_reset_assert(input real phase);
    core_align();
    #(phase * period_ns);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_reset_count++;
    fabric_reset_count++;
    core_reset_time = $realtime;
    fabric_reset_time = $realtime;
    #(0.001);
    check_core_ports_quiet("both resets");
    check_fabric_ports_quiet("both resets");
  endtask

  task automatic both_reset_release();
    #(core_reset_time + 32.0 * period_ns - $realtime);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    #(0.2 * period_ns);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (4) @(core_drive_e);
    bench_running = 1'b1;
    repeat (36) @(core_drive_e);
    #(0.2 * period_ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_wait(8);
  endtask

  task automatic finish_run();
    core_wait(60);
    for (int p = 0; p < plan_total; p++)
      if (plan_started[p] && !plan_cut[p] && plan_blocks[p] > 0 && !plan_finished(p))
        fail($sformatf("job %0d delivered %0d of its %0d beats", p, plan_delivered[p], plan_blocks[p]));
    note($sformatf("%0d jobs and %0d beats checked, %0d core and %0d fabric resets, %0d cycles",
                   jobs_checked, beats_checked, core_reset_count, fabric_reset_count, core_ticks));
    $display("BENCH PASS");
    $finish;
  endtask
