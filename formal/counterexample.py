#!/usr/bin/env python3
"""Counterexample summary"""

import argparse
import sys

SHOWN = ("a", "b", "product_sum", "product_carry", "product_borrow", "addend", "subtract", "sticky", "total", "magnitude", "count")


def read_steps(path):
    """Return the top module and the values of its scope and instances at every solver step."""
    top = None
    codes = {}
    scope = []
    values = {}
    steps = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
                top = top or words[2]
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                codes.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
                continue
            if words[0].startswith("b") and len(words) == 2 and words[1] in codes:
                code, value = words[1], int(words[0][1:], 2)
            elif words[0][0] in "01" and words[0][1:] in codes:
                code, value = words[0][1:], int(words[0][0])
            else:
                continue

            # a new step number closes the step before it
            if "smt_step" in codes[code] and "smt_step" in values:
                steps.append(dict(values))
            for name in codes[code]:
                values[name] = value
    steps.append(values)
    return top, steps


def fp32(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    return f"0x{bits:08x} (sign {sign}, exponent {exponent}, fraction 0x{fraction:06x})"


def anticipation(values):
    for name in SHOWN:
        if name in values:
            print(f"  {name} = 0x{values[name]:x}")
    magnitude = values["magnitude"]
    count = values["count"]
    print(f"  leading one of the magnitude at bit {magnitude.bit_length() - 1}, "
          f"anticipated at bit {77 - count} (count {count})")


def zero_sum(steps):
    for step in range(1, len(steps)):
        state = steps[step]
        if state.get("u_fma.stage1_valid") == 1 and state.get("u_fma.plus_one") == 1 and state.get("u_fma.total") == 0:
            applied = steps[step - 1]
            for name in ("x", "y", "z"):
                print(f"  {name} = {fp32(applied[name])}")
            print(f"  stage 2 forms a zero total with the +1 in step {step}")
            return 0
    print("counterexample: FAIL, no step with a zero total and the +1")
    return 1


def nan(steps):
    for step in range(4, len(steps)):
        state = steps[step]
        result = state.get("result", 0)
        if state.get("out_valid") == 1 and (result >> 23) & 0xFF == 0xFF and result & 0x7FFFFF and result != 0x7FC00000:
            applied = steps[step - 4]
            for name in ("x", "y", "z"):
                print(f"  {name} = {fp32(applied[name])}")
            print(f"  result = {fp32(result)} in step {step}")
            return 0
    print("counterexample: FAIL, no step with a NaN other than 0x7fc00000")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    args = parser.parse_args()

    top, steps = read_steps(args.trace)
    last = steps[-1]
    if top in ("ewu_fma_lza_bound", "ewu_fma_window_bound") and "count" in last and "magnitude" in last:
        anticipation(last)
        return 0
    if top == "ewu_fma_zero_sum_bound":
        return zero_sum(steps)
    if top == "ewu_fma_nan_bound":
        return nan(steps)
    print(f"counterexample: FAIL, no summary for {top} in {args.trace}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
