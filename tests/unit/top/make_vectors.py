#!/usr/bin/env python3
"""Top smoke test vectors"""

import os
import random
import sys

# keep the model folder free of byte code
sys.dont_write_bytecode = True
sys.path.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import ewu_model as model  # noqa: E402

# traffic pattern of a job in the testbench
STREAM = 0
RANDOM = 1
STALL = 2
CORE_RESET = 3
FABRIC_RESET = 4

# mode, fmt_a, fmt_b, out_fmt, alpha, blocks, pattern
JOBS = [
    (1, 0, 0, 0, 0x3FC00000, 64, STREAM),
    (0, 1, 0, 1, 0x3F800000, 40, RANDOM),
    (1, 0, 1, 2, 0xBF400000, 48, STALL),
    (0, 0, 0, 0, 0x3F800000, 0, STREAM),
    (0, 1, 1, 3, 0x3F800000, 16, RANDOM),
    (1, 0, 0, 0, 0x40200000, 40, CORE_RESET),
    (0, 0, 0, 2, 0x3F800000, 12, STREAM),
    (1, 1, 0, 1, 0xC0000000, 40, FABRIC_RESET),
    (1, 0, 0, 0, 0x3E800000, 40, RANDOM),
]


def element(rng, fmt):
    # keep NaN and Inf rare, so most blocks carry real values
    while True:
        code = rng.randrange(256)
        special = (code & 0x7F) == 0x7F if fmt == model.FMT_E4M3 else (code & 0x7C) == 0x7C
        if not special or rng.random() < 0.002:
            return code


def beat(rng, fmt):
    scale = rng.randrange(116, 138) if rng.random() < 0.97 else rng.choice([0x00, 0xFE, 0xFF])
    value = scale << 256
    for i in range(model.ELEMENTS):
        value |= element(rng, fmt) << (8 * i)
    return value


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_vectors.py PREFIX")
    prefix = sys.argv[1]
    rng = random.Random(20)
    jobs, inputs, outputs, plan = [], [], [], []
    for mode, fmt_a, fmt_b, out_fmt, alpha, blocks, pattern in JOBS:
        config = model.make_config(mode, fmt_a, fmt_b, out_fmt)
        beats_a = [beat(rng, fmt_a) for _ in range(blocks)]
        beats_b = [beat(rng, fmt_b) for _ in range(blocks)]
        job = model.Job(config, alpha, blocks)
        jobs.append(model.job_line(job))
        inputs.extend(model.input_line(a, b) for a, b in zip(beats_a, beats_b))
        outputs.extend(model.output_line(o) for o in model.run_job(config, alpha, beats_a, beats_b))
        plan.append(f"{pattern:X}")
        print(f"make_vectors: {job} pattern {pattern}")
    for suffix, lines in (("jobs", jobs), ("in", inputs), ("out", outputs), ("plan", plan)):
        with open(f"{prefix}.{suffix}.hex", "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"make_vectors: {len(jobs)} jobs, {len(inputs)} blocks written to {prefix}.*.hex")


if __name__ == "__main__":
    main()
