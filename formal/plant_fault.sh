#!/usr/bin/env bash
# Faulty copies of the FMA for the proof self-test
set -euo pipefail

rtl=$1
output=$2
mkdir -p "$output/product" "$output/overflow"

# refuse a copy that the substitution missed
check_planted() {
    local file=$1
    local pattern=$2
    local planted
    planted=$(grep -c -F "$pattern" "$file" || true)
    if [[ $planted != 1 ]]; then
        echo "plant_fault: FAIL, the fault went into $planted places of $file instead of 1"
        exit 1
    fi
}

# Hold indicator column 64 at 0. The column is far above any width that an exhaustive
# simulation reaches, so only a full-width proof finds the fault.
echo "plant_fault: $rtl/ewu_fma_lza.v -> $output/ewu_fma_lza.v, indicator bit 64 stuck at 0"
sed 's/\.value (indicator)/.value (indicator \& ~(78'"'"'d1 << 64))/' "$rtl/ewu_fma_lza.v" > "$output/ewu_fma_lza.v"
check_planted "$output/ewu_fma_lza.v" "indicator & ~(78'd1 << 64)"

# Place the product two bits low in the window, where it can equal an aligned addend
# plus one.
echo "plant_fault: $rtl/ewu_fma.v -> $output/product/ewu_fma.v, product two bits low in the window"
sed -e 's/{{28{stage1_borrow}}, stage1_sum, 2'"'"'b00}/{{30{stage1_borrow}}, stage1_sum}/' \
    -e 's/{28'"'"'b0, stage1_carry, 2'"'"'b00}/{30'"'"'b0, stage1_carry}/' \
    "$rtl/ewu_fma.v" > "$output/product/ewu_fma.v"
check_planted "$output/product/ewu_fma.v" "{{30{stage1_borrow}}, stage1_sum}"
check_planted "$output/product/ewu_fma.v" "{30'b0, stage1_carry}"

# Miss the overflow at exponent 255, so that a finite sum can pack as a NaN.
echo "plant_fault: $rtl/ewu_fma.v -> $output/overflow/ewu_fma.v, no overflow at exponent 255"
sed 's/assign overflow = ~exponent\[9\] & (exponent\[8\] | (&exponent\[7:0\]));/assign overflow = ~exponent[9] \& exponent[8];/' \
    "$rtl/ewu_fma.v" > "$output/overflow/ewu_fma.v"
check_planted "$output/overflow/ewu_fma.v" "assign overflow = ~exponent[9] & exponent[8];"
