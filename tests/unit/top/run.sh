#!/usr/bin/env bash
# Top smoke test

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top/smoke
tile_rtl=${TILE_RTL:-$root/rtl/tile}
mkdir -p "$build"

fail() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

# check the tile sources
for file in ewu_tile.v ewu_fma.v; do
    [ -f "$tile_rtl/$file" ] || fail "no $tile_rtl/$file"
done

# make the clock gate model from the kit's RVT cell
# Verilator ignores specify blocks, which drive the cell's delayed_ nets, so tie those nets to the pins.
echo "run.sh: clock gate model"
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
    echo '`timescale 1ns/10ps'
    awk '/^`ifdef _udp_def_altos_latch_$/ {p = 1} p {print} p && /^`endif/ {exit}' "$cells"
    awk '/^module ICGx1_ASAP7_75t_R / {p = 1} p {print} p && /^endmodule/ {exit}' "$cells" \
        | sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' -e 's/delayed_\(ENA\|SE\|CLK\)/\1/g'
} > "$build/icg_model.v"
grep -q 'module ICGx1_ASAP7_75t_L' "$build/icg_model.v" || fail "no ICGx1 cell in $cells"

# lint the top against the tile sources, whose own warnings belong to the tile
echo "run.sh: lint"
printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s"\n' "$tile_rtl" "$build/icg_model.v" > "$build/lint_extra.vlt"
verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module ewu_top \
    "$root/tests/unit/top/lint.vlt" "$build/lint_extra.vlt" "$build/icg_model.v" \
    "$tile_rtl"/*.v "$root"/rtl/lib/*.v "$root"/rtl/top/*.v > "$build/lint.log" 2>&1 \
    || { cat "$build/lint.log"; fail "lint"; }

# make the vectors from the reference model
echo "run.sh: vectors"
python3 "$root/tests/unit/top/make_vectors.py" "$build/smoke"

# build the simulation
echo "run.sh: build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN --Mdir "$build/obj_dir" -o tb_ewu_top \
    --top-module tb_ewu_top "$root/tests/unit/top/tb_ewu_top.v" \
    "$root"/rtl/top/*.v "$root"/rtl/lib/*.v "$tile_rtl"/*.v "$build/icg_model.v" \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; fail "build"; }

# simulate
echo "run.sh: simulate"
jobs=$(wc -l < "$build/smoke.jobs.hex")
blocks=$(wc -l < "$build/smoke.in.hex")
"$build/obj_dir/tb_ewu_top" +vectors="$build/smoke" +jobs="$jobs" +blocks="$blocks" | tee "$build/sim.log"
grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$build/sim.log"
