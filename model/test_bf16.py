# ---------------------------------------------------------------------------
# test_bf16.py    Lane arithmetic and exponential tests
# ---------------------------------------------------------------------------

import math
import random
import struct

import pytest

from model.bf16 import (bf16_add, bf16_from_float, bf16_mul, bf16_neg, bf16_to_float,
                        exp2_pack, score_convert, square_key)


# Independent RNE of a float64 to BF16 through its bit pattern, with the unit's range rules
def reference_round(x):
    if x == 0:
        return 0x0000
    bits = struct.unpack("<Q", struct.pack("<d", x))[0]
    sign = bits >> 63
    bits &= (1 << 63) - 1
    bits = (bits + (1 << 44) - 1 + ((bits >> 45) & 1)) >> 45
    exponent = (bits >> 7) - 1023 + 127
    if exponent >= 255:
        return (sign << 15) | 0x7F7F
    if exponent <= 0:
        return sign << 15
    return (sign << 15) | (exponent << 7) | (bits & 0x7F)


def random_bf16(generator, low=1, high=254):
    sign = generator.getrandbits(1)
    return (sign << 15) | (generator.randint(low, high) << 7) | generator.getrandbits(7)


# ---------------------------------------------------------------------------
# Multiplier
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("a, b, expected", [
    (0x3F80, 0x3F80, 0x3F80),
    (0x4040, 0xC000, 0xC0C0),
    (0x3FC0, 0x3F81, 0x3FC2),
    (0x3FC0, 0x3F83, 0x3FC4),
    (0x3FB5, 0x3FB5, 0x4000),
    (0x7F00, 0x4000, 0x7F7F),
    (0xFF00, 0x4000, 0xFF7F),
    (0x7F7F, 0x7F7F, 0x7F7F),
    (0x0080, 0x3F00, 0x0000),
    (0x8080, 0x3F00, 0x8000),
    (0x0080, 0x3F80, 0x0080),
    (0x7F80, 0x3F00, 0x7F00),
    (0x7F80, 0x3F80, 0x7F7F),
    (0x0055, 0x3F80, 0x0000),
    (0x8001, 0x3F80, 0x8000),
    (0x8000, 0xBF80, 0x0000),
    (0x0000, 0xBF80, 0x8000),
])
def test_mul_examples(a, b, expected):
    assert bf16_mul(a, b) == expected


def test_mul_against_float():
    generator = random.Random(11)
    for _ in range(3000):
        a = random_bf16(generator, 40, 214)
        b = random_bf16(generator, 40, 214)
        assert bf16_mul(a, b) == reference_round(bf16_to_float(a) * bf16_to_float(b))


# ---------------------------------------------------------------------------
# Adder
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("a, b, expected", [
    (0x3F80, 0x3F80, 0x4000),
    (0x3F80, 0x3B80, 0x3F80),
    (0x3F81, 0x3B80, 0x3F82),
    (0x3F80, 0xBF80, 0x0000),
    (0xBF80, 0x3F80, 0x0000),
    (0x4040, 0xBF80, 0x4000),
    (0x7F7F, 0x7F7F, 0x7F7F),
    (0xFF7F, 0xFF7F, 0xFF7F),
    (0x0100, 0x80FF, 0x0000),
    (0x8100, 0x00FF, 0x8000),
    (0x7F00, 0x0080, 0x7F00),
    (0x7F80, 0xFF00, 0x7F00),
])
def test_add_examples(a, b, expected):
    assert bf16_add(a, b) == expected


@pytest.mark.parametrize("a, b, expected", [
    (0x0000, 0x3F80, 0x3F80),
    (0x8000, 0x7F80, 0x7F80),
    (0x3F80, 0x0001, 0x3F80),
    (0x0042, 0x8000, 0x8000),
    (0x8000, 0x0000, 0x0000),
])
def test_add_zero_operand_passes_other_unchanged(a, b, expected):
    assert bf16_add(a, b) == expected


