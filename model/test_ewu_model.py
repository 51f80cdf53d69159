"""Lachute-EWU reference model tests."""

import io
import os
import random
import struct
import sys
import tempfile
import unittest
from contextlib import redirect_stdout
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ewu_model as m  # noqa: E402
import gen_cases  # noqa: E402

ONE = 0x3F800000
TWO = 0x40000000
MINUS_ONE = 0xBF800000
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
SMALLEST_NORMAL = 0x00800000
LARGEST_SUBNORMAL = 0x007FFFFF


def say(text):
    print(f"  check: {text}", flush=True)


def value(bits):
    """Return the exact value of FP32 bits as a Fraction."""
    return Fraction(struct.unpack(">f", bits.to_bytes(4, "big"))[0])


def bits_of(number):
    return struct.unpack(">I", struct.pack(">f", number))[0]


def block_beat(elements, scale):
    beat = scale << 256
    for index, element in enumerate(elements):
        beat |= element << (8 * index)
    return beat


# Second method, written on Fractions

def reference_fma(x, y, z):
    """Return the expected result as ('nan',), ('inf', sign) or ('finite', sign, Fraction)."""
    if any(m.is_nan(bits) for bits in (x, y, z)):
        return ("nan",)
    product_sign = (x >> 31) ^ (y >> 31)
    x_inf = m.is_inf(x)
    y_inf = m.is_inf(y)
    if (x_inf and (y & 0x7FFFFFFF) == 0) or (y_inf and (x & 0x7FFFFFFF) == 0):
        return ("nan",)
    if x_inf or y_inf:
        if m.is_inf(z) and (z >> 31) != product_sign:
            return ("nan",)
        return ("inf", product_sign)
    if m.is_inf(z):
        return ("inf", z >> 31)

    exact = value(x) * value(y) + value(z)
    if exact == 0:
        both_negative = value(x) * value(y) == 0 and product_sign == 1 and z == 0x80000000
        return ("finite", 1 if both_negative else 0, Fraction(0))

    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    quantum = Fraction(2) ** (exponent - 23)
    rounded = round(magnitude / quantum) * quantum
    if rounded >= Fraction(2) ** 128:
        return ("inf", sign)
    if rounded < Fraction(2) ** -126:
        return ("finite", sign, Fraction(0))
    return ("finite", sign, rounded)


def classify(bits):
    if m.is_nan(bits):
        return ("nan",)
    if m.is_inf(bits):
        return ("inf", bits >> 31)
    return ("finite", bits >> 31, abs(value(bits)))


def grid_values(out_fmt):
    """Return (code, value) of every non-negative code of an output format."""
    exponent_bits, mantissa_bits, bias, _, max_code = m.OUT_FORMATS[out_fmt]
    table = []
    for code in range(max_code + 1):
        exponent = code >> mantissa_bits
        mantissa = code & ((1 << mantissa_bits) - 1)
        if exponent == 0:
            number = Fraction(mantissa, 1 << mantissa_bits) * Fraction(2) ** (1 - bias)
        else:
            number = (1 + Fraction(mantissa, 1 << mantissa_bits)) * Fraction(2) ** (exponent - bias)
        table.append((code, number))
    return table


def reference_requant(r, x, out_fmt):
    """Return the code nearest to r / 2^(X-127) by search over the format's values."""
    if x == 0xFF:
        return 0
    exponent_bits, mantissa_bits = m.OUT_FORMATS[out_fmt][:2]
    sign = (r >> 31) << (exponent_bits + mantissa_bits)
    table = grid_values(out_fmt)
    if m.is_inf(r):
        return sign | table[-1][0]
    target = abs(value(r)) / Fraction(2) ** (x - 127)
    best_code, best_value = table[0]
    for code, number in table[1:]:
        distance = abs(number - target)
        best_distance = abs(best_value - target)
        if distance < best_distance or (distance == best_distance and code % 2 == 0):
            best_code, best_value = code, number
    return sign | best_code


def random_fp32(rng):
    """Return FP32 bits spread over zeros, subnormals, every binade and specials."""
    pick = rng.random()
    sign = rng.getrandbits(1) << 31
    if pick < 0.04:
        return sign
    if pick < 0.06:
        return sign | PLUS_INF
    if pick < 0.07:
        return sign | PLUS_INF | rng.getrandbits(23) | 1
    if pick < 0.17:
        return sign | rng.getrandbits(23)
    if pick < 0.47:
        return sign | (rng.randint(100, 154) << 23) | rng.getrandbits(23)
    return sign | (rng.randint(1, 254) << 23) | rng.getrandbits(23)


