#!/usr/bin/env python3
"""Lachute-EWU test vector generator."""

import argparse
import os
import random
import struct
import sys
import tempfile
from collections import Counter
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ewu_model as m  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
SETS = ("workload", "formats", "special", "chain", "random")
SUFFIXES = ("jobs", "in", "out")

# element codes by input format
ONE = {m.FMT_E4M3: 0x38, m.FMT_E5M2: 0x3C}
LARGEST = {m.FMT_E4M3: 0x7E, m.FMT_E5M2: 0x7B}
NAN = {m.FMT_E4M3: 0x7F, m.FMT_E5M2: 0x7E}
MANTISSA_BITS = {m.FMT_E4M3: 3, m.FMT_E5M2: 2}
BIAS = {m.FMT_E4M3: 7, m.FMT_E5M2: 15}
TOP_EXPONENT = {m.FMT_E4M3: 15, m.FMT_E5M2: 30}
E5M2_INF = 0x7C

ALPHA_ONE = 0x3F800000
ALPHA_FLUSH = 0x3FFFFFFF


# Operand construction

def element(fmt, sign, exponent, mantissa):
    code = (sign << 7) | (exponent << MANTISSA_BITS[fmt]) | mantissa
    if fmt == m.FMT_E4M3 and (code & 0x7F) == 0x7F:
        code -= 1
    return code


def random_element(rng, fmt, low=0, high=None):
    """Return a finite element whose exponent field lies in [low, high]."""
    high = TOP_EXPONENT[fmt] if high is None else high
    exponent = rng.randint(low, high)
    mantissa = rng.getrandbits(MANTISSA_BITS[fmt])
    return element(fmt, rng.getrandbits(1), exponent, mantissa)


def random_elements(rng, fmt, low=0, high=None, count=m.ELEMENTS):
    return [random_element(rng, fmt, low, high) for _ in range(count)]


def spread_elements(rng, fmt):
    """Return elements in a random exponent window, so that blocks differ in range."""
    top = TOP_EXPONENT[fmt]
    width = rng.randint(1, top)
    low = rng.randint(0, top - width)
    return random_elements(rng, fmt, low, low + width)


def alternating(code, shift=0, count=m.ELEMENTS):
    """Return copies of an element whose sign follows bit shift of the index."""
    return [code ^ (0x80 * ((index >> shift) & 1)) for index in range(count)]


def beat(elements, scale):
    value = scale << 256
    for index, code in enumerate(elements):
        value |= code << (8 * index)
    return value


def element_code(value, fmt):
    """Return the element code whose value at scale 127 is exactly value."""
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    for code in range(256):
        if m.decode(code, 127, fmt) == bits:
            return code
    raise ValueError(f"{value} is not an element of format {fmt}")


def corner_block(fmt_a, fmt_b, scale_a, scale_b, value_a, value_b):
    """Return a block with one operand pair in every element, both signs flipped in every other pair."""
    code_a = element_code(value_a, fmt_a)
    code_b = element_code(value_b, fmt_b)
    return beat(alternating(code_a, 1), scale_a), beat(alternating(code_b, 1), scale_b)


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


# Exact views for the tally and the tie search

def exact(bits):
    sign, significand, exponent = m.unpack_finite(bits)
    return (-1) ** sign * Fraction(significand) * Fraction(2) ** exponent


def quantized(r, x, out_fmt):
    """Return r / 2^(X-127) in units of its grid step of the output format."""
    _, mantissa_bits, bias, _, _ = m.OUT_FORMATS[m.out_format(out_fmt)]
    q = abs(exact(r)) / Fraction(2) ** (x - 127)
    if q == 0:
        return q
    lead = q.numerator.bit_length() - q.denominator.bit_length()
    if Fraction(2) ** lead > q:
        lead -= 1
    step = Fraction(2) ** (max(lead, 1 - bias) - mantissa_bits)
    return q / step


def is_tie(r, x, out_fmt):
    return quantized(r, x, out_fmt).denominator == 2


def format_maximum(out_fmt):
    _, mantissa_bits, bias, _, max_code = m.OUT_FORMATS[m.out_format(out_fmt)]
    exponent = max_code >> mantissa_bits
    mantissa = max_code & ((1 << mantissa_bits) - 1)
    return (1 + Fraction(mantissa, 1 << mantissa_bits)) * Fraction(2) ** (exponent - bias)


