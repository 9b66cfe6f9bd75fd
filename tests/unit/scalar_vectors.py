#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scalar_vectors.py    Scalar unit test vectors from the model
# ---------------------------------------------------------------------------

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.scalar import advance, q130_to_bf16, reciprocal, rsqrt_scale, signed32  # noqa: E402

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

SHIFT = 3
RECIP = 4

# ---------------------------------------------------------------------------
# Inverse square root requests
# ---------------------------------------------------------------------------


def clz64(value):
    return 64 - value.bit_length()


def bf16_with_exponent(exponent, fraction, sign=0):
    return (sign << 15) | ((exponent & 0xFF) << 7) | (fraction & 0x7F)


def signed16(value):
    value &= MASK16
    return value - (1 << 16) if value >> 15 else value


def random_epsilon(rng):
    choice = rng.random()
    if choice < 0.4:
        return 0x3728
    if choice < 0.5:
        return bf16_with_exponent(0, rng.getrandbits(7), rng.getrandbits(1))
    if choice < 0.6:
        return bf16_with_exponent(rng.choice([1, 2, 254, 255]), rng.getrandbits(7), rng.getrandbits(1))
    return bf16_with_exponent(rng.randint(1, 255), rng.getrandbits(7), rng.getrandbits(1))


def realistic_request(rng):
    length = 8 * rng.randint(1, 512)
    inv_length = (2**32 + length // 2) // length
    maximum = rng.randint(2, 510)
    total = rng.randint(1, min(MASK32, length * ((1 << 20) - 1)))
    return total, maximum, inv_length, random_epsilon(rng)


# Mean exponent lands a chosen distance from the epsilon exponent
def aligned_request(rng, distance):
    total = rng.randint(1, MASK32)
    inv_length = rng.randint(1, MASK32)
    epsilon = bf16_with_exponent(rng.randint(1, 255), rng.getrandbits(7))
    epsilon_exponent = ((epsilon >> 7) & 0xFF) - 158
    maximum = epsilon_exponent + distance + 272 + clz64(total * inv_length)
    return total, maximum, inv_length, epsilon


# Each of these U, and each of these X, gives a final estimate whose rounding
# to eight bits is an exact tie, half with an even and half with an odd
# lower bit
RSQRT_TIES = [1177123619, 1529414497, 1980419032, 3191000653, 1226785860, 2183991252, 2836734456, 4196046222]
RECIPROCAL_TIES = [2248490036, 2587086182, 3425269846, 4027515101, 2416508992, 3490513077, 3727158059, 2551070997]


# A = V, L = 1 and a zero epsilon give U = V for even Ms and U = V / 2 for odd Ms
def exact_request(radicand, maximum):
    if radicand >> 31:
        return radicand, maximum & ~1, 1, 0x0000
    return radicand << 1, maximum | 1, 1, 0x0000


def corner_requests(rng):
    requests = []
    for radicand in RSQRT_TIES:
        requests.append(exact_request(radicand, 300))
    # Results across the saturation and flush edges of the exponent
    for maximum in list(range(0, 44)) + list(range(500, 564)):
        requests.append((rng.randint(1 << 31, MASK32), maximum, 1, 0x0000))
    extremes = [0, 1, 2, 0x7FFFFFFF, 0x80000000, MASK32]
    maxima = [-32768, -32767, -1, 0, 1, 2, 272, 510, 32766, 32767]
    epsilons = [0x0000, 0x8000, 0x007F, 0x3728, 0x0080, 0x7F7F, 0x7FFF, 0xFFFF, 0x3F80]
    for total in extremes:
        for inv_length in extremes:
            for maximum in maxima:
                requests.append((total, maximum, inv_length, rng.choice(epsilons)))
    for epsilon in epsilons:
        for maximum in maxima:
            requests.append((0, maximum, rng.randint(0, MASK32), epsilon))
            requests.append((rng.randint(0, MASK32), maximum, 0, epsilon))
    for distance in range(-40, 41):
        requests.append(aligned_request(rng, distance))
    # Equal exponents and full mantissas give a carry out of the add
    for _ in range(20):
        total, maximum, inv_length, epsilon = aligned_request(rng, 0)
        requests.append((total, maximum, inv_length, epsilon | 0x7F))
    return requests


def random_request(rng):
    choice = rng.random()
    if choice < 0.5:
        return realistic_request(rng)
    if choice < 0.8:
        return (rng.getrandbits(32), signed16(rng.getrandbits(16)), rng.getrandbits(32), rng.getrandbits(16))
    return aligned_request(rng, rng.randint(-36, 36))


def rsqrt_line(gap, request):
    total, maximum, inv_length, epsilon = request
    word = (gap << 96) | (total << 64) | ((maximum & MASK16) << 48) | (inv_length << 16) | epsilon
    return f"{word:028x}"


# ---------------------------------------------------------------------------
# SOFTMAX_FINAL entries
# ---------------------------------------------------------------------------

# Entries 0 to 3 hold four splits of 4,096 zero scores, entries 4 to 7 hold
# zero sums, entries 8 to 23 full sums, entries 24 to 39 maxima at both ends
# and entries 40 to 47 single-entry sums with rounding ties
def statistics_image(rng):
    entries = []
    for _ in range(4):
        entries.append((0, 4096 << 16))
    for _ in range(4):
        entries.append((rng.randint(-50, 50), 0))
    for _ in range(16):
        entries.append((100, MASK32))
    for index in range(16):
        entries.append(((-32768, 32767, 0, -1)[index % 4], rng.getrandbits(32)))
    for total in RECIPROCAL_TIES:
        entries.append((rng.randint(-100, 100), total))
    while len(entries) < 256:
        choice = rng.random()
        if choice < 0.5:
            maximum = rng.randint(-20, 20)
        elif choice < 0.8:
            maximum = rng.randint(-300, 300)
        else:
            maximum = signed16(rng.getrandbits(16))
        total = rng.choice([rng.getrandbits(32), rng.getrandbits(rng.randint(1, 32)), 0, 1])
        entries.append((maximum, total))
    words = [((rng.getrandbits(16) << 48) | ((ms & MASK16) << 32) | a) for ms, a in entries]
    return entries, words


def final_records(entries, base, count):
    shifts, recip, _ = reciprocal(entries[base:base + count])
    records = [(SHIFT << 28) | (split << 16) | min(shift, MASK16) for split, shift in enumerate(shifts)]
    records.append((RECIP << 28) | (count << 16) | recip)
    return records


def corner_finals(rng):
    finals = [(0, 4), (0, 1), (4, 4), (8, 16), (24, 16), (24, 2), (26, 2), (0, 16), (240, 16), (255, 1)]
    finals += [(40 + index, 1) for index in range(len(RECIPROCAL_TIES))]
    for count in range(1, 17):
        finals.append((rng.randint(0, 256 - count), count))
    return finals


def random_final(rng):
    count = rng.randint(1, 16)
    return rng.randint(0, 256 - count), count


def final_line(gap, final):
    base, count = final
    return f"{(gap << 16) | (base << 8) | (count - 1):08x}"


# ---------------------------------------------------------------------------
# ROPE_ADVANCE state
# ---------------------------------------------------------------------------

def q130(value):
    return max(-(1 << 31), min((1 << 31) - 1, round(value * (1 << 30)))) & MASK32


# Frequencies 56 to 59 step by a zero angle, so their state keeps values
# whose BF16 rounding is a tie
STATE_TIES = [0x181, 0x183, -0x181, -0x183, 0x12380000, 0x12180000, -0x12380000, 0x00FF8000]


def state_image(rng):
    words = []
    for frequency in range(64):
        if 56 <= frequency < 60:
            state = (STATE_TIES[2 * (frequency - 56)] & MASK32, STATE_TIES[2 * (frequency - 56) + 1] & MASK32)
            delta = (1 << 30, 0)
        elif frequency < 48:
            angle = rng.uniform(-math.pi, math.pi)
            step = 10000 ** (-frequency / 64)
            state = (q130(math.cos(angle)), q130(math.sin(angle)))
            delta = (q130(math.cos(step)), q130(math.sin(step)))
        elif frequency < 56:
            extremes = [0, 1, MASK32, 0x80000000, 0x7FFFFFFF, 0x40000000, 0xC0000000]
            state = (rng.choice(extremes), rng.choice(extremes))
            delta = (rng.choice(extremes), rng.choice(extremes))
        else:
            state = (rng.getrandbits(32), rng.getrandbits(32))
            delta = (rng.getrandbits(32), rng.getrandbits(32))
        words.append(state[0] | (state[1] << 32))
        words.append(delta[0] | (delta[1] << 32))
    return words


def advance_slot(state_words, table_words, slot):
    state = [(signed32(word), signed32(word >> 32)) for word in state_words[0::2]]
    step = [(signed32(word), signed32(word >> 32)) for word in state_words[1::2]]
    updated = advance(state, step)
    words = [0] * 16
    for frequency, (cosine, sine) in enumerate(updated):
        state_words[2 * frequency] = (cosine & MASK32) | ((sine & MASK32) << 32)
        pair = q130_to_bf16(cosine) | (q130_to_bf16(sine) << 16)
        words[frequency // 4] |= pair << (32 * (frequency % 4))
    table_words[16 * slot:16 * slot + 16] = words


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stream", type=int, default=2000)
    parser.add_argument("--mix", type=int, default=2000)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    directory = arguments.directory
    directory.mkdir(parents=True, exist_ok=True)

    # Request 0 probes latency, then the stream, the mix and one request
    # after the reset
    stream = corner_requests(rng)
    while len(stream) < arguments.stream:
        stream.append(random_request(rng))
    mix = [random_request(rng) for _ in range(arguments.mix)]
    requests = [realistic_request(rng)] + stream + mix + [realistic_request(rng)]
    back_to_back = len(stream) // 2
    gaps = [0] * (1 + back_to_back)
    gaps += [rng.choice([0, 0, 1, 2, 3, 5, 8, 13]) for _ in range(len(stream) - back_to_back)]
    gaps += [rng.choice([0, 0, 0, 1, 4, 9]) for _ in range(len(mix))]
    gaps += [0]
    write_lines(directory / "rsqrt_requests.hex", [rsqrt_line(gap, request) for gap, request in zip(gaps, requests)])
    write_lines(directory / "rsqrt_scales.hex", [f"{rsqrt_scale(*request):04x}" for request in requests])

    entries, stats_words = statistics_image(rng)
    alone = corner_finals(rng)
    mixed = [random_final(rng) for _ in range(60)]
    finals = [(240, 16)] + alone + mixed + [random_final(rng)]
    final_gaps = [0] + [rng.choice([0, 1, 5]) for _ in alone] + [rng.choice([0, 20, 100]) for _ in mixed] + [0]
    records = []
    for base, count in finals:
        records += final_records(entries, base, count)

    # Four splits of 4,096 zero scores combine to 2^14, whose reciprocal is 2^-14
    if final_records(entries, 0, 4)[-1] & MASK16 != 0x3880:
        raise SystemExit("the model gives a wrong reciprocal for four splits of 4,096 zero scores")
    write_lines(directory / "stats.hex", [f"{word:016x}" for word in stats_words])
    write_lines(directory / "finals.hex", [final_line(gap, final) for gap, final in zip(final_gaps, finals)])
    write_lines(directory / "records.hex", [f"{record:08x}" for record in records])

    state_words = state_image(rng)
    table_words = [rng.getrandbits(128) for _ in range(256)]
    write_lines(directory / "state_initial.hex", [f"{word:016x}" for word in state_words])
    write_lines(directory / "table_initial.hex", [f"{word:032x}" for word in table_words])
    slots = [3, 0, 15, 3, 9]
    for slot in slots:
        advance_slot(state_words, table_words, slot)
    write_lines(directory / "advances.hex", [f"{slot:02x}" for slot in slots])
    write_lines(directory / "state_final.hex", [f"{word:016x}" for word in state_words])
    write_lines(directory / "table_final.hex", [f"{word:032x}" for word in table_words])

    counts = [len(requests), 1 + len(stream), 1 + back_to_back, len(finals), 1 + len(alone), len(records), len(slots)]
    write_lines(directory / "counts.hex", [f"{count:08x}" for count in counts])
    print(f"{len(requests)} rsqrt requests, {len(finals)} finals, {len(records)} records, {len(slots)} advances")


if __name__ == "__main__":
    main()
