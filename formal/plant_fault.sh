#!/usr/bin/env bash
# Faulty anticipator for the proof self-test
set -euo pipefail

source=$1
output=$2
mkdir -p "$(dirname "$output")"

# Hold indicator column 64 at 0. The column is far above any width that an exhaustive
# simulation reaches, so only a full-width proof finds the fault.
echo "plant_fault: $source -> $output, indicator bit 64 stuck at 0"
sed 's/\.value (indicator)/.value (indicator \& ~(78'"'"'d1 << 64))/' "$source" > "$output"

# refuse a copy that the substitution missed
planted=$(grep -c "indicator & ~(78'd1 << 64)" "$output" || true)
if [[ $planted != 1 ]]; then
    echo "plant_fault: FAIL, the fault went into $planted places instead of 1"
    exit 1
fi