class DecodeTest(unittest.TestCase):

    def test_e4m3_values(self):
        say("E4M3 figures of OCP MX v1.0 at scale 2^0")
        cases = [
            (0x7E, 448.0),
            (0xFE, -448.0),
            (0x08, 2.0 ** -6),
            (0x07, 0.875 * 2.0 ** -6),
            (0x01, 2.0 ** -9),
            (0x38, 1.0),
            (0x00, 0.0),
        ]
        for element, expected in cases:
            self.assertEqual(m.decode(element, 127, m.FMT_E4M3), bits_of(expected), hex(element))
        self.assertEqual(m.decode(0x80, 127, m.FMT_E4M3), 0x80000000)

    def test_e5m2_values(self):
        say("E5M2 figures of OCP MX v1.0 at scale 2^0")
        cases = [
            (0x7B, 57344.0),
            (0xFB, -57344.0),
            (0x04, 2.0 ** -14),
            (0x03, 0.75 * 2.0 ** -14),
            (0x01, 2.0 ** -16),
            (0x3C, 1.0),
            (0x38, 0.5),
        ]
        for element, expected in cases:
            self.assertEqual(m.decode(element, 127, m.FMT_E5M2), bits_of(expected), hex(element))

    def test_nan_and_inf(self):
        say("element NaN, E5M2 Inf and scale 0xFF")
        for element in (0x7F, 0xFF):
            self.assertEqual(m.decode(element, 127, m.FMT_E4M3), m.FP32_NAN)
        for element in (0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF):
            self.assertEqual(m.decode(element, 127, m.FMT_E5M2), m.FP32_NAN)
        self.assertEqual(m.decode(0x7C, 0, m.FMT_E5M2), PLUS_INF)
        self.assertEqual(m.decode(0xFC, 200, m.FMT_E5M2), MINUS_INF)
        for fmt in (m.FMT_E4M3, m.FMT_E5M2):
            for element in (0x00, 0x80, 0x38, 0x7C):
                self.assertEqual(m.decode(element, 0xFF, fmt), m.FP32_NAN)

    def test_scale_range(self):
        say("E8M0 scale 2^-127 and 2^127 kept exactly, FP32 subnormals included")
        self.assertEqual(m.decode(0x38, 0x00, m.FMT_E4M3), 0x00400000)
        self.assertEqual(m.decode(0x38, 0xFE, m.FMT_E4M3), 0x7F000000)
        self.assertEqual(m.decode(0x01, 0x00, m.FMT_E4M3), 1 << 13)
        self.assertEqual(m.decode(0x01, 0x00, m.FMT_E5M2), 1 << 6)
        self.assertEqual(m.decode(0x81, 0x00, m.FMT_E5M2), 0x80000000 | (1 << 6))

    def test_saturation(self):
        say("decode saturates at 2^128 to FLT_MAX 0x7F7FFFFF")
        self.assertEqual(m.decode(0x7E, 0xFE, m.FMT_E4M3), m.FP32_MAX)
        self.assertEqual(m.decode(0xFE, 0xFE, m.FMT_E4M3), 0xFF7FFFFF)
        self.assertEqual(m.decode(0x7B, 0xFE, m.FMT_E5M2), m.FP32_MAX)
        self.assertEqual(m.decode(0x78, 246, m.FMT_E4M3), 0x7F000000)
        self.assertEqual(m.decode(0x78, 247, m.FMT_E4M3), m.FP32_MAX)
        self.assertEqual(m.decode(0x7F, 0xFE, m.FMT_E4M3), m.FP32_NAN)

    def test_exhaustive_against_fractions(self):
        say("every element and scale of both formats against Fraction arithmetic")
        for fmt, exponent_bits, mantissa_bits, bias in ((0, 4, 3, 7), (1, 5, 2, 15)):
            for element in range(256):
                sign = -1 if element >> 7 else 1
                exponent = (element >> mantissa_bits) & ((1 << exponent_bits) - 1)
                mantissa = element & ((1 << mantissa_bits) - 1)
                if exponent == (1 << exponent_bits) - 1 and (fmt == 1 or mantissa == 7):
                    continue
                if exponent == 0:
                    number = Fraction(mantissa, 1 << mantissa_bits) * Fraction(2) ** (1 - bias)
                else:
                    number = (1 + Fraction(mantissa, 1 << mantissa_bits)) * Fraction(2) ** (exponent - bias)
                for scale in range(255):
                    expected = sign * number * Fraction(2) ** (scale - 127)
                    got = m.decode(element, scale, fmt)
                    if abs(expected) >= Fraction(2) ** 128:
                        self.assertEqual(got & 0x7FFFFFFF, m.FP32_MAX)
                    else:
                        self.assertEqual(value(got), expected, (fmt, element, scale))
                    self.assertEqual(got >> 31, element >> 7)