def tally_block(counts, config, alpha, beat_a, beat_b):
    mode, fmt_a, fmt_b, out_fmt = m.config_fields(config)
    elements_a, scale_a = m.unpack_input(beat_a)
    elements_b, scale_b = m.unpack_input(beat_b)
    results = m.block_results(config, alpha, beat_a, beat_b)
    x = m.shared_exp(results, out_fmt)
    counts["blocks"] += 1
    if x == 0xFF:
        counts["nan blocks"] += 1
        return

    top = format_maximum(out_fmt)
    for elem_a, elem_b, r in zip(elements_a, elements_b, results):
        a = m.decode(elem_a, scale_a, fmt_a)
        b = m.decode(elem_b, scale_b, fmt_b)
        operands = (a, b, m.FP32_NEG_ZERO) if mode == m.MODE_MUL else (alpha, a, b)
        if any((bits & 0x7FFFFFFF) == m.FP32_MAX for bits in (a, b)):
            counts["decode saturated"] += 1
        if m.is_inf(r):
            if not any(m.is_inf(bits) for bits in operands):
                counts["overflow"] += 1
            continue
        if r & 0x7FFFFFFF == 0 and not any(m.is_inf(bits) for bits in operands):
            x_value, y_value, z_value = (exact(bits) for bits in operands)
            if x_value * y_value + z_value != 0:
                counts["flushed"] += 1
        q = abs(exact(r)) / Fraction(2) ** (x - 127)
        if q > top:
            counts["saturated"] += 1
        elif is_tie(r, x, out_fmt):
            counts["ties"] += 1


# Case sets

class CaseSet:

    def __init__(self, name):
        self.name = name
        self.engine = m.Engine()

    def add_job(self, config, alpha, pairs):
        self.engine.add_job(config, alpha, [a for a, _ in pairs], [b for _, b in pairs])

    def write(self, folder):
        outputs = self.engine.run()
        jobs = self.engine.jobs
        header = f"// {self.name} set, generated by model/gen_cases.py"
        lines = {
            "jobs": [m.job_line(job) for job in jobs],
            "in": [m.input_line(a, b) for a, b in zip(self.engine.beats_a, self.engine.beats_b)],
            "out": [m.output_line(tdata) for tdata, _ in outputs],
        }
        for suffix in SUFFIXES:
            path = os.path.join(folder, f"{self.name}.{suffix}.hex")
            with open(path, "w", newline="\n") as handle:
                handle.write(header + "\n")
                for line in lines[suffix]:
                    handle.write(line + "\n")

    def summary(self):
        counts = Counter()
        start = 0
        for job in self.engine.jobs:
            for index in range(start, start + job.blocks):
                tally_block(counts, job.config, job.alpha, self.engine.beats_a[index], self.engine.beats_b[index])
            start += job.blocks
        counts["jobs"] = len(self.engine.jobs)
        order = ("jobs", "blocks", "nan blocks", "overflow", "flushed", "decode saturated", "saturated", "ties")
        return ", ".join(f"{counts[key]} {key}" for key in order)


def workload_set():
    rng = random.Random(2000)
    cases = CaseSet("workload")
    fmt = m.FMT_E4M3
    pairs = []
    for _ in range(2000):
        elements_a = spread_elements(rng, fmt)
        elements_b = spread_elements(rng, fmt)
        pairs.append((beat(elements_a, rng.randint(112, 142)), beat(elements_b, rng.randint(112, 142))))
    alpha = fp32(0, rng.randint(126, 128), rng.getrandbits(23))
    cases.add_job(m.make_config(m.MODE_AXPY, fmt, fmt, m.OUT_E4M3), alpha, pairs)
    return cases


def all_combinations():
    for mode in (m.MODE_MUL, m.MODE_AXPY):
        for fmt_a in (m.FMT_E4M3, m.FMT_E5M2):
            for fmt_b in (m.FMT_E4M3, m.FMT_E5M2):
                for out_fmt in (m.OUT_E4M3, m.OUT_E2M3, m.OUT_E2M1):
                    yield mode, fmt_a, fmt_b, out_fmt


