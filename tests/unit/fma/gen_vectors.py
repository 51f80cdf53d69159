#!/usr/bin/env python3
"""FMA unit vectors from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import ewu_model  # noqa: E402

FLT_MAX = 0x7F7FFFFF
INF = 0x7F800000
SIGN = 0x80000000
MIN_NORMAL = 0x00800000


def fp32(sign, biased, fraction):
    return (sign << 31) | (biased << 23) | fraction


def power_of_two(exponent, sign=0):
    """FP32 bits of +-2^exponent for exponents from -149 to 127."""
    if exponent < -126:
        return fp32(sign, 0, 1 << (exponent + 149))
    return fp32(sign, exponent + 127, 0)


def from_parts(sign, significand, exponent):
    """FP32 bits of +-significand * 2^exponent, or None when FP32 cannot hold it exactly."""
    if significand == 0:
        return sign << 31
    while significand & 1 == 0:
        significand >>= 1
        exponent += 1
    if significand.bit_length() > 24:
        return None
    lead = exponent + significand.bit_length() - 1
    if lead > 127 or exponent < -149:
        return None
    if lead < -126:
        return fp32(sign, 0, significand << (exponent + 149))
    fraction = (significand << (23 - (significand.bit_length() - 1))) & 0x7FFFFF
    return fp32(sign, lead + 127, fraction)


def exact_sum(x, y, z):
    """Exact x*y + z as (integer, exponent) for finite operands."""
    _, xs, xe = ewu_model.unpack_finite(x)
    _, ys, ye = ewu_model.unpack_finite(y)
    zsign, zs, ze = ewu_model.unpack_finite(z)
    psign = ewu_model.fp32_sign(x) ^ ewu_model.fp32_sign(y)
    pe = xe + ye
    base = min(pe, ze)
    total = (-1) ** psign * ((xs * ys) << (pe - base)) + (-1) ** zsign * (zs << (ze - base))
    return total, base


def nearest_fp32(value, exponent):
    """FP32 bits close to value * 2^exponent (truncated), clamped to the finite range."""
    sign = 1 if value < 0 else 0
    value = abs(value)
    if value == 0:
        return sign << 31
    shift = value.bit_length() - 24
    if shift > 0:
        value >>= shift
        exponent += shift
    lead = exponent + value.bit_length() - 1
    if lead > 127:
        return fp32(sign, 254, 0x7FFFFF)
    if exponent < -149:
        value >>= (-149 - exponent)
        exponent = -149
        if value == 0:
            return sign << 31
    bits = from_parts(sign, value, exponent)
    return bits if bits is not None else sign << 31


def random_finite(rng, low=0, high=254):
    return fp32(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_subnormal(rng):
    return fp32(rng.getrandbits(1), 0, rng.getrandbits(23) >> rng.randint(0, 22) or 1)


# Directed sets

def special_values():
    values = [0, SIGN, 0x3F800000, 0xBF800000, 0x00000001, 0x80400000, MIN_NORMAL,
              FLT_MAX, FLT_MAX | SIGN, INF, INF | SIGN, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF]
    return [(x, y, z) for x in values for y in values for z in values]


def subnormal_operands(rng):
    vectors = []

    # subnormal alpha times decoded operands
    for _ in range(3000):
        alpha = random_subnormal(rng)
        a = ewu_model.decode(rng.getrandbits(8), rng.randint(0, 254), rng.getrandbits(1))
        b = ewu_model.decode(rng.getrandbits(8), rng.randint(0, 254), rng.getrandbits(1))
        vectors.append((alpha, a, b))

    # products near 2^-149 and both operands subnormal
    for _ in range(3000):
        target = rng.randint(-175, -120)
        split = rng.randint(-149, 127)
        x = fp32(rng.getrandbits(1), max(0, min(254, split + 127)), rng.getrandbits(23))
        y_exponent = target - split
        if -149 <= y_exponent <= 127:
            y = power_of_two(y_exponent, rng.getrandbits(1)) | (rng.getrandbits(23) if y_exponent >= -126 else 0)
        else:
            y = random_subnormal(rng)
        z = rng.choice([0, SIGN, random_subnormal(rng), MIN_NORMAL | (rng.getrandbits(1) << 31),
                        random_finite(rng, 0, 30), power_of_two(-149, rng.getrandbits(1))])
        vectors.append((x, y, z))
    for _ in range(2000):
        vectors.append((random_subnormal(rng), random_subnormal(rng), rng.choice([random_subnormal(rng), 0, SIGN, random_finite(rng)])))

    # one subnormal factor against a normal addend of similar size
    for _ in range(3000):
        x = random_finite(rng, 100, 254)
        y = random_subnormal(rng)
        total, base = exact_sum(x, y, 0)
        z = nearest_fp32(-total, base)
        z ^= rng.getrandbits(rng.randint(0, 3))
        vectors.append((x, y, z))
    return vectors


def cancellation(rng):
    vectors = []
    for _ in range(6000):
        x = random_finite(rng, 1, 254)
        y = random_finite(rng, 1, 254)
        if rng.random() < 0.15:
            x = random_subnormal(rng)
        total, base = exact_sum(x, y, 0)
        z = nearest_fp32(-total, base)
        if z & 0x7FFFFFFF in (0, 0x7F7FFFFF):
            continue
        z = (z & SIGN) | (((z & 0x7FFFFFFF) + rng.randint(-3, 3)) & 0x7FFFFFFF)
        vectors.append((x, y, z))
    return vectors


def exact_zeros(rng):
    vectors = []
    zeros = [0, SIGN]
    for x in zeros + [0x3F800000, 0xBF800000, 0x00000001, 0x80000001]:
        for y in zeros + [0x40000000, 0xC0000000]:
            for z in zeros:
                vectors.append((x, y, z))
    for _ in range(3000):
        x = rng.choice([random_finite(rng), random_subnormal(rng)])
        y = power_of_two(rng.randint(-60, 60), rng.getrandbits(1))
        total, base = exact_sum(x, y, 0)
        z = from_parts(0 if total < 0 else 1, abs(total), base)
        if z is not None:
            vectors.append((x, y, z))
        vectors.append((x, rng.choice(zeros), rng.choice(zeros)))
        vectors.append((rng.choice(zeros), x, rng.choice(zeros)))
    return vectors


def overflow(rng):
    vectors = [(FLT_MAX, FLT_MAX, 0), (FLT_MAX, 0x3F800000, FLT_MAX), (FLT_MAX, 0x3F800000, FLT_MAX | SIGN),
               (FLT_MAX, 0xBF800000, FLT_MAX | SIGN), (FLT_MAX, 0x3F800001, 0), (FLT_MAX, 0x3F7FFFFF, 0x73000000),
               (FLT_MAX, 0x3F800000, 0x73000000), (FLT_MAX, 0x3F800000, 0x72FFFFFF), (FLT_MAX, 0x3F800000, 0x73800000),
               (FLT_MAX, 0x40000000, FLT_MAX | SIGN), (FLT_MAX, 0x3F000000, FLT_MAX)]
    for _ in range(4000):
        x = random_finite(rng, 127, 254)
        y = random_finite(rng, 127, 254)
        z = rng.choice([0, random_finite(rng, 200, 254), FLT_MAX | (rng.getrandbits(1) << 31)])
        vectors.append((x, y, z))
        # products just around 2^128, rounded either way
        x = random_finite(rng, 127, 254)
        x_exponent = ((x >> 23) & 0xFF) - 127
        y = fp32(rng.getrandbits(1), 127 + 127 - x_exponent + rng.randint(-1, 0), rng.getrandbits(23))
        vectors.append((x, y, rng.choice([0, SIGN, fp32(rng.getrandbits(1), rng.randint(100, 104), rng.getrandbits(23))])))
    return vectors


def split_product(rng, sign, odd, exponent):
    """Operands x, y with x*y = +-odd * 2^exponent, x holding the odd part."""
    shift = rng.randint(-30, 30)
    x = from_parts(rng.getrandbits(1), odd, shift)
    y_exponent = exponent - shift
    if x is None or not -149 <= y_exponent <= 127:
        return None, None
    y = power_of_two(y_exponent, sign ^ (x >> 31))
    return x, y


def finite(*operands):
    return all(ewu_model.fp32_exponent(operand) != 0xFF for operand in operands)


def is_tie(x, y, z):
    total, base = exact_sum(x, y, z)
    total = abs(total)
    shift = total.bit_length() - 24
    return shift > 0 and total & ((1 << shift) - 1) == 1 << (shift - 1)


def ties(rng):
    """Exact halfway sums with the rounding bit at every position of product and addend."""
    vectors = []
    for span in range(1, 25):
        for _ in range(150):
            # rounding bit is the lowest product bit, the addend lies above it
            low = rng.randint(-120, 90)
            z = from_parts(rng.getrandbits(1), (1 << 23) | rng.getrandbits(23), low + 1)
            odd = (rng.getrandbits(span - 1) << 1) | 1 | (1 << (span - 1))
            x, y = split_product(rng, rng.getrandbits(1), odd, low)
            if None not in (x, y, z):
                vectors.append((x, y, z))

            # rounding bit is the addend LSB, the product lies above it
            low = rng.randint(-120, 90)
            odd = (rng.getrandbits(span - 1) << 1) | 1 | (1 << (span - 1))
            x, y = split_product(rng, rng.getrandbits(1), odd, low + 25 - span)
            z = from_parts(rng.getrandbits(1), (rng.getrandbits(rng.randint(0, 22)) << 1) | 1, low)
            if None not in (x, y, z):
                vectors.append((x, y, z))

    # products with 25 significant bits and a zero addend
    while len(vectors) < 9000:
        a_bits = rng.randint(2, 24)
        b_bits = 26 - a_bits
        a = rng.getrandbits(a_bits) | (1 << (a_bits - 1)) | 1
        b = rng.getrandbits(b_bits) | (1 << (b_bits - 1)) | 1
        if (a * b).bit_length() != 25:
            continue
        exponent = rng.randint(-150, 100)
        x = from_parts(rng.getrandbits(1), a, exponent // 2)
        y = from_parts(rng.getrandbits(1), b, exponent - exponent // 2)
        if None not in (x, y):
            vectors.append((x, y, rng.choice([0, SIGN])))
    return vectors


def rounding_carries(rng):
    """Round-ups that carry through every length of trailing ones, up to a new binade."""
    vectors = []
    for ones in range(25):
        for _ in range(200):
            significand = ((rng.getrandbits(23) | (1 << 23)) >> ones << ones) | ((1 << ones) - 1)
            significand &= 0xFFFFFF
            significand |= 1 << 23
            exponent = rng.randint(-120, 100)
            sign = rng.getrandbits(1)
            x = from_parts(sign, significand, exponent)
            scale = rng.randint(-3, 3)
            y = power_of_two(scale)
            _, _, last_place = ewu_model.unpack_finite(x)

            # an addend of a quarter to seven eighths of the last place, same sign
            z = from_parts(sign, rng.choice([1, 3, 5, 7]), last_place + scale - rng.randint(1, 3))
            if z is not None:
                vectors.append((x, y, z))
    return vectors


def addend_sticky(rng):
    """Addends that reach just under the window, with their lowest set bit at each distance."""
    vectors = []
    for _ in range(12000):
        x_exponent = rng.randint(60, 254)
        y_exponent = rng.randint(60, 200)
        y_fraction = rng.getrandbits(23)

        # A subnormal factor with few bits gives the smallest products, whose rounding
        # bit can sit right at the bottom of the window.
        if rng.random() < 0.4:
            y_exponent = 0
            y_fraction = rng.getrandbits(rng.randint(1, 8)) | 1
        distance = rng.randint(45, 80)
        z_exponent = x_exponent + max(y_exponent, 1) - 100 - distance
        if not 1 <= z_exponent <= 254:
            continue
        trailing = rng.randint(0, 23)
        fraction = ((rng.getrandbits(23) >> trailing) | 1) << trailing & 0x7FFFFF
        if rng.random() < 0.2:
            fraction = 0
        x = fp32(rng.getrandbits(1), x_exponent, rng.getrandbits(23))
        y = fp32(rng.getrandbits(1), y_exponent, y_fraction)
        vectors.append((x, y, fp32(rng.getrandbits(1), z_exponent, fraction)))

    # smallest products against addends that end at the bottom of the window
    for _ in range(4000):
        x = from_parts(rng.getrandbits(1), rng.getrandbits(3) | 1, rng.randint(-10, 100))
        y = fp32(rng.getrandbits(1), 0, rng.getrandbits(rng.randint(1, 4)) | 1)
        total, base = exact_sum(x, y, 0)
        low = base - rng.randint(0, 4)
        span = abs(total) << (base - low)
        zsig = (span + rng.randint(-3, 3)) >> max(0, span.bit_length() - 24)
        z = from_parts(rng.getrandbits(1), max(zsig, 1), low + max(0, span.bit_length() - 24))
        if z is not None:
            vectors.append((x, y, z))

    # A normal factor times 2^-149 is the smallest product the window must keep exact.
    # Addends of the other sign then leave results whose rounding bit is window bit 0.
    for _ in range(3000):
        sign = rng.getrandbits(1)
        x_exponent = rng.randint(152, 254)
        x = fp32(sign, x_exponent, rng.getrandbits(rng.randint(0, 22)))
        y = fp32(0, 0, rng.choice([1, 1, 1, 2, 3]))
        z = fp32(1 - sign if rng.random() < 0.8 else sign, x_exponent - 151 + rng.randint(-1, 1), rng.getrandbits(23))
        vectors.append((x, y, z))

    # 2^k * 2^-149 - (2^n - 1) * 2^m leaves exactly 2^m, down to window bit 1
    for x_exponent in (152, 170, 200, 230, 254):
        for ones in range(1, 25):
            last = x_exponent - 276 - ones
            for sign in (0, 1):
                z = from_parts(1 - sign, (1 << ones) - 1, last)
                if z is not None:
                    vectors.append((fp32(sign, x_exponent, 0), 1, z))
    return vectors


def near_min_normal(rng):
    """Sums just below and just above 2^-126, including the flush example."""
    vectors = [(0x3FFFFFFF, 0x00400000, 0), (0x3FFFFFFF, 0x00400000, SIGN), (0x3F800000, 0x007FFFFF, 0),
               (0x3F800000, 0x00800000, 0), (0x3F800000, 0x007FFFFF, 0x00000001), (0x3F000000, 0x00FFFFFF, 0),
               (0x3F000000, 0x00FFFFFF, SIGN), (0x3F7FFFFF, 0x00800001, 0), (0x3F7FFFFF, 0x00800000, 0)]
    for _ in range(6000):
        x = fp32(0, rng.randint(120, 134), rng.getrandbits(23))
        x_exponent = ((x >> 23) & 0xFF) - 127
        target = -126 - x_exponent + rng.randint(-1, 0)
        y = power_of_two(target, rng.getrandbits(1)) | (rng.getrandbits(23) if target >= -126 else rng.getrandbits(22))
        z = rng.choice([0, SIGN, MIN_NORMAL, MIN_NORMAL | SIGN, 0x007FFFFF, 0x807FFFFF,
                        power_of_two(-149, rng.getrandbits(1)), random_subnormal(rng)])
        vectors.append((x, y, z))
        # addend of 2^-126 against a tiny product
        x = random_finite(rng, 100, 140)
        total_exponent = rng.randint(-175, -140)
        y = nearest_fp32(rng.getrandbits(24) | 1, total_exponent - (((x >> 23) & 0xFF) - 127) - 23)
        vectors.append((x, y, rng.choice([MIN_NORMAL, MIN_NORMAL | SIGN, 0x00800001, 0x80800001, 0x007FFFFF])))
    return vectors


# Random sets

def random_bits(rng, count):
    return [(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)) for _ in range(count)]


def decoded_operands(rng, count):
    vectors = []
    for _ in range(count):
        fmt_a = rng.getrandbits(1)
        fmt_b = rng.getrandbits(1)
        scale_a = rng.choice([rng.randint(0, 254), rng.randint(0, 10), rng.randint(244, 255), 127])
        scale_b = rng.choice([rng.randint(0, 254), rng.randint(0, 10), rng.randint(244, 255), 127])
        a = ewu_model.decode(rng.getrandbits(8), scale_a, fmt_a)
        b = ewu_model.decode(rng.getrandbits(8), scale_b, fmt_b)
        alpha = rng.choice([rng.getrandbits(32), random_finite(rng, 100, 154), random_subnormal(rng), 0x3F800000])
        if rng.getrandbits(1):
            vectors.append((a, b, SIGN))
        else:
            vectors.append((alpha, a, b))
    return vectors


def close_exponents(rng, count):
    vectors = []
    for _ in range(count):
        x = random_finite(rng, 1, 254)
        y = random_finite(rng, 1, 254)
        product_exponent = ((x >> 23) & 0xFF) + ((y >> 23) & 0xFF) - 127
        z_exponent = product_exponent + rng.randint(-3, 3)
        if 1 <= z_exponent <= 254:
            z = fp32(1 - (((x ^ y) >> 31) & 1), z_exponent, rng.getrandbits(23))
        else:
            z = random_finite(rng)
        vectors.append((x, y, z))
    return vectors


def alignment_sweep(rng, count):
    vectors = []
    for _ in range(count):
        x = random_finite(rng, 0, 254) if rng.random() < 0.9 else random_subnormal(rng)
        y = random_finite(rng, 0, 254) if rng.random() < 0.9 else random_subnormal(rng)
        product_exponent = max(1, (x >> 23) & 0xFF) + max(1, (y >> 23) & 0xFF) - 127
        z_exponent = product_exponent + rng.randint(-110, 40)
        if 0 <= z_exponent <= 254:
            z = fp32(rng.getrandbits(1), z_exponent, rng.getrandbits(23))
        else:
            z = random_finite(rng)
        vectors.append((x, y, z))
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="vector file to write")
    parser.add_argument("--seed", type=int, default=20240601)
    parser.add_argument("--random", type=int, default=240000, help="random vectors, spread over four kinds")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    share = args.random // 4
    sets = [
        ("special values", special_values),
        ("subnormal operands", lambda: subnormal_operands(rng)),
        ("cancellation", lambda: cancellation(rng)),
        ("exact zeros", lambda: exact_zeros(rng)),
        ("overflow", lambda: overflow(rng)),
        ("ties", lambda: ties(rng)),
        ("rounding carries", lambda: rounding_carries(rng)),
        ("addend sticky", lambda: addend_sticky(rng)),
        ("near 2^-126", lambda: near_min_normal(rng)),
        ("random bits", lambda: random_bits(rng, share)),
        ("decoded operands", lambda: decoded_operands(rng, share)),
        ("close exponents", lambda: close_exponents(rng, share)),
        ("alignment sweep", lambda: alignment_sweep(rng, args.random - 3 * share)),
    ]

    total = 0
    with open(args.out, "w") as out:
        for name, build in sets:
            vectors = build()
            for x, y, z in vectors:
                out.write("%08x %08x %08x %08x\n" % (x, y, z, ewu_model.fma(x, y, z)))
            total += len(vectors)
            halfway = sum(1 for x, y, z in vectors if finite(x, y, z) and is_tie(x, y, z))
            print("fma vectors: %-20s %7d, %6d exact halfway" % (name, len(vectors), halfway), flush=True)
    print("fma vectors: %d written to %s" % (total, args.out), flush=True)


if __name__ == "__main__":
    main()
