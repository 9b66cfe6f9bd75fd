# ---------------------------------------------------------------------------
# scalar.py    Scalar unit: rsqrt, reciprocal and recurrence
# ---------------------------------------------------------------------------

from .bf16 import LARGEST, exponent_of, is_zero, pack, rne_shift, significand_of
from .tables import RSEED, SEED, T

MASK32 = 0xFFFFFFFF


def clz(value, width):
    return width - value.bit_length()


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


# Normalize, round and bias the result
def _round_result(y, exponent_base):
    z = clz(y, 32)
    r = rne_shift(y << z, 24)
    if r == 256:
        r = 128
        z -= 1

    biased = exponent_base - z
    if biased >= 255:
        return LARGEST
    if biased <= 0:
        return 0x0000
    return (biased << 7) | (r & 0x7F)


# ---------------------------------------------------------------------------
# Inverse square root
# ---------------------------------------------------------------------------

def _add_floating(first, second):
    if first is None:
        return second
    if second is None:
        return first

    if second[1] > first[1]:
        first, second = second, first
    difference = first[1] - second[1]
    total = first[0] + (second[0] >> difference if difference < 32 else 0)
    if total >> 32:
        return total >> 1, first[1] + 1
    return total, first[1]


def rsqrt_scale(sum_a, max_ms, inv_length, epsilon):
    mean = None
    if sum_a != 0 and inv_length != 0:
        product = sum_a * inv_length
        z = clz(product, 64)
        mean = ((product << z) >> 32, max_ms - 272 - z)

    offset = None
    if not is_zero(epsilon):
        offset = (significand_of(epsilon) << 24, exponent_of(epsilon) - 158)

    total = _add_floating(mean, offset)
    if total is None:
        return LARGEST

    # Range reduction to U in [1, 4), Q2.30
    mantissa, exponent = total
    power = exponent + 31
    u = mantissa >> 1 if power % 2 == 0 else mantissa
    k = power // 2

    y = SEED[u >> 26] << 16
    for _ in range(2):
        a = (y * y) >> 31
        b = (u * a) >> 31
        c = max((3 << 30) - b, 0)
        y = (y * c) >> 31

    return _round_result(y, 127 - k)


# ---------------------------------------------------------------------------
# Reciprocal of the combined denominator
# ---------------------------------------------------------------------------

def reciprocal(entries):
    top = max(ms for ms, _ in entries)
    shifts = [top - ms for ms, _ in entries]
    total = sum(a >> h for (_, a), h in zip(entries, shifts) if h < 36)

    if total == 0:
        return shifts, LARGEST, total

    q = total.bit_length() - 1
    x = total >> (q - 31) if q >= 31 else total << (31 - q)

    r = RSEED[x >> 26] << 16
    for _ in range(2):
        e = (x * r) >> 31
        f = (1 << 32) - e
        r = (r * f) >> 31

    return shifts, _round_result(r, 127 + 16 - q), total


# ---------------------------------------------------------------------------
# Cosine and sine recurrence
# ---------------------------------------------------------------------------

def advance(state, step):
    result = []
    for (c, s), (dc, ds) in zip(state, step, strict=True):
        c, s, dc, ds = signed32(c), signed32(s), signed32(dc), signed32(ds)
        result.append((signed32((c * dc - s * ds) >> 30), signed32((s * dc + c * ds) >> 30)))
    return result


def q130_to_bf16(x):
    x = signed32(x)
    if x == 0:
        return 0x0000
    return pack(int(x < 0), abs(x), -30)