def formats_set():
    rng = random.Random(24)
    cases = CaseSet("formats")
    combinations = list(all_combinations())

    # Give the AXPY jobs a negative, a subnormal and a large alpha among random ones.
    alphas = []
    for index in range(len(combinations)):
        alphas.append(fp32(rng.getrandbits(1), rng.randint(120, 134), rng.getrandbits(23)))
    alphas[12] = fp32(1, 127, rng.getrandbits(23))
    alphas[13] = fp32(0, 0, rng.getrandbits(23) | 1)
    alphas[17] = fp32(1, 0, rng.getrandbits(20))
    alphas[20] = fp32(0, 200, rng.getrandbits(23))

    for (mode, fmt_a, fmt_b, out_fmt), alpha in zip(combinations, alphas):
        pairs = []
        for _ in range(8):
            elements_a = spread_elements(rng, fmt_a)
            elements_b = spread_elements(rng, fmt_b)
            pairs.append((beat(elements_a, rng.randint(110, 144)), beat(elements_b, rng.randint(110, 144))))
        cases.add_job(m.make_config(mode, fmt_a, fmt_b, out_fmt), alpha, pairs)
    return cases


def tie_block(rng, config, alpha, fmt_a, fmt_b):
    """Return a block whose lanes 1 to 31 land on rounding ties of the output format."""
    out_fmt = m.config_fields(config)[3]
    lead_a = element(fmt_a, 0, BIAS[fmt_a] + 3, 0)
    lead_b = ONE[fmt_b]
    elements_a = [lead_a]
    elements_b = [lead_b]
    head = m.lane(m.decode(lead_a, 127, fmt_a), m.decode(lead_b, 127, fmt_b), alpha, config & 1)
    x = m.shared_exp([head], out_fmt)
    for _ in range(20000):
        if len(elements_a) == m.ELEMENTS:
            break
        code_a = random_element(rng, fmt_a, max(BIAS[fmt_a] - 8, 0), BIAS[fmt_a] + 2)
        code_b = random_element(rng, fmt_b, BIAS[fmt_b] - 2, BIAS[fmt_b])
        r = m.lane(m.decode(code_a, 127, fmt_a), m.decode(code_b, 127, fmt_b), alpha, config & 1)
        if m.fp32_exponent(r) <= m.fp32_exponent(head) and is_tie(r, x, out_fmt):
            elements_a.append(code_a)
            elements_b.append(code_b)
    while len(elements_a) < m.ELEMENTS:
        elements_a.append(ONE[fmt_a])
        elements_b.append(ONE[fmt_b])
    return beat(elements_a, 127), beat(elements_b, 127)


def saturation_block(rng, fmt_a, fmt_b):
    """Return a block whose products share the top binade, so many exceed the maximum."""
    elements_a = [element(fmt_a, 0, BIAS[fmt_a] + 2, (1 << MANTISSA_BITS[fmt_a]) - 2)]
    elements_b = [element(fmt_b, 0, BIAS[fmt_b], (1 << MANTISSA_BITS[fmt_b]) - 1)]
    while len(elements_a) < m.ELEMENTS:
        code_a = random_element(rng, fmt_a, BIAS[fmt_a] + 2, BIAS[fmt_a] + 2)
        code_b = random_element(rng, fmt_b, BIAS[fmt_b], BIAS[fmt_b])
        product = exact(m.decode(code_a, 127, fmt_a)) * exact(m.decode(code_b, 127, fmt_b))
        if 8 <= abs(product) < 16:
            elements_a.append(code_a)
            elements_b.append(code_b)
    return beat(elements_a, 127), beat(elements_b, 127)


