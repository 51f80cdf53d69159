#!/usr/bin/env bash
# FMA proofs
set -uo pipefail

mode=${1:?usage: formal/prove.sh prove|selftest}
target=prove
[[ $mode == selftest ]] && target=prove-selftest
work=build/prove
prefix=$work/ewu_fma_lza
mkdir -p "$work"

# require the tools
for tool in sby yosys yosys-smtbmc yosys-abc z3 python3; do
    command -v "$tool" >/dev/null || { echo "$target: FAIL ($tool is not installed)"; exit 1; }
done

# choose the tasks and the outcome that each must reach
if [[ $mode == prove ]]; then
    tasks="lza_z3 lza_pdr window_z3 window_pdr zero_sum_z3 nan_z3"
    expected=PASS
elif [[ $mode == selftest ]]; then
    tasks="lza_z3_selftest lza_pdr_selftest window_z3_selftest window_pdr_selftest zero_sum_z3_selftest nan_z3_selftest"
    expected=FAIL
    formal/plant_fault.sh rtl/tile "$work/selftest" || exit 1
else
    echo "$target: FAIL (unknown mode $mode)"
    exit 1
fi
log=$work/$mode.log

# clear earlier results, so that no old status can stand in for this run
for task in $tasks; do
    rm -rf "${prefix}_$task"
done

# Run the tasks side by side within 4 processes. SBY stops each one after its own
# timeout, and a stopped task is a failure below.
echo "$target: running $tasks (log $log)"
sby -j 4 -f --prefix "$prefix" formal/ewu_fma_lza.sby $tasks 2>&1 | tee "$log" \
    | grep --line-buffered -E '(DONE|failed assertion|counterexample trace)'

# Read every task's own status. A missing status, a timeout or an error fails.
failed=""
for task in $tasks; do
    directory=${prefix}_$task
    status=$(cut -d' ' -f1 "$directory/status" 2>/dev/null)
    seconds=$(grep -o 'Elapsed clock time.*(\([0-9]*\))' "$directory/logfile.txt" 2>/dev/null | grep -o '([0-9]*)' | tr -d '()')
    if [[ $status != "$expected" ]]; then
        echo "$target $task: FAIL (status ${status:-missing}, expected $expected)"
        failed="$failed $task"
        continue
    fi

    # A self-test counts only with a counterexample trace.
    if [[ $mode == selftest ]]; then
        trace=$directory/engine_0/trace.vcd
        if [[ ! -s $trace ]] || ! grep -q 'failed assertion' "$directory/logfile.txt"; then
            echo "$target $task: FAIL (no counterexample trace)"
            failed="$failed $task"
            continue
        fi
        echo "$target $task: PASS, the faulty copy fails in ${seconds:-?} s with this counterexample:"
        python3 formal/counterexample.py "$trace" || failed="$failed $task"
    else
        echo "$target $task: PASS in ${seconds:-?} s"
    fi
done

if [[ -n $failed ]]; then
    echo "$target: FAIL (${failed# })"
    exit 1
fi
echo "$target: PASS"
