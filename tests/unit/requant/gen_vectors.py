#!/usr/bin/env python3
"""Write FP32 results, block scales and output formats with their element codes."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ewu_model  # noqa: E402

EXPONENTS = (1, 2, 3, 6, 7, 8, 9, 10, 11, 100, 126, 127, 128, 129, 135, 200, 245, 250, 252, 253, 254)
WINDOW = 14


def results():
    """FMA results: normal values around every rounding point, zeros, Inf and the quiet NaN."""
    rng = random.Random(7)
    values = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000]
    for exponent in EXPONENTS:
        for top in range(64):
            for low in (0, 1, 0x1FFFF, rng.getrandbits(17)):
                fraction = (top << 17) | low
                for sign in (0, 1):
                    values.append((sign << 31) | (exponent << 23) | fraction)
    return values


def scales(value):
    """Block scales that move this value across every code of each format."""
    exponent = ewu_model.fp32_exponent(value)
    if exponent in (0, 0xFF):
        return list(range(0, 256, 3)) + [253, 254, 255]
    near = range(max(exponent - WINDOW, 0), min(exponent + WINDOW, 254) + 1)
    return sorted(set(near) | {0, 253, 254, 255})


def main():
    out_dir = pathlib.Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    path = out_dir / "requant.hex"
    values = results()
    count = 0
    with path.open("w") as out:
        for out_fmt in (ewu_model.OUT_E4M3, ewu_model.OUT_E2M3, ewu_model.OUT_E2M1):
            for value in values:
                for x in scales(value):
                    code = ewu_model.requant(value, x, out_fmt)
                    out.write(f"{out_fmt:x} {x:02x} {value:08x} {code:02x}\n")
                    count += 1
            print(f"requant vectors: format {out_fmt} written", flush=True)
    print(f"requant vectors: {count} in {path}", flush=True)


if __name__ == "__main__":
    main()
