#!/usr/bin/env python3
"""Reference model of the decode-and-invert pipeline, bit-exact to the RTL."""

import math
import random
import struct
import sys
from fractions import Fraction

FULL = 0
QUANTIZED = 1

NAN_WORD = 0x7FC00000

ZERO = 0
NORMAL = 1
INF = 2
NAN = 3


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class Float:
    """Unpacked floating-point value: kind, sign, significand and LSB exponent.

    A NORMAL value is sign * sig * 2**exp with sig an integer; zero, infinity and
    NaN carry only the kind (and the sign for zero and infinity).
    """

    def __init__(self, kind, sign=0, sig=0, exp=0):
        self.kind = kind
        self.sign = sign
        self.sig = sig
        self.exp = exp

    def value(self):
        if self.kind == ZERO:
            return Fraction(0)
        if self.kind != NORMAL:
            return None
        magnitude = Fraction(self.sig) * Fraction(2) ** self.exp
        return -magnitude if self.sign else magnitude


def unpack_fp32(word):
    sign = word >> 31
    exponent = field(word, 23, 8)
    fraction = field(word, 0, 23)
    if exponent == 0:
        return Float(ZERO, sign)
    if exponent == 255:
        return Float(NAN) if fraction else Float(INF, sign)
    return Float(NORMAL, sign, (1 << 23) | fraction, exponent - 150)


def fp16_to_fp32(half):
    sign = half >> 15
    exponent = field(half, 10, 5)
    fraction = field(half, 0, 10)
    if exponent == 0:
        return sign << 31
    if exponent == 31:
        return (sign << 31) | (255 << 23) | (fraction << 13)
    return (sign << 31) | ((exponent + 112) << 23) | (fraction << 13)


def pack(value):
    """Word of a Float whose NORMAL significand is already a 24-bit FP32 one."""
    if value.kind == NAN:
        return NAN_WORD
    if value.kind == INF:
        return (value.sign << 31) | 0x7F800000
    if value.kind == ZERO:
        return value.sign << 31
    biased = value.exp + 150
    return (value.sign << 31) | (biased << 23) | (value.sig & 0x7FFFFF)


def round_fp32(sign, numerator, denominator, exp):
    """Nearest-even FP32 of sign * numerator / denominator * 2**exp.

    Rounding uses an unbounded exponent; a result below 2**-126 after rounding
    is flushed to a zero of the same sign and one above the range is infinite.
    """
    if numerator == 0:
        return Float(ZERO, sign)
    # scale so that 2**23 <= numerator / denominator < 2**24
    shift = 23 - (numerator.bit_length() - denominator.bit_length())
    if shift >= 0:
        numerator <<= shift
    else:
        denominator <<= -shift
    exp -= shift
    if numerator >= denominator << 24:
        denominator <<= 1
        exp += 1
    elif numerator < denominator << 23:
        numerator <<= 1
        exp -= 1
    sig, remainder = divmod(numerator, denominator)
    twice = remainder * 2
    if twice > denominator or (twice == denominator and sig & 1):
        sig += 1
        if sig == 1 << 24:
            sig = 1 << 23
            exp += 1
    biased = exp + 150
    if biased <= 0:
        return Float(ZERO, sign)
    if biased >= 255:
        return Float(INF, sign)
    return Float(NORMAL, sign, sig, exp)


def reciprocal(scale):
    if scale.kind == NAN:
        return Float(NAN)
    if scale.kind == INF:
        return Float(ZERO, scale.sign)
    if scale.kind == ZERO:
        return Float(INF, scale.sign)
    return round_fp32(scale.sign, 1 << max(0, -scale.exp), scale.sig << max(0, scale.exp), 0)


def rotation(w, x, y, z):
    """Homogeneous rotation from a Q1.15 quaternion, exact, in units of 2**-30."""
    return [
        [w * w + x * x - y * y - z * z, 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), w * w - x * x + y * y - z * z, 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), w * w - x * x - y * y + z * z],
    ]


def normalize_entry(entry):
    """Sign, zero flag, 24-bit truncated significand and LSB exponent of R."""
    sign = 1 if entry < 0 else 0
    magnitude = abs(entry)
    if magnitude == 0:
        return Float(ZERO, 0)
    assert magnitude <= 1 << 32
    lead = 33 - magnitude.bit_length()
    shifted = (magnitude << lead) & ((1 << 33) - 1)
    return Float(NORMAL, sign, shifted >> 9, -21 - lead)


