# ---------------------------------------------------------------------------
# bf16.py    BF16 lane arithmetic and base-2 exponential
# ---------------------------------------------------------------------------

from fractions import Fraction
import math

from .tables import T

LARGEST   = 0x7F7F
ZERO_KEY  = -32768
FIXED_MAX = (1 << 31) - 1
FIXED_MIN = -(1 << 31)


# ---------------------------------------------------------------------------
# Fields, rounding and packing
# ---------------------------------------------------------------------------

def sign_of(a):
    return (a >> 15) & 1


def exponent_of(a):
    return (a >> 7) & 0xFF


def significand_of(a):
    return 128 + (a & 0x7F)


def is_zero(a):
    return exponent_of(a) == 0


def rne_shift(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# Packs (-1)^sign * mantissa * 2^exponent for a positive integer mantissa.
# Rounding to eight significant bits comes first, and the exponent range is applied to
# the rounded result, so there is no subnormal rounding.
def pack(sign, mantissa, exponent):
    shift = mantissa.bit_length() - 8
    significand = rne_shift(mantissa, shift)
    biased = exponent + shift + 134
    if significand == 256:
        significand = 128
        biased += 1
    if biased >= 255:
        return (sign << 15) | LARGEST
    if biased <= 0:
        return sign << 15
    return (sign << 15) | (biased << 7) | (significand & 0x7F)


# ---------------------------------------------------------------------------
# Lane operations
# ---------------------------------------------------------------------------

def bf16_mul(a, b):
    sign = sign_of(a) ^ sign_of(b)
    if is_zero(a) or is_zero(b):
        return sign << 15
    product = significand_of(a) * significand_of(b)
    return pack(sign, product, exponent_of(a) + exponent_of(b) - 268)


def bf16_add(a, b):
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    low = min(exponent_of(a), exponent_of(b))
    total = 0
    for operand in (a, b):
        aligned = significand_of(operand) << (exponent_of(operand) - low)
        total += -aligned if sign_of(operand) else aligned

    if total == 0:
        return 0x0000
    return pack(int(total < 0), abs(total), low - 134)


def bf16_neg(a):
    return a ^ 0x8000


# ---------------------------------------------------------------------------
# Conversions for stimulus and checking
# ---------------------------------------------------------------------------

def bf16_from_float(x):
    if math.isnan(x) or math.isinf(x):
        raise ValueError(f"no BF16 encoding for {x}")
    sign = int(math.copysign(1.0, x) < 0)
    if x == 0:
        return sign << 15
    numerator, denominator = Fraction(abs(x)).as_integer_ratio()
    return pack(sign, numerator, 1 - denominator.bit_length())


def bf16_to_float(a):
    sign = -1.0 if sign_of(a) else 1.0
    if is_zero(a):
        return sign * 0.0
    return sign * math.ldexp(significand_of(a), exponent_of(a) - 134)


# ---------------------------------------------------------------------------
# Sum of squares key
# ---------------------------------------------------------------------------

def square_key(x):
    if is_zero(x):
        return 0, ZERO_KEY
    significand = significand_of(x)
    return significand * significand, 2 * exponent_of(x)


# ---------------------------------------------------------------------------
# Scores and the base-2 exponential
# ---------------------------------------------------------------------------

def score_convert(s):
    if is_zero(s):
        return 0, 0

    # |s| >= 32768 exactly when the biased exponent is 142 or more
    if exponent_of(s) >= 142:
        fixed = FIXED_MIN if sign_of(s) else FIXED_MAX
        return fixed, fixed >> 16

    signed = -significand_of(s) if sign_of(s) else significand_of(s)
    shift = exponent_of(s) - 118
    fixed = signed << shift if shift >= 0 else signed >> -shift
    return fixed, fixed >> 16


def exp2_pack(fixed, maximum):
    t = fixed - (maximum << 16)
    if t >= 1 << 16:
        raise ValueError(f"score {fixed:#x} lies above the maximum {maximum}")
    n = t >> 16
    f = t & 0xFFFF

    i = f >> 11
    w = f & 0x7FF
    p = T[i] + (((T[i + 1] - T[i]) * w) >> 11)

    m = rne_shift(p, 8)
    if m == 256:
        m = 128
        n += 1

    e = 127 + n
    if e <= 0:
        return 0x0000, 0
    value = (e << 7) | (m & 0x7F)
    term = m << (e - 118) if e >= 118 else m >> (118 - e)
    return value, term