def common_special_blocks(rng, fmt_a, fmt_b):
    """Return blocks that matter in every combination."""
    blocks = []

    # Put a NaN element in A, then in B
    elements_a = random_elements(rng, fmt_a, 2, 10)
    elements_a[5] = NAN[fmt_a]
    blocks.append((beat(elements_a, 127), beat(random_elements(rng, fmt_b, 2, 10), 127)))
    elements_b = random_elements(rng, fmt_b, 2, 10)
    elements_b[30] = NAN[fmt_b] | 0x80
    blocks.append((beat(random_elements(rng, fmt_a, 2, 10), 127), beat(elements_b, 127)))

    # Set scale 0xFF on A, then on B
    blocks.append((beat(random_elements(rng, fmt_a), 0xFF), beat(random_elements(rng, fmt_b), 127)))
    blocks.append((beat([0x00] * m.ELEMENTS, 120), beat(random_elements(rng, fmt_b), 0xFF)))

    # Pair zeros of every sign
    blocks.append((beat(alternating(0x00), 0x00), beat(alternating(0x00, 1), 0xFE)))
    blocks.append((beat(alternating(0x00), 127), beat(random_elements(rng, fmt_b, 1, 12), 127)))

    # Overflow products of large operands
    elements_a = alternating(LARGEST[fmt_a], 2, 16) + random_elements(rng, fmt_a, 4, 9, 16)
    elements_b = [LARGEST[fmt_b]] * 16 + random_elements(rng, fmt_b, 4, 9, 16)
    blocks.append((beat(elements_a, 0xF0), beat(elements_b, 0x90)))

    # Saturate the decode of A, then of B
    elements_a = alternating(LARGEST[fmt_a], 0, 16) + random_elements(rng, fmt_a, 1, 6, 16)
    blocks.append((beat(elements_a, 0xFE), beat([ONE[fmt_b]] * m.ELEMENTS, 0x70)))
    elements_a = [0x00] * 8 + random_elements(rng, fmt_a, 1, 6, 24)
    elements_b = [LARGEST[fmt_b]] * 8 + random_elements(rng, fmt_b, 1, 6, 24)
    blocks.append((beat(elements_a, 0x60), beat(elements_b, 0xFE)))

    # Flush tiny products beside small normal ones
    elements_a = random_elements(rng, fmt_a)
    elements_b = random_elements(rng, fmt_b)
    blocks.append((beat(elements_a, 0x00), beat(elements_b, 126)))

    # Saturate the requantizer
    blocks.append(saturation_block(rng, fmt_a, fmt_b))
    return blocks


# FMA corner jobs: mode, input formats, output format, alpha, then blocks of
# (scale A, scale B, element A, element B). Most results sit on ties of the output grid,
# where an FMA result one unit off in its last place already changes a code.
FMA_CORNERS = (
    # round-up carries into a tie
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M1, 0x3F7FFFFF, ((127, 127, 0.75, 0.5), (127, 127, 0.5, 0.75))),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E4M3, 0x3D7FFFFF, ((127, 127, 1.0, 1.0),)),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M3, 0x3FFFFFFF, ((127, 118, 2.0 ** -6, 1.0),)),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M1, 0x387FF000, ((127, 127, 1.0, 1.25),)),

    # sticky bit beside an addend in the window
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M1, 0x3F800001, ((127, 127, 0.5, 0.75), (127, 98, 0.01953125, -1.375))),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E4M3, 0x3F800001, ((127, 127, 1.0, 1.625), (127, 125, 2.0 ** -6, -1.125))),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E4M3, 0x3FC00001, ((127, 102, 0.28125, -1.625), (127, 99, 0.02734375, -1.0))),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M1, 0x3F7FFFFE, ((127, 126, 0.25, -1.75),)),

    # Each product is an exact tie and the addend lies 2^-103 or less below it, far
    # under the window, so only its sticky bit decides the rounding.
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M1, 0x3F8E38E4, ((127, 24, 1.125, 1.0), (127, 20, 1.125, 1.0))),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E4M3, 0x3F4AAAAA, ((127, 24, 1.5, -1.0),)),

    # Alpha times A misses -B by the last bit of the product, so the sum is a single bit
    # about 26 places below the product's leading one.
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E4M3, 0x3FE38E39, ((127, 128, 1.125, -1.0), (131, 132, 1.125, -1.0))),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M1, 0x3FEEEEEF, ((127, 128, 1.875, -1.75),)),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M3, 0x3FAE8BA3, ((127, 127, 1.375, -1.875),)),

    # Positive products against -0 make an effective subtraction, whose row of ones meets
    # the carry-save runs that a saturated operand times about 2^-137 leaves in the adder.
    (m.MODE_MUL, m.FMT_E5M2, m.FMT_E4M3, m.OUT_E4M3, ALPHA_ONE, ((4, 0xFE, 2.0 ** -14, 448.0), (4, 0xFE, 1.25 * 2.0 ** -14, 448.0))),
    (m.MODE_MUL, m.FMT_E4M3, m.FMT_E5M2, m.OUT_E2M1, ALPHA_ONE, ((0xFE, 4, 448.0, 1.5 * 2.0 ** -14),)),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M3, 0x00001000, ((0xFE, 127, 448.0, -0.0),)),
    (m.MODE_AXPY, m.FMT_E5M2, m.FMT_E4M3, m.OUT_E4M3, m.FP32_MAX, ((5, 127, 0.75 * 2.0 ** -14, -0.0),)),
)

