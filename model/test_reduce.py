# ---------------------------------------------------------------------------
# test_reduce.py    Group reduction and accumulator tests
# ---------------------------------------------------------------------------

from fractions import Fraction
import random

from model.bf16 import bf16_from_float, bf16_to_float
from model.reduce import SATURATED, accumulate, group_sum_squares, softmax_group


# ---------------------------------------------------------------------------
# Sum of squares
# ---------------------------------------------------------------------------

def test_group_of_ones():
    assert group_sum_squares([0x3F80] * 8) == (1 << 21, 254)


def test_group_aligns_to_largest_key():
    group = [0x3F80, 0x4000] + [0x0000] * 6
    assert group_sum_squares(group) == (327680, 256)


def test_group_truncating_alignment():
    assert group_sum_squares([0x3FC0, 0x4400] + [0x0000] * 6) == (262144 + 2, 272)
    assert group_sum_squares([0x3FC0, 0x4480] + [0x0000] * 6) == (262144, 274)


def test_group_of_zeros():
    assert group_sum_squares([0x0000, 0x8000, 0x0012] + [0x0000] * 5) == (0, -32768)


def test_group_sum_against_exact():
    generator = random.Random(31)
    for _ in range(500):
        group = [bf16_from_float(generator.uniform(-4, 4)) for _ in range(8)]
        total, top = group_sum_squares(group)
        exact = sum(Fraction(bf16_to_float(x)) ** 2 for x in group)
        value = Fraction(total) * Fraction(2) ** (top - 272)
        assert value <= exact
        assert exact - value <= 8 * Fraction(2) ** (top - 272)


# ---------------------------------------------------------------------------
# Accumulator
# ---------------------------------------------------------------------------

def test_first_group_sets_sum_and_maximum():
    assert accumulate(12345, 99, 7, 3, first=True) == (7, 3, False)


def test_higher_group_shifts_accumulator():
    assert accumulate(100, 5, 7, 7) == (32, 7, False)


def test_lower_group_is_shifted():
    assert accumulate(100, 7, 7, 5) == (101, 7, False)


def test_long_shift_gives_zero():
    assert accumulate(1 << 31, 0, 3, 40) == (3, 40, False)
    assert accumulate(5, 40, 1 << 23, 8) == (5, 40, False)
    assert accumulate(5, 300, 1 << 23, -32768) == (5, 300, False)


def test_accumulator_saturates():
    assert accumulate(SATURATED, 4, 1, 4) == (SATURATED, 4, True)
    assert accumulate((1 << 32) - 2, 4, 1, 4) == (SATURATED, 4, False)


# ---------------------------------------------------------------------------
# Softmax group
# ---------------------------------------------------------------------------

def test_softmax_first_group_sets_maximum():
    scores = [0x3F80, 0x4040, 0x0000, 0xBF80] + [0x0000] * 4
    values, group_sum, maximum = softmax_group(scores, 4, None)
    assert maximum == 3
    assert values == [0x3E80, 0x3F80, 0x3E00, 0x3D80, 0, 0, 0, 0]
    assert group_sum == 16384 + 65536 + 8192 + 4096


def test_softmax_group_keeps_higher_maximum():
    values, group_sum, maximum = softmax_group([0x3F80] * 8, 8, 4)
    assert maximum == 4
    assert values == [0x3E00] * 8
    assert group_sum == 8 * 8192


def test_softmax_masked_elements_ignored():
    scores = [0x0000, 0x4700, 0x4700, 0x4700, 0x4700, 0x4700, 0x4700, 0x4700]
    values, group_sum, maximum = softmax_group(scores, 1, None)
    assert (values, group_sum, maximum) == ([0x3F80] + [0] * 7, 65536, 0)
