# ---------------------------------------------------------------------------
# test_vpu.py    Whole-unit transaction model tests
# ---------------------------------------------------------------------------

import math
import random

import pytest

from model import descriptor
from model.bf16 import bf16_from_float, bf16_mul, bf16_to_float, exp2_pack, score_convert
from model.scalar import reciprocal, rsqrt_scale, signed32
from model.vpu import (BAD_DESC, DENOM_SAT, GAIN_REFUSED, ID_VALUE, Vpu, pack_beat,
                       unpack_beat)

ONE = 0x3F80
Q_ONE = 1 << 30


def beat_of(value):
    return pack_beat([value] * 8)


def fields(record):
    return record >> 28, (record >> 16) & 0xFFF, record & 0xFFFF


def write_word(unit, base, index, width, word):
    for part in range(width // 4):
        assert unit.ahb_write(base + index * width + 4 * part, (word >> (32 * part)) & 0xFFFFFFFF)


def score_beats(scores):
    padded = scores + [0x0000] * (-len(scores) % 8)
    return [pack_beat(padded[i:i + 8]) for i in range(0, len(padded), 8)]


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

def test_register_reset_values():
    unit = Vpu()
    assert unit.ahb_read(0x0000) == (ID_VALUE, True)
    assert unit.ahb_read(0x0004) == (0, True)
    assert unit.ahb_read(0x0008) == (0, True)
    assert unit.ahb_read(0x000C) == (0, True)
    assert unit.ahb_read(0x0010) == (0x3728, True)


@pytest.mark.parametrize("addr", [0x0002, 0x0011, 0x0014, 0x0FFC, 0x2400, 0x2FFC, 0x3800,
                                  0x7FFC, 0xA000, 0xFFFC, 0x10000])
def test_unmapped_or_unaligned_access_errors(addr):
    unit = Vpu()
    assert unit.ahb_read(addr) == (0, False)
    assert unit.ahb_write(addr, 1) is False


def test_read_only_registers_error():
    unit = Vpu()
    assert unit.ahb_write(0x0000, 0) is False
    assert unit.ahb_write(0x0004, 1) is False
    assert unit.ahb_read(0x0000) == (ID_VALUE, True)


def test_flags_clear_on_one():
    unit = Vpu()
    unit.run([descriptor.encode(0)], [])
    unit.flags |= DENOM_SAT | GAIN_REFUSED
    assert unit.ahb_write(0x0008, DENOM_SAT) is True
    assert unit.ahb_read(0x0008) == (BAD_DESC | GAIN_REFUSED, True)
    assert unit.ahb_write(0x0008, 0xFFFFFFFF) is True
    assert unit.ahb_read(0x0008) == (0, True)


def test_badcount_clears_on_any_write():
    unit = Vpu()
    unit.run([descriptor.encode(9)] * 3, [])
    assert unit.ahb_read(0x000C) == (3, True)
    assert unit.ahb_write(0x000C, 0x1234) is True
    assert unit.ahb_read(0x000C) == (0, True)


def test_epsilon_keeps_low_half():
    unit = Vpu()
    assert unit.ahb_write(0x0010, 0xABCD3F80) is True
    assert unit.ahb_read(0x0010) == (0x3F80, True)


# ---------------------------------------------------------------------------
# Memory windows
# ---------------------------------------------------------------------------

def test_window_word_layout():
    unit = Vpu()
    assert unit.ahb_write(0x1000 + 16 * 17 + 8, 0xDEADBEEF)
    assert unit.table[17] == 0xDEADBEEF << 64
    assert unit.ahb_write(0x2000 + 8 * 127 + 4, 0x12345678)
    assert unit.state[127] == 0x12345678 << 32
    assert unit.ahb_write(0x3000 + 8 * 255, 0xCAFE)
    assert unit.stats[255] == 0xCAFE
    assert unit.ahb_write(0x8000 + 16 * 511 + 12, 0x3F803F80)
    assert unit.gain[511] == 0x3F803F80 << 96
    assert unit.ahb_read(0x8000 + 16 * 511 + 12) == (0x3F803F80, True)


def test_partial_write_merges():
    unit = Vpu()
    write_word(unit, 0x8000, 3, 16, (1 << 128) - 1)
    assert unit.ahb_write(0x8000 + 16 * 3 + 4, 0)
    assert unit.gain[3] == ((1 << 128) - 1) ^ (0xFFFFFFFF << 32)


def test_gain_write_refused_while_gain_user_pending():
    unit = Vpu()
    assert unit.ahb_write(0x8000, 0x11112222, pending_gain_user=True) is False
    assert unit.gain[0] == 0
    assert unit.ahb_read(0x0008) == (GAIN_REFUSED, True)
    assert unit.ahb_read(0x8000) == (0, True)


def test_other_windows_ignore_pending_gain_user():
    unit = Vpu()
    assert unit.ahb_write(0x1000, 5, pending_gain_user=True) is True
    assert unit.flags == 0


# ---------------------------------------------------------------------------
# RMSNORM and LOAD_GAIN
# ---------------------------------------------------------------------------

def load_unit_gains(unit, value=ONE, length=4096):
    unit.run([descriptor.load_gain(length)], [beat_of(value)] * (length // 8))


def test_rmsnorm_of_ones():
    unit = Vpu()
    load_unit_gains(unit)
    result = unit.run([descriptor.rmsnorm(4096)], [beat_of(ONE)] * 512)
    assert result.scales == [0x3F80]
    assert result.out_beats == [beat_of(ONE)] * 512
    assert result.records == []


def test_rmsnorm_three_four():
    unit = Vpu()
    load_unit_gains(unit, value=0x4000)
    row = pack_beat([0x4040, 0x4080, 0, 0, 0, 0, 0, 0xC040])
    result = unit.run([descriptor.rmsnorm(8)], [row])
    exact = 1 / math.sqrt(34 / 8 + bf16_to_float(0x3728))
    assert result.scales == [bf16_from_float(exact)]
    scale = result.scales[0]
    expected = [bf16_mul(bf16_mul(x, scale), 0x4000) for x in unpack_beat(row)]
    assert unpack_beat(result.out_beats[0]) == expected
    assert expected[2] == 0x0000


def test_rmsnorm_zero_row_uses_epsilon():
    unit = Vpu()
    load_unit_gains(unit)
    unit.ahb_write(0x0010, 0x3E80)
    result = unit.run([descriptor.rmsnorm(16)], [beat_of(0x0000), beat_of(0x8000)])
    assert result.scales == [0x4000]
    assert result.out_beats == [beat_of(0x0000), beat_of(0x8000)]


def test_rmsnorm_zero_row_without_epsilon_saturates_scale():
    unit = Vpu()
    load_unit_gains(unit)
    unit.ahb_write(0x0010, 0x0000)
    result = unit.run([descriptor.rmsnorm(8)], [beat_of(0x0000)])
    assert result.scales == [0x7F7F]


def test_rmsnorm_against_float():
    generator = random.Random(41)
    unit = Vpu()
    gains = [bf16_from_float(generator.uniform(0.5, 2.0)) for _ in range(4096)]
    gain_beats = [pack_beat(gains[i:i + 8]) for i in range(0, 4096, 8)]
    unit.run([descriptor.load_gain(4096)], gain_beats)

    row = [bf16_from_float(generator.gauss(0, 3)) for _ in range(4096)]
    row_beats = [pack_beat(row[i:i + 8]) for i in range(0, 4096, 8)]
    result = unit.run([descriptor.rmsnorm(4096)], row_beats)

    values = [bf16_to_float(x) for x in row]
    rms = math.sqrt(sum(v * v for v in values) / 4096 + bf16_to_float(0x3728))
    outputs = [value for beat in result.out_beats for value in unpack_beat(beat)]
    for x, gain, y in zip(values, gains, outputs):
        exact = x / rms * bf16_to_float(gain)
        assert abs(bf16_to_float(y) - exact) <= abs(exact) * 3 * 2 ** -8 + 1e-30


def test_gain_order_follows_descriptors():
    unit = Vpu()
    load_unit_gains(unit, length=8)
    descriptors = [descriptor.rmsnorm(8), descriptor.load_gain(8), descriptor.rmsnorm(8)]
    result = unit.run(descriptors, [beat_of(ONE), beat_of(0x4000), beat_of(ONE)])
    assert result.out_beats == [beat_of(ONE), beat_of(0x4000)]
    assert result.gain[0] == beat_of(0x4000)


def test_short_gain_load_keeps_later_words():
    unit = Vpu()
    load_unit_gains(unit, length=16)
    unit.run([descriptor.load_gain(8)], [beat_of(0x4000)])
    assert unit.gain[:2] == [beat_of(0x4000), beat_of(ONE)]


def test_inverse_length_from_descriptor():
    unit = Vpu()
    load_unit_gains(unit, length=8)
    result = unit.run([descriptor.rmsnorm(8, inv_length=1 << 27)], [beat_of(ONE)])
    assert result.scales == [rsqrt_scale(1 << 21, 254, 1 << 27, 0x3728)]
    assert result.scales == [0x4000]


# ---------------------------------------------------------------------------
# ROPE and ROPE_ADVANCE
# ---------------------------------------------------------------------------

def table_word(pairs):
    word = 0
    for quarter, (cosine, sine) in enumerate(pairs):
        word |= (cosine | (sine << 16)) << (32 * quarter)
    return word


def test_rope_identity_and_quarter_turn():
    unit = Vpu()
    write_word(unit, 0x1000, 16 * 2, 16, table_word([(ONE, 0x0000), (0x0000, ONE)] * 2))
    x = pack_beat([0x3F80, 0x4000, 0x4040, 0x4080, 0xBF80, 0x3F00, 0x0000, 0x0000])
    result = unit.run([descriptor.rope(8, 2)], [x])
    assert unpack_beat(result.out_beats[0]) == [
        0x3F80, 0x4000, 0xC080, 0x4040, 0xBF80, 0x3F00, 0x8000, 0x0000]


def test_rope_last_beat_masked():
    unit = Vpu()
    for word in range(16):
        write_word(unit, 0x1000, 16 + word, 16, table_word([(ONE, 0x0000)] * 4))
    x = beat_of(0x4000)
    result = unit.run([descriptor.rope(10, 1)], [x, x])
    assert result.out_beats == [x, pack_beat([0x4000, 0x4000] + [0] * 6)]


def test_rope_against_float():
    generator = random.Random(42)
    unit = Vpu()
    angles = [generator.uniform(-math.pi, math.pi) for _ in range(64)]
    pairs = [(bf16_from_float(math.cos(a)), bf16_from_float(math.sin(a))) for a in angles]
    for word in range(16):
        write_word(unit, 0x1000, 16 * 5 + word, 16, table_word(pairs[4 * word:4 * word + 4]))

    head = [bf16_from_float(generator.uniform(-8, 8)) for _ in range(128)]
    head_beats = [pack_beat(head[i:i + 8]) for i in range(0, 128, 8)]
    result = unit.run([descriptor.rope(128, 5)], head_beats)
    outputs = [value for beat in result.out_beats for value in unpack_beat(beat)]
    for p, (cosine, sine) in enumerate(pairs):
        c, s = bf16_to_float(cosine), bf16_to_float(sine)
        even, odd = bf16_to_float(head[2 * p]), bf16_to_float(head[2 * p + 1])
        bound = (abs(even) + abs(odd)) * 2 ** -7
        assert abs(bf16_to_float(outputs[2 * p]) - (even * c - odd * s)) <= bound
        assert abs(bf16_to_float(outputs[2 * p + 1]) - (even * s + odd * c)) <= bound


def test_rope_advance_fills_slot_and_state():
    unit = Vpu()
    angles = [10000.0 ** (-j / 64) for j in range(64)]
    for j, angle in enumerate(angles):
        write_word(unit, 0x2000, 2 * j, 8, Q_ONE)
        step = (round(math.cos(angle) * Q_ONE) & 0xFFFFFFFF) | \
               ((round(math.sin(angle) * Q_ONE) & 0xFFFFFFFF) << 32)
        write_word(unit, 0x2000, 2 * j + 1, 8, step)

    result = unit.run([descriptor.rope_advance(3)] * 2, [])
    assert result.out_beats == [] and result.records == []
    for j, angle in enumerate(angles):
        word = result.state[2 * j]
        cosine = signed32(word)
        sine = signed32(word >> 32)
        assert abs(cosine / Q_ONE - math.cos(2 * angle)) < 1e-7
        assert abs(sine / Q_ONE - math.sin(2 * angle)) < 1e-7
        pair = (unit.table[16 * 3 + j // 4] >> (32 * (j % 4))) & 0xFFFFFFFF
        assert pair == bf16_from_float(cosine / Q_ONE) | (bf16_from_float(sine / Q_ONE) << 16)
    assert all(word == 0 for word in unit.table[:48] + unit.table[64:])


def test_rope_reads_slot_written_by_earlier_advance():
    unit = Vpu()
    for j in range(64):
        write_word(unit, 0x2000, 2 * j, 8, Q_ONE)
        write_word(unit, 0x2000, 2 * j + 1, 8, Q_ONE << 32)
    x = pack_beat([0x3F80, 0x4000] * 4)
    descriptors = [descriptor.rope(8, 0), descriptor.rope_advance(0), descriptor.rope(8, 0)]
    result = unit.run(descriptors, [x, x])
    assert result.out_beats[1] == pack_beat([0xC000, 0x3F80] * 4)


# ---------------------------------------------------------------------------
# SOFTMAX and SOFTMAX_FINAL
# ---------------------------------------------------------------------------

def stats_entry(unit, entry):
    word = unit.stats[entry]
    maximum = (word >> 32) & 0xFFFF
    return word & 0xFFFFFFFF, maximum - (1 << 16) if maximum >> 15 else maximum


def test_sixteen_thousand_zero_scores():
    unit = Vpu()
    descriptors = [descriptor.softmax(4096, 9, True)] + [descriptor.softmax(4096, 9, False)] * 3
    result = unit.run(descriptors + [descriptor.softmax_final(9, 1)], [0] * 2048)
    assert stats_entry(unit, 9) == (1 << 30, 0)
    assert result.out_beats == [beat_of(ONE)] * 2048
    assert [fields(r) for r in result.records] == [(2, 512, 0)] * 4 + [(3, 0, 0), (4, 1, 0x3880)]
    assert unit.flags == 0


def test_rescale_records_only_for_rising_groups():
    unit = Vpu()
    group_maxima = [0, 0, 3, 2, 5, 5, 40]
    scores = []
    for top in group_maxima:
        scores += [bf16_from_float(top)] + [bf16_from_float(top - 1.5)] * 7
    result = unit.run([descriptor.softmax(len(scores), 0, True)], score_beats(scores))
    assert [fields(r) for r in result.records] == [
        (1, 2, 3), (1, 4, 2), (1, 6, 35), (2, 7, 40)]
    assert len(result.out_beats) == 7


def test_softmax_outputs_and_sum():
    unit = Vpu()
    scores = [bf16_from_float(x) for x in (0.0, 1.0, -2.5, 3.0, 0.25, -0.75, 2.0)]
    result = unit.run([descriptor.softmax(7, 4, True)], score_beats(scores))
    expected = [exp2_pack(score_convert(s)[0], 3) for s in scores]
    assert unpack_beat(result.out_beats[0]) == [value for value, _ in expected] + [0x0000]
    assert stats_entry(unit, 4) == (sum(term for _, term in expected), 3)
    assert [fields(r) for r in result.records] == [(2, 1, 3)]


def test_continued_split_rescales_first_group():
    unit = Vpu()
    first = unit.run([descriptor.softmax(8, 1, True)], [beat_of(0x3F80)])
    assert [fields(r) for r in first.records] == [(2, 1, 1)]
    result = unit.run([descriptor.softmax(16, 1, False)], [beat_of(0x4080), beat_of(0x4040)])
    assert [fields(r) for r in result.records] == [(1, 0, 3), (2, 2, 4)]
    assert stats_entry(unit, 1) == ((8 * 65536 >> 3) + 8 * 65536 + 8 * 32768, 4)


def test_new_split_ignores_stored_statistics():
    unit = Vpu()
    write_word(unit, 0x3000, 6, 8, (0xFFF0 << 32) | 12345)
    result = unit.run([descriptor.softmax(3, 6, True)], [pack_beat([0x4000] * 3 + [0x4700] * 5)])
    assert [fields(r) for r in result.records] == [(2, 1, 2)]
    assert stats_entry(unit, 6) == (3 * 65536, 2)


def test_end_record_carries_negative_maximum():
    unit = Vpu()
    scores = [bf16_from_float(-5.0)] * 13
    result = unit.run([descriptor.softmax(13, 200, True)], score_beats(scores))
    assert [fields(r) for r in result.records] == [(2, 2, 0xFFFB)]
    assert stats_entry(unit, 200) == (13 * 65536, -5)


def test_saturated_scores():
    unit = Vpu()
    scores = [0xC700, 0x4700, 0x0000]
    result = unit.run([descriptor.softmax(3, 0, True)], score_beats(scores))
    assert unpack_beat(result.out_beats[0])[:3] == [0x0000, 0x4000, 0x0000]
    assert [fields(r) for r in result.records] == [(2, 1, 32767)]


def test_statistics_write_back_clears_upper_bits():
    unit = Vpu()
    write_word(unit, 0x3000, 2, 8, 0xBEEF << 48)
    unit.run([descriptor.softmax(8, 2, True)], [beat_of(0)])
    assert unit.ahb_read(0x3000 + 16 + 4) == (0x00000000, True)
    assert unit.ahb_read(0x3000 + 16) == (8 * 65536, True)


def test_denominator_saturation_sets_flag():
    unit = Vpu()
    write_word(unit, 0x3000, 8, 8, (1 << 32) - 100)
    result = unit.run([descriptor.softmax(8, 8, False)], [beat_of(0)])
    assert stats_entry(unit, 8) == ((1 << 32) - 1, 0)
    assert result.flags == DENOM_SAT


def test_softmax_final_uses_exactly_the_splits_given():
    unit = Vpu()
    descriptors = [
        descriptor.softmax(8, 10, True),
        descriptor.softmax(8, 11, True),
        descriptor.softmax(8, 12, True),
        descriptor.softmax_final(10, 2),
        descriptor.softmax(8, 10, False),
        descriptor.softmax_final(10, 3),
    ]
    beats = [beat_of(0x4000), beat_of(0x3F80), beat_of(0x40A0), beat_of(0x4040)]
    records = [fields(r) for r in unit.run(descriptors, beats).records]

    first_recip = reciprocal([(2, 8 * 65536), (1, 8 * 65536)])[1]
    assert records[3:6] == [(3, 0, 0), (3, 1, 1), (4, 2, first_recip)]
    assert first_recip == bf16_from_float(65536 / (8 * 65536 + 4 * 65536))

    entries = [stats_entry(unit, entry) for entry in (10, 11, 12)]
    assert entries == [((8 * 65536 >> 1) + 8 * 65536, 3), (8 * 65536, 1), (8 * 65536, 5)]
    second_recip = reciprocal([(m, a) for a, m in entries])[1]
    assert records[-4:] == [(3, 0, 2), (3, 1, 4), (3, 2, 0), (4, 3, second_recip)]


def test_rising_softmax_against_float():
    generator = random.Random(43)
    scores = [bf16_from_float(generator.uniform(-6.0, 0.0) + index / 12) for index in range(2048)]
    descriptors = [descriptor.softmax(2048, 77, True), descriptor.softmax_final(77, 1)]
    result = Vpu().run(descriptors, score_beats(scores))
    rescales = [fields(r) for r in result.records if r >> 28 == 1]
    assert len(rescales) >= 64

    end = fields(result.records[len(rescales)])
    maximum = end[2] - (1 << 16) if end[2] >> 15 else end[2]
    assert end[:2] == (2, 256)
    exact = sum(2.0 ** (bf16_to_float(s) - maximum) for s in scores)
    denominator = (result.stats[77] & 0xFFFFFFFF) / 65536
    assert abs(denominator - exact) <= exact * 2 ** -8
    assert abs(bf16_to_float(result.records[-1] & 0xFFFF) - 1 / exact) <= 2 ** -7 / exact


def test_softmax_final_of_empty_entries():
    unit = Vpu()
    result = unit.run([descriptor.softmax_final(0, 16)], [])
    assert [fields(r) for r in result.records] == [(3, j, 0) for j in range(16)] + [(4, 16, 0x7F7F)]


# ---------------------------------------------------------------------------
# Bad descriptors and beat accounting
# ---------------------------------------------------------------------------

def test_bad_descriptors_take_no_beats():
    unit = Vpu()
    load_unit_gains(unit, length=8)
    descriptors = [
        descriptor.encode(0),
        descriptor.rmsnorm(12),
        descriptor.rmsnorm(8),
        descriptor.rope(3, 0),
        descriptor.softmax(4097, 0, True),
        descriptor.softmax_final(255, 2),
        descriptor.encode(15, length=8),
    ]
    result = unit.run(descriptors, [beat_of(ONE)])
    assert result.out_beats == [beat_of(ONE)]
    assert result.records == []
    assert result.badcount == 6
    assert result.flags == BAD_DESC


def test_badcount_saturates():
    unit = Vpu()
    unit.badcount = 0xFFFE
    unit.run([descriptor.encode(8)] * 3, [])
    assert unit.ahb_read(0x000C) == (0xFFFF, True)


@pytest.mark.parametrize("count", [0, 2])
def test_beat_count_mismatch_raises(count):
    unit = Vpu()
    with pytest.raises(ValueError):
        unit.run([descriptor.softmax(8, 0, True)], [0] * count)
    assert unit.stats[0] == 0


def test_state_persists_between_runs():
    unit = Vpu()
    unit.run([descriptor.softmax(8, 3, True)], [beat_of(0)])
    result = unit.run([descriptor.softmax(8, 3, False)], [beat_of(0)])
    assert result.stats[3] == 16 * 65536
    assert result.out_beats == [beat_of(ONE)]
