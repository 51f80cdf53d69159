// Decode testbench

module tb_decode;

    reg  [7:0]  element;
    reg  [7:0]  scale;
    reg         format;
    wire [31:0] value;

    ewu_decode u_dut (
        .element (element),
        .scale   (scale),
        .format  (format),
        .value   (value)
    );

    integer     file;
    integer     fields;
    integer     passed;
    integer     failed;
    reg [31:0]  in_format;
    reg [31:0]  in_element;
    reg [31:0]  in_scale;
    reg [31:0]  expected;
    reg [1023:0] path;

    initial begin
        passed = 0;
        failed = 0;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("decode: no +vectors= file given");
            $fatal(1);
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("decode: cannot open %0s", path);
            $fatal(1);
        end

        // apply each vector and compare
        fields = $fscanf(file, "%h %h %h %h\n", in_format, in_element, in_scale, expected);
        while (fields == 4) begin
            format = in_format[0];
            element = in_element[7:0];
            scale = in_scale[7:0];
            #1;
            if (value === expected) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 10) begin
                    $display("decode: MISMATCH format %0d element %02h scale %02h: got %08h, expected %08h",
                             format, element, scale, value, expected);
                end
            end
            if ((passed + failed) % 16384 == 0) begin
                $display("decode: %0d vectors checked", passed + failed);
            end
            fields = $fscanf(file, "%h %h %h %h\n", in_format, in_element, in_scale, expected);
        end
        $fclose(file);

        // report
        $display("decode: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