# Further corners, each reaching one node deep in the FMA datapath. Same layout as above.
FMA_NODE_CORNERS = (
    # Booth digits -2 and +2 in row 8
    # Only a decoded subnormal puts bits of the multiplier into fraction bits 17 to 15, and
    # only a saturated operand or alpha gives the odd multiplicand whose lowest bit the
    # doubled row must keep. The last job sums exactly to an E4M3 tie that rounds up.
    (m.MODE_MUL, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E4M3, ALPHA_ONE, ((0xFE, 0, 448.0, 2.0 ** -5),)),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M3, 0x4B7FFFFF, ((0, 0, 2.0 ** -5, 0.0), (0, 0, 2.0 ** -5, -0.0))),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E4M3, 0x4ECAAAA7, ((0, 3, 1.5 * 2.0 ** -6, 1.375),)),

    # leading one at window bit 33, anticipated one bit high
    # Alpha exceeds -B by 400 units of its last place, so 15 bits cancel.
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E4M3, 0x3F800190, ((127, 127, 1.0, -1.0), (135, 135, 1.0, -1.0))),
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M1, 0x3FC00190, ((127, 127, 1.0, -1.5),)),

    # leading one at window bit 13, or at bit 11 anticipated one bit high
    # Alpha times the smallest E5M2 subnormal exceeds -B by 32 or 12 units of alpha's last place.
    (m.MODE_AXPY, m.FMT_E5M2, m.FMT_E4M3, m.OUT_E4M3, 0x5D800020, ((0, 44, 2.0 ** -16, -1.0),)),
    (m.MODE_AXPY, m.FMT_E5M2, m.FMT_E4M3, m.OUT_E2M1, 0x5D80000C, ((0, 44, 2.0 ** -16, -1.0),)),

    # round bit at window bit 7 of the incremented sum
    # A small -B leaves window bit 7 as the round bit, with a sticky bit below it, and
    # the rounded result one unit above an E2M1 tie.
    (m.MODE_AXPY, m.FMT_E5M2, m.FMT_E4M3, m.OUT_E2M1, 0x57200001, ((0, 6, 2.0 ** -16, -1.0), (0, 6, 2.0 ** -16, -1.5))),

    # single sticky bit at window bit 28, under an addend-led sum
    # A subnormal alpha puts the product's leading bit 24 places under that of B, so the
    # product's lower bit is the only sticky bit and lifts the result off an E2M1 tie.
    (m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E2M1, 0x00000048, ((127, 8, 1.0, 1.25), (120, 1, 1.0, 1.25))),
)


