# ---------------------------------------------------------------------------
# tables.py    Exponential and Newton seed tables
# ---------------------------------------------------------------------------

from math import isqrt


def _root_floor(value, degree):
    root = round(value ** (1.0 / degree))
    while root ** degree > value:
        root -= 1
    while (root + 1) ** degree <= value:
        root += 1
    return root


# T[j] = round(2^15 * 2^(j/32)), ties away from zero
def _exp2_entry(j):
    root = _root_floor(1 << (480 + j), 32)
    if (2 * root + 1) ** 32 <= 1 << (512 + j):
        root += 1
    return root


# SEED[j] = round(2^15 / sqrt((j + 0.5) / 16)) = round(sqrt(2^35 / (2j + 1)))
def _seed_entry(j):
    numerator = 1 << 35
    denominator = 2 * j + 1
    root = isqrt(numerator // denominator)
    if (2 * root + 1) ** 2 * denominator <= 4 * numerator:
        root += 1
    return root


# RSEED[j] = round(2^15 / ((j + 0.5) / 32)) = round(2^21 / (2j + 1))
def _reciprocal_seed_entry(j):
    denominator = 2 * j + 1
    return (2 * (1 << 21) + denominator) // (2 * denominator)


T = [_exp2_entry(j) for j in range(33)]
SEED = {j: _seed_entry(j) for j in range(16, 64)}
RSEED = {j: _reciprocal_seed_entry(j) for j in range(32, 64)}
