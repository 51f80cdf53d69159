#!/usr/bin/env bash
# Flow step rerun by content
set -euo pipefail

# read the output, the log, the inputs and, after --, the command
output=$1
log=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
shift

# Hash the command and the content of every input, so that a date alone never starts the step.
sum=$({ printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [[ -f $output && -f $output.sum && $(cat "$output.sum") == "$sum" ]]; then
    echo "rerun: $output is up to date"
    exit 0
fi

# Run the step into its log, and show the flow's own progress lines and the errors as they come.
echo "rerun: making $output (log $log)"
rm -f "$output.sum"
mkdir -p "$(dirname "$log")"
set +e
"$@" 2>&1 | tee "$log" | { grep --line-buffered -E '^(ewu:|\[ERROR|Error:|ERROR:)' || true; }
status=${PIPESTATUS[0]}
set -e
if [[ $status -ne 0 ]]; then
    echo "rerun: $output failed with status $status, see $log" >&2
    exit 1
fi
if [[ ! -f $output ]]; then
    echo "rerun: $output was not made" >&2
    exit 1
fi
echo "$sum" > "$output.sum"
