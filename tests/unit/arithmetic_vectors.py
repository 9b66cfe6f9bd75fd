#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# arithmetic_vectors.py    Arithmetic unit test vectors from the model
# ---------------------------------------------------------------------------

import argparse
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.bf16 import bf16_add, bf16_mul, exp2_pack, score_convert, square_key
from model.reduce import accumulate, group_sum_squares

SEED = 20261219
ZERO_KEY = -32768


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def word(value, bits):
    return value & ((1 << bits) - 1)


def pack_lanes(values, bits):
    total = 0
    for lane, value in enumerate(values):
        total |= word(value, bits) << (bits * lane)
    return total


# ---------------------------------------------------------------------------
# Operand sets
# ---------------------------------------------------------------------------

# Zeros include nonzero fraction fields, which are zeros all the same
ZEROS = [0x0000, 0x8000, 0x0001, 0x807F, 0x0040]

CORNER_EXPONENTS = [1, 2, 3, 63, 64, 126, 127, 128, 129, 191, 192, 253, 254, 255]
CORNER_FRACTIONS = [0x00, 0x01, 0x3F, 0x40, 0x41, 0x7E, 0x7F]

CORNERS = ZEROS + [bf16(sign, exponent, fraction)
                   for sign in (0, 1)
                   for exponent in CORNER_EXPONENTS
                   for fraction in CORNER_FRACTIONS]


def random_bf16(generator, low=0, high=255):
    return bf16(generator.getrandbits(1), generator.randint(low, high), generator.getrandbits(7))


# ---------------------------------------------------------------------------
# Multiplier and adder
# ---------------------------------------------------------------------------

