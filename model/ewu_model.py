"""Lachute-EWU reference model."""

FP32_NAN = 0x7FC00000
FP32_MAX = 0x7F7FFFFF
FP32_INF = 0x7F800000
FP32_NEG_ZERO = 0x80000000

FMT_E4M3 = 0
FMT_E5M2 = 1

OUT_E4M3 = 0
OUT_E2M3 = 1
OUT_E2M1 = 2

MODE_MUL = 0
MODE_AXPY = 1

ELEMENTS = 32
BEAT_BITS = 264

# output formats: exponent bits, mantissa bits, bias, largest exponent, max code
OUT_FORMATS = {
    OUT_E4M3: (4, 3, 7, 8, 0x7E),
    OUT_E2M3: (2, 3, 1, 2, 0x1F),
    OUT_E2M1: (2, 1, 1, 2, 0x7),
}


def out_format(out_fmt):
    return OUT_E4M3 if out_fmt == 3 else out_fmt


def code_width(out_fmt):
    exponent_bits, mantissa_bits = OUT_FORMATS[out_format(out_fmt)][:2]
    return 1 + exponent_bits + mantissa_bits


# FP32 fields

def fp32_sign(bits):
    return (bits >> 31) & 1


def fp32_exponent(bits):
    return (bits >> 23) & 0xFF


def is_nan(bits):
    return fp32_exponent(bits) == 0xFF and (bits & 0x7FFFFF) != 0


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == FP32_INF


def unpack_finite(bits):
    """Return (sign, significand, exponent) with value = significand * 2**exponent."""
    sign = fp32_sign(bits)
    exponent = fp32_exponent(bits)
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, fraction, -149
    return sign, fraction | 0x800000, exponent - 150


def encode_exact(sign, significand, exponent):
    """Encode a value that FP32 holds exactly, subnormals included."""
    if significand == 0:
        return sign << 31
    lead = exponent + significand.bit_length() - 1
    if lead < -126:
        fraction = significand << (exponent + 149)
        return (sign << 31) | fraction
    shift = 23 - (significand.bit_length() - 1)
    significand = significand << shift if shift >= 0 else significand >> -shift
    return (sign << 31) | ((lead + 127) << 23) | (significand & 0x7FFFFF)


