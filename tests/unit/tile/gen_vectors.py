#!/usr/bin/env python3
"""Write jobs and blocks for one tile column with the expected chain and codes."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ewu_model as model  # noqa: E402

ROWS = 8
LANES = 2
COLUMN_ELEMENTS = ROWS * LANES

rng = random.Random(2024)


def random_element(fmt, low=0, high=None):
    """A finite element code, optionally limited in exponent."""
    while True:
        element = rng.getrandbits(8)
        if fmt == model.FMT_E4M3:
            exponent = (element >> 3) & 0xF
            if (element & 0x7F) == 0x7F:
                continue
        else:
            exponent = (element >> 2) & 0x1F
            if exponent == 0x1F:
                continue
        if exponent >= low and (high is None or exponent <= high):
            return element


def random_scale():
    return rng.randint(118, 136)


def random_alpha():
    exponent = rng.randint(118, 136)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def beat(elements, scale):
    value = scale << 256
    for index, element in enumerate(elements):
        value |= element << (8 * index)
    return value


def random_block(fmt_a, fmt_b):
    a = [random_element(fmt_a) for _ in range(model.ELEMENTS)]
    b = [random_element(fmt_b) for _ in range(model.ELEMENTS)]
    return beat(a, random_scale()), beat(b, random_scale())


def chain_blocks(fmt_a, fmt_b):
    """Block maximum (or a NaN) in each row and lane in turn, then seven smaller blocks."""
    high = 14 if fmt_a == model.FMT_E4M3 else 29
    small_a = 5 if fmt_a == model.FMT_E4M3 else 12
    small_b = 5 if fmt_b == model.FMT_E4M3 else 12
    nan_a = 0x7F if fmt_a == model.FMT_E4M3 else 0x7E
    blocks = []
    for nan in (False, True):
        for element in range(COLUMN_ELEMENTS):
            for follower in range(8):
                a = [random_element(fmt_a, 1, small_a) for _ in range(model.ELEMENTS)]
                b = [random_element(fmt_b, 1, small_b) for _ in range(model.ELEMENTS)]
                if follower == 0:
                    a[element] = nan_a if nan else random_element(fmt_a, high)
                    b[element] = random_element(fmt_b, 1 if nan else high)
                blocks.append((beat(a, 127), beat(b, 127)))
    return blocks


def special_blocks(fmt_a, fmt_b):
    """NaN, Inf, scale 0xFF, zeros, overflow, flush, saturation and extreme scales."""
    blocks = []
    zeros = [0] * model.ELEMENTS
    blocks.append((beat(zeros, 127), beat(zeros, 127)))
    blocks.append((beat([0x80] * model.ELEMENTS, 127), beat(zeros, 127)))
    for scale_a, scale_b in ((0x00, 0xFE), (0xFE, 0x00), (0xFF, 127), (127, 0xFF), (254, 254), (0, 0), (1, 2), (250, 10)):
        a = [random_element(fmt_a) for _ in range(model.ELEMENTS)]
        b = [random_element(fmt_b) for _ in range(model.ELEMENTS)]
        a[0] = 0x38
        b[0] = 0x38
        blocks.append((beat(a, scale_a), beat(b, scale_b)))
    for element in (0x7E, 0xFE, 0x7C, 0xFC, 0x7F, 0xFF, 0x7D):
        a = [random_element(fmt_a) for _ in range(model.ELEMENTS)]
        b = [random_element(fmt_b) for _ in range(model.ELEMENTS)]
        a[rng.randrange(COLUMN_ELEMENTS)] = element
        b[rng.randrange(COLUMN_ELEMENTS)] = element
        blocks.append((beat(a, random_scale()), beat(b, random_scale())))
    return blocks


E5M2_ZEROS = (0x00, 0x80)
E5M2_INFS = (0x7C, 0xFC)
E5M2_NANS = (0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF)
E5M2_ONE = 0x3C


def nan_mix_blocks(count):
    """E5M2 blocks drawn from zeros, Infs, every NaN code and finite elements."""
    blocks = []
    choices = E5M2_ZEROS + E5M2_INFS + E5M2_NANS
    for _ in range(count):
        a = [rng.choice(choices + (random_element(model.FMT_E5M2),)) for _ in range(model.ELEMENTS)]
        b = [rng.choice(choices + (random_element(model.FMT_E5M2),)) for _ in range(model.ELEMENTS)]
        blocks.append((beat(a, random_scale()), beat(b, random_scale())))
    return blocks


def single_nan_blocks(pair):
    """One block per row and lane, with the pair of elements that gives NaN in that slot."""
    blocks = []
    for element in range(COLUMN_ELEMENTS):
        a = [random_element(model.FMT_E5M2, 10, 18) for _ in range(model.ELEMENTS)]
        b = [random_element(model.FMT_E5M2, 10, 18) for _ in range(model.ELEMENTS)]
        a[element], b[element] = pair(element)
        blocks.append((beat(a, 127), beat(b, 127)))
    return blocks


def nan_jobs():
    """NaN from every route: NaN codes, scale 0xFF, Inf x 0, Inf - Inf and NaN alphas with payloads."""
    jobs = []
    e5m2 = model.FMT_E5M2

    # a x b: Inf x 0 in each slot, mixes and scale 0xFF on either operand
    config = model.make_config(model.MODE_MUL, e5m2, e5m2, model.OUT_E4M3)
    blocks = nan_mix_blocks(6) + single_nan_blocks(lambda element: (rng.choice(E5M2_INFS), rng.choice(E5M2_ZEROS)))
    finite = [random_element(e5m2) for _ in range(model.ELEMENTS)]
    blocks += [(beat(finite, 0xFF), beat(finite, 127)), (beat(finite, 127), beat(finite, 0xFF))]
    jobs.append((config, random_alpha(), 0, 20, blocks))

    # alpha a + b: Inf alpha times 0, Inf alpha against -Inf, Inf - Inf through a finite alpha, 0 x Inf
    def infinite_alpha(element):
        return (0x00, E5M2_ONE) if element % 2 else (E5M2_ONE, 0xFC)

    config = model.make_config(model.MODE_AXPY, e5m2, e5m2, model.OUT_E2M3)
    jobs.append((config, 0x7F800000, 0, 0, nan_mix_blocks(4) + single_nan_blocks(infinite_alpha)))
    jobs.append((config, 0x3FC00000, 0, 0, nan_mix_blocks(4) + single_nan_blocks(lambda element: (0x7C, 0xFC))))
    jobs.append((config, 0x00000000, 0, 0, nan_mix_blocks(4) + single_nan_blocks(lambda element: (rng.choice(E5M2_INFS), E5M2_ONE))))

    # The decoder returns only 0x7FC00000, so alpha is the one operand that carries a payload.
    config = model.make_config(model.MODE_AXPY, model.FMT_E4M3, model.FMT_E4M3, model.OUT_E2M1)
    for alpha in (0x7F800001, 0xFFBFFFFF, 0x7FFFFFFF, 0xFFC00001):
        jobs.append((config, alpha, 0, 0, [random_block(model.FMT_E4M3, model.FMT_E4M3) for _ in range(3)]))
    return jobs


def expected(config, alpha, beat_a, beat_b):
    out_fmt = model.config_fields(config)[3]
    results = model.block_results(config, alpha, beat_a, beat_b)
    column = results[:COLUMN_ELEMENTS]
    nan = any(model.is_nan(r) for r in column)
    exponent = max(model.fp32_exponent(r) for r in column)
    x = model.shared_exp(results, out_fmt)
    codes = 0
    for index, r in enumerate(column):
        codes |= model.requant(r, x, out_fmt) << (8 * index)
    return (int(nan) << 144) | (exponent << 136) | (x << 128) | codes


def operand_line(beat_a, beat_b):
    slots = 0
    for element in range(COLUMN_ELEMENTS):
        row, lane = divmod(element, LANES)
        a = (beat_a >> (8 * element)) & 0xFF
        b = (beat_b >> (8 * element)) & 0xFF
        slots |= a << (32 * row + 16 * lane)
        slots |= b << (32 * row + 16 * lane + 8)
    return (((beat_b >> 256) & 0xFF) << 264) | (((beat_a >> 256) & 0xFF) << 256) | slots


def main():
    out_dir = pathlib.Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)

    # Each job is (config, alpha, launch gap %, X stall %, blocks).
    jobs = []
    for out_fmt in (model.OUT_E4M3, model.OUT_E2M3, model.OUT_E2M1):
        for mode in (model.MODE_MUL, model.MODE_AXPY):
            for fmt_a in (model.FMT_E4M3, model.FMT_E5M2):
                for fmt_b in (model.FMT_E4M3, model.FMT_E5M2):
                    config = model.make_config(mode, fmt_a, fmt_b, out_fmt)
                    blocks = [random_block(fmt_a, fmt_b) for _ in range(10)]
                    blocks += special_blocks(fmt_a, fmt_b)
                    rng.shuffle(blocks)
                    jobs.append((config, random_alpha(), rng.choice((0, 30)), rng.choice((0, 20, 60)), blocks))
    for mode, alpha in ((model.MODE_MUL, 0x3F800000), (model.MODE_AXPY, 0x3F800000)):
        for fmt in (model.FMT_E4M3, model.FMT_E5M2):
            config = model.make_config(mode, fmt, fmt, model.OUT_E4M3)
            jobs.append((config, alpha, 0, 0, chain_blocks(fmt, fmt)))
    flush = (beat([0x38] * model.ELEMENTS, 0x00), beat([0x00] * model.ELEMENTS, 127))
    for alpha in (0x3FFFFFFF, 0x00000001, 0x7F800000, 0x7FC00000, 0x80000000):
        config = model.make_config(model.MODE_AXPY, model.FMT_E4M3, model.FMT_E4M3, model.OUT_E2M1)
        jobs.append((config, alpha, 0, 0, [flush, random_block(0, 0), flush]))
    streaming = [random_block(model.FMT_E5M2, model.FMT_E4M3) for _ in range(300)]
    config = model.make_config(model.MODE_AXPY, model.FMT_E5M2, model.FMT_E4M3, model.OUT_E2M3)
    jobs.append((config, random_alpha(), 0, 10, streaming))
    jobs += nan_jobs()

    # write the files
    total = 0
    with (out_dir / "tile.jobs.hex").open("w") as jobs_file, \
         (out_dir / "tile.in.hex").open("w") as in_file, \
         (out_dir / "tile.out.hex").open("w") as out_file:
        for config, alpha, gap, stall, blocks in jobs:
            jobs_file.write(f"{gap:02x}{stall:02x}{len(blocks):04x}{alpha:08x}{config:02x}\n")
            for beat_a, beat_b in blocks:
                in_file.write(f"{operand_line(beat_a, beat_b):068x}\n")
                out_file.write(f"{expected(config, alpha, beat_a, beat_b):037x}\n")
            total += len(blocks)
    (out_dir / "tile.size.hex").write_text(f"{len(jobs):x}\n{total:x}\n")
    print(f"tile vectors: {len(jobs)} jobs, {total} blocks in {out_dir}", flush=True)


if __name__ == "__main__":
    main()
