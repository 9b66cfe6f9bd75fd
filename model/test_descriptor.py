# ---------------------------------------------------------------------------
# test_descriptor.py    Descriptor format and range tests
# ---------------------------------------------------------------------------

import pytest

from model import descriptor
from model.descriptor import decode


def test_field_positions():
    assert descriptor.rmsnorm(8) == (1 << 61) | (8 << 4) | 1
    assert descriptor.load_gain(4096) == (4096 << 4) | 2
    assert descriptor.rope(128, 15) == (15 << 20) | (128 << 4) | 3
    assert descriptor.softmax(4096, 255, True) == (1 << 32) | (255 << 24) | (4096 << 4) | 4
    assert descriptor.softmax(1, 7, False) == (7 << 24) | (1 << 4) | 4
    assert descriptor.rope_advance(9) == (9 << 20) | 5
    assert descriptor.softmax_final(240, 16) == (15 << 32) | (240 << 24) | 6


@pytest.mark.parametrize("length, expected", [
    (8, 1 << 29),
    (24, 178956971),
    (4096, 1 << 20),
    (4088, 1050628),
])
def test_inverse_length(length, expected):
    assert decode(descriptor.rmsnorm(length)).inv_length == expected


def test_inverse_length_override():
    assert decode(descriptor.rmsnorm(64, inv_length=0)).inv_length == 0


def test_decode_fields():
    fields = decode(descriptor.softmax(100, 42, True))
    assert (fields.opcode, fields.length, fields.entry, fields.new_split) == (4, 100, 42, True)
    assert fields.beats == 13
    fields = decode(descriptor.softmax_final(3, 5))
    assert (fields.entry, fields.count, fields.beats) == (3, 5, 0)
    assert decode(descriptor.rope(6, 2)).slot == 2


def test_unused_bits_ignored():
    word = descriptor.rope(64, 1) | (0x7 << 17) | (0xFFFF << 40)
    assert not decode(word).bad
    assert decode(word).beats == 8


def test_encoder_refuses_fields_that_do_not_fit():
    with pytest.raises(ValueError):
        descriptor.rope(8, 16)
    with pytest.raises(ValueError):
        descriptor.softmax(8192, 0, True)
    with pytest.raises(ValueError):
        descriptor.softmax_final(0, 17)


@pytest.mark.parametrize("word, bad", [
    (descriptor.encode(0), True),
    (descriptor.encode(7, length=8), True),
    (descriptor.encode(15, length=8), True),
    (descriptor.rmsnorm(8), False),
    (descriptor.rmsnorm(4096), False),
    (descriptor.rmsnorm(0, inv_length=0), True),
    (descriptor.rmsnorm(12), True),
    (descriptor.rmsnorm(4104), True),
    (descriptor.load_gain(0), True),
    (descriptor.load_gain(4), True),
    (descriptor.load_gain(4112), True),
    (descriptor.rope(2, 0), False),
    (descriptor.rope(128, 0), False),
    (descriptor.rope(0, 0), True),
    (descriptor.rope(3, 0), True),
    (descriptor.rope(130, 0), True),
    (descriptor.softmax(1, 0, True), False),
    (descriptor.softmax(4096, 0, True), False),
    (descriptor.softmax(0, 0, True), True),
    (descriptor.softmax(4097, 0, True), True),
    (descriptor.rope_advance(15), False),
    (descriptor.softmax_final(255, 1), False),
    (descriptor.softmax_final(250, 6), False),
    (descriptor.softmax_final(250, 7), True),
    (descriptor.softmax_final(255, 2), True),
])
def test_bad_descriptor_ranges(word, bad):
    assert decode(word).bad == bad
    if bad:
        assert decode(word).beats == 0
