// Vectors, streams and monitors

  // random numbers
  int seed = 1;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    logic [31:0] x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // failure and progress reports
  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic void note(input string text);
    $display("[%0d ns] %s", int'($realtime), text);
  endfunction

  // vector store
  logic [527:0] block_in [MAX_BLOCKS];
  logic [263:0] block_out [MAX_BLOCKS];
  logic [95:0] job_line [MAX_JOBS];
  int job_first [MAX_JOBS];
  string job_set [MAX_JOBS];
  int job_number [MAX_JOBS];
  int job_count = 0;
  int block_count = 0;

  function automatic int job_blocks(input int job);
    return int'(job_line[job][95:64]);
  endfunction

  function automatic logic [31:0] job_alpha(input int job);
    return job_line[job][63:32];
  endfunction

  function automatic logic [31:0] job_config(input int job);
    return job_line[job][31:0];
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", path));
    $fclose(handle);
  endtask

  // Load a case set behind those already loaded. The first line of each file is a comment.
  task automatic load_set(input string name, output int first_job, output int jobs);
    string base;
    int total;
    int last;
    base = {"tests/cases/", name};
    require_file({base, ".jobs.hex"});
    require_file({base, ".in.hex"});
    require_file({base, ".out.hex"});

    // count jobs against a filler that no job line can hold
    for (int i = job_count; i < MAX_JOBS; i++)
      job_line[i] = '1;
    $readmemh({base, ".jobs.hex"}, job_line, job_count);
    first_job = job_count;
    jobs = 0;
    total = 0;
    while (job_count + jobs < MAX_JOBS && job_line[job_count + jobs] !== '1) begin
      job_first[job_count + jobs] = block_count + total;
      job_set[job_count + jobs] = name;
      job_number[job_count + jobs] = jobs;
      total += job_blocks(job_count + jobs);
      jobs++;
    end
    if (jobs == 0)
      fail($sformatf("%s.jobs.hex holds no job", name));
    if (block_count + total + 1 >= MAX_BLOCKS)
      fail($sformatf("set %s has %0d blocks, more than the bench holds", name, total));

    // An output beat of all ones cannot occur (a NaN block has zero codes), so it marks a missing line.
    for (int i = block_count; i <= block_count + total; i++)
      block_out[i] = '1;
    $readmemh({base, ".out.hex"}, block_out, block_count);
    last = block_count + total - 1;
    if (total > 0 && block_out[last] === '1)
      fail($sformatf("%s.out.hex has fewer than %0d beats", name, total));
    if (block_out[block_count + total] !== '1)
      fail($sformatf("%s.out.hex has more than %0d beats", name, total));

    // load the inputs twice over different fillers to find a short file
    for (int i = block_count; i <= block_count + total; i++)
      block_in[i] = '1;
    $readmemh({base, ".in.hex"}, block_in, block_count);
    if (block_in[block_count + total] !== '1)
      fail($sformatf("%s.in.hex has more than %0d blocks", name, total));
    if (total > 0 && block_in[last] === '1) begin
      for (int i = block_count; i <= block_count + total; i++)
        block_in[i] = '0;
      $readmemh({base, ".in.hex"}, block_in, block_count);
      if (block_in[last] === '0)
        fail($sformatf("%s.in.hex has fewer than %0d blocks", name, total));
    end

    job_count += jobs;
    block_count += total;
    note($sformatf("loaded set %s: %0d jobs, %0d blocks", name, jobs, total));
  endtask

  // Job plan. The sources offer the beats of planned jobs in plan order and run ahead into the
  // next job, so a port that takes a beat its job does not own is caught.
  int plan_total = 0;
  int plan_first [MAX_PLAN];
  int plan_blocks [MAX_PLAN];
  int plan_job [MAX_PLAN];
  logic [31:0] plan_config [MAX_PLAN];
  logic [31:0] plan_alpha [MAX_PLAN];
  bit plan_started [MAX_PLAN];
  bit plan_cut [MAX_PLAN];
  int plan_accepted [2][MAX_PLAN];
  int plan_delivered [MAX_PLAN];
  int plan_end_tick [MAX_PLAN];
  real plan_end_time [MAX_PLAN];

  function automatic int plan_add(input int job, input int offset, input int count);
    int p = plan_total;
    if (p >= MAX_PLAN || offset + count > job_blocks(job)) begin
      $display("BENCH FAIL bench: job plan overflow or slice %0d+%0d beyond vector job %0d", offset, count, job);
      $fatal(1, "bad job plan");
    end
    plan_first[p] = job_first[job] + offset;
    plan_blocks[p] = count;
    plan_job[p] = job;
    plan_config[p] = job_config(job);
    plan_alpha[p] = job_alpha(job);
    plan_started[p] = 1'b0;
    plan_cut[p] = 1'b0;
    plan_accepted[0][p] = 0;
    plan_accepted[1][p] = 0;
    plan_delivered[p] = 0;
    plan_end_tick[p] = 0;
    plan_end_time[p] = 0.0;
    plan_total = p + 1;
    return p;
  endfunction

  function automatic bit plan_finished(input int p);
    return plan_end_tick[p] != 0;
  endfunction

  // sink state
  int sink_mode = FLOW_ALWAYS;
  int sink_percent = 100;
  int sink_plan = 0;
  int sink_offset = 0;
  bit sink_ready = 1'b1;
  bit sink_drop_armed = 1'b0;
  int sink_drop_countdown = 0;
  int sink_last_drop = -1;
  int sink_last_hold = 1;
  int sink_hold_count = 0;
  int sink_after_last = 0;
  int sink_after_count = 0;
  int out_tick [MAX_BLOCKS];
  int beats_checked = 0;
  int jobs_checked = 0;
  bit sink_ready_next = 1'b1;
  bit sink_drop_next = 1'b0;

  // watchdog and reset state
  int last_stream_tick = 0;
  int last_progress_tick = 0;
  bit job_active = 1'b0;
  int cycle_budget = 20000;
  int core_reset_count = 0;
  int fabric_reset_count = 0;
  bit previous_stall = 1'b0;
  logic [263:0] previous_tdata = '0;
  logic previous_tlast = 1'b0;
  int previous_reset_count = 0;

  // operand sources (port 0 is A, port 1 is B)
  int source_mode [2] = '{FLOW_ALWAYS, FLOW_ALWAYS};
  int source_percent [2] = '{100, 100};
  int source_burst_on [2] = '{8, 8};
  int source_burst_off [2] = '{8, 8};
  int source_phase [2] = '{0, 0};
  int source_plan [2] = '{0, 0};
  int source_offset [2] = '{0, 0};
  bit source_pending [2] = '{1'b0, 1'b0};
  int accept_tick [2][MAX_BLOCKS];
  int accept_total [2] = '{0, 0};

  function automatic bit source_go(input int port);
    case (source_mode[port])
      FLOW_ALWAYS: return 1'b1;
      FLOW_RANDOM: return chance(source_percent[port]);
      FLOW_BURST: return (source_phase[port] % (source_burst_on[port] + source_burst_off[port])) < source_burst_on[port];
      default: return 1'b0;
    endcase
  endfunction

  task automatic source_step(input int port, input bit valid_pin, input bit ready_pin);
    int p;
    int index;
    string name;
    name = port == 0 ? "A" : "B";
    source_phase[port]++;

    // take a handshake
    if (valid_pin && ready_pin) begin
      p = source_plan[port];
      index = plan_first[p] + source_offset[port];
      if (!core_rst_n)
        fail($sformatf("port %s accepted a beat while core_rst_n is low", name));
      if (!plan_started[p])
        fail($sformatf("port %s accepted block %0d of job %0d, whose START was never written", name, source_offset[port], p));
      if (sink_plan != p)
        fail($sformatf("port %s accepted block %0d of job %0d before job %0d had delivered its last beat",
                       name, source_offset[port], p, sink_plan));
      accept_tick[port][index] = core_ticks;
      plan_accepted[port][p]++;
      accept_total[port]++;
      source_offset[port]++;
      source_pending[port] = 1'b0;
      last_stream_tick = core_ticks;
    end

    // skip finished, empty and abandoned jobs
    while (source_plan[port] < plan_total &&
           (plan_cut[source_plan[port]] || source_offset[port] >= plan_blocks[source_plan[port]])) begin
      source_plan[port]++;
      source_offset[port] = 0;
      source_pending[port] = 1'b0;
    end

    // offer the next beat; a beat on offer stays until it is taken
    if (!source_pending[port] && source_plan[port] < plan_total && source_go(port))
      source_pending[port] = 1'b1;
  endtask

  function automatic logic [263:0] source_data(input int port);
    int index;
    if (source_plan[port] >= plan_total)
      return {33{8'hA5}};
    index = plan_first[source_plan[port]] + source_offset[port];
    if (!source_pending[port])
      return ~(port == 0 ? block_in[index][263:0] : block_in[index][527:264]);
    return port == 0 ? block_in[index][263:0] : block_in[index][527:264];
  endfunction

  // result sink

  // Ready may fall combinationally on a presented beat, to refuse exactly the beat chosen by sink_last_drop.
  assign m_axis_tready = sink_ready && !(sink_drop_armed && m_axis_tvalid);

  // throughput and latency measurement
  bit measure_on = 1'b0;
  int measure_beats = 0;
  int measure_first = 0;
  int measure_last = 0;
  int latency_max = 0;

  task automatic sink_step();
    int p;
    int index;
    int latency;
    bit expect_last;
    bit ready_next;

    while (sink_plan < plan_total && (plan_cut[sink_plan] || plan_blocks[sink_plan] == 0)) begin
      sink_plan++;
      sink_offset = 0;
    end

    // check a delivered beat
    if (m_axis_tvalid && m_axis_tready) begin
      p = sink_plan;
      if (!core_rst_n)
        fail("m_axis delivered a beat while core_rst_n is low");
      if (p >= plan_total || !plan_started[p])
        fail($sformatf("m_axis delivered a beat with no job running (tdata %h)", m_axis_tdata));
      index = plan_first[p] + sink_offset;
      expect_last = sink_offset == plan_blocks[p] - 1;
      if (sink_offset >= plan_accepted[0][p] || sink_offset >= plan_accepted[1][p])
        fail($sformatf("job %0d beat %0d left m_axis before both its operands were accepted", p, sink_offset));
      if (m_axis_tdata !== block_out[index] || m_axis_tlast !== expect_last) begin
        $display("mismatch on job %0d beat %0d, which is block %0d of %s job %0d:", p, sink_offset,
                 index - job_first[plan_job[p]], job_set[plan_job[p]], job_number[plan_job[p]]);
        $display("  expected tdata %h tlast %0d", block_out[index], expect_last);
        $display("  seen     tdata %h tlast %0d", m_axis_tdata, m_axis_tlast);
        $display("BENCH FAIL job %0d beat %0d differs from the model", p, sink_offset);
        $error("job %0d beat %0d: expected %h/%0d, seen %h/%0d", p, sink_offset, block_out[index], expect_last,
               m_axis_tdata, m_axis_tlast);
        $finish;
      end
      latency = core_ticks - (accept_tick[0][index] > accept_tick[1][index] ? accept_tick[0][index] : accept_tick[1][index]);
      out_tick[index] = core_ticks;
      if (measure_on) begin
        if (measure_beats == 0)
          measure_first = core_ticks;
        measure_last = core_ticks;
        measure_beats++;
        if (latency > latency_max)
          latency_max = latency;
      end
      beats_checked++;
      plan_delivered[p]++;
      sink_offset++;
      sink_hold_count = 0;
      last_stream_tick = core_ticks;
      if (expect_last) begin
        plan_end_tick[p] = core_ticks;
        plan_end_time[p] = $realtime;
        jobs_checked++;
        sink_plan++;
        sink_offset = 0;
        sink_after_count = sink_after_last;
      end
    end else if (m_axis_tvalid && sink_drop_armed) begin
      sink_hold_count++;
    end

    while (sink_plan < plan_total && (plan_cut[sink_plan] || plan_blocks[sink_plan] == 0)) begin
      sink_plan++;
      sink_offset = 0;
    end

    // choose ready for the next cycle
    case (sink_mode)
      FLOW_ALWAYS: ready_next = 1'b1;
      FLOW_RANDOM: ready_next = chance(sink_percent);
      FLOW_TOGGLE: ready_next = !sink_ready;
      FLOW_DROPS: begin
        if (sink_drop_countdown == 0) begin
          ready_next = 1'b0;
          sink_drop_countdown = random_range(2, 9);
        end else begin
          ready_next = 1'b1;
          sink_drop_countdown--;
        end
      end
      default: ready_next = 1'b0;
    endcase
    if (sink_after_count > 0) begin
      ready_next = 1'b0;
      sink_after_count--;
    end
    sink_ready_next = ready_next;
    sink_drop_next = sink_last_drop >= 0 && sink_plan < plan_total &&
                     sink_offset == plan_blocks[sink_plan] - 1 - sink_last_drop &&
                     sink_hold_count < sink_last_hold;
  endtask

  // core domain monitors

  task automatic core_monitor();
    // nothing moves while the core is in reset
    if (!core_rst_n) begin
      if (s_axis_a_tready || s_axis_b_tready)
        fail("s_axis tready is high while core_rst_n is low");
      if (m_axis_tvalid)
        fail("m_axis_tvalid is high while core_rst_n is low");
    end

    // no port opens between jobs
    if (!job_active && (s_axis_a_tready || s_axis_b_tready))
      fail("s_axis tready is high while no job runs");

    // a refused result beat stays, unchanged
    if (previous_stall && previous_reset_count == core_reset_count) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      if (m_axis_tdata !== previous_tdata || m_axis_tlast !== previous_tlast)
        fail("m_axis beat changed while tready was low");
    end
    previous_stall = m_axis_tvalid && !m_axis_tready;
    previous_tdata = m_axis_tdata;
    previous_tlast = m_axis_tlast;
    previous_reset_count = core_reset_count;

    // watchdog
    if (last_stream_tick > last_progress_tick)
      last_progress_tick = last_stream_tick;
    if (job_active && core_ticks - last_stream_tick > STALL_LIMIT)
      fail($sformatf("watchdog: the running job moved no beat for %0d cycles", STALL_LIMIT));
    if (core_ticks - last_progress_tick > STALL_LIMIT)
      fail($sformatf("watchdog: no progress for %0d cycles", STALL_LIMIT));
    if (core_ticks > cycle_budget)
      fail($sformatf("watchdog: the run exceeded its budget of %0d cycles", cycle_budget));
  endtask

  function automatic void note_progress();
    last_progress_tick = core_ticks;
  endfunction

  always @(core_sample_e) begin
    if (bench_running) begin
      sink_step();
      source_step(0, s_axis_a_tvalid, s_axis_a_tready);
      source_step(1, s_axis_b_tvalid, s_axis_b_tready);
      core_monitor();
    end
  end

  always @(core_drive_e) begin
    s_axis_a_tvalid = source_pending[0];
    s_axis_a_tdata = source_data(0);
    s_axis_b_tvalid = source_pending[1];
    s_axis_b_tdata = source_data(1);
    sink_ready = sink_ready_next;
    sink_drop_armed = sink_drop_next;
  end

  // fabric domain monitors
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit previous_b_stall = 1'b0;
  bit previous_r_stall = 1'b0;
  logic [31:0] previous_rdata = '0;
  logic [1:0] previous_bresp = '0;
  logic [1:0] previous_rresp = '0;
  bit previous_irq = 1'b0;
  int irq_rise_tick = 0;
  int irq_fall_tick = 0;
  int fabric_reset_ticks = 0;
  int irq_enable_change_tick = 0;

  // register shadows, as the bench has written them
  logic [31:0] shadow_config = '0;
  logic [31:0] shadow_alpha = ALPHA_RESET;
  logic [31:0] shadow_blocks = '0;
  logic [31:0] shadow_irq_enable = '0;

  function automatic void shadow_reset();
    shadow_config = '0;
    shadow_alpha = ALPHA_RESET;
    shadow_blocks = '0;
    shadow_irq_enable = '0;
  endfunction

  task automatic fabric_monitor();
    if (!fabric_rst_n) begin
      fabric_reset_ticks++;
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail("an AXI4-Lite ready or valid is high while fabric_rst_n is low");
      if (irq && fabric_reset_ticks >= 2)
        fail("irq is high while fabric_rst_n is low");
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      previous_b_stall = 1'b0;
      previous_r_stall = 1'b0;
      if (shadow_irq_enable != 0)
        irq_enable_change_tick = fabric_ticks;
      shadow_reset();
    end else begin
      fabric_reset_ticks = 0;

      // responses only for accepted requests, held until taken
      if (previous_b_stall && (!s_axil_bvalid || s_axil_bresp !== previous_bresp))
        fail("s_axil_bvalid or bresp changed before bready");
      if (previous_r_stall && (!s_axil_rvalid || s_axil_rdata !== previous_rdata || s_axil_rresp !== previous_rresp))
        fail("s_axil_rvalid or rdata changed before rready");
      if (s_axil_bvalid && b_count >= (aw_count < w_count ? aw_count : w_count))
        fail("s_axil_bvalid without an accepted write");
      if (s_axil_rvalid && r_count >= ar_count)
        fail("s_axil_rvalid without an accepted read");
      if (s_axil_awvalid && s_axil_awready)
        aw_count++;
      if (s_axil_wvalid && s_axil_wready)
        w_count++;
      if (s_axil_bvalid && s_axil_bready)
        b_count++;
      if (s_axil_arvalid && s_axil_arready)
        ar_count++;
      if (s_axil_rvalid && s_axil_rready)
        r_count++;
      previous_b_stall = s_axil_bvalid && !s_axil_bready;
      previous_r_stall = s_axil_rvalid && !s_axil_rready;
      previous_bresp = s_axil_bresp;
      previous_rdata = s_axil_rdata;
      previous_rresp = s_axil_rresp;

      // irq stays low while the bench holds IRQ_ENABLE at 0
      if (irq && shadow_irq_enable[0] == 1'b0 && fabric_ticks >= irq_enable_change_tick + 2)
        fail("irq is high while IRQ_ENABLE is 0");
    end

    if (irq && !previous_irq)
      irq_rise_tick = fabric_ticks;
    if (!irq && previous_irq)
      irq_fall_tick = fabric_ticks;
    previous_irq = irq;
  endtask

  always @(fabric_sample_e) begin
    if (bench_running)
      fabric_monitor();
  end
