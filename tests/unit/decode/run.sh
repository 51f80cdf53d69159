#!/bin/sh
# Check the element decoder against the reference model for every input.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/decode"
mkdir -p "$build"

echo "decode: generating vectors"
python3 "$root/tests/unit/decode/gen_vectors.py" "$build"

echo "decode: building the testbench"
verilator --binary -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" --top-module tb_decode \
    "$root/tests/unit/decode/tb_decode.v" "$root/rtl/tile/ewu_decode.v" \
    > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }

echo "decode: running"
"$build/obj/Vtb_decode" +vectors="$build/decode.hex"