def special_set():
    rng = random.Random(0x5CA1E)
    cases = CaseSet("special")

    for mode, fmt_a, fmt_b, out_fmt in all_combinations():
        config = m.make_config(mode, fmt_a, fmt_b, out_fmt)
        blocks = common_special_blocks(rng, fmt_a, fmt_b)

        # Meet E5M2 Inf with finite operands, then with zero or Inf of the other sign
        if m.FMT_E5M2 in (fmt_a, fmt_b):
            inf_a = E5M2_INF if fmt_a == m.FMT_E5M2 else LARGEST[fmt_a]
            inf_b = E5M2_INF if fmt_b == m.FMT_E5M2 else ONE[fmt_b]
            elements_a = alternating(inf_a, 1, 8) + random_elements(rng, fmt_a, 3, 8, 24)
            elements_b = random_elements(rng, fmt_b, 3, 8, 8) + alternating(inf_b, 0, 8)
            elements_b += random_elements(rng, fmt_b, 3, 8, 16)
            blocks.append((beat(elements_a, 127), beat(elements_b, 127)))
            if mode == m.MODE_MUL:
                elements_b = [0x00, inf_b] * 16
            else:
                elements_b = [inf_b ^ 0x80] * m.ELEMENTS
            blocks.append((beat(alternating(inf_a), 127), beat(elements_b, 127)))

        if mode == m.MODE_MUL:
            # Add the scale pair 0x00 and 0xFE and a block of ties
            blocks.append((beat([0x38] * m.ELEMENTS, 0x00), beat([0x38] * m.ELEMENTS, 0xFE)))
            blocks.append((beat(alternating(0x38), 0x00), beat([0x38] * 16 + [ONE[fmt_b]] * 16, 0xFE)))
            blocks.append(tie_block(rng, config, ALPHA_ONE, fmt_a, fmt_b))

            # MUL mode must ignore alpha, so the E2M3 jobs run with a NaN in it.
            alpha = m.FP32_NAN if out_fmt == m.OUT_E2M3 else ALPHA_ONE
            cases.add_job(config, alpha, blocks)
            continue

        # Run ties with alpha -1.25, then the flush case, saturation and overflow with 0x3FFFFFFF
        blocks.append(tie_block(rng, config, 0xBFA00000, fmt_a, fmt_b))
        cases.add_job(config, 0xBFA00000, blocks)
        unit = ONE[fmt_a]
        large = [LARGEST[fmt_a]] * 8 + random_elements(rng, fmt_a, 1, 8, 24)
        flush = [
            (beat([unit] * m.ELEMENTS, 0x00), beat([0x00] * m.ELEMENTS, 127)),
            (beat(alternating(unit), 0x00), beat(alternating(0x00), 0x00)),
            (beat([unit] * m.ELEMENTS, 127), beat([0x00] * m.ELEMENTS, 127)),
            (beat(large, 0xFE), beat(random_elements(rng, fmt_b, 1, 8), 127)),
            (beat([0x00] * m.ELEMENTS, 127), beat(alternating(LARGEST[fmt_b]), 0xFE)),
        ]
        cases.add_job(config, ALPHA_FLUSH, flush)

    # Try alpha specials in AXPY, and an alpha that MUL mode must ignore
    fmt = m.FMT_E4M3
    axpy = m.make_config(m.MODE_AXPY, fmt, fmt, m.OUT_E4M3)
    same = random_elements(rng, fmt)
    cancel = [
        (beat(same, 127), beat(same, 127)),
        (beat(alternating(0x00), 127), beat(alternating(0x00, 1), 127)),
        (beat(random_elements(rng, fmt), 130), beat(random_elements(rng, fmt), 125)),
    ]
    cases.add_job(axpy, 0xBF800000, cancel)
    cases.add_job(axpy, 0x80000000, cancel)
    cases.add_job(axpy, 0x00000001, cancel)
    infinite = [
        (beat(random_elements(rng, fmt, 1), 127), beat(random_elements(rng, fmt), 127)),
        (beat([0x80] + random_elements(rng, fmt, 1, count=31), 127), beat(random_elements(rng, fmt), 127)),
    ]
    cases.add_job(axpy, 0x7F800000, infinite)
    cases.add_job(axpy, 0xFF800000, [(beat(random_elements(rng, fmt, 1), 127), beat(alternating(0x00), 127))])
    cases.add_job(axpy, 0x7FC00000, [cancel[2]])
    cases.add_job(axpy, m.FP32_MAX, [cancel[2]])
    cases.add_job(m.make_config(m.MODE_MUL, fmt, fmt, m.OUT_E4M3), 0xFFC00001, [cancel[2]])

    # Put each FMA corner in every lane of the array
    for mode, fmt_a, fmt_b, out_fmt, alpha, blocks in FMA_CORNERS + FMA_NODE_CORNERS:
        pairs = [corner_block(fmt_a, fmt_b, *block) for block in blocks]
        cases.add_job(m.make_config(mode, fmt_a, fmt_b, out_fmt), alpha, pairs)
    return cases


def chain_set():
    rng = random.Random(0xC4A1)
    cases = CaseSet("chain")
    fmt = m.FMT_E4M3
    config = m.make_config(m.MODE_MUL, fmt, fmt, m.OUT_E4M3)
    units = [0x38 ^ (0x80 * rng.getrandbits(1)) for _ in range(32)]

    for with_nan in (False, True):
        pairs = []
        for column in (0, 1):
            for row in range(8):
                for lane_index in (0, 1):
                    position = 16 * column + 2 * row + lane_index

                    # Place the block maximum, or a NaN, in one element.
                    elements = random_elements(rng, fmt, 1, 9)
                    elements[position] = NAN[fmt] if with_nan else element(fmt, rng.getrandbits(1), 14, rng.getrandbits(3))
                    pairs.append((beat(elements, 127), beat(units, 127)))

                    # Follow it with seven smaller blocks of falling maxima.
                    for index in range(1, 8):
                        top = 14 - index
                        elements = random_elements(rng, fmt, 1, top - 1)
                        elements[rng.randrange(32)] = element(fmt, rng.getrandbits(1), top, rng.getrandbits(3))
                        pairs.append((beat(elements, 127), beat(units, 127)))
        cases.add_job(config, ALPHA_ONE, pairs)
    return cases