def round_shift(value, shift):
    """Shift a non-negative integer right, rounding to nearest, ties to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# Element decode

def decode(elem, scale, fmt):
    """Return the FP32 bits of one MX element times its E8M0 scale."""
    if scale == 0xFF:
        return FP32_NAN

    sign = (elem >> 7) & 1
    if fmt == FMT_E4M3:
        exponent = (elem >> 3) & 0xF
        mantissa = elem & 0x7
        if exponent == 0xF and mantissa == 0x7:
            return FP32_NAN
        if exponent == 0:
            significand, power = mantissa, -9
        else:
            significand, power = 8 | mantissa, exponent - 10
    else:
        exponent = (elem >> 2) & 0x1F
        mantissa = elem & 0x3
        if exponent == 0x1F:
            return FP32_NAN if mantissa else (sign << 31) | FP32_INF
        if exponent == 0:
            significand, power = mantissa, -16
        else:
            significand, power = 4 | mantissa, exponent - 17

    if significand == 0:
        return sign << 31

    # Saturate at 2^128, every smaller value is exact.
    power += scale - 127
    if power + significand.bit_length() - 1 >= 128:
        return (sign << 31) | FP32_MAX
    return encode_exact(sign, significand, power)


# FMA

def fma(x, y, z):
    """Return x*y + z with one rounding to 24 bits, flushing results below 2^-126."""
    if is_nan(x) or is_nan(y) or is_nan(z):
        return FP32_NAN

    product_sign = fp32_sign(x) ^ fp32_sign(y)
    x_zero = (x & 0x7FFFFFFF) == 0
    y_zero = (y & 0x7FFFFFFF) == 0

    # Resolve Inf operands
    if is_inf(x) or is_inf(y):
        if x_zero or y_zero:
            return FP32_NAN
        if is_inf(z) and fp32_sign(z) != product_sign:
            return FP32_NAN
        return (product_sign << 31) | FP32_INF
    if is_inf(z):
        return z

    # Form the exact sum
    _, x_significand, x_exponent = unpack_finite(x)
    _, y_significand, y_exponent = unpack_finite(y)
    z_sign, z_significand, z_exponent = unpack_finite(z)
    product = x_significand * y_significand
    product_exponent = x_exponent + y_exponent
    base = min(product_exponent, z_exponent)
    total = (-1) ** product_sign * (product << (product_exponent - base))
    total += (-1) ** z_sign * (z_significand << (z_exponent - base))

    # A zero sum is -0 only when both terms are negative zeros.
    if total == 0:
        if product == 0 and product_sign and z_significand == 0 and z_sign:
            return FP32_NEG_ZERO
        return 0

    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # Round to 24 bits, unbounded exponent
    shift = magnitude.bit_length() - 24
    significand = round_shift(magnitude, shift)
    exponent = base + shift
    if significand >> 24:
        significand >>= 1
        exponent += 1
    lead = exponent + 23

    # Check overflow before the flush
    if lead >= 128:
        return (sign << 31) | FP32_INF
    if lead < -126:
        return sign << 31
    return (sign << 31) | ((lead + 127) << 23) | (significand & 0x7FFFFF)


def lane(a, b, alpha, mode):
    if mode == MODE_MUL:
        return fma(a, b, FP32_NEG_ZERO)
    return fma(alpha, a, b)


# Shared exponent

def shared_exp(results, out_fmt):
    """Return the E8M0 scale X of one output block."""
    if any(is_nan(r) for r in results):
        return 0xFF
    largest = OUT_FORMATS[out_format(out_fmt)][3]
    block_exponent = max(fp32_exponent(r) for r in results)
    return max(block_exponent - largest, 0)


# Requantize

def requant(r, x, out_fmt):
    """Return the output element code of result r in a block of scale X."""
    if x == 0xFF or is_nan(r):
        return 0
    exponent_bits, mantissa_bits, bias, _, max_code = OUT_FORMATS[out_format(out_fmt)]
    sign_bit = 1 << (exponent_bits + mantissa_bits)
    sign = sign_bit if fp32_sign(r) else 0
    if is_inf(r):
        return sign | max_code

    _, significand, exponent = unpack_finite(r)
    if significand == 0:
        return sign

    # Round q = r / 2^(X-127) on the grid of its binade
    exponent += 127 - x
    lead = exponent + significand.bit_length() - 1
    quantum = max(lead, 1 - bias) - mantissa_bits
    steps = round_shift(significand, quantum - exponent)

    # A normal step count starts at 2^mantissa_bits, so one formula covers subnormals and a carry.
    code = ((quantum + mantissa_bits + bias - 1) << mantissa_bits) + steps
    return sign | min(code, max_code)


# Packing

def pack(codes, x, out_fmt):
    """Return the 264-bit output beat of one block."""
    width = code_width(out_fmt)
    beat = x << 256
    for index, code in enumerate(codes):
        beat |= code << (width * index)
    return beat


def unpack_input(beat):
    """Return (elements, scale) of one 264-bit input beat."""
    elements = [(beat >> (8 * i)) & 0xFF for i in range(ELEMENTS)]
    return elements, (beat >> 256) & 0xFF


# Engine

def config_fields(config):
    """Return (mode, fmt_a, fmt_b, out_fmt) of a CONFIG register value."""
    return config & 1, (config >> 1) & 1, (config >> 2) & 1, out_format((config >> 4) & 3)


def make_config(mode, fmt_a, fmt_b, out_fmt):
    return mode | (fmt_a << 1) | (fmt_b << 2) | (out_fmt << 4)


def block_results(config, alpha, beat_a, beat_b):
    """Return the 32 FP32 FMA results of one block."""
    mode, fmt_a, fmt_b, _ = config_fields(config)
    elements_a, scale_a = unpack_input(beat_a)
    elements_b, scale_b = unpack_input(beat_b)
    results = []
    for elem_a, elem_b in zip(elements_a, elements_b):
        a = decode(elem_a, scale_a, fmt_a)
        b = decode(elem_b, scale_b, fmt_b)
        results.append(lane(a, b, alpha, mode))
    return results


def run_block(config, alpha, beat_a, beat_b):
    out_fmt = config_fields(config)[3]
    results = block_results(config, alpha, beat_a, beat_b)
    x = shared_exp(results, out_fmt)
    codes = [requant(r, x, out_fmt) for r in results]
    return pack(codes, x, out_fmt)


def run_job(config, alpha, beats_a, beats_b):
    """Return the output beats of one job, one for each pair of input beats."""
    if len(beats_a) != len(beats_b):
        raise ValueError("operand streams differ in length")
    return [run_block(config, alpha, a, b) for a, b in zip(beats_a, beats_b)]


class Job:
    """Settings of one job as the register bank holds them at START."""

    def __init__(self, config, alpha, blocks):
        self.config = config & 0x37
        self.alpha = alpha & 0xFFFFFFFF
        self.blocks = blocks & 0xFFFFFFFF

    def __repr__(self):
        return f"Job(config=0x{self.config:02X}, alpha=0x{self.alpha:08X}, blocks={self.blocks})"


class Engine:
    """Sequence of jobs over one pair of operand streams."""

    def __init__(self):
        self.jobs = []
        self.beats_a = []
        self.beats_b = []

    def add_job(self, config, alpha, beats_a, beats_b):
        if len(beats_a) != len(beats_b):
            raise ValueError("operand streams differ in length")
        self.jobs.append(Job(config, alpha, len(beats_a)))
        self.beats_a.extend(beats_a)
        self.beats_b.extend(beats_b)

    def run(self):
        """Return (tdata, tlast) for every output beat of every job in order."""
        beats = []
        start = 0
        for job in self.jobs:
            end = start + job.blocks
            outputs = run_job(job.config, job.alpha, self.beats_a[start:end], self.beats_b[start:end])
            for index, tdata in enumerate(outputs):
                beats.append((tdata, index == job.blocks - 1))
            start = end
        return beats


# Vector file lines

def job_line(job):
    return f"{job.blocks:08X}{job.alpha:08X}{job.config:08X}"


def input_line(beat_a, beat_b):
    return f"{(beat_b << BEAT_BITS) | beat_a:0132X}"


def output_line(beat):
    return f"{beat:066X}"


def parse_job_line(line):
    value = int(line, 16)
    return Job(value & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF, value >> 64)


def parse_input_line(line):
    value = int(line, 16)
    return value & ((1 << BEAT_BITS) - 1), value >> BEAT_BITS