def multiplier_pairs(generator, count):
    yield from itertools.product(CORNERS, CORNERS)

    # Every significand pair at exponent sums that land on both range ends
    for exponent_a, exponent_b in [(127, 127), (1, 126), (1, 127), (64, 63), (128, 254),
                                   (255, 127), (255, 255), (128, 126), (200, 181)]:
        sign_a = generator.getrandbits(1)
        sign_b = generator.getrandbits(1)
        for fraction_a in range(128):
            for fraction_b in range(128):
                yield bf16(sign_a, exponent_a, fraction_a), bf16(sign_b, exponent_b, fraction_b)

    for _ in range(count // 2):
        yield generator.getrandbits(16), generator.getrandbits(16)
    for _ in range(count - count // 2):
        yield random_bf16(generator, 100, 154), random_bf16(generator, 100, 154)


def adder_pairs(generator, count):
    yield from itertools.product(CORNERS, CORNERS)

    # A zero operand against every other pattern, in both positions
    for zero in ZEROS:
        for other in range(1 << 16):
            yield zero, other
            yield other, zero

    # Every significand pair at each alignment distance up to beyond the
    # sticky bit, for addition and subtraction, in both operand orders
    for distance in range(13):
        for sign_b in (0, 1):
            for fraction_a in range(128):
                for fraction_b in range(128):
                    a = bf16(0, 127, fraction_a)
                    b = bf16(sign_b, 127 - distance, fraction_b)
                    yield (a, b) if (fraction_a + fraction_b) & 1 else (b, a)

    # The same near the ends of the exponent range
    for top in (1, 2, 12, 254, 255):
        for distance in range(min(top, 13)):
            for sign_b in (0, 1):
                for _ in range(1024):
                    a = bf16(generator.getrandbits(1), top, generator.getrandbits(7))
                    b = bf16(sign_b ^ (a >> 15), top - distance, generator.getrandbits(7))
                    yield (a, b) if generator.getrandbits(1) else (b, a)

    for _ in range(count // 2):
        yield generator.getrandbits(16), generator.getrandbits(16)
    for _ in range(count - count // 2):
        a = random_bf16(generator, 100, 154)
        yield a, random_bf16(generator, max(1, ((a >> 7) & 0xFF) - 10), ((a >> 7) & 0xFF) + 10)


def write_binary(handle, pairs, operation):
    for a, b in pairs:
        handle.write(f"{a:04x} {b:04x} {operation(a, b):04x}\n")


# ---------------------------------------------------------------------------
# Squarer, score conversion and exponential
# ---------------------------------------------------------------------------

def write_squarer(handle, generator, count):
    for x in range(1 << 16):
        square, key = square_key(x)
        handle.write(f"{x:04x} {square:04x} {word(key, 16):04x}\n")


def write_score(handle, generator, count):
    for score in range(1 << 16):
        fixed, integer = score_convert(score)
        handle.write(f"{score:04x} {word(fixed, 32):08x} {word(integer, 16):04x}\n")


def exponential_inputs(generator, count):
    # Every fraction at the distances below the maximum where the output
    # changes from normal to flushed
    for distance in (0, 1, 2, 117, 118, 126, 127, 128, 129, 300):
        for fraction in range(1 << 16):
            maximum = generator.randint(-32768 + distance, 32767)
            yield ((maximum - distance) << 16) | fraction, maximum

    # Extremes of both inputs
    for fixed in ((1 << 31) - 1, -(1 << 31), 0, -1, 0xFFFF, -0x10000):
        for maximum in (32767, 32766, -32768, 0, -1, 1):
            if (fixed >> 16) <= maximum:
                yield fixed, maximum

    # Converted scores against a maximum at or above their integer part
    for _ in range(count):
        fixed, integer = score_convert(generator.getrandbits(16))
        rise = generator.choice([0, 0, generator.randint(0, 3), generator.randint(0, 140),
                                 generator.randint(0, 65535)])
        yield fixed, min(32767, integer + rise)


def write_exponential(handle, generator, count):
    for fixed, maximum in exponential_inputs(generator, count):
        value, term = exp2_pack(fixed, maximum)
        handle.write(f"{word(fixed, 32):08x} {word(maximum, 16):04x} {value:04x} {term:05x}\n")


# ---------------------------------------------------------------------------
# Reduction tree
# ---------------------------------------------------------------------------

# One line per group: keys, key valid, group maximum, align, values, value
# valid, value keys, value maximum, group sum
def tree_line(keys, key_valid, align, values, value_valid, value_keys, value_max, group_sum):
    valid_keys = [key for lane, key in enumerate(keys) if key_valid >> lane & 1]
    group_max = max(valid_keys, default=ZERO_KEY)
    return (f"{pack_lanes(keys, 16):032x} {key_valid:02x} {word(group_max, 16):04x} "
            f"{int(align)} {pack_lanes(values, 20):040x} {value_valid:02x} "
            f"{pack_lanes(value_keys, 16):032x} {word(value_max, 16):04x} {group_sum:06x}\n")


def square_group(generator):
    base = generator.choice([1, 2, 20, 64, 127, 200, 250, 255])
    spread = generator.choice([0, 1, 3, 10, 12, 255])
    group = []
    for _ in range(8):
        if generator.random() < 0.1:
            group.append(generator.choice(ZEROS))
        else:
            exponent = min(255, max(1, base + generator.randint(-spread, spread)))
            group.append(random_bf16(generator, exponent, exponent))
    return group


def write_tree(handle, generator, count):
    for index in range(count):
        if index % 3 == 2:
            # Any key spacing, odd distances included, by the alignment rule
            valid = generator.getrandbits(8)
            top = generator.randint(-32768 + 40, 32767)
            keys = [top - generator.choice([0, generator.randint(0, 24), generator.randint(0, 65535)])
                    for _ in range(8)]
            keys = [max(-32768, key) for key in keys]
            values = [generator.getrandbits(20) for _ in range(8)]
            value_max = max([key for lane, key in enumerate(keys) if valid >> lane & 1], default=top)
            total = sum(values[lane] >> (value_max - keys[lane])
                        for lane in range(8)
                        if valid >> lane & 1 and value_max - keys[lane] < 20)
            handle.write(tree_line(keys, valid, True, values, valid, keys, value_max, total))
        elif index % 3 == 0:
            # Sum of squares: zero lanes carry a zero square under the zero key
            group = square_group(generator)
            valid = 0xFF if generator.random() < 0.8 else generator.getrandbits(8)
            squares = [square_key(x) for x in group]
            keys = [key for _, key in squares]
            values = [square << 4 for square, _ in squares]
            kept = [x for lane, x in enumerate(group) if valid >> lane & 1]
            total, top = group_sum_squares(kept) if kept else (0, ZERO_KEY)
            handle.write(tree_line(keys, valid, True, values, valid, keys, top, total))
        else:
            # Softmax: terms are summed unshifted, and masked lanes carry junk
            length = 8 if generator.random() < 0.7 else generator.randint(1, 8)
            valid = (1 << length) - 1
            scores = [generator.getrandbits(16) for _ in range(8)]
            keys = [score_convert(score)[1] for score in scores]
            maximum = min(32767, max(keys[:length]) + generator.choice([0, 0, 1, 5, 200]))
            values = []
            for lane, score in enumerate(scores):
                if lane < length:
                    values.append(exp2_pack(score_convert(score)[0], maximum)[1])
                else:
                    values.append(generator.getrandbits(20))
            total = sum(values[:length])
            handle.write(tree_line(keys, valid, False, values, valid, keys, maximum, total))


# ---------------------------------------------------------------------------
# Accumulator
# ---------------------------------------------------------------------------

MAX_STEPS = [0, 0, 1, 2, 5, 19, 20, 31, 32, 33, 40, 100, 1000]


def next_group_max(generator, current):
    move = generator.random()
    if move < 0.2:
        step = 0
    elif move < 0.45:
        step = generator.choice(MAX_STEPS)
    elif move < 0.7:
        step = -generator.choice(MAX_STEPS)
    elif move < 0.75:
        return generator.choice([-32768, 32767])
    else:
        step = generator.randint(-40, 40)
    return max(-32768, min(32767, current + step))


# One line per cycle: the inputs, then the expected registers after the
# edge and a mask of the ones that are defined
def write_accumulator(handle, generator, count):
    running = None
    raised = 0
    rise = 0
    total = None
    maximum = None
    max_group = 0
    sum_group_max = 0

    for _ in range(count):
        max_valid = max_first = max_load = 0
        sum_valid = sum_first = sum_load = 0
        max_load_value = generator.getrandbits(16)
        sum_load_value = generator.getrandbits(32)
        sum_load_max = generator.getrandbits(16)
        max_group = next_group_max(generator, max_group)
        sum_group_max = next_group_max(generator, sum_group_max)
        sum_group = generator.choice([generator.getrandbits(24), generator.getrandbits(17),
                                      (1 << 24) - 1, 0])

        choice = generator.random()
        if choice < 0.04:
            max_load = 1
        elif choice < 0.85:
            max_valid = 1
            max_first = int(running is None or generator.random() < 0.03)

        # Half of the loads sit just below saturation under the current maximum
        choice = generator.random()
        if choice < 0.04:
            sum_load = 1
            if generator.random() < 0.5:
                sum_load_value = (1 << 32) - generator.getrandbits(25) - 1
                sum_load_max = word(sum_group_max, 16)
        elif choice < 0.85:
            sum_valid = 1
            sum_first = int(total is None or generator.random() < 0.03)

        saturated = 0
        signed_load_max = sum_load_max - (1 << 16) if sum_load_max >> 15 else sum_load_max
        signed_load_value = max_load_value - (1 << 16) if max_load_value >> 15 else max_load_value

        if max_load:
            running = signed_load_value
            raised = 0
            rise = 0
        elif max_valid:
            if max_first or max_group <= running:
                raised = 0
                rise = 0
            else:
                raised = 1
                rise = max_group - running
            running = max_group if max_first else max(running, max_group)

        if sum_load:
            total = sum_load_value
            maximum = signed_load_max
        elif sum_valid:
            total, maximum, overflow = accumulate(total, maximum, sum_group, sum_group_max,
                                                  first=bool(sum_first))
            saturated = int(overflow)

        known = int(running is not None) | (int(total is not None) << 1)
        handle.write(f"{max_valid} {max_first} {max_load} {max_load_value:04x} "
                     f"{word(max_group, 16):04x} {sum_valid} {sum_first} {sum_load} "
                     f"{sum_load_value:08x} {sum_load_max:04x} {sum_group:06x} "
                     f"{word(sum_group_max, 16):04x} "
                     f"{word(running or 0, 16):04x} {raised} {rise:04x} "
                     f"{total or 0:08x} {word(maximum or 0, 16):04x} {saturated} {known}\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

WRITERS = {
    "vpu_bf16_mul": lambda handle, generator, count:
        write_binary(handle, multiplier_pairs(generator, count), bf16_mul),
    "vpu_bf16_add": lambda handle, generator, count:
        write_binary(handle, adder_pairs(generator, count), bf16_add),
    "vpu_squarer": write_squarer,
    "vpu_score_convert": write_score,
    "vpu_exp2": write_exponential,
    "vpu_reduce_tree": write_tree,
    "vpu_accumulator": write_accumulator,
}

COUNTS = {
    "vpu_bf16_mul": 2_000_000,
    "vpu_bf16_add": 2_000_000,
    "vpu_squarer": 0,
    "vpu_score_convert": 0,
    "vpu_exp2": 1_000_000,
    "vpu_reduce_tree": 400_000,
    "vpu_accumulator": 2_000_000,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("module", choices=sorted(WRITERS))
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--count", type=int, help="random vectors, overriding the default")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    count = COUNTS[arguments.module] if arguments.count is None else arguments.count
    with arguments.output.open("w") as handle:
        WRITERS[arguments.module](handle, generator, count)


if __name__ == "__main__":
    main()
