// Tile column testbench

module tb_tile;

    localparam ROWS = 8;
    localparam ENTRIES = 20;
    localparam MAX_JOBS = 64;
    localparam MAX_BLOCKS = 4096;

    // Row 0 holds a block's maximum 14 cycles after the top launches it (cycle 2 to cycle 16).
    localparam CHAIN_LATENCY = 14;

    reg clk;

    always #5 clk = ~clk;

    // column of tiles, row 0 at the top
    reg  [255:0] op_bus;
    reg  [74:0]  bc_bus;

    wire [256*ROWS-1:0] op_in;
    wire [75*ROWS-1:0]  bc_in;
    wire [128*ROWS-1:0] res_out;
    wire [15*ROWS-1:0]  max_out;
    wire [4*ROWS-1:0]   scan_out;
    wire [4*ROWS-1:0]   scan_ret_out;

    assign op_in[255:0] = op_bus;
    assign bc_in[74:0] = bc_bus;

    genvar r;

    generate
        for (r = 0; r < ROWS; r = r + 1) begin : row
            wire [223:0] south_op;
            wire [74:0]  south_bc;
            wire [111:0] south_res = (r == ROWS - 1) ? 112'd0 : res_out[128*(r+1)+111:128*(r+1)];
            wire [14:0]  south_max = (r == ROWS - 1) ? 15'd0 : max_out[15*(r+1)+14:15*(r+1)];
            wire [3:0]   scan_ret = (r == ROWS - 1) ? scan_out[4*r+3:4*r] : scan_ret_out[4*(r+1)+3:4*(r+1)];

            ewu_tile u_tile (
                .core_clk           (clk),
                .north_op_in        (op_in[256*r+255:256*r]),
                .south_op_out       (south_op),
                .north_bc_in        (bc_in[75*r+74:75*r]),
                .south_bc_out       (south_bc),
                .north_res_out      (res_out[128*r+127:128*r]),
                .south_res_in       (south_res),
                .north_max_out      (max_out[15*r+14:15*r]),
                .south_max_in       (south_max),
                .south_chain_end    (r == ROWS - 1),
                .north_scan_in      (4'd0),
                .south_scan_out     (scan_out[4*r+3:4*r]),
                .south_scan_ret_in  (scan_ret),
                .north_scan_ret_out (scan_ret_out[4*r+3:4*r])
            );

            if (r < ROWS - 1) begin : feed
                assign op_in[256*(r+1)+255:256*(r+1)] = {32'd0, south_op};
                assign bc_in[75*(r+1)+74:75*(r+1)] = south_bc;
            end
        end
    endgenerate

    wire [14:0]  top_max = max_out[14:0];
    wire [127:0] top_res = res_out[127:0];

    // The chain and the requantizer tell NaN from Inf by bit 22 alone, so every NaN that
    // an FMA writes to its buffer, and every NaN that a requantizer loads, must be
    // 0x7FC00000. Both are checked in every cycle.
    integer fma_nans;
    integer requant_nans;

    genvar c;
    genvar l;

    generate
        for (c = 0; c < ROWS; c = c + 1) begin : nan_row
            for (l = 0; l < 2; l = l + 1) begin : nan_lane
                wire        fma_valid = row[c].u_tile.lane[l].u_lane.fma_valid;
                wire [31:0] fma_result = row[c].u_tile.lane[l].u_lane.fma_result;
                wire        requant_valid = row[c].u_tile.lane[l].u_lane.u_requant.align_valid;
                wire [31:0] requant_result = row[c].u_tile.lane[l].u_lane.u_requant.result;

                always @(negedge clk) begin
                    if (fma_valid && (&fma_result[30:23]) && (|fma_result[22:0])) begin
                        fma_nans = fma_nans + 1;
                        if (fma_result !== 32'h7FC00000) begin
                            fail("FMA NaN not canonical");
                            $display("tile:   row %0d lane %0d FMA result %08h", c, l, fma_result);
                        end
                    end
                    if (requant_valid && (&requant_result[30:23]) && (|requant_result[22:0])) begin
                        requant_nans = requant_nans + 1;
                        if (requant_result !== 32'h7FC00000) begin
                            fail("requantizer NaN not canonical");
                            $display("tile:   row %0d lane %0d requantizer input %08h", c, l, requant_result);
                        end
                    end
                end
            end
        end
    endgenerate

    // vectors
    reg [31:0]  size [0:1];
    reg [71:0]  job_data [0:MAX_JOBS-1];
    reg [271:0] in_data [0:MAX_BLOCKS-1];
    reg [147:0] out_data [0:MAX_BLOCKS-1];
    integer     launch_cycle [0:MAX_BLOCKS-1];

    integer jobs;
    integer blocks;
    integer seed;
    integer passed;
    integer failed;
    integer held;
    integer cycle;

    // job state
    integer job;
    integer job_start;
    integer job_end;
    integer gap_percent;
    integer stall_percent;
    reg     [31:0] alpha;
    reg     [7:0]  config_bits;

    // stream state
    integer launched;
    integer chained;
    integer dispatched;
    integer checked;
    integer credits;
    integer pending [0:2];
    reg     [127:0] last_res;
    reg     have_last;

    task fail;
        input [8*64-1:0] what;
        begin
            failed = failed + 1;
            if (failed <= 20) begin
                $display("tile: MISMATCH cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // check the row 0 chain output and the result slots after each edge
    task check_outputs;
        input check_chain;
        reg [147:0] expect_block;
        begin
            if (check_chain && top_max[0]) begin
                if (chained >= launched) begin
                    fail("chain valid without a block");
                end else begin
                    expect_block = out_data[chained];
                    if (cycle - launch_cycle[chained] != CHAIN_LATENCY) begin
                        fail("chain latency");
                        $display("tile:   block %0d left row 0 after %0d cycles", chained, cycle - launch_cycle[chained]);
                    end else if (top_max[5:1] != chained % ENTRIES) begin
                        fail("chain index");
                        $display("tile:   block %0d index %0d", chained, top_max[5:1]);
                    end else if (top_max[13:6] != expect_block[143:136] || top_max[14] != expect_block[144]) begin
                        fail("chain maximum");
                        $display("tile:   block %0d got exp %02h nan %0d, expected exp %02h nan %0d",
                                 chained, top_max[13:6], top_max[14], expect_block[143:136], expect_block[144]);
                    end else begin
                        passed = passed + 1;
                    end
                    chained = chained + 1;
                end
            end
            if (pending[2] >= 0) begin
                expect_block = out_data[pending[2]];
                if (top_res !== expect_block[127:0]) begin
                    fail("result codes");
                    $display("tile:   block %0d x %02h got %032h", pending[2], expect_block[135:128], top_res);
                    $display("tile:   block %0d expected   %032h", pending[2], expect_block[127:0]);
                end else begin
                    passed = passed + 1;
                end
                checked = checked + 1;
                last_res = top_res;
                have_last = 1'b1;
                if (checked % 250 == 0) begin
                    $display("tile: %0d blocks checked", checked);
                end
            end else if (have_last && top_res !== last_res) begin
                fail("result register changed without an X");
                last_res = top_res;
            end else if (have_last) begin
                held = held + 1;
            end
            pending[2] = pending[1];
            pending[1] = pending[0];
            pending[0] = -1;
        end
    endtask

    // drive the broadcast as the top's registers would
    task drive_settings;
        begin
            bc_bus[22] = config_bits[0];
            bc_bus[23] = config_bits[1];
            bc_bus[24] = config_bits[2];
            bc_bus[26:25] = config_bits[5:4];
            bc_bus[58:27] = alpha;
        end
    endtask

    task drive_idle;
        begin
            bc_bus[0] = 1'b0;
            bc_bus[5:1] = $random(seed);
            bc_bus[21:6] = $random(seed);
            bc_bus[59] = 1'b0;
            bc_bus[72:60] = $random(seed);
            op_bus = {8{$random(seed)}};
        end
    endtask

    task drive_x;
        reg [147:0] expect_block;
        begin
            if (dispatched < chained && ($random(seed) & 32'h7FFFFFFF) % 100 >= stall_percent) begin
                expect_block = out_data[dispatched];
                bc_bus[59] = 1'b1;
                bc_bus[67:60] = expect_block[135:128];
                bc_bus[72:68] = dispatched % ENTRIES;
                pending[0] = dispatched;
                dispatched = dispatched + 1;
                credits = credits + 1;
            end
        end
    endtask

    task drive_block;
        reg [271:0] block;
        begin
            if (launched < job_end && credits > 0 && ($random(seed) & 32'h7FFFFFFF) % 100 >= gap_percent) begin
                block = in_data[launched];
                bc_bus[0] = 1'b1;
                bc_bus[5:1] = launched % ENTRIES;
                bc_bus[13:6] = block[263:256];
                bc_bus[21:14] = block[271:264];
                op_bus = block[255:0];
                launch_cycle[launched] = cycle;
                launched = launched + 1;
                credits = credits - 1;
            end
        end
    endtask

    // Junk blocks and an X are sent and then cleared by rst, so nothing may leave the column.
    task reset_column;
        input integer junk;
        integer k;
        begin
            for (k = 0; k < junk; k = k + 1) begin
                @(negedge clk);
                cycle = cycle + 1;
                check_outputs(1'b0);
                drive_idle;
                bc_bus[0] = 1'b1;
                bc_bus[59] = k == junk - 1;
            end
            for (k = 0; k < 3; k = k + 1) begin
                @(negedge clk);
                cycle = cycle + 1;
                check_outputs(1'b0);
                drive_idle;
                bc_bus[0] = $random(seed);
                bc_bus[59] = $random(seed);
                bc_bus[73] = 1'b1;
            end
            for (k = 0; k < 40; k = k + 1) begin
                @(negedge clk);
                cycle = cycle + 1;
                if (top_max[0]) begin
                    fail("chain valid after rst");
                end
                check_outputs(1'b0);
                drive_idle;
                bc_bus[73] = 1'b0;
            end
        end
    endtask

    integer k;
    integer job_cycles;
    reg     nan_fault;
    reg     nan_planted;

    initial begin
        clk = 1'b0;
        seed = 5;
        passed = 0;
        failed = 0;
        fma_nans = 0;
        requant_nans = 0;
        nan_fault = $test$plusargs("nan_fault");
        nan_planted = 1'b0;
        held = 0;
        cycle = 0;
        have_last = 1'b0;
        pending[0] = -1;
        pending[1] = -1;
        pending[2] = -1;
        bc_bus = 75'd0;
        op_bus = 256'd0;

        // load the vectors
        size[0] = 0;
        size[1] = 0;
        $readmemh({`VECTORS, "/tile.size.hex"}, size);
        $readmemh({`VECTORS, "/tile.jobs.hex"}, job_data);
        $readmemh({`VECTORS, "/tile.in.hex"}, in_data);
        $readmemh({`VECTORS, "/tile.out.hex"}, out_data);
        jobs = size[0];
        blocks = size[1];
        if (jobs == 0 || blocks == 0 || jobs > MAX_JOBS || blocks > MAX_BLOCKS) begin
            $display("tile: bad vector size, %0d jobs and %0d blocks", jobs, blocks);
            $fatal(1);
        end
        $display("tile: %0d jobs, %0d blocks", jobs, blocks);

        // reset from a random state
        alpha = 32'd0;
        config_bits = 8'd0;
        drive_settings;
        launched = 0;
        chained = 0;
        dispatched = 0;
        checked = 0;
        credits = ENTRIES;
        $display("tile: reset");
        reset_column(0);

        // run each job with the array empty between jobs
        job_start = 0;
        for (job = 0; job < jobs; job = job + 1) begin
            gap_percent = job_data[job][71:64];
            stall_percent = job_data[job][63:56];
            job_end = job_start + job_data[job][55:40];
            alpha = job_data[job][39:8];
            config_bits = job_data[job][7:0];
            $display("tile: job %0d, config %02h, alpha %08h, %0d blocks", job, config_bits, alpha, job_end - job_start);

            // With +nan_fault, the first job with a NaN alpha gets 0x7FA00000, a NaN with
            // bit 22 clear, at the output of row 0 lane 0.
            if (nan_fault && !nan_planted && (&alpha[30:23]) && (|alpha[22:0])) begin
                $display("tile: planting NaN 7fa00000 at the FMA output of row 0 lane 0");
                force row[0].u_tile.lane[0].u_lane.fma_result = 32'h7FA00000;
                nan_planted = 1'b1;
            end
            @(negedge clk);
            cycle = cycle + 1;
            check_outputs(1'b1);
            drive_idle;
            drive_settings;
            job_cycles = 0;
            while (checked < job_end && job_cycles < 100000) begin
                @(negedge clk);
                cycle = cycle + 1;
                job_cycles = job_cycles + 1;
                check_outputs(1'b1);
                drive_idle;
                drive_x;
                drive_block;
            end
            if (checked < job_end) begin
                $display("tile: job %0d stopped after %0d of %0d blocks", job, checked - job_start, job_end - job_start);
                $display("tile: %0d passed, %0d failed", passed, failed + 1);
                $fatal(1);
            end
            $display("tile: job %0d done, %0d blocks in %0d cycles", job, job_end - job_start, job_cycles);
            if (nan_planted) begin
                release row[0].u_tile.lane[0].u_lane.fma_result;
            end
            job_start = job_end;
            if (job == jobs / 2) begin
                $display("tile: reset in the middle of junk traffic");
                reset_column(6);
            end
        end

        // drain and report
        for (k = 0; k < 30; k = k + 1) begin
            @(negedge clk);
            cycle = cycle + 1;
            check_outputs(1'b1);
            drive_idle;
        end
        if (checked != blocks || chained != blocks) begin
            $display("tile: only %0d of %0d blocks checked", checked, blocks);
            failed = failed + 1;
        end
        $display("tile: %0d idle cycles held the result register", held);
        $display("tile: %0d NaN results left the FMAs and %0d entered the requantizers", fma_nans, requant_nans);
        if (fma_nans == 0 || requant_nans == 0) begin
            $display("tile: MISMATCH no NaN reached the checks");
            failed = failed + 1;
        end
        $display("tile: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