class FmaTest(unittest.TestCase):

    def test_ieee_figures(self):
        say("FLT_MAX, smallest normal and ties to even from IEEE 754-2019")
        self.assertEqual(m.fma(m.FP32_MAX, ONE, 0x80000000), m.FP32_MAX)
        self.assertEqual(m.fma(SMALLEST_NORMAL, ONE, 0x80000000), SMALLEST_NORMAL)
        self.assertEqual(m.fma(ONE, ONE, bits_of(2.0 ** -24)), ONE)
        self.assertEqual(m.fma(ONE, 0x3F800001, bits_of(2.0 ** -24)), 0x3F800002)
        self.assertEqual(m.fma(ONE, ONE, bits_of(3 * 2.0 ** -25)), 0x3F800001)
        self.assertEqual(m.fma(TWO, bits_of(1.5), MINUS_ONE), TWO)

    def test_overflow(self):
        say("overflow to Inf after rounding with unbounded exponent")
        self.assertEqual(m.fma(m.FP32_MAX, TWO, 0x80000000), PLUS_INF)
        self.assertEqual(m.fma(m.FP32_MAX, bits_of(-2.0), 0x80000000), MINUS_INF)
        self.assertEqual(m.fma(ONE, m.FP32_MAX, bits_of(2.0 ** 103)), PLUS_INF)
        self.assertEqual(m.fma(ONE, m.FP32_MAX, bits_of(2.0 ** 102)), m.FP32_MAX)
        self.assertEqual(m.fma(0x7F000000, TWO, 0), PLUS_INF)

    def test_flush(self):
        say("results below 2^-126 flush to a zero of their sign")
        subnormal = m.decode(0x38, 0x00, m.FMT_E4M3)
        self.assertEqual(m.fma(0x3FFFFFFF, subnormal, 0), 0)
        self.assertEqual(m.fma(0xBFFFFFFF, subnormal, 0), 0x80000000)
        self.assertEqual(m.fma(ONE, subnormal, 0x80000000), 0)
        self.assertEqual(m.fma(MINUS_ONE, LARGEST_SUBNORMAL, 0), 0x80000000)
        self.assertEqual(m.fma(bits_of(2.0 ** -63), bits_of(2.0 ** -63), 0), SMALLEST_NORMAL)
        self.assertEqual(m.fma(0x3F800001, LARGEST_SUBNORMAL, 0), SMALLEST_NORMAL)
        self.assertEqual(m.fma(TWO, subnormal, 0), SMALLEST_NORMAL)
        self.assertEqual(m.fma(bits_of(2.0 ** -100), bits_of(2.0 ** -100), ONE), ONE)

    def test_zero_signs(self):
        say("sign of an exact zero sum")
        self.assertEqual(m.lane(0, ONE, 0, m.MODE_MUL), 0)
        self.assertEqual(m.lane(0x80000000, ONE, 0, m.MODE_MUL), 0x80000000)
        self.assertEqual(m.lane(0x80000000, 0x80000000, 0, m.MODE_MUL), 0)
        self.assertEqual(m.lane(0x80000000, 0x80000000, ONE, m.MODE_AXPY), 0x80000000)
        self.assertEqual(m.lane(0x80000000, 0, ONE, m.MODE_AXPY), 0)
        self.assertEqual(m.lane(0, 0x80000000, MINUS_ONE, m.MODE_AXPY), 0x80000000)
        self.assertEqual(m.lane(ONE, MINUS_ONE, ONE, m.MODE_AXPY), 0)
        self.assertEqual(m.lane(MINUS_ONE, ONE, ONE, m.MODE_AXPY), 0)
        self.assertEqual(m.lane(0x80000000, 0x80000000, 0, m.MODE_AXPY), 0x80000000)
        self.assertEqual(m.lane(0, 0x80000000, 0, m.MODE_AXPY), 0)

    def test_special_operands(self):
        say("NaN operands, Inf x 0, Inf - Inf and Inf propagation")
        self.assertEqual(m.fma(PLUS_INF, 0, ONE), m.FP32_NAN)
        self.assertEqual(m.fma(0x80000000, MINUS_INF, ONE), m.FP32_NAN)
        self.assertEqual(m.fma(PLUS_INF, ONE, MINUS_INF), m.FP32_NAN)
        self.assertEqual(m.fma(MINUS_INF, MINUS_ONE, MINUS_INF), m.FP32_NAN)
        self.assertEqual(m.fma(PLUS_INF, ONE, PLUS_INF), PLUS_INF)
        self.assertEqual(m.fma(PLUS_INF, MINUS_ONE, 0), MINUS_INF)
        self.assertEqual(m.fma(ONE, m.FP32_MAX, MINUS_INF), MINUS_INF)
        self.assertEqual(m.fma(0, 0, PLUS_INF), PLUS_INF)
        self.assertEqual(m.fma(0x7FC00000, PLUS_INF, 0), m.FP32_NAN)
        self.assertEqual(m.fma(ONE, ONE, 0xFF800001), m.FP32_NAN)
        self.assertEqual(m.lane(ONE, ONE, 0x7FA00000, m.MODE_AXPY), m.FP32_NAN)
        self.assertEqual(m.lane(ONE, ONE, 0x7FA00000, m.MODE_MUL), ONE)

    def test_random_against_fractions(self):
        count = 6000
        say(f"{count} random operand triples against a Fraction implementation")
        rng = random.Random(0x5EED)
        for index in range(count):
            x = random_fp32(rng)
            y = random_fp32(rng)
            if index % 4 == 0:
                # Aim the addend at the product to test cancellation.
                exact = value(x) * value(y) if not (m.is_nan(x) or m.is_nan(y) or m.is_inf(x) or m.is_inf(y)) else 0
                z = bits_of(float(-exact)) if abs(exact) < Fraction(2) ** 127 else random_fp32(rng)
                z ^= rng.getrandbits(1)
            else:
                z = random_fp32(rng)
            with self.subTest(x=hex(x), y=hex(y), z=hex(z)):
                self.assertEqual(classify(m.fma(x, y, z)), reference_fma(x, y, z))

    def test_random_decoded_operands(self):
        count = 4000
        say(f"{count} random lanes on decoded MX operands against Fraction arithmetic")
        rng = random.Random(0xD0DE)
        for _ in range(count):
            mode = rng.getrandbits(1)
            a = m.decode(rng.getrandbits(8), rng.randint(90, 164), rng.getrandbits(1))
            b = m.decode(rng.getrandbits(8), rng.randint(90, 164), rng.getrandbits(1))
            alpha = random_fp32(rng)
            x, y, z = (a, b, 0x80000000) if mode == m.MODE_MUL else (alpha, a, b)
            self.assertEqual(classify(m.lane(a, b, alpha, mode)), reference_fma(x, y, z))


