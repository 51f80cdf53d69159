#!/bin/sh
# Check the requantizer against the reference model.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/requant"
mkdir -p "$build"

echo "requant: generating vectors"
python3 "$root/tests/unit/requant/gen_vectors.py" "$build"

# The clock gate cell model comes from the PDK, renamed to the cell that the wrapper uses.
echo "requant: preparing the clock gate model"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
test -f "$cells" || { echo "requant: missing $cells"; exit 1; }
sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/g' "$cells" > "$build/asap7_seq_cells.v"

echo "requant: building the testbench"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" --top-module tb_requant \
    "$root/tests/unit/requant/tb_requant.v" "$root/rtl/tile/ewu_requant.v" \
    "$root/rtl/lib/ewu_clock_gate.v" "$build/asap7_seq_cells.v" \
    > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }

echo "requant: running"
"$build/obj/Vtb_requant" +vectors="$build/requant.hex"
