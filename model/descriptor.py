# ---------------------------------------------------------------------------
# descriptor.py    Descriptor encoding, decoding and range checks
# ---------------------------------------------------------------------------

from dataclasses import dataclass

RMSNORM       = 1
LOAD_GAIN     = 2
ROPE          = 3
SOFTMAX       = 4
ROPE_ADVANCE  = 5
SOFTMAX_FINAL = 6

STREAMED = (RMSNORM, LOAD_GAIN, ROPE, SOFTMAX)

# Field name: (low bit, width)
FIELDS = {
    "opcode": (0, 4),
    "length": (4, 13),
    "slot":   (20, 4),
    "entry":  (24, 8),
    "high":   (32, 32),
}


def _field(word, name):
    low, width = FIELDS[name]
    return (word >> low) & ((1 << width) - 1)


# ---------------------------------------------------------------------------
# Encoders
# ---------------------------------------------------------------------------

def encode(opcode, length=0, slot=0, entry=0, high=0):
    word = 0
    for name, value in (("opcode", opcode), ("length", length), ("slot", slot),
                        ("entry", entry), ("high", high)):
        low, width = FIELDS[name]
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} {value} does not fit in {width} bits")
        word |= value << low
    return word


def inverse_length(length):
    return ((1 << 32) + length // 2) // length


def rmsnorm(length, inv_length=None):
    if inv_length is None:
        inv_length = inverse_length(length)
    return encode(RMSNORM, length=length, high=inv_length)


def load_gain(length):
    return encode(LOAD_GAIN, length=length)


def rope(length, slot):
    return encode(ROPE, length=length, slot=slot)


def softmax(length, entry, new_split):
    return encode(SOFTMAX, length=length, entry=entry, high=int(bool(new_split)))


def rope_advance(slot):
    return encode(ROPE_ADVANCE, slot=slot)


def softmax_final(entry, count):
    if not 1 <= count <= 16:
        raise ValueError(f"split count {count} is outside 1 to 16")
    return encode(SOFTMAX_FINAL, entry=entry, high=count - 1)


# ---------------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Descriptor:
    word: int
    opcode: int
    length: int
    slot: int
    entry: int
    new_split: bool
    count: int
    inv_length: int

    @property
    def bad(self):
        if self.opcode in (RMSNORM, LOAD_GAIN):
            return not (0 < self.length <= 4096 and self.length % 8 == 0)
        if self.opcode == ROPE:
            return not (0 < self.length <= 128 and self.length % 2 == 0)
        if self.opcode == SOFTMAX:
            return not 0 < self.length <= 4096
        if self.opcode == ROPE_ADVANCE:
            return False
        if self.opcode == SOFTMAX_FINAL:
            return self.entry + self.count > 256
        return True

    @property
    def beats(self):
        if self.bad or self.opcode not in STREAMED:
            return 0
        return (self.length + 7) // 8


def decode(word):
    high = _field(word, "high")
    return Descriptor(
        word=word,
        opcode=_field(word, "opcode"),
        length=_field(word, "length"),
        slot=_field(word, "slot"),
        entry=_field(word, "entry"),
        new_split=bool(high & 1),
        count=(high & 0xF) + 1,
        inv_length=high,
    )