def random_block(rng, fmt_a, fmt_b):
    elements_a = spread_elements(rng, fmt_a)
    elements_b = spread_elements(rng, fmt_b)

    # Sprinkle special codes and scales.
    for elements in (elements_a, elements_b):
        for index in range(32):
            if rng.random() < 0.002:
                elements[index] = rng.choice([0x7F, 0xFF, 0x7C, 0xFC, 0x7D])
    scales = []
    for _ in range(2):
        pick = rng.random()
        if pick < 0.02:
            scales.append(0xFF)
        elif pick < 0.05:
            scales.append(rng.choice([0x00, 0xFE]))
        else:
            scales.append(rng.randint(100, 154))
    return beat(elements_a, scales[0]), beat(elements_b, scales[1])


def random_set():
    rng = random.Random(0x4A2D)
    cases = CaseSet("random")
    sizes = [rng.randint(20, 60) for _ in range(8)]
    sizes[1] = 1
    sizes[4] = 2
    sizes.insert(6, 0)
    sizes.append(rng.randint(20, 60))
    sizes.append(1)

    for index, size in enumerate(sizes):
        mode = rng.getrandbits(1)
        fmt_a = rng.getrandbits(1)
        fmt_b = rng.getrandbits(1)
        out_fmt = 3 if index in (3, 9) else rng.randint(0, 2)
        alpha = fp32(rng.getrandbits(1), rng.choice([0, 100, 120, 126, 127, 128, 135, 160]), rng.getrandbits(23))
        pairs = [random_block(rng, fmt_a, fmt_b) for _ in range(size)]
        cases.add_job(m.make_config(mode, fmt_a, fmt_b, out_fmt), alpha, pairs)
    return cases


BUILDERS = {
    "workload": workload_set,
    "formats": formats_set,
    "special": special_set,
    "chain": chain_set,
    "random": random_set,
}


# Generation and check

def generate(folder, names):
    os.makedirs(folder, exist_ok=True)
    for name in names:
        cases = BUILDERS[name]()
        cases.write(folder)
        print(f"{name}: {cases.summary()}", flush=True)


def compare(generated, committed, names):
    failures = 0
    for name in names:
        for suffix in SUFFIXES:
            file_name = f"{name}.{suffix}.hex"
            new_path = os.path.join(generated, file_name)
            old_path = os.path.join(committed, file_name)
            if not os.path.exists(old_path):
                print(f"MISSING {file_name}", flush=True)
                failures += 1
                continue
            with open(new_path, "rb") as new_file, open(old_path, "rb") as old_file:
                new_bytes = new_file.read()
                old_bytes = old_file.read()
            new_lines = new_bytes.split(b"\n")
            old_lines = old_bytes.split(b"\n")
            if new_bytes == old_bytes:
                print(f"same    {file_name} ({len(new_lines) - 1} lines)", flush=True)
                continue
            failures += 1
            for number, (new, old) in enumerate(zip(new_lines, old_lines), start=1):
                if new != old:
                    print(f"DIFFERS {file_name} first at line {number}", flush=True)
                    break
            else:
                print(f"DIFFERS {file_name} in length ({len(old_lines)} lines, expected {len(new_lines)})", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write the Lachute-EWU test vectors.")
    parser.add_argument("--out", default=CASES, help="folder for the vector files")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("sets", nargs="*", help="sets to write (all by default)")
    arguments = parser.parse_args()
    names = arguments.sets or list(SETS)
    unknown = [name for name in names if name not in SETS]
    if unknown:
        parser.error(f"unknown set {unknown[0]}, choose from {', '.join(SETS)}")

    if not arguments.check:
        generate(arguments.out, names)
        return 0

    with tempfile.TemporaryDirectory(prefix="ewu_cases_") as folder:
        generate(folder, names)
        failures = compare(folder, arguments.out, names)
    if failures:
        print(f"FAIL: {failures} vector files differ from {arguments.out}", flush=True)
        return 1
    print(f"PASS: {3 * len(names)} vector files match {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
