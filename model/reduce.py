# ---------------------------------------------------------------------------
# reduce.py    Group reduction and running accumulator
# ---------------------------------------------------------------------------

from .bf16 import ZERO_KEY, exp2_pack, score_convert, square_key

SATURATED = (1 << 32) - 1


def _shift_right(value, amount):
    return value >> amount if amount < 32 else 0


def group_sum_squares(group):
    squares = [square_key(x) for x in group]
    top = max(key for _, key in squares)
    total = 0
    for square, key in squares:
        if key != ZERO_KEY and top - key < 20:
            total += (square << 4) >> (top - key)
    return total, top


# Returns the new (A, Ms) and whether the sum saturated
def accumulate(total, maximum, group_sum, group_max, first=False):
    if first:
        return group_sum, group_max, False

    if group_max > maximum:
        total = _shift_right(total, group_max - maximum) + group_sum
        maximum = group_max
    else:
        total = total + _shift_right(group_sum, maximum - group_max)

    if total > SATURATED:
        return SATURATED, maximum, True
    return total, maximum, False


# One SOFTMAX group: previous is None for the first group of a new split.
# Returns the eight outputs, the group sum and the new running maximum.
def softmax_group(scores, valid, previous):
    fixed = [score_convert(s) for s in scores[:valid]]
    group_max = max(integer for _, integer in fixed)
    maximum = group_max if previous is None else max(previous, group_max)

    values = []
    group_sum = 0
    for score, _ in fixed:
        value, term = exp2_pack(score, maximum)
        values.append(value)
        group_sum += term
    values += [0x0000] * (len(scores) - valid)
    return values, group_sum, maximum