def test_add_against_float():
    generator = random.Random(12)
    for _ in range(3000):
        a = random_bf16(generator, 20, 234)
        exponent = (a >> 7) & 0xFF
        b = random_bf16(generator, max(1, exponent - 40), min(254, exponent + 40))
        assert bf16_add(a, b) == reference_round(bf16_to_float(a) + bf16_to_float(b))


def test_neg():
    assert bf16_neg(0x3F80) == 0xBF80
    assert bf16_neg(0xBF80) == 0x3F80
    assert bf16_neg(0x0000) == 0x8000


# ---------------------------------------------------------------------------
# Stimulus conversion
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("x, expected", [
    (1.0, 0x3F80),
    (-2.0, 0xC000),
    (0.0, 0x0000),
    (-0.0, 0x8000),
    (1.0 + 2 ** -8, 0x3F80),
    (1.0 + 3 * 2 ** -8, 0x3F82),
    (3.5e38, 0x7F7F),
    (1.0e-39, 0x0000),
    (-1.0e-39, 0x8000),
])
def test_from_float(x, expected):
    assert bf16_from_float(x) == expected


def test_float_round_trip():
    for pattern in range(0x0080, 0x7F80, 7):
        assert bf16_from_float(bf16_to_float(pattern)) == pattern
    assert bf16_to_float(0x7F80) == 2.0 ** 128
    assert bf16_to_float(0x0042) == 0.0


def test_from_float_refuses_nan():
    with pytest.raises(ValueError):
        bf16_from_float(math.nan)


# ---------------------------------------------------------------------------
# Square and key
# ---------------------------------------------------------------------------

def test_square_key():
    assert square_key(0x3F80) == (16384, 254)
    assert square_key(0x8080) == (16384, 2)
    assert square_key(0x7FFF) == (65025, 510)
    assert square_key(0x0000) == (0, -32768)
    assert square_key(0x8033) == (0, -32768)


# ---------------------------------------------------------------------------
# Score conversion
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("score, expected", [
    (0x0000, (0, 0)),
    (0x8000, (0, 0)),
    (0x0012, (0, 0)),
    (0x3F80, (65536, 1)),
    (0xBFC0, (-98304, -2)),
    (0x3580, (0, 0)),
    (0xB580, (-1, -1)),
    (0x46FF, (32640 << 16, 32640)),
    (0xC6FF, (-(32640 << 16), -32640)),
    (0x4700, ((1 << 31) - 1, 32767)),
    (0xC700, (-(1 << 31), -32768)),
    (0x7F80, ((1 << 31) - 1, 32767)),
    (0xFFFF, (-(1 << 31), -32768)),
])
def test_score_convert(score, expected):
    assert score_convert(score) == expected


# ---------------------------------------------------------------------------
# Base-2 exponential
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("fixed, maximum, expected", [
    (0, 0, (0x3F80, 65536)),
    (0xFFFF, 0, (0x4000, 131072)),
    (-65536, 0, (0x3F00, 32768)),
    (0x8000, 0, (0x3FB5, 181 << 9)),
    (0x0400, 0, (0x3F81, 129 << 9)),
    (5 << 16, 5, (0x3F80, 65536)),
    (-10 << 16, 0, (0x3A80, 64)),
    (0, 127, (0x0000, 0)),
    (0, 126, (0x0080, 0)),
    (-(1 << 31), 32767, (0x0000, 0)),
])
def test_exp2_examples(fixed, maximum, expected):
    assert exp2_pack(fixed, maximum) == expected


def test_exp2_refuses_score_above_maximum():
    with pytest.raises(ValueError):
        exp2_pack(1 << 16, 0)


def test_exp2_against_float():
    generator = random.Random(13)
    for _ in range(4000):
        maximum = generator.randint(-200, 200)
        fixed = (maximum << 16) - generator.randint(0, 40 << 16) + 0xFFFF
        value, term = exp2_pack(fixed, maximum)
        exact = 2.0 ** (fixed / 65536 - maximum)
        assert abs(bf16_to_float(value) - exact) <= exact * (2 ** -8 + 1e-4)
        assert term == math.floor(bf16_to_float(value) * 65536)
