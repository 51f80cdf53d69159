#!/bin/sh
# Stream blocks through one column of tiles and check the chain and the codes
# against the reference model.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/tile/bench"
mkdir -p "$build"

fma=$(ls "$root"/rtl/tile/ewu_fma*.v 2>/dev/null || true)
test -n "$fma" || { echo "tile: no FMA source in rtl/tile"; exit 1; }

echo "tile: generating vectors"
python3 "$root/tests/unit/tile/gen_vectors.py" "$build/vectors"

# The clock gate cell model comes from the PDK, renamed to the cell that the wrapper uses.
echo "tile: preparing the clock gate model"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
test -f "$cells" || { echo "tile: missing $cells"; exit 1; }
sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/g' "$cells" > "$build/asap7_seq_cells.v"

echo "tile: building the testbench"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    -DVECTORS="\"$build/vectors\"" --Mdir "$build/obj" --top-module tb_tile \
    "$root/tests/unit/tile/tb_tile.v" "$root"/rtl/tile/ewu_tile.v "$root"/rtl/tile/ewu_lane.v \
    "$root"/rtl/tile/ewu_decode.v "$root"/rtl/tile/ewu_result_buffer.v "$root"/rtl/tile/ewu_requant.v \
    "$root"/rtl/tile/ewu_max_chain.v $fma "$root/rtl/lib/ewu_clock_gate.v" "$build/asap7_seq_cells.v" \
    > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }

# With --nan-fault the bench must fail on a NaN other than 0x7FC00000 planted at one FMA.
if [ "${1:-}" = "--nan-fault" ]; then
    echo "tile: running with a planted NaN"
    if "$build/obj/Vtb_tile" +verilator+rand+reset+2 +verilator+seed+7 +nan_fault > "$build/nan_fault.log" 2>&1; then
        tail -5 "$build/nan_fault.log"
        echo "tile nan-fault: FAIL, the bench passed with the planted NaN"
        exit 1
    fi
    grep -A1 "NaN not canonical" "$build/nan_fault.log" | head -8 || true
    for point in "FMA NaN" "requantizer NaN"; do
        if ! grep -q "$point not canonical" "$build/nan_fault.log"; then
            echo "tile nan-fault: FAIL, no '$point not canonical' in $build/nan_fault.log"
            exit 1
        fi
    done
    grep "passed, .* failed" "$build/nan_fault.log"
    echo "tile nan-fault: PASS, both NaN checks failed on the planted NaN"
    exit 0
fi

echo "tile: running"
"$build/obj/Vtb_tile" +verilator+rand+reset+2 +verilator+seed+7
