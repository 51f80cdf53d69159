// Test sequences

  // flow settings
  function automatic void set_sources(input int mode_a, input int percent_a, input int mode_b, input int percent_b);
    source_mode[0] = mode_a;
    source_percent[0] = percent_a;
    source_mode[1] = mode_b;
    source_percent[1] = percent_b;
  endfunction

  function automatic void set_sink(input int mode, input int percent);
    sink_mode = mode;
    sink_percent = percent;
  endfunction

  function automatic void random_flows();
    for (int port = 0; port < 2; port++) begin
      case (random_range(0, 3))
        0: source_mode[port] = FLOW_ALWAYS;
        1, 2: source_mode[port] = FLOW_RANDOM;
        default: source_mode[port] = FLOW_BURST;
      endcase
      source_percent[port] = random_range(30, 95);
      source_burst_on[port] = random_range(1, 12);
      source_burst_off[port] = random_range(1, 12);
    end
    case (random_range(0, 5))
      0: sink_mode = FLOW_ALWAYS;
      1: sink_mode = FLOW_TOGGLE;
      2: sink_mode = FLOW_DROPS;
      default: sink_mode = FLOW_RANDOM;
    endcase
    sink_percent = random_range(30, 95);
  endfunction

  // slices of one vector job, for jobs whose length the test chooses
  int slice_job = 0;
  int slice_offset = 0;

  function automatic int plan_slice(input int count);
    if (slice_offset + count > job_blocks(slice_job))
      slice_offset = 0;
    plan_slice = plan_add(slice_job, slice_offset, count);
    slice_offset += count;
  endfunction

  task automatic wait_delivered(input int p, input int count);
    core_align();
    while (plan_delivered[p] < count && !plan_finished(p))
      @(core_drive_e);
  endtask

  task automatic wait_finished(input int p, input string what);
    int begin_tick;
    begin_tick = core_ticks;
    core_align();
    while (!plan_finished(p)) begin
      @(core_drive_e);
      if (core_ticks - begin_tick > 20000)
        fail($sformatf("%s: job %0d stopped after %0d of %0d beats", what, p, plan_delivered[p], plan_blocks[p]));
    end
  endtask

  task automatic load_first(input string name, output int first, output int jobs);
    load_set(name, first, jobs);
    slice_job = first;
    slice_offset = 0;
  endtask

  // sustained workload
  task automatic test_workload();
    int first;
    int jobs;
    int p;
    int window;
    real rate;
    load_first("workload", first, jobs);
    cycle_budget = 3 * job_blocks(first) + 3000;
    if (job_blocks(first) < 2000)
      fail($sformatf("the workload job has %0d blocks, fewer than 2000", job_blocks(first)));
    set_sources(FLOW_ALWAYS, 100, FLOW_ALWAYS, 100);
    set_sink(FLOW_ALWAYS, 100);
    p = plan_add(first, 0, job_blocks(first));
    measure_on = 1'b1;
    run_job(p, "workload");
    measure_on = 1'b0;

    // report throughput and latency
    window = measure_last - measure_first + 1;
    rate = 32.0 * measure_beats / (window * period_ns);
    $display("FIGURE elements_per_ns %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    note($sformatf("%0d beats in %0d cycles, %0.3f elements/ns, largest latency %0d cycles",
                   measure_beats, window, rate, latency_max));
    if (measure_beats < window)
      fail($sformatf("throughput: %0d beats in %0d cycles, %0.3f elements/ns against 32", measure_beats, window, rate));
    if (latency_max > LATENCY_BOUND)
      fail($sformatf("latency: %0d cycles against the bound of %0d", latency_max, LATENCY_BOUND));
  endtask

  // every mode and format, under random backpressure
  task automatic test_formats();
    int first;
    int jobs;
    int entry;
    int aliased;
    load_first("formats", first, jobs);
    cycle_budget = 20 * block_count + 400 * jobs + 4000;
    aliased = 0;
    for (int j = first; j < first + jobs; j++) begin
      entry = plan_add(j, 0, job_blocks(j));
      // OUT_FMT 3 is reserved and must run as E4M3
      if (plan_config[entry][5:4] == 2'd0 && (j % 2 == 1)) begin
        plan_config[entry][5:4] = 2'd3;
        aliased++;
      end
    end
    for (int p = 0; p < plan_total; p++) begin
      set_sources(FLOW_RANDOM, random_range(60, 100), FLOW_RANDOM, random_range(60, 100));
      set_sink(FLOW_RANDOM, random_range(35, 90));
      run_job(p, $sformatf("formats job %0d", job_number[plan_job[p]]));
    end
    note($sformatf("%0d jobs ran with OUT_FMT 3 in place of E4M3", aliased));
  endtask

  // special values
  task automatic test_special();
    int first;
    int jobs;
    load_first("special", first, jobs);
    cycle_budget = 20 * block_count + 400 * jobs + 4000;
    for (int j = first; j < first + jobs; j++)
      void'(plan_add(j, 0, job_blocks(j)));
    set_sources(FLOW_ALWAYS, 100, FLOW_ALWAYS, 100);
    set_sink(FLOW_RANDOM, 75);
    for (int p = 0; p < plan_total; p++)
      run_job(p, $sformatf("special job %0d", job_number[plan_job[p]]));
  endtask

  // The chain set needs a full stream, so every block of a job must be taken in the cycle after the one before.
  task automatic test_chain();
    int first;
    int jobs;
    int index;
    int joined;
    int previous;
    load_first("chain", first, jobs);
    cycle_budget = 10 * block_count + 400 * jobs + 4000;
    for (int j = first; j < first + jobs; j++)
      void'(plan_add(j, 0, job_blocks(j)));
    set_sources(FLOW_ALWAYS, 100, FLOW_ALWAYS, 100);
    set_sink(FLOW_ALWAYS, 100);
    for (int p = 0; p < plan_total; p++) begin
      run_job(p, $sformatf("chain job %0d", job_number[plan_job[p]]));
      previous = 0;
      for (int i = 0; i < plan_blocks[p]; i++) begin
        index = plan_first[p] + i;
        joined = accept_tick[0][index] > accept_tick[1][index] ? accept_tick[0][index] : accept_tick[1][index];
        if (i > 0 && joined != previous + 1)
          fail($sformatf("chain job %0d: block %0d was taken %0d cycles after block %0d, so the stream was not full",
                         p, i, joined - previous, i - 1));
        previous = joined;
      end
    end
  endtask

  // result backpressure
  task automatic test_backpressure();
    int first;
    int jobs;
    int p;
    int release_tick;
    int index;
    int stalled_inputs;
    load_first("workload", first, jobs);
    cycle_budget = 9000;
    set_sources(FLOW_ALWAYS, 100, FLOW_ALWAYS, 100);

    // drop ready for single cycles
    set_sink(FLOW_DROPS, 100);
    run_job(plan_slice(200), "single-cycle drops");

    // Hold ready low for 400 cycles in mid-job. Once the pipeline has refilled after the release
    // (the latency bound), every cycle up to the last beat must deliver one.
    set_sink(FLOW_ALWAYS, 100);
    p = plan_slice(300);
    program_job(p);
    start_job(p);
    wait_delivered(p, 40);
    set_sink(FLOW_HOLD, 0);
    stalled_inputs = 0;
    for (int i = 0; i < 400; i++) begin
      core_wait(1);
      if (!s_axis_a_tready && !s_axis_b_tready)
        stalled_inputs++;
      last_stream_tick = core_ticks;
    end
    if (stalled_inputs == 0)
      fail("long stall: the operand ports never stopped while m_axis was held");
    set_sink(FLOW_ALWAYS, 100);
    release_tick = core_ticks;
    note($sformatf("long stall: released after 400 cycles, %0d beats out, %0d blocks taken", plan_delivered[p],
                   plan_accepted[0][p]));
    wait_done(p, END_NORMAL, "long stall");
    clear_irq_status("long stall");
    for (int i = 1; i < plan_blocks[p]; i++) begin
      index = plan_first[p] + i;
      if (out_tick[index - 1] > release_tick + LATENCY_BOUND && out_tick[index] != out_tick[index - 1] + 1)
        fail($sformatf("long stall: a %0d-cycle gap before beat %0d, %0d cycles after the release", out_tick[index] - out_tick[index - 1],
                       i, out_tick[index] - release_tick));
    end
    note("long stall: no gap once the pipeline refilled");

    // toggle ready every cycle
    set_sink(FLOW_TOGGLE, 100);
    run_job(plan_slice(120), "toggled ready");

    // refuse the last beat of a job, briefly and then for long
    set_sink(FLOW_ALWAYS, 100);
    sink_last_drop = 0;
    sink_last_hold = 1;
    run_job(plan_slice(12), "last beat refused once");
    sink_last_hold = 4;
    run_job(plan_slice(12), "last beat refused 4 cycles");
    sink_last_hold = 150;
    run_job(plan_slice(12), "last beat refused 150 cycles");

    // backpressure on the beats around the end of a job and in the cycles after it
    sink_last_drop = 1;
    sink_last_hold = 2;
    run_job(plan_slice(10), "second-last beat refused");
    sink_last_drop = -1;
    sink_after_last = 3;
    run_job(plan_slice(10), "ready low after the last beat");
    sink_last_drop = 0;
    sink_last_hold = 2;
    run_job(plan_slice(10), "last beat refused, ready low after it");
    sink_last_drop = -1;
    sink_after_last = 0;

    // random backpressure
    set_sink(FLOW_RANDOM, 30);
    run_job(plan_slice(100), "random ready 30%");
  endtask

  // operand ports out of step
  task automatic test_skew();
    int first;
    int jobs;
    int p;
    load_first("workload", first, jobs);
    cycle_budget = 9000;
    set_sink(FLOW_ALWAYS, 100);

    // A runs ahead while B holds back, then B trickles
    set_sources(FLOW_ALWAYS, 100, FLOW_HOLD, 0);
    p = plan_slice(80);
    program_job(p);
    start_job(p);
    for (int i = 0; i < 300; i++) begin
      core_wait(1);
      last_stream_tick = core_ticks;
    end
    if (plan_accepted[0][p] > 2 || plan_accepted[1][p] != 0 || plan_delivered[p] != 0)
      fail($sformatf("A alone: port A took %0d beats and port B %0d, %0d results, in 300 cycles; A may take two",
                     plan_accepted[0][p], plan_accepted[1][p], plan_delivered[p]));
    note($sformatf("A alone: port A took %0d beats in 300 cycles", plan_accepted[0][p]));
    set_sources(FLOW_ALWAYS, 100, FLOW_RANDOM, 40);
    wait_done(p, END_NORMAL, "A ahead, B late");
    clear_irq_status("A ahead, B late");
    note("A ahead, B late: checked");

    // B runs ahead while A holds back, then A trickles
    set_sources(FLOW_HOLD, 0, FLOW_ALWAYS, 100);
    p = plan_slice(60);
    program_job(p);
    start_job(p);
    core_wait(50);
    if (plan_accepted[1][p] > 2 || plan_accepted[0][p] != 0)
      fail($sformatf("B alone: port B took %0d beats and port A %0d; B may take two", plan_accepted[1][p], plan_accepted[0][p]));
    set_sources(FLOW_RANDOM, 25, FLOW_ALWAYS, 100);
    wait_done(p, END_NORMAL, "B ahead, A late");
    clear_irq_status("B ahead, A late");
    note("B ahead, A late: checked");

    // bursts of different lengths on the two ports
    source_burst_on[0] = 12;
    source_burst_off[0] = 12;
    source_burst_on[1] = 3;
    source_burst_off[1] = 5;
    set_sources(FLOW_BURST, 100, FLOW_BURST, 100);
    run_job(plan_slice(80), "bursts 12/12 on A, 3/5 on B");

    // gaps on one port only
    set_sources(FLOW_RANDOM, 55, FLOW_ALWAYS, 100);
    set_sink(FLOW_RANDOM, 70);
    run_job(plan_slice(80), "gaps on A only");
    set_sources(FLOW_ALWAYS, 100, FLOW_RANDOM, 55);
    run_job(plan_slice(80), "gaps on B only");

    // independent random gaps
    set_sources(FLOW_RANDOM, 50, FLOW_RANDOM, 80);
    set_sink(FLOW_RANDOM, 60);
    run_job(plan_slice(80), "random gaps on both");
  endtask

  // read and write of one address in one cycle: the read returns the old value
  task automatic same_cycle_access(input logic [11:0] addr, input logic [31:0] mask, input int shift, inout int met);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [31:0] expected;
    int base;
    old_value = shadow_value(addr);
    new_value = random_word() & mask;
    if (new_value == old_value)
      new_value = old_value ^ 32'h1;
    axil_fast = 1'b1;
    fabric_align();
    base = fabric_ticks + 1;
    fork
      begin
        wait_fabric_tick(base + (shift < 0 ? -shift : 0));
        axil_write(addr, new_value, 4'hF);
      end
      begin
        wait_fabric_tick(base + (shift > 0 ? shift : 0));
        axil_read(addr, seen);
      end
    join
    axil_fast = 1'b0;
    expected = ar_tick <= write_tick ? old_value : new_value;
    if (seen !== expected)
      fail($sformatf("register 0x%03h read in tick %0d around a write in tick %0d: read %h, expected %h (old %h, new %h)",
                     addr, ar_tick, write_tick, seen, expected, old_value, new_value));
    if (ar_tick == write_tick)
      met++;
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE exactly one fabric cycle later
  task automatic expect_irq_edge(input bit rising, input int tick, input string what);
    wait_fabric_tick(tick + 3);
    if (rising && (irq_rise_tick != tick + 2 || !irq))
      fail($sformatf("%s: irq should rise in tick %0d, rose in tick %0d, reads %0d", what, tick + 2, irq_rise_tick, irq));
    if (!rising && (irq_fall_tick != tick + 2 || irq))
      fail($sformatf("%s: irq should fall in tick %0d, fell in tick %0d, reads %0d", what, tick + 2, irq_fall_tick, irq));
  endtask

  // Aim requests at each tick around the one in which a done event updates STATUS and IRQ_STATUS. The
  // done tick is found once from the irq edge, since an identical job started from idle always ends the
  // same number of ticks after its START.
  task automatic done_event_sweep(input int job);
    int p;
    int next;
    int count;
    int done_offset;
    int write_latency;
    int read_latency;
    int done_tick;
    int clear_tick;
    int status_tick;
    int met_clear;
    int met_read;
    int met_start;
    logic [31:0] value;
    logic [31:0] status;
    count = job_blocks(job) < 2 ? job_blocks(job) : 2;
    axil_fast = 1'b1;
    set_sources(FLOW_ALWAYS, 100, FLOW_ALWAYS, 100);
    set_sink(FLOW_ALWAYS, 100);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // measure the done tick and the request latencies
    p = plan_add(job, 0, count);
    program_job(p);
    fabric_wait(24);
    start_job(p);
    write_latency = write_tick - write_issue_tick;
    wait_done(p, END_NORMAL, "done sweep, calibration");
    read_latency = ar_tick - read_issue_tick;
    wait_fabric_tick(fabric_ticks + 4);
    if (irq_rise_tick <= start_tick)
      fail("done sweep: irq did not rise after the done");
    done_offset = irq_rise_tick - 2 - start_tick;
    clear_irq_status("done sweep, calibration");
    note($sformatf("done sweep: done event %0d ticks after START, writes take %0d ticks, reads %0d",
                   done_offset, write_latency, read_latency));

    // IRQ_STATUS clear and STATUS read around the done event
    met_clear = 0;
    met_read = 0;
    for (int k = -3; k <= 3; k++) begin
      p = plan_add(job, 0, count);
      program_job(p);
      fabric_wait(24);
      start_job(p);
      done_tick = start_tick + done_offset;
      fork
        begin
          wait_fabric_tick(done_tick + k - write_latency);
          axil_write(ADDR_IRQ_STATUS, 32'h1, 4'h1);
        end
        begin
          wait_fabric_tick(done_tick + k - read_latency);
          axil_read(ADDR_STATUS, status);
        end
      join
      clear_tick = write_tick;
      status_tick = ar_tick;
      note($sformatf("done sweep: done in tick %0d, IRQ_STATUS clear in tick %0d, STATUS read in tick %0d reads %h",
                     done_tick, clear_tick, status_tick, status));
      wait_fabric_tick((clear_tick > done_tick ? clear_tick : done_tick) + 4);
      if (irq_rise_tick != done_tick + 2) begin
        if (clear_tick == done_tick)
          fail($sformatf("done sweep: a clear in the tick of the done event (%0d) lost the done", done_tick));
        fail($sformatf("done sweep: the done moved, irq rose in tick %0d and not %0d", irq_rise_tick, done_tick + 2));
      end
      if (clear_tick > done_tick && (irq || irq_fall_tick != clear_tick + 2))
        fail($sformatf("done sweep: a clear %0d ticks after the done did not lower irq in tick %0d",
                       clear_tick - done_tick, clear_tick + 2));
      if (clear_tick <= done_tick && !irq)
        fail($sformatf("done sweep: a clear %0d ticks before the done lowered irq", done_tick - clear_tick));
      reg_read(ADDR_IRQ_STATUS, value);
      if (value !== (clear_tick <= done_tick ? 32'h1 : 32'h0))
        fail($sformatf("done sweep: clear in tick %0d, done in tick %0d, IRQ_STATUS reads %h", clear_tick, done_tick, value));
      if (status !== (status_tick <= done_tick ? STATUS_BUSY : STATUS_DONE))
        fail($sformatf("done sweep: STATUS read in tick %0d, done in tick %0d, reads %h", status_tick, done_tick, status));
      if (clear_tick == done_tick)
        met_clear++;
      if (status_tick == done_tick)
        met_read++;
      wait_done(p, END_NORMAL, "done sweep");
      reg_write(ADDR_IRQ_STATUS, 32'h1, 4'h1);
      reg_expect(ADDR_IRQ_STATUS, 32'h0, "done sweep");
    end
    if (met_clear == 0 || met_read == 0)
      fail("done sweep: no clear or no read met its done event in one tick");
    note("done sweep: IRQ_STATUS cleared in the tick of its done stays set, STATUS read then shows BUSY");

    // START around the done event: ignored up to the done tick, a new job after it
    met_start = 0;
    for (int k = -2; k <= 2; k++) begin
      p = plan_add(job, 0, count);
      next = plan_add(job, 0, count);
      program_job(p);
      fabric_wait(24);
      start_job(p);
      done_tick = start_tick + done_offset;
      wait_fabric_tick(done_tick + k - write_latency);
      fork
        begin
          @(write_handshake_e);
          if (write_tick > done_tick) begin
            plan_started[next] = 1'b1;
            job_active = 1'b1;
          end
        end
      join_none
      axil_write(ADDR_CONTROL, 32'h1, 4'hF);
      wait_fabric_tick(write_tick + 4);
      if (irq_rise_tick != done_tick + 2)
        fail($sformatf("done sweep: the done moved, irq rose in tick %0d and not %0d", irq_rise_tick, done_tick + 2));
      if (write_tick == done_tick)
        met_start++;
      if (write_tick <= done_tick) begin
        wait_done(p, END_NORMAL, $sformatf("START %0d ticks before the done", done_tick - write_tick));
        core_wait(60);
        reg_expect(ADDR_STATUS, STATUS_DONE, "STATUS after a START that met the done");
        clear_irq_status("START before the done");
        start_job(next);
      end else begin
        if (!plan_finished(p))
          fail("done sweep: the job had not ended at its done");
        reg_write(ADDR_IRQ_STATUS, 32'h1, 4'h1);
      end
      wait_done(next, END_NORMAL, "job started around a done");
      clear_irq_status("job started around a done");
    end
    if (met_start == 0)
      fail("done sweep: no START met its done event in one tick");
    note("done sweep: START in the tick of a done is ignored, START after it runs");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    axil_fast = 1'b0;
  endtask

  // Read every register with each address bit from 2 to 11 flipped, then write the unmapped ones.
  // Every register must hold a nonzero value here, so that an alias cannot pass for an unmapped address.
  function automatic logic [31:0] register_value(input logic [11:0] addr, input logic [31:0] status,
                                                 input logic [31:0] irq_status);
    case (addr)
      ADDR_STATUS: return status;
      ADDR_IRQ_STATUS: return irq_status;
      default: return shadow_value(addr);
    endcase
  endfunction

  task automatic decode_sweep(input logic [31:0] status, input logic [31:0] irq_status);
    logic [11:0] addr;
    logic [11:0] alias_addr;
    for (int r = 0; r < 8; r++) begin
      addr = 12'(4 * r);
      for (int b = 2; b < 12; b++) begin
        alias_addr = addr ^ 12'(1 << b);
        reg_expect(alias_addr, register_value(alias_addr, status, irq_status),
                   $sformatf("register 0x%03h with address bit %0d flipped", addr, b));
      end
    end
    for (int r = 0; r < 8; r++) begin
      addr = 12'(4 * r);
      for (int b = 5; b < 12; b++) begin
        case (addr)
          ADDR_CONTROL: reg_write(addr ^ 12'(1 << b), 32'hFFFF_FFFE);
          ADDR_IRQ_STATUS: reg_write(addr ^ 12'(1 << b), 32'h1);
          default: reg_write(addr ^ 12'(1 << b), ~register_value(addr, status, irq_status));
        endcase
      end
    end
    for (int r = 0; r < 8; r++)
      reg_expect(12'(4 * r), register_value(12'(4 * r), status, irq_status), "register after writes to its aliases");
  endtask

  // register bank
  task automatic test_registers();
    int first;
    int jobs;
    int p;
    int pa;
    int pb;
    int met;
    int choice;
    int base;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [3:0] strb;
    logic [11:0] unmapped [8] = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    logic [11:0] writable [4] = '{ADDR_CONFIG, ADDR_ALPHA, ADDR_BLOCKS, ADDR_IRQ_ENABLE};
    logic [31:0] masks [4] = '{CONFIG_MASK, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h1};
    load_first("formats", first, jobs);
    cycle_budget = 40000;
    set_sources(FLOW_ALWAYS, 100, FLOW_ALWAYS, 100);
    set_sink(FLOW_ALWAYS, 100);

    // reset values, unmapped addresses
    expect_reset_values("reset values");
    for (int i = 0; i < 8; i++)
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    note("registers: reset values and unmapped reads checked");

    // writes to read-only and unmapped addresses change nothing
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++)
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    expect_reset_values("after writes to read-only and unmapped addresses");
    for (int i = 0; i < 8; i++)
      reg_expect(unmapped[i], 32'h0, "unmapped address after a write");

    // byte strobes on every writable register
    for (int i = 0; i < 48; i++) begin
      choice = random_range(0, 5);
      addr = choice < 4 ? writable[choice] : unmapped[random_range(0, 7)];
      data = random_word();
      strb = 4'(random_word());
      reg_write(addr, data, strb);
      reg_expect(addr, shadow_value(addr), $sformatf("write of %h with strobes %b", data, strb));
    end
    expect_settings("after strobed writes");

    // address bits 1 and 0 are ignored
    reg_expect(12'h003, ID_VALUE, "ID read at 0x003");
    reg_write(12'h00E, 32'h0000_0025);
    reg_expect(ADDR_CONFIG, 32'h0000_0025, "CONFIG written at 0x00E");
    reg_write(12'h011, 32'h4040_0000);
    reg_expect(12'h012, 32'h4040_0000, "ALPHA written at 0x011 and read at 0x012");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after strobed writes");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after strobed writes");
    note("registers: strobed writes checked");

    // CONTROL writes that must not start a job
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    p = plan_add(first, 0, job_blocks(first));
    program_job(p);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    reg_write(ADDR_CONTROL, 32'h0, 4'hF);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE, 4'hF);
    core_wait(80);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after CONTROL writes without START");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    note("registers: CONTROL writes without bit 0 or its strobe start nothing");

    // a read in the cycle of a write returns the old value
    met = 0;
    for (int i = 0; i < 4; i++)
      for (int shift = -1; shift <= 2; shift++)
        same_cycle_access(writable[i], masks[i], shift, met);
    if (met == 0)
      fail("no read met a write to its address in one tick");
    note($sformatf("registers: %0d reads met a write to their address in one tick", met));

    // irq with the enable off and on
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    run_job(p, "first job");
    p = plan_add(first + 1, 0, job_blocks(first + 1));
    program_job(p);
    start_job(p);
    wait_done(p, END_NORMAL, "job with IRQ_ENABLE 0");
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a done");
    if (irq)
      fail("irq is high with IRQ_ENABLE 0");
    axil_fast = 1'b1;
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    expect_irq_edge(1'b1, write_tick, "IRQ_ENABLE set");
    axil_fast = 1'b0;
    decode_sweep(STATUS_DONE, 32'h1);
    note("registers: no register answers at an alias address");
    axil_fast = 1'b1;
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110);
    reg_write(ADDR_IRQ_STATUS, 32'h0, 4'hF);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after writes without bit 0 or its strobe");
    if (!irq)
      fail("irq fell after writes that clear nothing");
    reg_write(ADDR_IRQ_STATUS, 32'h1, 4'h1);
    expect_irq_edge(1'b0, write_tick, "IRQ_STATUS cleared");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after its clear");
    axil_fast = 1'b0;
    p = plan_add(first + 2, 0, job_blocks(first + 2));
    program_job(p);
    start_job(p);
    wait_done(p, END_NORMAL, "job with IRQ_ENABLE 1");
    wait_fabric_tick(fabric_ticks + 3);
    if (!irq)
      fail("irq is low after a done with IRQ_ENABLE 1");
    axil_fast = 1'b1;
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq_edge(1'b0, write_tick, "IRQ_ENABLE cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    expect_irq_edge(1'b1, write_tick, "IRQ_ENABLE set again");
    reg_write(ADDR_IRQ_STATUS, 32'h1, 4'h1);
    expect_irq_edge(1'b0, write_tick, "IRQ_STATUS cleared with the enable on");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    axil_fast = 1'b0;
    note("registers: irq follows IRQ_STATUS and IRQ_ENABLE");

    // requests in the tick of a done event
    done_event_sweep(first + 3);

    // STATUS in every tick after START and around the end of a job
    for (int phase = 0; phase < 3; phase++) begin
      p = plan_add(first + 4, 0, 3 < job_blocks(first + 4) ? 3 : job_blocks(first + 4));
      program_job(p);
      axil_fast = 1'b1;
      fabric_align();
      base = fabric_ticks + 1;
      // read STATUS a tick before the START write, in its tick and a tick after it
      fork
        begin
          wait_fabric_tick(base + (phase == 0 ? 1 : 0));
          start_job(p);
        end
        begin
          wait_fabric_tick(base + (phase == 2 ? 1 : 0));
          reg_read(ADDR_STATUS, value);
        end
      join
      if (ar_tick <= start_tick && value !== STATUS_DONE)
        fail($sformatf("STATUS read with the START write (tick %0d, START %0d) reads %h, expected the old %h",
                       ar_tick, start_tick, value, STATUS_DONE));
      if (ar_tick > start_tick && value !== STATUS_BUSY)
        fail($sformatf("STATUS read after the START write reads %h, expected BUSY", value));
      // reads come every third tick, so three phases cover every tick
      fabric_wait(phase);
      wait_done(p, END_NORMAL, $sformatf("STATUS polling, phase %0d", phase));
      for (int i = 0; i < 6; i++)
        reg_expect(ADDR_STATUS, STATUS_DONE, "STATUS after the done");
      clear_irq_status("STATUS polling");
      axil_fast = 1'b0;
    end
    note("registers: STATUS read back to back through three jobs");

    // START while busy is ignored, and settings written during a job apply to the next
    pa = plan_add(first + 5, 0, job_blocks(first + 5));
    pb = first + jobs - 1;
    for (int j = first + jobs - 1; j > first + 5; j--)
      if ((job_config(j) & CONFIG_MASK) != (plan_config[pa] & CONFIG_MASK) && job_alpha(j) != plan_alpha[pa])
        pb = j;
    pb = plan_add(pb, 0, job_blocks(pb) > 3 ? job_blocks(pb) - 3 : job_blocks(pb));
    program_job(pa);
    set_sources(FLOW_HOLD, 0, FLOW_HOLD, 0);
    start_job(pa);
    reg_expect(ADDR_STATUS, STATUS_BUSY, "STATUS after START");
    reg_write(ADDR_CONTROL, 32'h1);
    program_job(pb);
    reg_expect(ADDR_CONFIG, plan_config[pb] & CONFIG_MASK, "CONFIG written during a job");
    reg_expect(ADDR_ALPHA, plan_alpha[pb], "ALPHA written during a job");
    reg_expect(ADDR_BLOCKS, plan_blocks[pb], "BLOCKS written during a job");
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_STATUS, STATUS_BUSY, "STATUS after a second START");
    set_sources(FLOW_RANDOM, 50, FLOW_RANDOM, 70);
    set_sink(FLOW_RANDOM, 60);
    wait_done(pa, END_NORMAL, "job with START and settings written while busy");
    clear_irq_status("job with START while busy");
    core_wait(150);
    reg_expect(ADDR_STATUS, STATUS_DONE, "STATUS well after a START written while busy");
    start_job(pb);
    wait_done(pb, END_NORMAL, "job with the settings written during the one before");
    clear_irq_status("job after START while busy");
    note("registers: START while busy ignored, settings written during a job used by the next");

    // a job of no blocks ends at once
    set_sources(FLOW_ALWAYS, 100, FLOW_ALWAYS, 100);
    p = plan_add(first, 0, 0);
    program_job(p);
    start_job(p);
    wait_done(p, END_NORMAL, "job of BLOCKS 0");
    clear_irq_status("job of BLOCKS 0");
    p = plan_add(first, 0, job_blocks(first));
    core_wait(100);
    run_job(p, "job after BLOCKS 0");
  endtask

  // an idle core reset starts nothing
  task automatic idle_core_reset(input string what);
    int p;
    logic [31:0] status;
    p = plan_slice(10);
    reg_read(ADDR_STATUS, status);
    core_reset_assert(reset_phase());
    core_reset_release();
    fabric_align();
    reg_expect(ADDR_STATUS, status, {what, ": STATUS in the first cycle after the reset"});
    core_wait(120);
    reg_expect(ADDR_STATUS, status, what);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, what);
    expect_settings(what);
    note($sformatf("%s: no job started", what));
    run_job(p, {what, ", next job"});
  endtask

  // a core reset in mid-job ends it as an aborted done
  task automatic mid_core_reset(input string what);
    int p;
    int next;
    p = plan_slice(200);
    next = plan_slice(12);
    set_sink(FLOW_RANDOM, 80);
    program_job(p);
    start_job(p);
    wait_delivered(p, random_range(20, 60));
    core_reset_assert(reset_phase());
    plan_cut[p] = 1'b1;
    job_active = 1'b0;
    core_wait(8);
    core_reset_release();
    fabric_align();
    reg_expect(ADDR_CONFIG, shadow_config, {what, ": CONFIG in the first cycle after the reset"});
    wait_done(p, END_ABORTED, what);
    reg_expect(ADDR_STATUS, STATUS_DONE | STATUS_ABORTED, what);
    wait_fabric_tick(fabric_ticks + 2);
    if (shadow_irq_enable[0] && !irq)
      fail($sformatf("%s: irq is low after the aborted done", what));
    expect_settings(what);
    core_wait(100);
    clear_irq_status(what);
    note($sformatf("%s: aborted after %0d beats", what, plan_delivered[p]));
    set_sink(FLOW_ALWAYS, 100);
    run_job(next, {what, ", next job"});
  endtask

  // a START written while the core is in reset ends as an aborted done
  task automatic start_in_core_reset();
    int p;
    int next;
    p = plan_slice(20);
    next = plan_slice(10);
    program_job(p);
    core_reset_assert(reset_phase());
    fork
      core_reset_release();
      begin
        fabric_wait(4);
        start_job(p);
        plan_cut[p] = 1'b1;
        wait_done(p, END_ABORTED, "START during a core reset");
      end
    join
    core_wait(100);
    reg_expect(ADDR_STATUS, STATUS_DONE | STATUS_ABORTED, "START during a core reset");
    clear_irq_status("START during a core reset");
    note("START during a core reset: aborted done, no job");
    run_job(next, "after START during a core reset");
  endtask

  // a core reset at a given cycle of the START transfer
  task automatic core_reset_in_start(input int offset);
    int p;
    int next;
    p = plan_slice(40);
    next = plan_slice(4);
    program_job(p);
    fork
      start_job(p);
      begin
        @(write_handshake_e);
        repeat (offset) @(core_drive_e);
        core_reset_assert(reset_phase());
        plan_cut[p] = 1'b1;
        job_active = 1'b0;
        core_reset_release();
      end
    join
    wait_done(p, END_ABORTED, $sformatf("core reset %0d cycles into START", offset));
    clear_irq_status($sformatf("core reset %0d cycles into START", offset));
    core_wait(30);
    program_job(next);
    start_job(next);
    wait_done(next, END_NORMAL, $sformatf("job after a core reset %0d cycles into START", offset));
    clear_irq_status("job after a core reset in START");
    note($sformatf("core reset %0d cycles into START: aborted after %0d beats, next job checked", offset, plan_delivered[p]));
  endtask

  function automatic real wrap(input real value, input real span);
    return value - span * $floor(value / span);
  endfunction

  // Stretch one low phase of fabric_clk so that one of its edges falls at edge_time. Called with the
  // register bank idle, more than two fabric periods before that time.
  task automatic move_fabric_edge(input real edge_time);
    real next_edge;
    fabric_align();
    next_edge = fabric_drive_time - edge_margin + 2.0 * period_ns;
    if (edge_time < next_edge)
      fail("bench: a fabric edge was moved too late");
    fabric_stretch = wrap(edge_time - next_edge, 2.0 * period_ns);
    @(fabric_drive_e);
  endtask

  // A START handshaked on fabric edge `index` after core_rst_n rises. The first fabric edge after the
  // rise comes `offset` core periods after a core edge, `parity` core periods later still. The START
  // must end as an aborted done with no beat taken, or as a normal job, and the next job must run.
  task automatic start_after_core_reset(input real offset, input int parity, input int index, inout int aborted,
                                        inout int normal);
    int p;
    int next;
    bit fast;
    real core_edge;
    real rise;
    real first_edge;
    real target;
    logic [31:0] status;
    string what;
    p = plan_slice(2);
    next = plan_slice(2);
    program_job(p);
    core_reset_assert(reset_phase());
    core_edge = core_drive_time - edge_margin + 32.0 * period_ns;
    rise = core_reset_time + 32.0 * period_ns;
    first_edge = core_edge + (parity + offset) * period_ns;
    move_fabric_edge(first_edge);
    target = first_edge + 2.0 * period_ns * index;
    what = $sformatf("START %0.2f ns after core_rst_n rose (clock offset %0.2f, parity %0d)", target - rise, offset,
                     parity);
    fork
      core_reset_release();
      begin
        // the register bank raises its ready in the cycle after address and data come
        fabric_align();
        while (fabric_drive_time - edge_margin < target - 4.0 * period_ns - 0.001)
          @(fabric_drive_e);
        fast = axil_fast;
        axil_fast = 1'b1;
        start_job(p);
        axil_fast = fast;
      end
    join
    if (write_time + edge_margin < target - 0.002 || write_time + edge_margin > target + 0.002)
      fail($sformatf("bench: START handshaked at %0.3f ns, aimed at %0.3f ns", write_time + edge_margin, target));
    wait_done(p, END_EITHER, what);
    reg_read(ADDR_STATUS, status);
    if (status == (STATUS_DONE | STATUS_ABORTED)) begin
      if (plan_accepted[0][p] != 0 || plan_accepted[1][p] != 0)
        fail($sformatf("%s: ended as an aborted done after taking %0d and %0d operand beats", what,
                       plan_accepted[0][p], plan_accepted[1][p]));
      plan_cut[p] = 1'b1;
      aborted++;
      note({what, ": aborted done"});
    end else if (status == STATUS_DONE) begin
      normal++;
      note({what, ": normal job"});
    end else begin
      fail($sformatf("%s: STATUS reads %h after the done", what, status));
    end
    clear_irq_status(what);
    run_job(next, {what, ", next job"});
  endtask

  // a START on each fabric edge of the first 12 ns after core_rst_n rises, at eight phases between the clocks
  task automatic start_after_core_reset_sweep();
    int aborted;
    int normal;
    real offset;
    aborted = 0;
    normal = 0;
    for (int parity = 0; parity < 2; parity++)
      for (int step = 0; step < 4; step++) begin
        offset = 0.55 + 0.1 * step;
        // the first fabric edge comes 0.1 to 1.7 core periods after the rise, so six cover 12 ns at the rated clocks
        for (int index = 0; index < 6; index++)
          start_after_core_reset(offset, parity, index, aborted, normal);
      end
    note($sformatf("START in the first 12 ns after a core reset: %0d aborted dones, %0d normal jobs, next jobs checked",
                   aborted, normal));
    // back to the fabric clock's first phase
    move_fabric_edge(1.1 * period_ns + 2.0 * period_ns * $ceil(($realtime + 4.0 * period_ns) / (2.0 * period_ns)));
  endtask

  task automatic test_core_reset();
    int first;
    int jobs;
    load_first("workload", first, jobs);
    cycle_budget = 45000;
    set_sources(FLOW_ALWAYS, 100, FLOW_ALWAYS, 100);
    set_sink(FLOW_ALWAYS, 100);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // alone after an odd and an even number of jobs
    run_job(plan_slice(20), "first job");
    idle_core_reset("idle core reset after one job");
    idle_core_reset("idle core reset after two jobs");
    mid_core_reset("core reset during the fourth job");
    run_job(plan_slice(20), "sixth job");
    mid_core_reset("core reset during the seventh job");
    run_job(plan_slice(30), "job after two aborted ones");
    start_in_core_reset();

    // sweep the START transfer
    for (int offset = 0; offset < 40; offset++)
      core_reset_in_start(offset);

    // sweep the START's handshake over the core reset's release
    start_after_core_reset_sweep();
  endtask

  // A job whose START transfer a fabric reset cut either never starts or runs to its end, with no done.
  task automatic settle_orphan(input int p, input string what, output bit started);
    int waited;
    waited = 0;
    core_align();
    while (!plan_finished(p) && !(plan_accepted[0][p] == 0 && plan_accepted[1][p] == 0 && waited >= 80)) begin
      @(core_drive_e);
      waited++;
      if (waited > 3000)
        fail($sformatf("%s: the job took %0d and %0d of %0d operand beats and stopped", what, plan_accepted[0][p],
                       plan_accepted[1][p], plan_blocks[p]));
    end
    started = plan_finished(p);
    if (!started)
      plan_cut[p] = 1'b1;
    job_active = 1'b0;
    fabric_wait(20);
    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS after the fabric reset"});
    reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after the fabric reset"});
  endtask

  // an idle fabric reset starts nothing
  task automatic idle_fabric_reset(input string what);
    int p;
    p = plan_slice(10);
    fabric_reset_assert(reset_phase());
    fabric_reset_release();
    fabric_align();
    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS in the first cycle after the reset"});
    core_wait(120);
    expect_reset_values(what);
    note($sformatf("%s: no job started", what));
    run_job(p, {what, ", next job"});
  endtask

  task automatic fabric_reset_in_start(input int offset);
    int p;
    int next;
    bit started;
    string what;
    what = $sformatf("fabric reset %0d cycles into START", offset);
    p = plan_slice(6);
    next = plan_slice(4);
    program_job(p);
    fork
      start_job(p);
      begin
        @(write_handshake_e);
        repeat (offset) @(core_drive_e);
        fabric_reset_assert(reset_phase());
        fabric_reset_release();
      end
    join
    settle_orphan(p, what, started);
    program_job(next);
    start_job(next);
    wait_done(next, END_NORMAL, {what, ", next job"});
    clear_irq_status(what);
    note($sformatf("%s: %s, next job checked", what, started ? "the job ran to its end" : "the job never started"));
  endtask

  task automatic test_fabric_reset();
    int first;
    int jobs;
    int other;
    int p;
    int pa;
    int pb;
    int next;
    logic [31:0] settings;
    load_first("workload", first, jobs);
    load_set("formats", other, jobs);
    cycle_budget = 30000;
    set_sources(FLOW_ALWAYS, 100, FLOW_ALWAYS, 100);
    set_sink(FLOW_ALWAYS, 100);

    // alone after an odd and an even number of jobs
    run_job(plan_slice(20), "first job");
    idle_fabric_reset("idle fabric reset after one job");
    idle_fabric_reset("idle fabric reset after two jobs");

    // leave a done pending with irq high
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    p = plan_slice(20);
    program_job(p);
    start_job(p);
    wait_done(p, END_NORMAL, "job before the fabric reset");

    // The running job goes on alone. A START right after the reset, with other settings, waits for it.
    pa = plan_slice(250);
    pb = other;
    for (int j = other + jobs - 1; j >= other; j--) begin
      settings = job_config(j);
      if (settings[0] != plan_config[pa][0] && settings[5:4] != 2'd0)
        pb = j;
    end
    pb = plan_add(pb, 0, job_blocks(pb));
    set_sink(FLOW_RANDOM, 40);
    program_job(pa);
    start_job(pa);
    wait_delivered(pa, 40);
    fabric_reset_assert(reset_phase());
    fabric_reset_release();
    fabric_align();
    reg_expect(ADDR_ALPHA, ALPHA_RESET, "ALPHA in the first cycle after the fabric reset");
    expect_reset_values("after a fabric reset in mid-job");
    program_job(pb);
    start_job(pb);
    if (plan_finished(pa))
      fail("bench: the orphaned job ended before the next START; make it longer");
    note($sformatf("fabric reset in mid-job: START of the next job written with %0d of %0d beats still to come",
                   plan_blocks[pa] - plan_delivered[pa], plan_blocks[pa]));
    wait_finished(pa, "orphaned job");
    set_sink(FLOW_ALWAYS, 100);
    wait_done(pb, END_NORMAL, "job started behind an orphaned one");
    clear_irq_status("job started behind an orphaned one");
    note("fabric reset in mid-job: the orphaned job ran to its end and the next waited for it");

    // an orphaned job reports no done
    p = plan_slice(60);
    next = plan_slice(10);
    set_sink(FLOW_RANDOM, 60);
    program_job(p);
    start_job(p);
    wait_delivered(p, 20);
    fabric_reset_assert(reset_phase());
    fabric_reset_release();
    fabric_align();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    reg_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written in the first cycle after the fabric reset");
    wait_finished(p, "orphaned job");
    job_active = 1'b0;
    fabric_wait(40);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after an orphaned job");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an orphaned job");
    if (irq)
      fail("irq rose for an orphaned job");
    set_sink(FLOW_ALWAYS, 100);
    run_job(next, "job after an orphaned one");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // sweep the START transfer
    for (int offset = 0; offset < 40; offset++)
      fabric_reset_in_start(offset);
  endtask

  // resets from a random point of traffic
  task automatic test_both_resets();
    int first;
    int jobs;
    int p;
    int next;
    int delay;
    bit stop;
    bit finished;
    bit started;
    logic [31:0] value;
    load_first("workload", first, jobs);
    cycle_budget = 20000;
    run_job(plan_slice(20), "first job");

    for (int round = 0; round < 2; round++) begin
      // both together, with STATUS polled at the same time
      random_flows();
      p = plan_slice(200);
      next = plan_slice(10);
      program_job(p);
      start_job(p);
      delay = random_range(0, 300);
      stop = 1'b0;
      fork
        while (!stop)
          axil_read(ADDR_STATUS, value);
        begin
          core_wait(delay);
          both_reset_assert(reset_phase());
          plan_cut[p] = 1'b1;
          job_active = 1'b0;
          both_reset_release();
          stop = 1'b1;
        end
      join
      fabric_align();
      expect_reset_values($sformatf("both resets %0d cycles after START", delay));
      core_wait(60);
      note($sformatf("both resets %0d cycles after START, %0d beats out: registers at reset values", delay, plan_delivered[p]));
      run_job(next, "job after both resets");

      // core alone
      random_flows();
      p = plan_slice(40);
      next = plan_slice(8);
      program_job(p);
      start_job(p);
      delay = random_range(0, 120);
      core_wait(delay);
      core_reset_assert(reset_phase());
      finished = plan_finished(p);
      plan_cut[p] = 1'b1;
      job_active = 1'b0;
      core_reset_release();
      wait_done(p, finished ? END_EITHER : END_ABORTED, $sformatf("core reset %0d cycles after START", delay));
      clear_irq_status("core reset from a random point");
      core_wait(50);
      note($sformatf("core reset %0d cycles after START, %0d beats out: %s", delay, plan_delivered[p],
                     finished ? "after the last beat" : "aborted"));
      run_job(next, "job after a core reset");

      // fabric alone
      random_flows();
      p = plan_slice(40);
      next = plan_slice(8);
      program_job(p);
      start_job(p);
      delay = random_range(0, 120);
      core_wait(delay);
      fabric_reset_assert(reset_phase());
      fabric_reset_release();
      settle_orphan(p, $sformatf("fabric reset %0d cycles after START", delay), started);
      note($sformatf("fabric reset %0d cycles after START: %s", delay, started ? "the job ran to its end" : "the job never started"));
      run_job(next, "job after a fabric reset");
    end
  endtask

  // mixed jobs with random flow
  task automatic test_random();
    int first;
    int jobs;
    load_first("random", first, jobs);
    cycle_budget = 30 * block_count + 500 * jobs + 4000;
    for (int j = first; j < first + jobs; j++)
      void'(plan_add(j, 0, job_blocks(j)));
    for (int p = 0; p < plan_total; p++) begin
      random_flows();
      run_job(p, $sformatf("random job %0d", job_number[plan_job[p]]));
    end
  endtask
