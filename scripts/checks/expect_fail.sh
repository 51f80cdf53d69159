#!/usr/bin/env bash
# Self-test of a check on a bad input
set -uo pipefail

# read the pattern, the log and the command
pattern=$1
log=$2
shift 3
mkdir -p "$(dirname "$log")"

# Only a failure that names the planted fault counts.
echo "selftest: running $* (log $log)"
"$@" 2>&1 | tee "$log" | grep --line-buffered -E '^(check-|  |bad input)'
status=${PIPESTATUS[0]}
line=$(grep -E -- "$pattern" "$log" | grep -m1 '  FAIL ')
if [[ $status -eq 0 ]]; then
    echo "selftest: FAIL, the check passed on the bad input"
    exit 1
fi
if [[ -z $line ]]; then
    echo "selftest: FAIL, the check failed without a FAIL line matching '$pattern'"
    exit 1
fi
echo "selftest: PASS, failed as expected: ${line#  FAIL }"
