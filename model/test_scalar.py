# ---------------------------------------------------------------------------
# test_scalar.py    Scalar unit tests
# ---------------------------------------------------------------------------

from fractions import Fraction
import math
import random

import pytest

from model.bf16 import bf16_from_float, bf16_to_float
from model.scalar import RSEED, SEED, T, advance, q130_to_bf16, reciprocal, rsqrt_scale

EPSILON_RESET = 0x3728


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def test_table_end_points():
    assert T[0] == 32768
    assert T[32] == 65536
    assert T[16] == 46341
    assert len(T) == 33
    assert sorted(SEED) == list(range(16, 64))
    assert sorted(RSEED) == list(range(32, 64))


def test_tables_against_float():
    for j in range(33):
        assert T[j] == math.floor(2 ** 15 * 2 ** (j / 32) + 0.5)
    for j in SEED:
        assert SEED[j] == round(2 ** 15 / math.sqrt((j + 0.5) / 16))
    for j in RSEED:
        assert RSEED[j] == round(2 ** 15 / ((j + 0.5) / 32))


# ---------------------------------------------------------------------------
# Inverse square root
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("sum_a, max_ms, length, epsilon, expected", [
    (1 << 21, 254, 8, EPSILON_RESET, 0x3F80),
    (1 << 30, 254, 4096, EPSILON_RESET, 0x3F80),
    (1 << 21, 256, 8, EPSILON_RESET, 0x3F00),
    (1 << 21, 252, 8, 0x0000, 0x4000),
    (0, -32768, 8, 0x0000, 0x7F7F),
    (0, -32768, 8, 0x3F80, 0x3F80),
    (0, -32768, 8, 0x4080, 0x3F00),
    (0, -32768, 8, 0xC080, 0x3F00),
    (0, -32768, 8, 0x7F80, 0x1F80),
    (1, 2, 8, 0x0000, 0x7F7F),
    (1 << 31, 510, 8, 0x0000, 0x0000),
])
def test_rsqrt_examples(sum_a, max_ms, length, epsilon, expected):
    inv_length = ((1 << 32) + length // 2) // length
    assert rsqrt_scale(sum_a, max_ms, inv_length, epsilon) == expected


def test_rsqrt_zero_inverse_length_uses_epsilon():
    assert rsqrt_scale(1 << 21, 254, 0, 0x4080) == 0x3F00


def test_rsqrt_against_float():
    generator = random.Random(21)
    exact_matches = 0
    trials = 3000
    for _ in range(trials):
        sum_a = generator.randint(1, (1 << 32) - 1)
        max_ms = generator.randint(150, 400)
        inv_length = ((1 << 32) + 2048) // generator.randrange(8, 4097, 8)
        epsilon = generator.choice([0x0000, EPSILON_RESET, 0x3380])
        mean = Fraction(sum_a * inv_length) * Fraction(2) ** (max_ms - 272 - 32)
        exact = 1 / math.sqrt(mean + Fraction(bf16_to_float(epsilon)))

        scale = rsqrt_scale(sum_a, max_ms, inv_length, epsilon)
        assert abs(bf16_to_float(scale) - exact) <= exact * (2 ** -8 + 1e-6)
        exact_matches += scale == bf16_from_float(exact)
    assert exact_matches >= trials * 0.995


# ---------------------------------------------------------------------------
# Reciprocal
# ---------------------------------------------------------------------------

def test_reciprocal_of_sixteen_thousand_ones():
    assert reciprocal([(0, 1 << 30)]) == ([0], 0x3880, 1 << 30)


@pytest.mark.parametrize("total, expected", [
    (1 << 16, 0x3F80),
    (3 << 16, 0x3EAB),
    (1, 0x4780),
    (0, 0x7F7F),
])
def test_reciprocal_examples(total, expected):
    assert reciprocal([(7, total)])[1] == expected


def test_reciprocal_alignment():
    shifts, _, total = reciprocal([(5, 100), (7, 200), (3, 1 << 31)])
    assert shifts == [2, 0, 4]
    assert total == 25 + 200 + (1 << 27)


def test_reciprocal_drops_long_shifts():
    shifts, _, total = reciprocal([(0, (1 << 32) - 1), (-36, (1 << 32) - 1), (-35, 1 << 31)])
    assert shifts == [0, 36, 35]
    assert total == (1 << 32) - 1


def test_reciprocal_sum_uses_36_bits():
    entries = [(-3, (1 << 32) - 1)] * 16
    shifts, recip, total = reciprocal(entries)
    assert total == 16 * ((1 << 32) - 1)
    assert recip == bf16_from_float(65536 / total)


def test_reciprocal_against_float():
    generator = random.Random(22)
    exact_matches = 0
    trials = 3000
    for _ in range(trials):
        entries = [(0, generator.randint(1, ((1 << 32) - 1) >> generator.randint(0, 31)))
                   for _ in range(generator.randint(1, 16))]
        _, recip, total = reciprocal(entries)
        exact = 65536 / total
        assert abs(bf16_to_float(recip) - exact) <= exact * (2 ** -8 + 1e-6)
        exact_matches += recip == bf16_from_float(exact)
    assert exact_matches >= trials * 0.995


# ---------------------------------------------------------------------------
# Recurrence
# ---------------------------------------------------------------------------

ONE = 1 << 30


def test_recurrence_examples():
    assert advance([(ONE, 0)], [(ONE, 0)]) == [(ONE, 0)]
    assert advance([(ONE, 0)], [(0, ONE)]) == [(0, ONE)]
    assert advance([(0, ONE)], [(0, ONE)]) == [(-ONE, 0)]


def test_recurrence_floor_shift():
    assert advance([(-1, 0)], [(1, 0)]) == [(-1, 0)]
    assert advance([(-1, -1)], [(1, 1)]) == [(0, -1)]
    assert advance([(1, 0)], [(1, 0)]) == [(0, 0)]


def test_recurrence_wraps_to_32_bits():
    assert advance([((1 << 31) - 1, 0)], [((1 << 31) - 1, 0)]) == [(-4, 0)]


def test_recurrence_takes_raw_words():
    assert advance([(0xC0000000, 0)], [(ONE, 0)]) == [(-ONE, 0)]


def test_recurrence_against_float():
    angles = [10000.0 ** (-j / 64) for j in range(64)]
    step = [(round(math.cos(a) * ONE), round(math.sin(a) * ONE)) for a in angles]
    state = [(ONE, 0)] * 64
    for position in range(1, 201):
        state = advance(state, step)
        for (c, s), angle in zip(state, angles):
            assert abs(c / ONE - math.cos(position * angle)) < 2e-6
            assert abs(s / ONE - math.sin(position * angle)) < 2e-6


@pytest.mark.parametrize("x, expected", [
    (0, 0x0000),
    (ONE, 0x3F80),
    (-ONE, 0xBF80),
    (1, 0x3080),
    (0x2AAAAAAA, 0x3F2B),
    ((1 << 31) - 1, 0x4000),
    (-(1 << 31), 0xC000),
    (0x80000000, 0xC000),
])
def test_q130_to_bf16(x, expected):
    assert q130_to_bf16(x) == expected


def test_q130_to_bf16_against_float():
    generator = random.Random(23)
    for _ in range(2000):
        x = generator.randint(-(1 << 31), (1 << 31) - 1)
        assert q130_to_bf16(x) == bf16_from_float(x / ONE)
