// FMA unit testbench

`timescale 1ns / 10ps

module tb_fma;

    reg         clk;
    reg         rst;
    reg         test_enable;
    reg         in_valid;
    reg  [31:0] x;
    reg  [31:0] y;
    reg  [31:0] z;
    wire        out_valid;
    wire [31:0] result;

    ewu_fma u_dut (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .in_valid    (in_valid),
        .x           (x),
        .y           (y),
        .z           (z),
        .out_valid   (out_valid),
        .result      (result)
    );

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // Inputs change and outputs are checked on the falling edge. A vector applied at one
    // falling edge must appear at the fourth falling edge after it.
    localparam LATENCY = 4;
    localparam RESET_AT = 150000;

    integer      file;
    integer      fields;
    integer      read_count;
    integer      passed;
    integer      failed;
    integer      cycle;
    integer      gap;
    integer      stage;
    integer      seed;
    integer      replay_count;
    integer      replay_next;
    integer      reset_cycles;
    reg          reset_done;
    reg          input_done;
    reg [1023:0] path;
    reg [31:0]   next_x;
    reg [31:0]   next_y;
    reg [31:0]   next_z;
    reg [31:0]   next_expected;
    reg [31:0]   held;
    reg          held_known;

    reg          pending_valid    [0:LATENCY-1];
    reg [31:0]   pending_expected [0:LATENCY-1];
    reg [95:0]   pending_operands [0:LATENCY-1];
    integer      pending_index    [0:LATENCY-1];

    // vectors dropped by the reset, applied again afterwards
    reg [31:0]   replay_expected  [0:LATENCY-1];
    reg [95:0]   replay_operands  [0:LATENCY-1];
    integer      replay_index     [0:LATENCY-1];

    // read the next vector, if any
    task fetch;
        begin
            fields = $fscanf(file, "%h %h %h %h\n", next_x, next_y, next_z, next_expected);
            if (fields != 4) begin
                input_done = 1'b1;
            end
        end
    endtask

    // Traffic changes every 20,000 vectors: back-to-back, short random gaps, long bursts
    // with long gaps, and gates held open by test_enable.
    function integer gap_after;
        input integer index;
        integer phase;
        integer draw;
        begin
            phase = (index / 20000) % 4;
            draw = $random(seed) & 255;
            if (phase == 0) begin
                gap_after = 0;
            end else if (phase == 1) begin
                gap_after = (draw < 64) ? (draw % 3) + 1 : 0;
            end else begin
                gap_after = (draw < 8) ? (draw % 7) + 2 : 0;
            end
        end
    endfunction

    initial begin
        passed = 0;
        failed = 0;
        replay_count = 0;
        replay_next = 0;
        read_count = 0;
        cycle = 0;
        gap = 0;
        seed = 1;
        input_done = 1'b0;
        reset_done = 1'b0;
        held_known = 1'b0;
        held = 32'b0;
        for (stage = 0; stage < LATENCY; stage = stage + 1) begin
            pending_valid[stage] = 1'b0;
            pending_expected[stage] = 32'b0;
            pending_operands[stage] = 96'b0;
            pending_index[stage] = 0;
        end

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("fma: no +vectors= file given");
            $fatal(1);
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("fma: cannot open %0s", path);
            $fatal(1);
        end
        fetch;
        if (input_done) begin
            $display("fma: %0s holds no vectors", path);
            $fatal(1);
        end

        // start in reset with traffic at the input
        reset_cycles = 4;
        rst = 1'b1;
        test_enable = 1'b0;
        in_valid = 1'b1;
        x = 32'h3F800000;
        y = 32'h3F800000;
        z = 32'h3F800000;
    end

    always @(negedge clk) begin
        cycle = cycle + 1;

        // check the output stage
        if (out_valid !== pending_valid[LATENCY-1]) begin
            failed = failed + 1;
            $display("fma: cycle %0d out_valid %b, expected %b", cycle, out_valid, pending_valid[LATENCY-1]);
        end else if (pending_valid[LATENCY-1]) begin
            if (result === pending_expected[LATENCY-1]) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 20) begin
                    $display("fma: vector %0d x %h y %h z %h gave %h, expected %h", pending_index[LATENCY-1],
                             pending_operands[LATENCY-1][95:64], pending_operands[LATENCY-1][63:32],
                             pending_operands[LATENCY-1][31:0], result, pending_expected[LATENCY-1]);
                end
            end
            held = result;
            held_known = 1'b1;
        end else if (held_known && !test_enable && result !== held) begin
            failed = failed + 1;
            $display("fma: cycle %0d result changed to %h with no new result", cycle, result);
        end

        // advance the expected pipeline
        for (stage = LATENCY - 1; stage > 0; stage = stage - 1) begin
            pending_valid[stage] = pending_valid[stage-1];
            pending_expected[stage] = pending_expected[stage-1];
            pending_operands[stage] = pending_operands[stage-1];
            pending_index[stage] = pending_index[stage-1];
        end
        pending_valid[0] = 1'b0;

        // reset once in mid-traffic, then apply the dropped vectors again
        if (read_count == RESET_AT && reset_done == 1'b0) begin
            reset_done = 1'b1;
            reset_cycles = 2;
            $display("fma: reset in mid-traffic after %0d vectors", read_count);
        end

        if (reset_cycles > 0) begin
            rst = 1'b1;
            in_valid = 1'b1;
            x = $random(seed);
            y = $random(seed);
            z = $random(seed);
            for (stage = LATENCY - 1; stage >= 0; stage = stage - 1) begin
                if (pending_valid[stage]) begin
                    replay_expected[replay_count] = pending_expected[stage];
                    replay_operands[replay_count] = pending_operands[stage];
                    replay_index[replay_count] = pending_index[stage];
                    replay_count = replay_count + 1;
                end
                pending_valid[stage] = 1'b0;
            end
            held_known = 1'b0;
            reset_cycles = reset_cycles - 1;
        end else begin
            rst = 1'b0;

            // apply the next vector, or a gap with junk operands
            test_enable = ((read_count / 20000) % 4) == 3;
            if (replay_next < replay_count && gap == 0) begin
                in_valid = 1'b1;
                {x, y, z} = replay_operands[replay_next];
                pending_valid[0] = 1'b1;
                pending_expected[0] = replay_expected[replay_next];
                pending_operands[0] = replay_operands[replay_next];
                pending_index[0] = replay_index[replay_next];
                replay_next = replay_next + 1;
            end else if (!input_done && gap == 0) begin
                in_valid = 1'b1;
                x = next_x;
                y = next_y;
                z = next_z;
                pending_valid[0] = 1'b1;
                pending_expected[0] = next_expected;
                pending_operands[0] = {next_x, next_y, next_z};
                pending_index[0] = read_count;
                read_count = read_count + 1;
                gap = gap_after(read_count);
                if (read_count % 25000 == 0) begin
                    $display("fma: %0d vectors applied, %0d passed, %0d failed", read_count, passed, failed);
                end
                fetch;
            end else begin
                in_valid = 1'b0;
                x = $random(seed);
                y = $random(seed);
                z = $random(seed);
                if (gap > 0) begin
                    gap = gap - 1;
                end
            end
        end

        // drain, then report
        if (input_done && replay_next == replay_count && !pending_valid[0] && !pending_valid[1] && !pending_valid[2] && !pending_valid[3]) begin
            $display("fma: %0d vectors applied again after the reset", replay_count);
            $display("fma: %0d passed, %0d failed", passed, failed);
            if (failed != 0 || passed != read_count) begin
                $fatal(1);
            end
            $finish;
        end
    end

endmodule
