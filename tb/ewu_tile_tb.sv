// Tile testbench

`timescale 1ns/1ps

module ewu_tile_tb;

  import ewu_tile_tb_arith::*;

  localparam int ENTRIES = 20;
  localparam int STEP_LIMIT = 80000;
  localparam int MAX_JOBS = 128;
  localparam int MAX_BLOCKS = 2048;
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
  string place;
  int steps = 0;
  int loads_checked = 0;
  int loads_unknown = 0;
  int holds_checked = 0;
  int chain_checked = 0;
  int vector_codes_checked = 0;
  int vector_codes_expected = 0;
  int vector_scales_checked = 0;
  int reset_cycles = 0;
  int blocks_taken = 0;
  int x_taken = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL step %0d: %s", steps, reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic void note(input string text);
    $display("[step %0d] %s", steps, text);
  endfunction

  // requests for the next edge
  bit next_block;
  logic [4:0] next_write_index;
  logic [7:0] next_a [2];
  logic [7:0] next_b [2];
  logic [7:0] next_scale_a;
  logic [7:0] next_scale_b;
  bit next_x;
  logic [4:0] next_read_index;
  logic [7:0] next_x_scale;
  bit next_rst;
  bit next_south_valid;
  bit next_south_feedback;
  logic [4:0] next_south_index;
  logic [7:0] next_south_exponent;
  bit next_south_nan;

  // settings on the broadcast, held until a test changes them
  bit mode = 1'b0;
  bit format_a = 1'b0;
  bit format_b = 1'b0;
  logic [1:0] out_format = 2'd0;
  logic [31:0] alpha = 32'h3F80_0000;

  task automatic clear_next();
    next_block = 1'b0;
    next_write_index = '0;
    next_a = '{8'd0, 8'd0};
    next_b = '{8'd0, 8'd0};
    next_scale_a = '0;
    next_scale_b = '0;
    next_x = 1'b0;
    next_read_index = '0;
    next_x_scale = '0;
    next_rst = 1'b0;
    next_south_valid = 1'b0;
    next_south_feedback = 1'b0;
    next_south_index = '0;
    next_south_exponent = '0;
    next_south_nan = 1'b0;
  endtask

  // Tile model. Stage s holds a block in cycle n+1+s after its cycle n, and stage 5 is the
  // cycle in which its results are written.
  bit stage_valid [6];
  logic [4:0] stage_index [6];
  logic [31:0] stage_results [6][2];

  bit entry_known [ENTRIES];
  logic [31:0] entry_results [ENTRIES][2];

  bit x_register_valid = 1'b0;
  logic [4:0] x_register_index = '0;
  logic [7:0] x_register_scale = '0;
  logic [1:0] x_register_format = '0;
  bit align_valid = 1'b0;
  bit align_known = 1'b0;
  logic [15:0] align_codes = '0;
  bit result_known = 1'b0;
  logic [15:0] result_codes = '0;

  bit chain_valid = 1'b0;
  bit chain_known = 1'b0;
  logic [14:0] chain_expected = '0;

  bit judging = 1'b0;

  // reference codes and chain outputs of vector runs
  int expect_step [$];
  logic [15:0] expect_codes [$];
  logic [14:0] chain_seen [$];

  task automatic forget_state();
    for (int s = 0; s < 6; s++)
      stage_valid[s] = 1'b0;
    for (int e = 0; e < ENTRIES; e++)
      entry_known[e] = 1'b0;
    x_register_valid = 1'b0;
    align_valid = 1'b0;
    align_known = 1'b0;
    result_known = 1'b0;
    chain_valid = 1'b0;
    chain_known = 1'b0;
  endtask

  function automatic logic [7:0] larger(input logic [7:0] first, input logic [7:0] second);
    return first > second ? first : second;
  endfunction

  function automatic logic [7:0] entry_exponent(input int e);
    return larger(entry_results[e][0][30:23], entry_results[e][1][30:23]);
  endfunction

  function automatic bit entry_nan(input int e);
    return is_nan(entry_results[e][0]) || is_nan(entry_results[e][1]);
  endfunction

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

    // chain register, whose fields count only while it is valid
    if (north_max_out[0] !== chain_valid)
      fail($sformatf("chain valid is %b, expected %b", north_max_out[0], chain_valid));
    if (chain_valid) begin
      if (north_max_out[5:1] !== chain_expected[5:1])
        fail($sformatf("chain index %0d, expected %0d", north_max_out[5:1], chain_expected[5:1]));
      if (chain_known && north_max_out[14:6] !== chain_expected[14:6])
        fail($sformatf("chain maximum %0d nan %b, expected %0d nan %b", north_max_out[13:6], north_max_out[14],
                       chain_expected[13:6], chain_expected[14]));
      chain_seen.push_back(north_max_out);
      chain_checked++;
    end

    // The result register loads two cycles after an x that no rst cleared, and holds otherwise.
    if (!result_known) begin
      result_codes = north_res_out[15:0];
      result_known = 1'b1;
    end else if (north_res_out[15:0] !== result_codes) begin
      fail($sformatf("result slot 0 is %h, expected %h", north_res_out[15:0], result_codes));
    end else begin
      holds_checked++;
    end

    // codes of the reference model's output beats
    if (expect_step.size() > 0 && expect_step[0] == steps) begin
      if (north_res_out[15:0] !== expect_codes[0])
        fail($sformatf("result slot 0 is %h, the reference model gives %h", north_res_out[15:0], expect_codes[0]));
      void'(expect_step.pop_front());
      void'(expect_codes.pop_front());
      vector_codes_checked++;
    end
  endtask

  // advance the model over the edge that ends this cycle, from the inputs at the pins
  task automatic model_edge();
    logic [4:0] index;
    logic [7:0] exponent;
    logic [31:0] results [2];
    bit rst;
    logic [1:0] format_now;

    rst = north_bc_in[73];
    format_now = north_bc_in[26:25];

    // result register
    if (align_valid) begin
      result_codes = align_codes;
      result_known = align_known;
      if (align_known)
        loads_checked++;
      else
        loads_unknown++;
    end

    // The buffer is read before this edge's write, with out_fmt of the x cycle and of this one.
    align_valid = x_register_valid && !rst;
    if (x_register_valid) begin
      index = x_register_index;
      align_known = entry_known[index] && format_now == x_register_format;
      for (int l = 0; l < 2; l++)
        align_codes[8 * l +: 8] = requant(entry_results[index][l], x_register_scale, format_now);
    end

    // x register
    x_register_valid = north_bc_in[59] && !rst;
    if (north_bc_in[59]) begin
      x_register_index = north_bc_in[72:68];
      x_register_scale = north_bc_in[67:60];
      x_register_format = format_now;
      if (!rst)
        x_taken++;
    end

    // chain register, started in row 7 and extended from below in the other rows
    if (south_chain_end) begin
      chain_valid = stage_valid[5] && !rst;
      if (stage_valid[5]) begin
        chain_known = 1'b1;
        chain_expected = {is_nan(stage_results[5][0]) || is_nan(stage_results[5][1]),
                          larger(stage_results[5][0][30:23], stage_results[5][1][30:23]), stage_index[5], 1'b1};
      end
    end else begin
      chain_valid = south_max_in[0] && !rst;
      if (south_max_in[0]) begin
        index = south_max_in[5:1];
        chain_known = entry_known[index];
        exponent = larger(south_max_in[13:6], entry_exponent(index));
        chain_expected = {south_max_in[14] || entry_nan(index), exponent, index, 1'b1};
      end
    end

    // A rst in the cycle of the write may or may not stop it, so the entry is then unknown.
    if (stage_valid[5]) begin
      index = stage_index[5];
      entry_known[index] = !rst;
      entry_results[index] = stage_results[5];
    end

    for (int s = 5; s > 0; s--) begin
      stage_valid[s] = stage_valid[s - 1] && !rst;
      stage_index[s] = stage_index[s - 1];
      stage_results[s] = stage_results[s - 1];
    end

    // a new block with the settings of its own cycle
    stage_valid[0] = north_bc_in[0] && !rst;
    if (north_bc_in[0]) begin
      for (int l = 0; l < 2; l++)
        results[l] = lane_result(north_op_in[16 * l +: 8], north_op_in[16 * l + 8 +: 8], north_bc_in[13:6],
                                 north_bc_in[21:14], north_bc_in[23], north_bc_in[24], north_bc_in[22],
                                 north_bc_in[58:27]);
      stage_index[0] = north_bc_in[5:1];
      stage_results[0] = results;
      if (!rst)
        blocks_taken++;
    end
  endtask

  // drive the next edge's inputs, with every field that is not in use random
  task automatic drive_inputs();
    north_op_in = {random_word(), random_word(), random_word(), random_word(),
                   random_word(), random_word(), random_word(), random_word()};
    south_res_in = {random_word(), random_word(), random_word(), random_word()};
    south_scan_ret_in = random_word();
    north_scan_in = random_word();
    north_bc_in = {random_word(), random_word(), random_word()};
    north_bc_in[74] = 1'b0;

    north_bc_in[0] = next_block;
    if (next_block) begin
      north_op_in[31:0] = {next_b[1], next_a[1], next_b[0], next_a[0]};
      north_bc_in[5:1] = next_write_index;
      north_bc_in[13:6] = next_scale_a;
      north_bc_in[21:14] = next_scale_b;
    end

    north_bc_in[22] = mode;
    north_bc_in[23] = format_a;
    north_bc_in[24] = format_b;
    north_bc_in[26:25] = out_format;
    north_bc_in[58:27] = alpha;

    north_bc_in[59] = next_x;
    if (next_x) begin
      north_bc_in[67:60] = next_x_scale;
      north_bc_in[72:68] = next_read_index;
    end

    north_bc_in[73] = next_rst;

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

    // A chain run through this one tile takes its south input from its own output.
    if (next_south_valid && next_south_feedback) begin
      next_south_exponent = north_max_out[13:6];
      next_south_nan = north_max_out[14];
    end

    drive_inputs();
    if (next_rst)
      reset_cycles++;
    model_edge();
    clear_next();
    steps++;
    if (steps % 5000 == 0)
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

  task automatic drain();
    int cycles = 0;
    while (!pipeline_empty() && cycles < 20) begin
      step();
      cycles++;
    end
    idle(2);
  endtask

  // power-on reset
  task automatic start();
    clear_next();
    repeat (6) begin
      next_rst = 1'b1;
      step();
    end
    forget_state();
    judging = 1'b1;
    idle(2);
  endtask

  // operands
  function automatic logic [7:0] special_element(input bit format);
    case (random_range(0, 9))
      0: return 8'h00;
      1: return 8'h80;
      2: return format ? 8'h7C : 8'h7F;
      3: return format ? 8'hFC : 8'hFF;
      4: return format ? 8'h7D + random_range(0, 2) : 8'h7E;
      5: return format ? 8'h7B : 8'hFE;
      6: return 8'h01;
      7: return 8'h81;
      8: return format ? 8'h04 : 8'h08;
      default: return format ? 8'hFB : 8'h07;
    endcase
  endfunction

  function automatic logic [7:0] finite_element(input bit format);
    logic [7:0] element;
    do
      element = random_word();
    while (format ? element[6:2] == 5'h1F : element[6:0] == 7'h7F);
    return element;
  endfunction

  function automatic logic [7:0] random_scale(input bit special);
    int pick = random_range(0, 99);
    if (pick < (special ? 40 : 12))
      case (random_range(0, 9))
        0: return 8'h00;
        1: return 8'h01;
        2: return 8'h02;
        3: return 8'hFD;
        4: return 8'hFE;
        5: return 8'hFF;
        6: return 8'h7E;
        7: return 8'h80;
        8: return 8'h6F;
        default: return 8'h90;
      endcase
    if (pick < 75)
      return random_range(116, 138);
    return random_word();
  endfunction

  function automatic logic [31:0] special_alpha();
    case (random_range(0, 11))
      0: return 32'h3F80_0000;
      1: return 32'hBF80_0000;
      2: return 32'h0000_0000;
      3: return 32'h8000_0000;
      4: return 32'h7F80_0000;
      5: return 32'hFF80_0000;
      6: return 32'h7FC0_0000;
      7: return 32'h0000_0001;
      8: return 32'h7F7F_FFFF;
      9: return 32'h3FFF_FFFF;
      10: return 32'h807F_FFFF;
      default: return 32'h7F80_0001;
    endcase
  endfunction

  function automatic logic [31:0] random_alpha(input bit special);
    int pick = random_range(0, 99);
    if (pick < (special ? 50 : 15))
      return special_alpha();
    if (pick < 70)
      return {random_word() % 2 == 1, 8'(random_range(112, 140)), 23'(random_word())};
    return random_word();
  endfunction

  // Pick a block's operands and settings. A fifth of the AXPY blocks cancel alpha*a against b.
  task automatic random_block(input int index, input bit special);
    logic [7:0] shift;
    if (chance(30)) begin
      mode = chance(50);
      format_a = chance(50);
      format_b = chance(50);
      alpha = random_alpha(special);
    end
    next_block = 1'b1;
    next_write_index = index;
    next_scale_a = random_scale(special);
    next_scale_b = random_scale(special);
    for (int l = 0; l < 2; l++) begin
      if (chance(special ? 45 : 8))
        next_a[l] = special_element(format_a);
      else
        next_a[l] = chance(80) ? finite_element(format_a) : random_word();
      if (chance(special ? 45 : 8))
        next_b[l] = special_element(format_b);
      else
        next_b[l] = chance(80) ? finite_element(format_b) : random_word();
    end
    if (mode && chance(20)) begin
      shift = random_range(0, 3);
      alpha = {random_word() % 2 == 1, 8'd127 + shift, 23'd0};
      format_b = format_a;
      next_scale_b = next_scale_a + shift;
      for (int l = 0; l < 2; l++)
        next_b[l] = {alpha[31] ^ ~next_a[l][7], next_a[l][6:0]};
      if (chance(50))
        next_b[1][0] = ~next_b[1][0];
    end
  endtask

  // X for an entry, mostly the one its own results give and sometimes that of a larger block
  function automatic logic [7:0] x_for_entry(input int e, input logic [1:0] format);
    logic [7:0] x;
    int offset;
    int pick = random_range(0, 99);
    x = shared_exponent(entry_exponent(e), entry_nan(e), format);
    if (pick < 50 || x == 8'hFF)
      return x;
    offset = random_range(1, 4);
    if (pick < 75)
      return int'(x) + offset > 254 ? 8'd254 : 8'(int'(x) + offset);
    if (pick < 85)
      return int'(x) < offset ? 8'd0 : 8'(int'(x) - offset);
    return random_word();
  endfunction

  function automatic int known_entry();
    int tries = 0;
    int e;
    do begin
      e = random_range(0, ENTRIES - 1);
      tries++;
    end while (!entry_known[e] && tries < 100);
    return e;
  endfunction

  // chain from below for an entry, often tied with one of its lanes
  task automatic random_south(input int e);
    next_south_valid = 1'b1;
    next_south_index = e;
    case (random_range(0, 6))
      0: next_south_exponent = entry_results[e][0][30:23];
      1: next_south_exponent = entry_results[e][1][30:23];
      2: next_south_exponent = entry_exponent(e) + 8'd1;
      3: next_south_exponent = entry_exponent(e) - 8'd1;
      4: next_south_exponent = 8'd0;
      5: next_south_exponent = 8'hFF;
      default: next_south_exponent = random_word();
    endcase
    next_south_nan = chance(10);
  endtask

  // reset bursts, with blocks, x and the chain offered in every cycle
  task automatic offer_during_reset();
    int e;
    if (chance(70))
      random_block(random_range(0, ENTRIES - 1), 1'b0);
    e = known_entry();
    next_x = 1'b1;
    next_read_index = e;
    next_x_scale = entry_known[e] ? x_for_entry(e, out_format) : random_word();
    if (!south_chain_end)
      random_south(e);
  endtask

  task automatic reset_tile(input int cycles);
    repeat (cycles) begin
      offer_during_reset();
      next_rst = 1'b1;
      step();
    end
  endtask

  // Random blocks, x and chain inputs with every setting changing, and rare resets. The
  // output format changes mostly in cycles after no x, since an x needs it for two cycles.
  task automatic test_traffic(input int cycles, input bit special);
    int e;
    bit x_before = 1'b0;
    if (special)
      note({"random traffic of special values, tile ", place});
    else
      note({"random traffic, tile ", place});
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chance(1)) begin
        case (random_range(0, 4))
          0: reset_tile(32);
          1: reset_tile(random_range(4, 10));
          default: reset_tile(random_range(1, 3));
        endcase
        x_before = 1'b1;
        continue;
      end
      if (chance(x_before ? 1 : 15))
        out_format = random_range(0, 2);
      if (chance(55))
        random_block(random_range(0, ENTRIES - 1), special);
      else if (chance(20)) begin
        mode = chance(50);
        format_a = chance(50);
        format_b = chance(50);
        alpha = random_word();
      end
      x_before = chance(45);
      if (x_before) begin
        e = known_entry();
        next_x = 1'b1;
        next_read_index = e;
        next_x_scale = entry_known[e] ? x_for_entry(e, out_format) : random_word();
      end
      if (!south_chain_end && chance(55)) begin
        e = known_entry();
        random_south(e);
      end
      step();
    end
    drain();
  endtask

  // Reset sweep blocks run in MUL mode with E4M3 operands and output and B = 1.0, and are read
  // with X equal to their scale, so the code of each lane is its A element.
  logic [7:0] sweep_scale [ENTRIES];

  function automatic logic [15:0] entry_codes(input int e);
    return {requant(entry_results[e][1], sweep_scale[e], 2'd0), requant(entry_results[e][0], sweep_scale[e], 2'd0)};
  endfunction

  function automatic logic [15:0] fresh_codes();
    logic [15:0] codes;
    logic [15:0] known;
    bit clash;
    int tries = 0;
    do begin
      codes = {finite_element(1'b0), finite_element(1'b0)};
      clash = codes[7:0] == result_codes[7:0] || codes[15:8] == result_codes[15:8];
      for (int e = 0; e < ENTRIES; e++) begin
        known = entry_codes(e);
        if (entry_known[e] && (codes[7:0] == known[7:0] || codes[15:8] == known[15:8]))
          clash = 1'b1;
      end
      tries++;
    end while (clash && tries < 1000);
    return codes;
  endfunction

  // a known entry whose codes differ in both lanes from those in the result register
  function automatic int unread_entry();
    logic [15:0] known;
    int e;
    int tries = 0;
    do begin
      e = random_range(0, ENTRIES - 1);
      known = entry_codes(e);
      tries++;
    end while ((!entry_known[e] || known[7:0] == result_codes[7:0] || known[15:8] == result_codes[15:8]) &&
               tries < 200);
    return e;
  endfunction

  task automatic launch_plain(input int index, input logic [15:0] codes, input logic [7:0] scale);
    next_block = 1'b1;
    next_write_index = index;
    next_a = '{codes[7:0], codes[15:8]};
    next_b = '{ONE_E4M3, ONE_E4M3};
    next_scale_b = random_range(100, 154);
    if (int'(scale) + 127 - int'(next_scale_b) < 1)
      next_scale_b = scale + 8'd126;
    if (int'(scale) + 127 - int'(next_scale_b) > 240)
      next_scale_b = scale - 8'd113;
    next_scale_a = scale + 8'd127 - next_scale_b;
    sweep_scale[index] = scale;
  endtask

  task automatic read_plain(input int index);
    next_x = 1'b1;
    next_read_index = index;
    next_x_scale = sweep_scale[index];
  endtask

  task automatic plain_settings();
    mode = 1'b0;
    format_a = 1'b0;
    format_b = 1'b0;
    out_format = 2'd0;
    alpha = 32'h3F80_0000;
  endtask

  task automatic fill_buffer(input logic [7:0] scale);
    for (int e = 0; e < ENTRIES; e++) begin
      launch_plain(e, fresh_codes(), scale);
      step();
    end
    idle(8);
  endtask

  task automatic read_all();
    for (int e = 0; e < ENTRIES; e++) begin
      read_plain(e);
      if (!south_chain_end)
        random_south(e);
      step();
    end
    idle(4);
  endtask

  // change every setting with the tile empty, then restore them
  task automatic change_settings();
    drain();
    repeat (random_range(3, 8)) begin
      mode = chance(50);
      format_a = chance(50);
      format_b = chance(50);
      out_format = random_range(1, 2);
      alpha = random_word();
      idle(random_range(1, 3));
    end
    plain_settings();
    idle(3);
  endtask

  // Start a reset in each cycle of a block's way through the tile, then in each cycle around an
  // x and a chain input. An aborted block must leave the buffer as it was, and the result
  // register must hold while the entry last read is written again and the settings change.
  task automatic test_reset_sweep();
    int lengths [3] = '{1, 3, 32};
    logic [7:0] scale;
    int previous_index;
    int block_index;
    int e;

    note({"reset sweep, tile ", place});
    plain_settings();
    for (int offset = 0; offset <= 8; offset++) begin
      foreach (lengths[n]) begin
        scale = random_range(40, 200);
        fill_buffer(scale);
        repeat (3) begin
          read_plain(known_entry());
          step();
        end
        idle(4);

        // launch two blocks and reset at the chosen offset from the second
        block_index = (offset + n) % 2 == 0 ? ENTRIES - 1 : random_range(0, ENTRIES - 2);
        do
          previous_index = random_range(0, ENTRIES - 1);
        while (previous_index == block_index);
        launch_plain(previous_index, fresh_codes(), scale);
        if (offset == 0)
          read_plain(unread_entry());
        step();
        for (int cycle = 0; cycle < offset; cycle++) begin
          if (cycle == 0)
            launch_plain(block_index, fresh_codes(), scale);
          if (cycle == offset - 1)
            read_plain(unread_entry());
          step();
        end
        reset_tile(lengths[n]);
        plain_settings();
        idle(10);

        // read every entry back, then write the last one again without an x
        read_all();
        launch_plain(ENTRIES - 1, fresh_codes(), scale);
        step();
        idle(12);
        change_settings();
        note($sformatf("reset from cycle n+%0d of a block, %0d long: passed", offset, lengths[n]));
      end
    end

    // rst from the cycle before an x, and a chain input, to three cycles after it
    for (int offset = -1; offset <= 3; offset++) begin
      foreach (lengths[n]) begin
        fill_buffer(random_range(40, 200));
        read_plain(known_entry());
        step();
        idle(4);
        e = unread_entry();
        for (int cycle = -2; cycle < offset + lengths[n] + 3; cycle++) begin
          if (cycle >= offset && cycle < offset + lengths[n]) begin
            offer_during_reset();
            next_rst = 1'b1;
          end
          if (cycle == 0) begin
            read_plain(e);
            if (!south_chain_end)
              random_south(e);
          end
          step();
        end
        plain_settings();
        idle(6);
        read_all();
        note($sformatf("reset from cycle m%s%0d of an x, %0d long: passed", offset < 0 ? "-" : "+",
                       offset < 0 ? -offset : offset, lengths[n]));
      end
    end
  endtask

  // reference vectors
  logic [95:0] vector_jobs [MAX_JOBS];
  logic [527:0] vector_in [MAX_BLOCKS];
  logic [263:0] vector_out [MAX_BLOCKS];

  function automatic logic [7:0] out_code(input logic [263:0] beat, input int element, input logic [1:0] format);
    int width = format == 2'd0 ? 8 : (format == 2'd1 ? 6 : 4);
    logic [263:0] shifted = beat >> (width * element);
    return format == 2'd0 ? shifted[7:0] : (format == 2'd1 ? {2'b00, shifted[5:0]} : {4'b0000, shifted[3:0]});
  endfunction

  // Stream each block of a case set through the tile as 16 pairs of elements, one pair a
  // cycle, each read back with the block's X from the reference output. In a middle row the
  // chain runs through the same tile, each pair extending the maximum of the pairs before it,
  // so the last output gives the block's X.
  task automatic run_vectors(input string name);
    string path;
    int first_block = 0;
    int job_blocks;
    int pairs;
    int entry_base = 0;
    int block;
    int pair;
    int s;
    logic [95:0] job;
    logic [527:0] beat_in;
    logic [263:0] beat_out;
    logic [7:0] largest;
    bit nan;
    logic [14:0] output_chain;

    path = {"tests/cases/", name};
    for (int j = 0; j < MAX_JOBS; j++)
      vector_jobs[j] = '1;
    $readmemh({path, ".jobs.hex"}, vector_jobs);
    $readmemh({path, ".in.hex"}, vector_in);
    $readmemh({path, ".out.hex"}, vector_out);
    note({"case set ", name, ", tile ", place});

    for (int j = 0; j < MAX_JOBS && vector_jobs[j] !== '1; j++) begin
      job = vector_jobs[j];
      job_blocks = int'(job[95:64]);
      if (first_block + job_blocks > MAX_BLOCKS)
        fail("case set larger than the testbench holds");
      mode = job[0];
      format_a = job[1];
      format_b = job[2];
      out_format = job[5:4] == 2'd3 ? 2'd0 : job[5:4];
      alpha = job[63:32];
      pairs = 16 * job_blocks;
      chain_seen.delete();

      for (int t = 0; t < pairs + 8; t++) begin
        if (t < pairs) begin
          beat_in = vector_in[first_block + t / 16];
          pair = t % 16;
          next_block = 1'b1;
          next_write_index = (entry_base + t) % ENTRIES;
          next_a = '{beat_in[16 * pair +: 8], beat_in[16 * pair + 8 +: 8]};
          next_b = '{beat_in[264 + 16 * pair +: 8], beat_in[264 + 16 * pair + 8 +: 8]};
          next_scale_a = beat_in[263:256];
          next_scale_b = beat_in[527:520];
        end
        s = t - 7;
        if (s >= 0 && s < pairs) begin
          beat_out = vector_out[first_block + s / 16];
          pair = s % 16;
          next_x = 1'b1;
          next_read_index = (entry_base + s) % ENTRIES;
          next_x_scale = beat_out[263:256];
          expect_step.push_back(steps + 3);
          vector_codes_expected++;
          expect_codes.push_back({out_code(beat_out, 2 * pair + 1, out_format), out_code(beat_out, 2 * pair, out_format)});
          if (!south_chain_end) begin
            next_south_valid = 1'b1;
            next_south_index = (entry_base + s) % ENTRIES;
            next_south_feedback = pair != 0;
          end
        end
        step();
      end
      drain();

      // the block maximum through the chain against the reference X
      for (block = 0; block < job_blocks; block++) begin
        largest = 8'd0;
        nan = 1'b0;
        for (pair = 0; pair < 16; pair++) begin
          output_chain = chain_seen[16 * block + pair];
          largest = larger(largest, output_chain[13:6]);
          nan = nan || output_chain[14];
        end
        if (!south_chain_end) begin
          largest = output_chain[13:6];
          nan = output_chain[14];
        end
        beat_out = vector_out[first_block + block];
        if (shared_exponent(largest, nan, out_format) !== beat_out[263:256])
          fail($sformatf("block %0d of %s: X %0d from the chain, the reference model gives %0d", first_block + block,
                         name, shared_exponent(largest, nan, out_format), beat_out[263:256]));
        vector_scales_checked++;
      end

      entry_base = (entry_base + pairs) % ENTRIES;
      first_block += job_blocks;
    end
    note($sformatf("case set %s: %0d blocks passed", name, first_block));
  endtask

  initial begin
    string test_name;
    int seed;
    int row;
    int cycles;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("row=%d", row))
      row = 7;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 12000;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h5bd1_e995);
    south_chain_end = row == 7;
    if (row == 7)
      place = "in row 7";
    else
      place = "in a middle row";
    $display("ewu_tile_tb: test %s, row %0d, seed %0d, period %0.3f ns", test_name, row, seed, period_ns);

    fork
      forever #(0.5 * period_ns) core_clk = ~core_clk;
    join_none

    start();
    case (test_name)
      "workload": run_vectors("workload");
      "special": run_vectors("special");
      "cases": begin
        run_vectors("formats");
        run_vectors("random");
        run_vectors("chain");
      end
      "traffic": test_traffic(cycles, 1'b0);
      "special_traffic": test_traffic(cycles, 1'b1);
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (holds_checked == 0 || chain_checked == 0 || loads_checked == 0 || vector_codes_checked != vector_codes_expected)
      fail("some checks did not run");
    note($sformatf("%0d blocks, %0d x, %0d reset cycles; %0d result loads (%0d more undefined), %0d held cycles and %0d chain outputs checked",
                   blocks_taken, x_taken, reset_cycles, loads_checked, loads_unknown, holds_checked, chain_checked));
    if (vector_codes_checked > 0)
      note($sformatf("%0d pairs of codes and %0d block scales agree with the reference model", vector_codes_checked,
                     vector_scales_checked));
    $display("BENCH PASS");
    $finish;
  end

endmodule
