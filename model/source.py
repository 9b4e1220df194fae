"""STM-256 test frames with a pointer action per channel, and client word pacing."""

import numpy as np

from .frame import A1, A2, CHANNELS, FRAME_BYTES, POINTER_MAX, ROW_BYTES, frame_scrambler
from .interpreter import D_MASK, I_MASK

VC4_BYTES = 2349
POINTERS = POINTER_MAX + 1
SLOTS = np.arange(270)


def content(channel, number):
    """Payload byte `number` of a VC-4 (0 is J1), as the bench's source makes it."""
    return (number + (number >> 8) * 31 + channel * 7) & 0xFF


class Source:
    """Unscrambled STM-256 frames. Each call to frame() applies one action per listed channel.

    Actions: ("increment",), ("decrement",), ("ndf", offset), ("jump", offset), ("ais",),
    ("invalid",), and ("early",), an increment pattern that moves no data. Channels not listed send
    a normal pointer.
    """

    def __init__(self, pointers):
        self.pointer = np.array(pointers, dtype=np.int64)
        self.period_pointer = self.pointer.copy()
        self.period_ais = np.zeros(CHANNELS, dtype=bool)

    def frame(self, actions=None):
        actions = actions or {}
        previous = self.period_pointer.copy()
        previous_ais = self.period_ais.copy()
        word = (0b0110 << 12) | (0b10 << 10) | self.pointer
        ais = np.zeros(CHANNELS, dtype=bool)
        adjust = np.zeros(CHANNELS, dtype=np.int64)
        for channel, action in actions.items():
            kind = action[0]
            pointer = int(self.pointer[channel])
            if kind == "increment":
                word[channel] = (0b0110 << 12) | (0b10 << 10) | (pointer ^ I_MASK)
                self.pointer[channel] = (pointer + 1) % POINTERS
                adjust[channel] = 1
            elif kind == "decrement":
                word[channel] = (0b0110 << 12) | (0b10 << 10) | (pointer ^ D_MASK)
                self.pointer[channel] = (pointer - 1) % POINTERS
                adjust[channel] = -1
            elif kind == "ndf":
                self.pointer[channel] = action[1]
                word[channel] = (0b1001 << 12) | (0b10 << 10) | action[1]
            elif kind == "jump":
                self.pointer[channel] = action[1]
                word[channel] = (0b0110 << 12) | (0b10 << 10) | action[1]
            elif kind == "early":
                word[channel] = (0b0110 << 12) | (0b10 << 10) | (pointer ^ I_MASK)
            elif kind == "ais":
                ais[channel] = True
                word[channel] = 0xFFFF
            elif kind == "invalid":
                word[channel] = (0b0110 << 12) | (0b01 << 10) | pointer
        self.period_pointer = self.pointer.copy()
        self.period_ais = ais

        frame = np.zeros((9, 270, CHANNELS), dtype=np.uint8)
        channels = np.arange(CHANNELS)
        for row in range(9):
            period = ((row + 6) % 9) * 261 + SLOTS[9:] - 9
            pointer = previous if row < 3 else self.pointer
            number = (period[:, None] - 3 * pointer[None, :]) % VC4_BYTES
            frame[row, 9:] = content(channels[None, :], number)
            frame[row, 9:, (previous_ais if row < 3 else ais)] = 0xFF

        # section overhead and pointer row
        plain = frame.reshape(9, ROW_BYTES)
        plain[0, 0:768] = A1
        plain[0, 768:1536] = A2
        plain[0, 1536] = 0x01
        plain[0, 1537:2304] = 0xCC
        pointer_row = frame[3]
        pointer_row[0] = word >> 8
        pointer_row[1:3] = 0x93
        pointer_row[3] = word & 0xFF
        pointer_row[4:6] = 0xFF
        pointer_row[6:9] = 0
        for slot in range(6, 9):
            number = (slot - 9 - 3 * self.pointer) % VC4_BYTES
            pointer_row[slot] = np.where(adjust < 0, content(channels, number), 0)
        pointer_row[9:12, adjust > 0] = 0
        pointer_row[:, ais] = 0xFF
        return plain.copy()


def scramble(frames):
    """Scrambled byte stream of a list of unscrambled frames."""
    mask = frame_scrambler()
    return np.concatenate([frame.reshape(FRAME_BYTES) ^ mask for frame in frames])


def words_of(stream):
    stream = np.asarray(stream, dtype=np.uint8)
    stream = stream[:len(stream) - len(stream) % 8]
    return stream.view(">u8").astype(np.uint64)


def even_valid(count, rate, start=0):
    """Cycle pattern with `count` valid cycles spread evenly at `rate` words per cycle."""
    cycles = start + np.floor(np.arange(count) / rate).astype(np.int64)
    valid = np.zeros(cycles[-1] + 1 if count else start, dtype=bool)
    valid[cycles] = True
    return valid


def paced(words, rate, lead=0):
    """Per-cycle (valid, data) arrays carrying `words` at `rate`, after `lead` idle cycles."""
    valid = even_valid(len(words), rate, lead)
    data = np.zeros(len(valid), dtype=np.uint64)
    data[valid] = words
    return valid, data
