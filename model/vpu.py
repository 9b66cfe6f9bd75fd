# ---------------------------------------------------------------------------
# vpu.py    Transaction-level model of the whole unit
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

from .bf16 import bf16_add, bf16_mul, bf16_neg
from .descriptor import (LOAD_GAIN, RMSNORM, ROPE, ROPE_ADVANCE, SOFTMAX, SOFTMAX_FINAL,
                         decode)
from .reduce import accumulate, group_sum_squares, softmax_group
from .scalar import advance, q130_to_bf16, reciprocal, rsqrt_scale, signed32

MASK32 = 0xFFFFFFFF

# Registers
ID_VALUE      = 0x52560108
EPSILON_RESET = 0x3728

ADDR_ID       = 0x0000
ADDR_STATUS   = 0x0004
ADDR_FLAGS    = 0x0008
ADDR_BADCOUNT = 0x000C
ADDR_EPSILON  = 0x0010

BAD_DESC      = 1 << 0
DENOM_SAT     = 1 << 1
GAIN_REFUSED  = 1 << 2

# Memory windows: base, words, bytes per word
WINDOWS = {
    "table": (0x1000, 256, 16),
    "state": (0x2000, 128, 8),
    "stats": (0x3000, 256, 8),
    "gain":  (0x8000, 512, 16),
}

# Scalar record types
RESCALE = 1
END     = 2
SHIFT   = 3
RECIP   = 4


def unpack_beat(beat):
    return [(beat >> (16 * lane)) & 0xFFFF for lane in range(8)]


def pack_beat(values):
    beat = 0
    for lane, value in enumerate(values):
        beat |= (value & 0xFFFF) << (16 * lane)
    return beat


def record(kind, upper, lower):
    return (kind << 28) | ((upper & 0xFFF) << 16) | (lower & 0xFFFF)


def signed16(value):
    value &= 0xFFFF
    return value - (1 << 16) if value >> 15 else value


@dataclass
class Result:
    out_beats: list = field(default_factory=list)
    records:   list = field(default_factory=list)
    scales:    list = field(default_factory=list)
    flags:     int  = 0
    badcount:  int  = 0
    epsilon:   int  = 0
    table:     list = field(default_factory=list)
    state:     list = field(default_factory=list)
    stats:     list = field(default_factory=list)
    gain:      list = field(default_factory=list)