def multiply(left, right, negate=False):
    """Exact product of two Floats, rounded once to FP32."""
    sign = left.sign ^ right.sign ^ (1 if negate else 0)
    if left.kind == NAN or right.kind == NAN:
        return Float(NAN)
    if (left.kind == ZERO and right.kind == INF) or (left.kind == INF and right.kind == ZERO):
        return Float(NAN)
    if left.kind == INF or right.kind == INF:
        return Float(INF, sign)
    if left.kind == ZERO or right.kind == ZERO:
        return Float(ZERO, sign)
    return round_fp32(sign, left.sig * right.sig, 1, left.exp + right.exp)


def dot(column, translation):
    """Three-term dot product with the fixed alignment window of the datapath."""
    terms = []
    nan = False
    positive_inf = False
    negative_inf = False
    for entry, value in zip(column, translation):
        sign = entry.sign ^ value.sign
        if value.kind == NAN:
            nan = True
        elif value.kind == INF:
            if entry.kind == ZERO:
                nan = True
            elif sign:
                negative_inf = True
            else:
                positive_inf = True
        elif entry.kind == NORMAL and value.kind == NORMAL:
            product = entry.sig * value.sig
            terms.append((sign, product >> 16, entry.exp + value.exp + 16))
    if nan or (positive_inf and negative_inf):
        return Float(NAN)
    if positive_inf or negative_inf:
        return Float(INF, 1 if negative_inf else 0)
    if not terms:
        return Float(ZERO, 0)
    top = max(term[2] for term in terms)
    total = 0
    for sign, window, exp in terms:
        shift = top - exp
        aligned = window >> shift if shift < 32 else 0
        total += -aligned if sign else aligned
    if total == 0:
        return Float(ZERO, 0)
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    assert magnitude < 1 << 34
    lead = 34 - magnitude.bit_length()
    shifted = (magnitude << lead) & ((1 << 34) - 1)
    return Float(NORMAL, sign, shifted >> 10, top + 10 - lead)


def unpack_record(fmt, beat0, beat1):
    if fmt == FULL:
        scales = [field(beat0, 32 * i, 32) for i in range(3)]
        quaternion = [signed(field(beat0, 96 + 16 * i, 16), 16) for i in range(4)]
        translation = [field(beat0, 160 + 32 * i, 32) for i in range(3)]
        attributes = field(beat1, 0, 64)
    else:
        scales = [fp16_to_fp32(field(beat0, 16 * i, 16)) for i in range(3)]
        quaternion = [signed(field(beat0, 48 + 12 * i, 12), 12) * 16 for i in range(4)]
        translation = [field(beat0, 96 + 32 * i, 32) for i in range(3)]
        attributes = field(beat0, 192, 64)
    return scales, quaternion, translation, attributes


def decode(fmt, beat0, beat1=0):
    scales, quaternion, translation, attributes = unpack_record(fmt, beat0, beat1)
    inverse = [reciprocal(unpack_fp32(scale)) for scale in scales]
    matrix = rotation(*quaternion)
    entries = [[normalize_entry(matrix[j][i]) for j in range(3)] for i in range(3)]
    moves = [unpack_fp32(value) for value in translation]
    words = []
    for i in range(3):
        for j in range(3):
            words.append(pack(multiply(entries[i][j], inverse[i])))
        words.append(pack(multiply(dot(entries[i], moves), inverse[i], negate=True)))
    data = attributes << 384
    for k, word in enumerate(words):
        data |= word << (32 * k)
    return data


# record generation

