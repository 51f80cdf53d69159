#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status

# run one step in the background, recording its exit code
step() {
    local name=$1
    shift
    echo "ci: start $name"
    (
        "$@" > "$logs/$name.log" 2>&1
        echo $? > "$logs/$name.status"
    ) &
}

# model, vectors and unit benches, one after another
models() {
    python3 -m unittest discover -s model -v &&
    python3 model/gen_cases.py --check &&
    tests/unit/decode/run.sh &&
    tests/unit/requant/run.sh &&
    tests/unit/fma/run.sh &&
    tests/unit/tile/run.sh &&
    tests/unit/tile/run.sh --nan-fault &&
    tests/unit/top/run.sh
}

# tile through placement, its own floorplan check, then constraints and taps of both levels
flow() {
    make ci-flow &&
    make check-ci &&
    make early TILE_VIEWS_FROM=place
}

step models models
step signoff_tile signoff run -j 3 signoff/ewu_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ewu_tile.ci
step signoff_top signoff run -j 3 signoff/ewu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ewu_top.ci
step flow flow

# wait for every step, then report each
wait
passed=0
failed=0
for name in models signoff_tile signoff_top flow; do
    status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "ci: PASS $name"
    else
        failed=$((failed + 1))
        echo "ci: FAIL $name (exit $status), last lines of $logs/$name.log:"
        tail -n 20 "$logs/$name.log" | sed 's/^/    /'
    fi
    grep -h "^SIGNOFF \|^figures:" "$logs/$name.log" | sed 's/^/    /' || true
done

echo "ci: $passed passed, $failed failed"
[ "$failed" = 0 ]