class Vpu:
    def __init__(self):
        self.flags = 0
        self.badcount = 0
        self.epsilon = EPSILON_RESET
        self.table = [0] * 256
        self.state = [0] * 128
        self.stats = [0] * 256
        self.gain = [0] * 512

    # -----------------------------------------------------------------------
    # AHB-Lite
    # -----------------------------------------------------------------------

    def _locate(self, addr):
        for name, (base, words, width) in WINDOWS.items():
            if base <= addr < base + words * width:
                offset = addr - base
                return name, offset // width, (offset % width) // 4
        return None

    def ahb_read(self, addr):
        if addr % 4 or not 0 <= addr <= 0xFFFF:
            return 0, False
        registers = {
            ADDR_ID:       ID_VALUE,
            ADDR_STATUS:   0,
            ADDR_FLAGS:    self.flags,
            ADDR_BADCOUNT: self.badcount,
            ADDR_EPSILON:  self.epsilon,
        }
        if addr in registers:
            return registers[addr], True

        place = self._locate(addr)
        if place is None:
            return 0, False
        name, word, part = place
        return (getattr(self, name)[word] >> (32 * part)) & MASK32, True

    def ahb_write(self, addr, data, pending_gain_user=False):
        data &= MASK32
        if addr % 4 or not 0 <= addr <= 0xFFFF:
            return False
        if addr in (ADDR_ID, ADDR_STATUS):
            return False
        if addr == ADDR_FLAGS:
            self.flags &= ~data
            return True
        if addr == ADDR_BADCOUNT:
            self.badcount = 0
            return True
        if addr == ADDR_EPSILON:
            self.epsilon = data & 0xFFFF
            return True

        place = self._locate(addr)
        if place is None:
            return False
        name, word, part = place
        if name == "gain" and pending_gain_user:
            self.flags |= GAIN_REFUSED
            return False
        memory = getattr(self, name)
        memory[word] = (memory[word] & ~(MASK32 << (32 * part))) | (data << (32 * part))
        return True

    # -----------------------------------------------------------------------
    # Descriptors
    # -----------------------------------------------------------------------

    def run(self, descriptors, beats):
        decoded = [decode(word) for word in descriptors]
        needed = sum(descriptor.beats for descriptor in decoded)
        if needed != len(beats):
            raise ValueError(f"descriptors take {needed} beats, {len(beats)} given")

        result = Result()
        handlers = {
            RMSNORM:       self._rmsnorm,
            LOAD_GAIN:     self._load_gain,
            ROPE:          self._rope,
            SOFTMAX:       self._softmax,
            ROPE_ADVANCE:  self._rope_advance,
            SOFTMAX_FINAL: self._softmax_final,
        }
        position = 0
        for descriptor in decoded:
            if descriptor.bad:
                self.badcount = min(self.badcount + 1, 0xFFFF)
                self.flags |= BAD_DESC
                continue
            taken = beats[position:position + descriptor.beats]
            position += descriptor.beats
            handlers[descriptor.opcode](descriptor, taken, result)

        result.flags = self.flags
        result.badcount = self.badcount
        result.epsilon = self.epsilon
        result.table = list(self.table)
        result.state = list(self.state)
        result.stats = list(self.stats)
        result.gain = list(self.gain)
        return result

    def _rmsnorm(self, descriptor, beats, result):
        groups = [unpack_beat(beat) for beat in beats]

        # Pass 1
        total = maximum = 0
        for index, group in enumerate(groups):
            group_sum, group_max = group_sum_squares(group)
            total, maximum, _ = accumulate(total, maximum, group_sum, group_max, first=index == 0)
        scale = rsqrt_scale(total, maximum, descriptor.inv_length, self.epsilon)
        result.scales.append(scale)

        # Pass 2
        for index, group in enumerate(groups):
            gains = unpack_beat(self.gain[index])
            outputs = [bf16_mul(bf16_mul(x, scale), gain) for x, gain in zip(group, gains)]
            result.out_beats.append(pack_beat(outputs))

    def _load_gain(self, descriptor, beats, result):
        for index, beat in enumerate(beats):
            self.gain[index] = beat

    def _rope(self, descriptor, beats, result):
        pairs = descriptor.length // 2
        for index, beat in enumerate(beats):
            x = unpack_beat(beat)
            y = [0x0000] * 8
            word = self.table[16 * descriptor.slot + index]
            for quarter in range(4):
                if 4 * index + quarter >= pairs:
                    break
                cosine = (word >> (32 * quarter)) & 0xFFFF
                sine = (word >> (32 * quarter + 16)) & 0xFFFF
                even, odd = x[2 * quarter], x[2 * quarter + 1]
                y[2 * quarter] = bf16_add(bf16_mul(even, cosine), bf16_neg(bf16_mul(odd, sine)))
                y[2 * quarter + 1] = bf16_add(bf16_mul(even, sine), bf16_mul(odd, cosine))
            result.out_beats.append(pack_beat(y))

    def _softmax(self, descriptor, beats, result):
        word = self.stats[descriptor.entry]
        total, maximum = word & MASK32, signed16(word >> 32)
        if descriptor.new_split:
            maximum = None

        for index, beat in enumerate(beats):
            valid = min(8, descriptor.length - 8 * index)
            values, group_sum, group_max = softmax_group(unpack_beat(beat), valid, maximum)
            if maximum is not None and group_max > maximum:
                result.records.append(record(RESCALE, index, min(group_max - maximum, 0xFFFF)))
            total, maximum, saturated = accumulate(total, maximum, group_sum, group_max,
                                                   first=maximum is None)
            if saturated:
                self.flags |= DENOM_SAT
            result.out_beats.append(pack_beat(values))

        result.records.append(record(END, len(beats), maximum))

        self.stats[descriptor.entry] = ((maximum & 0xFFFF) << 32) | total

    def _rope_advance(self, descriptor, beats, result):
        state = [(signed32(word), signed32(word >> 32)) for word in self.state[0::2]]
        step = [(signed32(word), signed32(word >> 32)) for word in self.state[1::2]]
        updated = advance(state, step)

        words = [0] * 16
        for frequency, (cosine, sine) in enumerate(updated):
            self.state[2 * frequency] = (cosine & MASK32) | ((sine & MASK32) << 32)
            pair = q130_to_bf16(cosine) | (q130_to_bf16(sine) << 16)
            words[frequency // 4] |= pair << (32 * (frequency % 4))
        self.table[16 * descriptor.slot:16 * descriptor.slot + 16] = words

    def _softmax_final(self, descriptor, beats, result):
        words = self.stats[descriptor.entry:descriptor.entry + descriptor.count]
        entries = [(signed16(word >> 32), word & MASK32) for word in words]
        shifts, recip, _ = reciprocal(entries)

        for split, shift in enumerate(shifts):
            result.records.append(record(SHIFT, split, min(shift, 0xFFFF)))
        result.records.append(record(RECIP, descriptor.count, recip))