class SharedExponentTest(unittest.TestCase):

    def test_largest_exponents(self):
        say("X = E - emax with emax 8, 2, 2 and reserved format 3 as E4M3")
        results = [ONE] * 31 + [bits_of(300.0)]
        self.assertEqual(m.shared_exp(results, m.OUT_E4M3), 135 - 8)
        self.assertEqual(m.shared_exp(results, m.OUT_E2M3), 135 - 2)
        self.assertEqual(m.shared_exp(results, m.OUT_E2M1), 135 - 2)
        self.assertEqual(m.shared_exp(results, 3), 135 - 8)
        self.assertEqual(m.shared_exp([bits_of(-1000.0)] + [0] * 31, m.OUT_E4M3), 136 - 8)

    def test_clamp_and_specials(self):
        say("X clamps at 0, Inf gives 247 or 253, a NaN gives 0xFF")
        self.assertEqual(m.shared_exp([0] * 32, m.OUT_E4M3), 0)
        self.assertEqual(m.shared_exp([0x80000000] * 32, m.OUT_E2M1), 0)
        self.assertEqual(m.shared_exp([0x03000000] + [0] * 31, m.OUT_E4M3), 0)
        self.assertEqual(m.shared_exp([SMALLEST_NORMAL] * 32, m.OUT_E2M3), 0)
        self.assertEqual(m.shared_exp([MINUS_INF] + [ONE] * 31, m.OUT_E4M3), 247)
        self.assertEqual(m.shared_exp([PLUS_INF] + [ONE] * 31, m.OUT_E2M3), 253)
        self.assertEqual(m.shared_exp([ONE] * 31 + [m.FP32_NAN], m.OUT_E4M3), 0xFF)
        self.assertEqual(m.shared_exp([PLUS_INF, m.FP32_NAN] + [0] * 30, m.OUT_E2M1), 0xFF)


