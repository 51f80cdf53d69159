// Requantizer testbench

module tb_requant;

    reg         clk;
    reg         align_valid;
    reg         round_valid;
    reg  [1:0]  out_format;
    reg  [7:0]  shared_exponent;
    reg  [31:0] result;
    wire [7:0]  code;

    ewu_requant u_dut (
        .clk             (clk),
        .test_enable     (1'b0),
        .align_valid     (align_valid),
        .round_valid     (round_valid),
        .out_format      (out_format),
        .shared_exponent (shared_exponent),
        .result          (result),
        .code            (code)
    );

    always #5 clk = ~clk;

    integer      file;
    integer      fields;
    integer      passed;
    integer      failed;
    integer      held;
    integer      seed;
    reg [31:0]   in_format;
    reg [31:0]   in_x;
    reg [31:0]   in_result;
    reg [31:0]   in_code;
    reg [1023:0] path;

    // expected codes in flight, two stages
    reg          pending_valid [0:1];
    reg [7:0]    pending_code [0:1];
    reg [31:0]   pending_result [0:1];
    reg [7:0]    pending_x [0:1];
    reg [7:0]    last_code;
    reg          have_last;
    reg          have_vector;

    task check_and_shift;
        input       dispatch;
        input [7:0] dispatch_code;
        begin
            if (pending_valid[1]) begin
                if (code === pending_code[1]) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    if (failed <= 10) begin
                        $display("requant: MISMATCH format %0d x %02h result %08h: got %02h, expected %02h",
                                 out_format, pending_x[1], pending_result[1], code, pending_code[1]);
                    end
                end
                last_code = code;
                have_last = 1'b1;
                if ((passed + failed) % 100000 == 0) begin
                    $display("requant: %0d vectors checked", passed + failed);
                end
            end else if (have_last && code !== last_code) begin
                failed = failed + 1;
                $display("requant: MISMATCH code changed from %02h to %02h without a new X", last_code, code);
                last_code = code;
            end else if (have_last) begin
                held = held + 1;
            end
            pending_valid[1] = pending_valid[0];
            pending_code[1] = pending_code[0];
            pending_result[1] = pending_result[0];
            pending_x[1] = pending_x[0];
            pending_valid[0] = dispatch;
            pending_code[0] = dispatch_code;
            pending_result[0] = result;
            pending_x[0] = shared_exponent;
        end
    endtask

    initial begin
        clk = 1'b0;
        align_valid = 1'b0;
        round_valid = 1'b0;
        out_format = 2'd0;
        shared_exponent = 8'd0;
        result = 32'd0;
        passed = 0;
        failed = 0;
        held = 0;
        seed = 11;
        have_last = 1'b0;
        pending_valid[0] = 1'b0;
        pending_valid[1] = 1'b0;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("requant: no +vectors= file given");
            $fatal(1);
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("requant: cannot open %0s", path);
            $fatal(1);
        end

        fields = $fscanf(file, "%h %h %h %h\n", in_format, in_x, in_result, in_code);
        have_vector = fields == 4;

        // stream the vectors with random idle cycles, drained at each format change
        while (have_vector || pending_valid[0] || pending_valid[1]) begin
            @(negedge clk);
            round_valid = align_valid;
            if (have_vector && in_format[1:0] != out_format) begin
                if (pending_valid[0] || pending_valid[1] || align_valid) begin
                    align_valid = 1'b0;
                    check_and_shift(1'b0, 8'd0);
                end else begin
                    out_format = in_format[1:0];
                    $display("requant: output format %0d", out_format);
                    align_valid = 1'b0;
                    check_and_shift(1'b0, 8'd0);
                end
            end else if (have_vector && ($random(seed) & 7) != 0) begin
                shared_exponent = in_x[7:0];
                result = in_result;
                align_valid = 1'b1;
                check_and_shift(1'b1, in_code[7:0]);
                fields = $fscanf(file, "%h %h %h %h\n", in_format, in_x, in_result, in_code);
                have_vector = fields == 4;
            end else begin
                shared_exponent = $random(seed);
                result = $random(seed);
                align_valid = 1'b0;
                check_and_shift(1'b0, 8'd0);
            end
        end
        $fclose(file);

        // report
        $display("requant: %0d idle cycles held the code", held);
        $display("requant: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
