#!/bin/sh
# FMA unit bench
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/fma"
mkdir -p "$build"

echo "fma: generating vectors"
python3 "$root/tests/unit/fma/gen_vectors.py" --out "$build/vectors.hex"

# Verilator simulates the clock gate from the kit's RVT cell model under the LVT name.
cells="${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
echo "fma: preparing the clock gate model"
sed 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/' "$cells" > "$build/asap7_seq_sim.v"
grep -q "module ICGx1_ASAP7_75t_L" "$build/asap7_seq_sim.v"

echo "fma: building the testbench"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --Mdir "$build/obj" --top-module tb_fma \
    "$root/tests/unit/fma/tb_fma.v" \
    "$root"/rtl/tile/ewu_fma*.v \
    "$root/rtl/lib/ewu_clock_gate.v" \
    "$build/asap7_seq_sim.v" \
    > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }

echo "fma: running"
"$build/obj/Vtb_fma" +vectors="${1:-$build/vectors.hex}"