class RequantTest(unittest.TestCase):

    def test_format_maxima(self):
        say("maxima 448 (0x7E), 7.5 (0x1F), 6.0 (0x7) and their negatives")
        self.assertEqual(m.requant(bits_of(448.0), 127, m.OUT_E4M3), 0x7E)
        self.assertEqual(m.requant(bits_of(-448.0), 127, m.OUT_E4M3), 0xFE)
        self.assertEqual(m.requant(bits_of(7.5), 127, m.OUT_E2M3), 0x1F)
        self.assertEqual(m.requant(bits_of(-7.5), 127, m.OUT_E2M3), 0x3F)
        self.assertEqual(m.requant(bits_of(6.0), 127, m.OUT_E2M1), 0x7)
        self.assertEqual(m.requant(bits_of(-6.0), 127, m.OUT_E2M1), 0xF)

    def test_minimum_subnormals(self):
        say("minimum subnormals 2^-9, 0.125 and 0.5 and the ties below them")
        self.assertEqual(m.requant(bits_of(2.0 ** -9), 127, m.OUT_E4M3), 0x01)
        self.assertEqual(m.requant(bits_of(2.0 ** -10), 127, m.OUT_E4M3), 0x00)
        self.assertEqual(m.requant(bits_of(3 * 2.0 ** -10), 127, m.OUT_E4M3), 0x02)
        self.assertEqual(m.requant(bits_of(0.125), 127, m.OUT_E2M3), 0x01)
        self.assertEqual(m.requant(bits_of(0.0625), 127, m.OUT_E2M3), 0x00)
        self.assertEqual(m.requant(bits_of(0.5), 127, m.OUT_E2M1), 0x1)
        self.assertEqual(m.requant(bits_of(0.25), 127, m.OUT_E2M1), 0x0)
        self.assertEqual(m.requant(bits_of(0.75), 127, m.OUT_E2M1), 0x2)
        self.assertEqual(m.requant(bits_of(2.0 ** -6), 127, m.OUT_E4M3), 0x08)
        self.assertEqual(m.requant(bits_of(1.0), 127, m.OUT_E2M3), 0x08)

    def test_ties_to_even(self):
        say("rounding ties go to the even code")
        self.assertEqual(m.requant(bits_of(1.0625), 127, m.OUT_E4M3), 0x38)
        self.assertEqual(m.requant(bits_of(1.1875), 127, m.OUT_E4M3), 0x3A)
        self.assertEqual(m.requant(bits_of(1.0625), 127, m.OUT_E2M3), 0x08)
        self.assertEqual(m.requant(bits_of(1.1875), 127, m.OUT_E2M3), 0x0A)
        self.assertEqual(m.requant(bits_of(2.5), 127, m.OUT_E2M1), 0x4)
        self.assertEqual(m.requant(bits_of(3.5), 127, m.OUT_E2M1), 0x6)
        self.assertEqual(m.requant(bits_of(5.0), 127, m.OUT_E2M1), 0x6)
        self.assertEqual(m.requant(bits_of(1.9375), 127, m.OUT_E4M3), 0x40)

    def test_saturation(self):
        say("values past the maximum and Inf saturate to the maximum")
        self.assertEqual(m.requant(bits_of(464.0), 127, m.OUT_E4M3), 0x7E)
        self.assertEqual(m.requant(bits_of(511.0), 127, m.OUT_E4M3), 0x7E)
        self.assertEqual(m.requant(bits_of(7.75), 127, m.OUT_E2M3), 0x1F)
        self.assertEqual(m.requant(bits_of(-7.0), 127, m.OUT_E2M1), 0xF)
        self.assertEqual(m.requant(PLUS_INF, 247, m.OUT_E4M3), 0x7E)
        self.assertEqual(m.requant(MINUS_INF, 247, m.OUT_E4M3), 0xFE)
        self.assertEqual(m.requant(MINUS_INF, 253, m.OUT_E2M3), 0x3F)
        self.assertEqual(m.requant(PLUS_INF, 253, m.OUT_E2M1), 0x7)
        self.assertEqual(m.requant(m.FP32_MAX, 0, m.OUT_E4M3), 0x7E)

    def test_sign_of_zero_codes(self):
        say("a magnitude that rounds to zero keeps the sign of r")
        self.assertEqual(m.requant(0x80000000, 127, m.OUT_E4M3), 0x80)
        self.assertEqual(m.requant(0x80000000, 127, m.OUT_E2M3), 0x20)
        self.assertEqual(m.requant(0x80000000, 127, m.OUT_E2M1), 0x8)
        self.assertEqual(m.requant(bits_of(-2.0 ** -20), 127, m.OUT_E4M3), 0x80)
        self.assertEqual(m.requant(bits_of(-0.01), 127, m.OUT_E2M1), 0x8)
        self.assertEqual(m.requant(0, 127, m.OUT_E4M3), 0x00)

    def test_nan_block(self):
        say("every code of a NaN block (X = 0xFF) is 0")
        for out_fmt in (m.OUT_E4M3, m.OUT_E2M3, m.OUT_E2M1):
            for r in (ONE, MINUS_INF, 0x80000000, m.FP32_NAN, bits_of(-3.0)):
                self.assertEqual(m.requant(r, 0xFF, out_fmt), 0)

    def test_random_against_search(self):
        count = 3000
        say(f"{count} random results against a nearest-value search")
        rng = random.Random(0xC0DE)
        for _ in range(count):
            out_fmt = rng.randint(0, 2)
            r = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
            if rng.random() < 0.3:
                r &= 0xFFFF8000
            x = max(m.fp32_exponent(r) - m.OUT_FORMATS[out_fmt][3] + rng.randint(-3, 12), 0)
            x = min(x, 254)
            with self.subTest(r=hex(r), x=x, out_fmt=out_fmt):
                self.assertEqual(m.requant(r, x, out_fmt), reference_requant(r, x, out_fmt))


