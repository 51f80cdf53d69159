#!/bin/sh
# FMA stage timing
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/fma"
nldm="${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}/platforms/asap7/lib/NLDM"
mkdir -p "$build/lib"

echo "fma timing: unpacking the LVT SS Liberty files"
for group in AO INVBUF OA SIMPLE; do
    lib=$(ls "$nldm"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz | head -1)
    gzip -dc "$lib" > "$build/lib/$(basename "$lib" .gz)"
done
cp "$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$build/lib/"

# Flop the operands in front of the FMA so that stage 1 is timed from a register.
cat > "$build/ewu_fma_timing.v" <<'VERILOG'
module ewu_fma_timing (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [31:0] x,
    input  wire [31:0] y,
    input  wire [31:0] z,
    output wire        out_valid,
    output wire [31:0] result
);
    reg        input_valid;
    reg [31:0] input_x;
    reg [31:0] input_y;
    reg [31:0] input_z;
    always @(posedge clk) begin
        input_valid <= in_valid;
        input_x <= x;
        input_y <= y;
        input_z <= z;
    end
    ewu_fma u_fma (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .in_valid    (input_valid),
        .x           (input_x),
        .y           (input_y),
        .z           (input_z),
        .out_valid   (out_valid),
        .result      (result)
    );
endmodule
VERILOG

# Map once with ABC at a 1000 ps target, as a quick check, and once with the flow's speed script.
for mapping in quick flow; do
    echo "fma timing: synthesizing, $mapping mapping"
    FMA_MAPPING=$mapping FMA_BUILD="$build" FMA_ROOT="$root" \
        yosys -q -l "$build/synth_$mapping.log" -c "$root/tests/unit/fma/synth.tcl"

    echo "fma timing: running OpenSTA, $mapping mapping"
    FMA_MAPPING=$mapping FMA_BUILD="$build" \
        sta -no_init -no_splash -threads 3 -exit "$root/tests/unit/fma/sta.tcl" > "$build/sta_$mapping.log"
    grep "^fma timing:" "$build/sta_$mapping.log" | grep -v endpoints
done
