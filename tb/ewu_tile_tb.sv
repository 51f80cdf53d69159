// Tile testbench

`timescale 1ns/1ps

module ewu_tile_tb;

  localparam int ENTRIES = 20;
  localparam int STEP_LIMIT = 60000;
  localparam logic [7:0] ONE_E4M3 = 8'h38;

  // clock
  real period_ns = 1.0;
  logic core_clk = 1'b0;

  // tile ports
  logic [255:0] north_op_in = '0;
  wire [223:0] south_op_out;
  logic [74:0] north_bc_in = '0;
  wire [74:0] south_bc_out;
  wire [127:0] north_res_out;
  logic [111:0] south_res_in = '0;
  wire [14:0] north_max_out;
  logic [14:0] south_max_in = '0;
  logic south_chain_end = 1'b1;
  logic [3:0] north_scan_in = '0;
  wire [3:0] south_scan_out;
  logic [3:0] south_scan_ret_in = '0;
  wire [3:0] north_scan_ret_out;

  ewu_tile dut (
    .core_clk           (core_clk),
    .north_op_in        (north_op_in),
    .south_op_out       (south_op_out),
    .north_bc_in        (north_bc_in),
    .south_bc_out       (south_bc_out),
    .north_res_out      (north_res_out),
    .south_res_in       (south_res_in),
    .north_max_out      (north_max_out),
    .south_max_in       (south_max_in),
    .south_chain_end    (south_chain_end),
    .north_scan_in      (north_scan_in),
    .south_scan_out     (south_scan_out),
    .south_scan_ret_in  (south_scan_ret_in),
    .north_scan_ret_out (north_scan_ret_out)
  );

  // random numbers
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

  // reports
  int steps = 0;
  int loads_checked = 0;
  int holds_checked = 0;
  int chain_checked = 0;
  int reset_cycles = 0;
  int blocks_launched = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL step %0d: %s", steps, reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic void note(input string text);
    $display("[step %0d] %s", steps, text);
  endfunction

  // Blocks are run in MUL mode with E4M3 operands and B = 1.0, and X is set to the sum of the
  // two scales less 127. The E4M3 code of each result is then the A element itself.
  function automatic logic [7:0] random_element();
    logic [7:0] element;
    do
      element = random_word();
    while (element[6:0] == 7'h7F);
    return element;
  endfunction

  // biased FP32 exponent of one element's result under block scale X
  function automatic logic [7:0] result_exponent(input logic [7:0] element, input logic [7:0] x);
    if (element[6:3] != 0)
      return x + element[6:3] - 8'd7;
    if (element[2])
      return x - 8'd7;
    if (element[1])
      return x - 8'd8;
    if (element[0])
      return x - 8'd9;
    return 8'd0;
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] first, input logic [7:0] second);
    return first > second ? first : second;
  endfunction

  // tile model, operand register to the fourth FMA stage
  bit stage_valid [6];
  bit stage_known [6];
  logic [4:0] stage_index [6];
  logic [15:0] stage_codes [6];
  logic [7:0] stage_scale [6];

  // buffer model
  bit entry_known [ENTRIES];
  logic [15:0] entry_codes [ENTRIES];
  logic [7:0] entry_scale [ENTRIES];

  // X register, requantizer stage and result register
  bit x_register_valid = 1'b0;
  logic [4:0] x_register_index = '0;
  logic [7:0] x_register_scale = '0;
  bit align_valid = 1'b0;
  bit align_known = 1'b0;
  logic [15:0] align_codes = '0;
  bit result_known = 1'b0;
  logic [15:0] result_codes = '0;

  // chain register
  bit chain_valid = 1'b0;
  bit chain_known = 1'b0;
  logic [14:0] chain_expected = '0;

  // tile settings are MUL with E4M3 operands and output
  bit settings_plain = 1'b1;

  bit judging = 1'b0;

  // inputs of the next edge
  bit next_block;
  logic [4:0] next_block_index;
  logic [15:0] next_block_codes;
  logic [7:0] next_block_scale;
  bit next_x;
  logic [4:0] next_x_index;
  logic [7:0] next_x_scale;
  bit next_rst;
  logic [4:0] next_settings;
  logic [31:0] next_alpha;
  bit next_south_valid;
  logic [4:0] next_south_index;
  logic [7:0] next_south_exponent;
  bit next_south_nan;

  task automatic clear_next();
    next_block = 1'b0;
    next_block_index = '0;
    next_block_codes = '0;
    next_block_scale = '0;
    next_x = 1'b0;
    next_x_index = '0;
    next_x_scale = '0;
    next_rst = 1'b0;
    next_settings = '0;
    next_alpha = 32'h3F80_0000;
    next_south_valid = 1'b0;
    next_south_index = '0;
    next_south_exponent = '0;
    next_south_nan = 1'b0;
  endtask

  task automatic forget_state();
    for (int s = 0; s < 6; s++) begin
      stage_valid[s] = 1'b0;
      stage_known[s] = 1'b0;
    end
    for (int e = 0; e < ENTRIES; e++)
      entry_known[e] = 1'b0;
    x_register_valid = 1'b0;
    align_valid = 1'b0;
    align_known = 1'b0;
    result_known = 1'b0;
    chain_valid = 1'b0;
    chain_known = 1'b0;
  endtask

  // check every port against the model
  task automatic check_ports();
    if (south_op_out !== north_op_in[255:32])
      fail("south_op_out is not north slots 1 to 7");
    if (south_bc_out !== north_bc_in)
      fail("south_bc_out is not north_bc_in");
    if (north_res_out[127:16] !== south_res_in)
      fail("north result slots 1 to 7 are not south_res_in");
    if (north_scan_ret_out !== south_scan_ret_in)
      fail("north_scan_ret_out is not south_scan_ret_in");
    if (!judging)
      return;

    if (north_max_out[0] !== chain_valid)
      fail($sformatf("chain valid is %b, expected %b", north_max_out[0], chain_valid));
    if (chain_valid) begin
      if (north_max_out[5:1] !== chain_expected[5:1])
        fail($sformatf("chain index %0d, expected %0d", north_max_out[5:1], chain_expected[5:1]));
      if (chain_known && north_max_out[14:6] !== chain_expected[14:6])
        fail($sformatf("chain maximum %h nan %b, expected %h nan %b", north_max_out[13:6], north_max_out[14],
                       chain_expected[13:6], chain_expected[14]));
      chain_checked++;
    end

    // The result register loads only two cycles after an X that no rst cleared, and holds otherwise.
    if (!result_known) begin
      result_codes = north_res_out[15:0];
      result_known = 1'b1;
    end else if (north_res_out[15:0] !== result_codes) begin
      fail($sformatf("result slot 0 is %h, expected %h", north_res_out[15:0], result_codes));
    end else begin
      holds_checked++;
    end
  endtask

  // advance the model over one edge with the inputs just driven
  task automatic model_edge();
    logic [4:0] index;

    // result register
    if (align_valid) begin
      result_codes = align_codes;
      result_known = align_known && settings_plain && !next_rst;
      if (result_known)
        loads_checked++;
    end

    // requantizer stage reads the buffer before this edge's write
    align_valid = x_register_valid && !next_rst;
    if (x_register_valid) begin
      index = x_register_index;
      align_known = index < ENTRIES && entry_known[index] && entry_scale[index] == x_register_scale && settings_plain;
      align_codes = index < ENTRIES ? entry_codes[index] : '0;
    end

    // X register
    x_register_valid = next_x && !next_rst;
    if (next_x) begin
      x_register_index = next_x_index;
      x_register_scale = next_x_scale;
    end

    // chain register, started here in row 7 or extended from below
    if (south_chain_end) begin
      chain_valid = stage_valid[5] && !next_rst;
      if (stage_valid[5]) begin
        chain_known = stage_known[5];
        chain_expected = {1'b0,
                          larger(result_exponent(stage_codes[5][7:0], stage_scale[5]),
                                 result_exponent(stage_codes[5][15:8], stage_scale[5])),
                          stage_index[5], 1'b1};
      end
    end else begin
      chain_valid = next_south_valid && !next_rst;
      if (next_south_valid) begin
        index = next_south_index;
        chain_known = entry_known[index];
        chain_expected = {next_south_nan,
                          larger(next_south_exponent,
                                 larger(result_exponent(entry_codes[index][7:0], entry_scale[index]),
                                        result_exponent(entry_codes[index][15:8], entry_scale[index]))),
                          index, 1'b1};
      end
    end

    // A block in the last FMA stage is written at this edge. A rst in the same cycle may or may
    // not stop it, so the entry is then left unknown.
    if (stage_valid[5]) begin
      index = stage_index[5];
      entry_known[index] = stage_known[5] && !next_rst;
      entry_codes[index] = stage_codes[5];
      entry_scale[index] = stage_scale[5];
    end

    // pipeline stages
    for (int s = 5; s > 0; s--) begin
      stage_valid[s] = stage_valid[s - 1] && !next_rst;
      stage_known[s] = stage_known[s - 1];
      stage_index[s] = stage_index[s - 1];
      stage_codes[s] = stage_codes[s - 1];
      stage_scale[s] = stage_scale[s - 1];
    end
    stage_known[1] = stage_known[0] && settings_plain;
    stage_valid[0] = next_block && !next_rst;
    stage_known[0] = 1'b1;
    stage_index[0] = next_block_index;
    stage_codes[0] = next_block_codes;
    stage_scale[0] = next_block_scale;

    settings_plain = next_settings == 5'd0;
  endtask

  // drive the inputs of the next edge, with every unused field random
  task automatic drive_inputs();
    logic [7:0] scale_b;
    logic [31:0] slot;

    north_op_in = {random_word(), random_word(), random_word(), random_word(),
                   random_word(), random_word(), random_word(), random_word()};
    south_res_in = {random_word(), random_word(), random_word(), random_word()};
    south_scan_ret_in = random_word();
    north_bc_in = {random_word(), random_word(), random_word()};
    north_bc_in[74] = 1'b0;

    // block
    north_bc_in[0] = next_block;
    if (next_block) begin
      // keep the A scale at 240 or below, so that 448 decodes without saturating
      scale_b = random_range(100, 154);
      if (int'(next_block_scale) + 127 - int'(scale_b) < 1)
        scale_b = next_block_scale + 8'd126;
      if (int'(next_block_scale) + 127 - int'(scale_b) > 240)
        scale_b = next_block_scale - 8'd113;
      slot = {ONE_E4M3, next_block_codes[15:8], ONE_E4M3, next_block_codes[7:0]};
      north_op_in[31:0] = slot;
      north_bc_in[5:1] = next_block_index;
      north_bc_in[13:6] = next_block_scale + 8'd127 - scale_b;
      north_bc_in[21:14] = scale_b;
    end

    // settings
    north_bc_in[22] = next_settings[0];
    north_bc_in[23] = next_settings[1];
    north_bc_in[24] = next_settings[2];
    north_bc_in[26:25] = next_settings[4:3];
    north_bc_in[58:27] = next_alpha;

    // X
    north_bc_in[59] = next_x;
    if (next_x) begin
      north_bc_in[67:60] = next_x_scale;
      north_bc_in[72:68] = next_x_index;
    end

    north_bc_in[73] = next_rst;

    // chain from below
    south_max_in = random_word();
    south_max_in[0] = next_south_valid;
    if (next_south_valid) begin
      south_max_in[5:1] = next_south_index;
      south_max_in[13:6] = next_south_exponent;
      south_max_in[14] = next_south_nan;
    end
  endtask

  // one clock cycle
  task automatic step();
    @(negedge core_clk);
    check_ports();
    drive_inputs();
    if (next_rst)
      reset_cycles++;
    if (next_block && !next_rst)
      blocks_launched++;
    model_edge();
    clear_next();
    steps++;
    if (steps % 2000 == 0)
      note($sformatf("%0d result loads, %0d held cycles and %0d chain outputs checked", loads_checked,
                     holds_checked, chain_checked));
    if (steps > STEP_LIMIT)
      fail("watchdog: the test ran past its step limit");
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  function automatic bit pipeline_empty();
    for (int s = 0; s < 6; s++)
      if (stage_valid[s])
        return 1'b0;
    return !x_register_valid && !align_valid;
  endfunction

  // choose a block whose codes differ, lane by lane, from those of every known entry
  function automatic logic [15:0] fresh_codes();
    logic [15:0] codes;
    bit clash;
    do begin
      codes = {random_element(), random_element()};
      clash = codes[7:0] == result_codes[7:0] || codes[15:8] == result_codes[15:8];
      for (int e = 0; e < ENTRIES; e++)
        if (entry_known[e] && (codes[7:0] == entry_codes[e][7:0] || codes[15:8] == entry_codes[e][15:8]))
          clash = 1'b1;
    end while (clash);
    return codes;
  endfunction

  function automatic int known_entry(input int avoid);
    int tries = 0;
    int e;
    do begin
      e = random_range(0, ENTRIES - 1);
      tries++;
    end while ((!entry_known[e] || e == avoid || entry_codes[e] == result_codes) && tries < 200);
    return e;
  endfunction

  // request helpers for the next edge
  task automatic launch(input int index, input logic [15:0] codes, input logic [7:0] scale);
    next_block = 1'b1;
    next_block_index = index;
    next_block_codes = codes;
    next_block_scale = scale;
  endtask

  task automatic read_entry(input int index);
    next_x = 1'b1;
    next_x_index = index;
    next_x_scale = entry_scale[index];
  endtask

  // Blocks and X are offered in every cycle of a reset, and none may be taken.
  task automatic offer_during_reset();
    int e;
    if (chance(70))
      launch(random_range(0, 31), {random_element(), random_element()}, random_range(20, 230));
    e = known_entry(-1);
    if (entry_known[e])
      read_entry(e);
    else begin
      next_x = 1'b1;
      next_x_index = random_range(0, 31);
      next_x_scale = random_word();
    end
  endtask

  task automatic reset_tile(input int cycles);
    repeat (cycles) begin
      offer_during_reset();
      next_rst = 1'b1;
      step();
    end
  endtask

  task automatic drain();
    int cycles = 0;
    while (!pipeline_empty() && cycles < 20) begin
      step();
      cycles++;
    end
    idle(2);
  endtask

  // Change every setting with the tile empty, as the top does between jobs, then restore them.
  task automatic change_settings();
    logic [4:0] settings;
    logic [31:0] alpha;
    drain();
    repeat (random_range(3, 8)) begin
      settings = random_word();
      settings[4:3] = random_range(1, 2);
      alpha = random_word();
      repeat (random_range(1, 3)) begin
        next_settings = settings;
        next_alpha = alpha;
        step();
      end
    end
    idle(3);
  endtask

  task automatic fill_buffer(input logic [7:0] scale);
    for (int e = 0; e < ENTRIES; e++) begin
      launch(e, fresh_codes(), scale);
      step();
    end
    idle(8);
  endtask

  task automatic read_all();
    for (int e = 0; e < ENTRIES; e++) begin
      read_entry(e);
      step();
    end
    idle(4);
  endtask

  // power-on reset
  task automatic start();
    clear_next();
    for (int i = 0; i < 6; i++) begin
      next_rst = 1'b1;
      step();
    end
    forget_state();
    judging = 1'b1;
    idle(2);
  endtask

  // Start a reset in each cycle of a block's way through the tile, with an X in the cycle before.
  // The aborted block must leave the buffer as it was, and the result register must hold while
  // the entry last read is rewritten and the settings change.
  task automatic test_reset_sweep();
    int lengths [3] = '{1, 3, 30};
    logic [7:0] scale;
    int previous_index;
    int block_index;

    note("reset sweep, tile in row 7");
    for (int offset = 0; offset <= 8; offset++) begin
      foreach (lengths[n]) begin
        // fill the buffer and read a few entries
        scale = random_range(40, 200);
        fill_buffer(scale);
        repeat (3) begin
          read_entry(known_entry(-1));
          step();
        end
        idle(4);

        // launch two blocks and reset at the chosen offset from the second
        block_index = (offset + n) % 2 == 0 ? ENTRIES - 1 : random_range(0, ENTRIES - 2);
        do
          previous_index = random_range(0, ENTRIES - 1);
        while (previous_index == block_index);
        launch(previous_index, fresh_codes(), scale);
        if (offset == 0)
          read_entry(known_entry(previous_index));
        step();
        for (int cycle = 0; cycle < offset; cycle++) begin
          if (cycle == 0)
            launch(block_index, fresh_codes(), scale);
          if (cycle == offset - 1)
            read_entry(known_entry(previous_index));
          step();
        end
        reset_tile(lengths[n]);
        idle(10);

        // read every entry back, then rewrite the last one without an X
        read_all();
        launch(ENTRIES - 1, fresh_codes(), scale);
        step();
        idle(12);
        change_settings();
        note($sformatf("reset %0d cycles after the block, %0d long: passed", offset, lengths[n]));
      end
    end
  endtask

  // random traffic with resets of random length, in row 7 or in a middle row
  task automatic test_traffic(input int cycles);
    int e;
    note($sformatf("random traffic, tile in %s", south_chain_end ? "row 7" : "a middle row"));
    fill_buffer(random_range(20, 230));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chance(2)) begin
        reset_tile(random_range(0, 4) == 0 ? 30 : random_range(1, 4));
        continue;
      end
      if (cycle % 400 == 399)
        change_settings();
      if (chance(45))
        launch(random_range(0, ENTRIES - 1), {random_element(), random_element()}, random_range(20, 230));
      if (chance(35)) begin
        e = known_entry(-1);
        if (entry_known[e])
          read_entry(e);
      end
      if (!south_chain_end && chance(50)) begin
        next_south_valid = 1'b1;
        next_south_index = random_range(0, ENTRIES - 1);
        next_south_exponent = random_word();
        next_south_nan = chance(10);
      end
      step();
    end
    drain();
  endtask

  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_sweep";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h5bd1_e995);
    $display("ewu_tile_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(0.5 * period_ns) core_clk = ~core_clk;
    join_none

    case (test_name)
      "reset_sweep": begin
        south_chain_end = 1'b1;
        start();
        test_reset_sweep();
      end
      "row7": begin
        south_chain_end = 1'b1;
        start();
        test_traffic(6000);
      end
      "middle_row": begin
        south_chain_end = 1'b0;
        start();
        test_traffic(6000);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (loads_checked == 0 || holds_checked == 0 || chain_checked == 0)
      fail("nothing was checked");
    note($sformatf("%0d blocks, %0d reset cycles, %0d result loads, %0d held cycles, %0d chain outputs checked",
                   blocks_launched, reset_cycles, loads_checked, holds_checked, chain_checked));
    $display("BENCH PASS");
    $finish;
  end

endmodule