class BlockTest(unittest.TestCase):

    def test_pack_layout(self):
        say("output beat packing of 8, 6 and 4 bit codes with X in bits 263:256")
        codes = list(range(32))
        beat = m.pack([code & 0xFF for code in codes], 0x5A, m.OUT_E4M3)
        self.assertEqual(beat >> 256, 0x5A)
        self.assertEqual((beat >> 8 * 31) & 0xFF, 31)
        beat = m.pack([0x3F] * 32, 0x01, m.OUT_E2M3)
        self.assertEqual(beat, (1 << 256) | ((1 << 192) - 1))
        beat = m.pack([0xF] * 32, 0x02, m.OUT_E2M1)
        self.assertEqual(beat, (2 << 256) | ((1 << 128) - 1))
        beat = m.pack([0x5] + [0] * 31, 0, 3)
        self.assertEqual(beat, 0x5)

    def test_scale_pair(self):
        say("A 0x38 at scale 0x00 times B 0x38 at scale 0xFE gives 256 in every element")
        # E4M3 0x38 is 1.0, E5M2 0x38 is 0.5, so the products are 1.0 and 0.25.
        cases = [
            (m.FMT_E4M3, m.OUT_E4M3, 0x77, 0x78),
            (m.FMT_E4M3, m.OUT_E2M3, 0x7D, 0x18),
            (m.FMT_E4M3, m.OUT_E2M1, 0x7D, 0x6),
            (m.FMT_E5M2, m.OUT_E4M3, 0x75, 0x78),
            (m.FMT_E5M2, m.OUT_E2M3, 0x7B, 0x18),
            (m.FMT_E5M2, m.OUT_E2M1, 0x7B, 0x6),
        ]
        beat_a = block_beat([0x38] * 32, 0x00)
        beat_b = block_beat([0x38] * 32, 0xFE)
        for fmt, out_fmt, x, code in cases:
            config = m.make_config(m.MODE_MUL, fmt, fmt, out_fmt)
            expected = m.pack([code] * 32, x, out_fmt)
            self.assertEqual(m.run_job(config, ONE, [beat_a], [beat_b]), [expected], (fmt, out_fmt))

    def test_flush_case(self):
        say("AXPY alpha 0x3FFFFFFF, a = 2^-127, b = 0 gives +0 in every element")
        beat_a = block_beat([0x38] * 32, 0x00)
        beat_b = block_beat([0x00] * 32, 127)
        config = m.make_config(m.MODE_AXPY, m.FMT_E4M3, m.FMT_E4M3, m.OUT_E4M3)
        results = m.block_results(config, 0x3FFFFFFF, beat_a, beat_b)
        self.assertEqual(results, [0] * 32)
        self.assertEqual(m.run_job(config, 0x3FFFFFFF, [beat_a], [beat_b]), [0])

    def test_nan_block_beat(self):
        say("one NaN element gives X = 0xFF and all codes 0")
        beat_a = block_beat([0x38] * 31 + [0x7F], 127)
        beat_b = block_beat([0x40] * 32, 127)
        for out_fmt in (m.OUT_E4M3, m.OUT_E2M3, m.OUT_E2M1):
            config = m.make_config(m.MODE_MUL, m.FMT_E4M3, m.FMT_E4M3, out_fmt)
            self.assertEqual(m.run_job(config, ONE, [beat_a], [beat_b]), [0xFF << 256])
        config = m.make_config(m.MODE_AXPY, 0, 0, 0)
        self.assertEqual(m.run_job(config, ONE, [block_beat([0x38] * 32, 0xFF)], [beat_b]), [0xFF << 256])

    def test_inf_block(self):
        say("an E5M2 Inf element saturates while the rest scale against X = 247")
        beat_a = block_beat([0x7C] + [0x3C] * 30 + [0xFC], 127)
        beat_b = block_beat([0x38] * 32, 127)
        config = m.make_config(m.MODE_MUL, m.FMT_E5M2, m.FMT_E4M3, m.OUT_E4M3)
        codes = [0x7E] + [0x00] * 30 + [0xFE]
        self.assertEqual(m.run_job(config, ONE, [beat_a], [beat_b]), [m.pack(codes, 247, m.OUT_E4M3)])

    def test_zero_block(self):
        say("an all-zero block gives X = 0 and zero codes with their signs")
        beat_a = block_beat([0x00] * 16 + [0x80] * 16, 127)
        beat_b = block_beat([0x38] * 32, 127)
        config = m.make_config(m.MODE_MUL, 0, 0, m.OUT_E2M1)
        self.assertEqual(m.run_job(config, ONE, [beat_a], [beat_b]), [m.pack([0] * 16 + [0x8] * 16, 0, m.OUT_E2M1)])

    def test_engine_sequence(self):
        say("a sequence of jobs gives tlast on the last beat of each job")
        engine = m.Engine()
        rng = random.Random(7)
        sizes = [3, 0, 1, 2]
        for size in sizes:
            beats_a = [block_beat([rng.getrandbits(8) & 0x77 for _ in range(32)], 127) for _ in range(size)]
            beats_b = [block_beat([rng.getrandbits(8) & 0x77 for _ in range(32)], 127) for _ in range(size)]
            engine.add_job(m.make_config(1, 0, 0, 0), ONE, beats_a, beats_b)
        beats = engine.run()
        self.assertEqual([last for _, last in beats], [False, False, True, True, False, True])
        job = m.parse_job_line(m.job_line(engine.jobs[0]))
        self.assertEqual((job.config, job.alpha, job.blocks), (0x01, ONE, 3))
        self.assertEqual(m.parse_input_line(m.input_line(5, 9)), (5, 9))


class VectorFilesTest(unittest.TestCase):

    def test_committed_vectors_match(self):
        say("committed vectors in tests/cases match a fresh run of the generator")
        for name in gen_cases.SETS:
            for suffix in gen_cases.SUFFIXES:
                path = os.path.join(gen_cases.CASES, f"{name}.{suffix}.hex")
                self.assertTrue(os.path.exists(path), f"{path} is missing")
        log = io.StringIO()
        with tempfile.TemporaryDirectory() as folder, redirect_stdout(log):
            gen_cases.generate(folder, gen_cases.SETS)
            failures = gen_cases.compare(folder, gen_cases.CASES, gen_cases.SETS)
        print(log.getvalue(), end="")
        self.assertEqual(failures, 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
