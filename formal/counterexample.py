#!/usr/bin/env python3
"""Counterexample summary"""

import argparse
import sys

SHOWN = ("a", "b", "product_sum", "product_carry", "product_borrow", "addend", "subtract", "sticky", "total", "magnitude", "count")


def read_top(path):
    """Return the last value of every variable in the top scope of a VCD file."""
    codes = {}
    values = {}
    depth = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1:
                codes[words[3]] = words[4]
            elif words[0].startswith("b") and len(words) == 2 and words[1] in codes:
                values[codes[words[1]]] = int(words[0][1:], 2)
            elif words[0][0] in "01" and words[0][1:] in codes:
                values[codes[words[0][1:]]] = int(words[0][0])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    args = parser.parse_args()

    values = read_top(args.trace)
    if "count" not in values or "magnitude" not in values:
        print(f"counterexample: FAIL, no count or magnitude in {args.trace}")
        return 1

    # print the inputs and the anticipation
    for name in SHOWN:
        if name in values:
            print(f"  {name} = 0x{values[name]:x}")
    magnitude = values["magnitude"]
    count = values["count"]
    print(f"  leading one of the magnitude at bit {magnitude.bit_length() - 1}, "
          f"anticipated at bit {77 - count} (count {count})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