def fp32_bits(value):
    """FP32 word nearest to a Python float (test inputs only)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp16_bits(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def quantize(component, bits):
    scale = 1 << (bits - 1)
    level = round(component * scale)
    return max(-scale, min(scale - 1, level)) & ((1 << bits) - 1)


def unit_quaternion(rng):
    while True:
        parts = [rng.gauss(0.0, 1.0) for _ in range(4)]
        norm = sum(part * part for part in parts) ** 0.5
        if norm > 1e-3:
            return [part / norm for part in parts]


def axis_quaternion(axis, degrees):
    half = math.radians(degrees) / 2
    parts = [math.cos(half), 0.0, 0.0, 0.0]
    parts[1 + axis] = math.sin(half)
    return parts


def full_beats(scales, quaternion, translation, attributes):
    beat0 = 0
    for i, word in enumerate(scales):
        beat0 |= word << (32 * i)
    for i, component in enumerate(quaternion):
        beat0 |= component << (96 + 16 * i)
    for i, word in enumerate(translation):
        beat0 |= word << (160 + 32 * i)
    return beat0, attributes


def quantized_beat(scales, quaternion, translation, attributes):
    beat0 = 0
    for i, half in enumerate(scales):
        beat0 |= half << (16 * i)
    for i, component in enumerate(quaternion):
        beat0 |= component << (48 + 12 * i)
    for i, word in enumerate(translation):
        beat0 |= word << (96 + 32 * i)
    beat0 |= attributes << 192
    return beat0


def make_record(rng, fmt, quaternion, scales, translation, raw_quaternion=None, raw_scales=None):
    attributes = rng.getrandbits(64)
    moves = [value if isinstance(value, int) else fp32_bits(value) for value in translation]
    if fmt == FULL:
        parts = raw_quaternion or [quantize(c, 16) for c in quaternion]
        words = raw_scales or [s if isinstance(s, int) else fp32_bits(s) for s in scales]
        beat0, beat1 = full_beats(words, parts, moves, attributes)
        beat1 |= rng.getrandbits(192) << 64
    else:
        parts = raw_quaternion or [quantize(c, 12) for c in quaternion]
        halves = raw_scales or [s if isinstance(s, int) else fp16_bits(s) for s in scales]
        beat0 = quantized_beat(halves, parts, moves, attributes)
        beat1 = rng.getrandbits(256)
    return fmt, beat0, beat1


def random_scale(rng, fmt):
    if fmt == FULL:
        return rng.choice([1.0, -1.0]) * 2.0 ** rng.uniform(-20, 20)
    return rng.choice([1.0, -1.0]) * 2.0 ** rng.uniform(-10, 10)


def random_translation(rng):
    return [rng.choice([1.0, -1.0]) * 2.0 ** rng.uniform(-30, 30) for _ in range(3)]


def build_records(seed=7):
    rng = random.Random(seed)
    records = []
    identity = [1.0, 0.0, 0.0, 0.0]
    for fmt in (FULL, QUANTIZED):
        records.append(make_record(rng, fmt, identity, [1.0, 1.0, 1.0], [0.0, 0.0, 0.0]))
        records.append(make_record(rng, fmt, identity, [2.0, 0.5, 4.0], [1.0, -2.0, 3.0]))
        for axis in range(3):
            for degrees in (90, 45, -90, 180):
                records.append(make_record(rng, fmt, axis_quaternion(axis, degrees),
                                           [random_scale(rng, fmt) for _ in range(3)],
                                           random_translation(rng)))
    for _ in range(60):
        for fmt in (FULL, QUANTIZED):
            records.append(make_record(rng, fmt, unit_quaternion(rng),
                                       [random_scale(rng, fmt) for _ in range(3)],
                                       random_translation(rng)))
    # large and small exponents
    for exponent in (-126, -125, -100, 100, 125, 126, 127):
        scales = [2.0 ** exponent * rng.uniform(1, 1.9) for _ in range(3)]
        records.append(make_record(rng, FULL, unit_quaternion(rng), scales,
                                   [2.0 ** rng.uniform(-120, 120) for _ in range(3)]))
    records.append(make_record(rng, FULL, unit_quaternion(rng), [1.0, 1.0, 1.0],
                               [3.0e38, -3.0e38, 1.0e-37]))
    records.append(make_record(rng, FULL, identity, [1.0e-30, 1.0e-30, 1.0e-30],
                               [1.0e30, 1.0e30, 1.0e30]))
    records.append(make_record(rng, QUANTIZED, unit_quaternion(rng), [6.1e-5, 65504.0, -1.0e-4],
                               random_translation(rng)))
    # exact powers of two and neighbours
    for word in (0x3F800000, 0x3F800001, 0x3FFFFFFF, 0x7E800000, 0x7F000000, 0x7F7FFFFF,
                 0x00800000, 0x00800001, 0x01000000, 0x7EFFFFFF, 0xBF800000, 0xFF7FFFFF):
        records.append(make_record(rng, FULL, unit_quaternion(rng), None, random_translation(rng),
                                   raw_scales=[word, word ^ 0x80000000, (word + 0x12345) & 0xFFFFFFFF]))
    # zero quaternion
    for fmt in (FULL, QUANTIZED):
        records.append(make_record(rng, fmt, None, [1.0, 2.0, 3.0], random_translation(rng),
                                   raw_quaternion=[0, 0, 0, 0]))
        records.append(make_record(rng, fmt, None, [0.0, 2.0, float("inf")], [1.0, 0.0, -0.0],
                                   raw_quaternion=[0, 0, 0, 0]))
    # extreme quaternion components
    for parts in ([0x8000] * 4, [0x7FFF] * 4, [0x8000, 0x7FFF, 0x8000, 0x7FFF], [0x0001, 0xFFFF, 0, 0x8000]):
        records.append(make_record(rng, FULL, None, [1.0, -1.0, 1.5], random_translation(rng),
                                   raw_quaternion=parts))
    for parts in ([0x800] * 4, [0x7FF] * 4, [0x800, 0x7FF, 0x001, 0xFFF]):
        records.append(make_record(rng, QUANTIZED, None, [1.0, -1.0, 1.5], random_translation(rng),
                                   raw_quaternion=parts))
    # special scales
    specials32 = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
                  0x7F800001, 0x00000001, 0x807FFFFF, 0x00400000]
    for index in range(0, len(specials32), 2):
        records.append(make_record(rng, FULL, unit_quaternion(rng), None, random_translation(rng),
                                   raw_scales=[specials32[index], specials32[index + 1], 0x3F800000]))
    records.append(make_record(rng, FULL, identity, None, [0.0, 0.0, 0.0],
                               raw_scales=[0x00000000, 0x7F800000, 0x7FC00000]))
    specials16 = [0x0000, 0x8000, 0x7C00, 0xFC00, 0x7E00, 0xFD01, 0x0001, 0x83FF, 0x0400, 0x7BFF]
    for index in range(0, len(specials16), 2):
        records.append(make_record(rng, QUANTIZED, unit_quaternion(rng), None, random_translation(rng),
                                   raw_scales=[specials16[index], specials16[index + 1], 0x3C00]))
    # special translations
    special_moves = [
        [0x00000001, 0x807FFFFF, 0x3F800000],
        [0x7F800000, 0x3F800000, 0x3F800000],
        [0x7F800000, 0xFF800000, 0x3F800000],
        [0x7FC00000, 0x3F800000, 0x3F800000],
        [0xFF800000, 0x00000000, 0x80000000],
        [0x00000000, 0x80000000, 0x00000000],
        [0x3F800000, 0xBF800000, 0x00000000],
    ]
    for moves in special_moves:
        for fmt in (FULL, QUANTIZED):
            records.append(make_record(rng, fmt, unit_quaternion(rng), [1.5, 1.5, 1.5], moves))
    records.append(make_record(rng, FULL, axis_quaternion(0, 90), [1.0, 1.0, 1.0],
                               [0x7F800000, 0x3F800000, 0x3F800000]))
    # products that round from exactly half way
    for parts in ([0x4000, 0x2000, 0, 0], [0x2000, 0, 0x4000, 0], [0x6000, 0, 0, 0x2000]):
        for _ in range(3):
            records.append(make_record(rng, FULL, None, [rng.uniform(1, 2) for _ in range(3)],
                                       [0x3F800000, 0x40400000, 0x3FC00000], raw_quaternion=parts))
    # cancellation in the dot product
    for _ in range(6):
        value = 2.0 ** rng.uniform(-10, 10)
        records.append(make_record(rng, FULL, [0.5, 0.5, 0.5, 0.5], [1.0, 1.0, 1.0],
                                   [value, value, -value]))
    return records


def random_records(count, seed):
    """Random records over the whole exponent range, for longer RTL runs."""
    rng = random.Random(seed)
    records = []
    for _ in range(count):
        fmt = rng.choice((FULL, QUANTIZED))
        if fmt == FULL:
            raw_scales = [rng.getrandbits(32) for _ in range(3)]
            parts = [rng.getrandbits(16) for _ in range(4)]
        else:
            raw_scales = [rng.getrandbits(16) for _ in range(3)]
            parts = [rng.getrandbits(12) for _ in range(4)]
        if rng.random() < 0.5:
            parts = None
        moves = [rng.getrandbits(32) for _ in range(3)]
        records.append(make_record(rng, fmt, unit_quaternion(rng), None, moves,
                                   raw_quaternion=parts, raw_scales=raw_scales))
    return records


def record_line(fmt, beat0, beat1):
    expected = decode(fmt, beat0, beat1)
    word = (fmt << 960) | (beat1 << 704) | (beat0 << 448) | expected
    return "%0241x" % word


def write_records(path, records=None, command=None):
    if records is None:
        records = build_records()
    with open(path, "w") as handle:
        handle.write("// generated by: python3 model/itd_model.py %s\n" % (command or "records " + path))
        for fmt, beat0, beat1 in records:
            handle.write(record_line(fmt, beat0, beat1) + "\n")
    print("%d records written to %s" % (len(records), path))


# self-check against the exact inverse

def word_value(word):
    value = unpack_fp32(word)
    if value.kind == ZERO:
        return Fraction(0)
    return value.value()


def exact_inverse(fmt, beat0, beat1):
    """Exact rational inverse with the quaternion normalised, or None if undefined."""
    scales, quaternion, translation, _ = unpack_record(fmt, beat0, beat1)
    values = [unpack_fp32(word) for word in scales + translation]
    if any(value.kind in (INF, NAN) for value in values):
        return None
    scale_values = [value.value() for value in values[:3]]
    moves = [value.value() for value in values[3:]]
    if any(value == 0 for value in scale_values):
        return None
    norm = sum(component * component for component in quaternion)
    if norm == 0:
        return None
    matrix = rotation(*quaternion)
    rows = []
    for i in range(3):
        row = [Fraction(matrix[j][i], norm) / scale_values[i] for j in range(3)]
        row.append(-sum(Fraction(matrix[j][i], norm) * moves[j] for j in range(3)) / scale_values[i])
        rows.append(row)
    return rows, Fraction(norm, 1 << 30), scale_values, moves


def check(tight=False, count=3000):
    """Compare decode() against the exact inverse within the documented bound."""
    rng = random.Random(11)
    records = build_records()
    for _ in range(count):
        fmt = rng.choice((FULL, QUANTIZED))
        records.append(make_record(rng, fmt, unit_quaternion(rng),
                                   [random_scale(rng, fmt) for _ in range(3)],
                                   random_translation(rng)))
    flush = Fraction(1, 1 << 125)
    checked = 0
    failures = 0
    worst = Fraction(0)
    for fmt, beat0, beat1 in records:
        exact = exact_inverse(fmt, beat0, beat1)
        if exact is None:
            continue
        rows, norm, scale_values, moves = exact
        distance = abs(norm - 1)
        tiny = [abs(1 / value) < Fraction(1, 1 << 126) for value in scale_values]
        if tight:
            distance /= 2
        slack = distance + Fraction(norm) / (1 << 20)
        data = decode(fmt, beat0, beat1)
        for i in range(3):
            if tiny[i]:
                continue
            for j in range(4):
                word = field(data, 32 * (4 * i + j), 32)
                result = unpack_fp32(word)
                if result.kind in (INF, NAN):
                    if abs(rows[i][j]) < Fraction(2) ** 127:
                        failures += 1
                    continue
                reach = 1 if j < 3 else sum(abs(move) for move in moves)
                bound = slack * reach / abs(scale_values[i]) + flush
                error = abs(word_value(word) - rows[i][j])
                checked += 1
                if bound and error / bound > worst:
                    worst = error / bound
                if error > bound:
                    failures += 1
                    if failures <= 5:
                        print("bound exceeded: format %d word %d error %.3e bound %.3e"
                              % (fmt, 4 * i + j, float(error), float(bound)))
    print("%d words checked, worst error / bound = %.3f, %d outside the bound"
          % (checked, float(worst), failures))
    return failures == 0


def main(argv):
    if len(argv) >= 3 and argv[1] == "records":
        write_records(argv[2])
        return 0
    if len(argv) >= 5 and argv[1] == "random":
        count, seed = int(argv[3]), int(argv[4])
        write_records(argv[2], random_records(count, seed), " ".join(argv[1:5]))
        return 0
    if len(argv) >= 2 and argv[1] == "check":
        tight = "--tight" in argv[2:]
        if check(tight):
            print("CHECK PASS")
            return 0
        print("CHECK FAIL")
        return 1
    print("usage: itd_model.py records FILE | random FILE COUNT SEED | check [--tight]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
