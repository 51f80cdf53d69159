#!/usr/bin/env python3
"""Write every element, scale and format with its decoded FP32 value."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ewu_model  # noqa: E402


def main():
    out_dir = pathlib.Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    path = out_dir / "decode.hex"
    count = 0
    with path.open("w") as out:
        for fmt in (ewu_model.FMT_E4M3, ewu_model.FMT_E5M2):
            for scale in range(256):
                for element in range(256):
                    value = ewu_model.decode(element, scale, fmt)
                    out.write(f"{fmt:x} {element:02x} {scale:02x} {value:08x}\n")
                    count += 1
            print(f"decode vectors: format {fmt} written", flush=True)
    print(f"decode vectors: {count} in {path}", flush=True)


if __name__ == "__main__":
    main()
