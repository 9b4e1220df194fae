"""STM-256 and OPU3 frame constants and the frame-synchronous scrambler."""

import functools

import numpy as np

CHANNELS = 256
ROWS = 9
ROW_BYTES = 270 * CHANNELS
ROW_WORDS = ROW_BYTES // 8
FRAME_WORDS = ROWS * ROW_WORDS
FRAME_BYTES = ROWS * ROW_BYTES
SOH_BYTES = 9 * CHANNELS
POINTER_MAX = 782

A1 = 0xF6
A2 = 0x28


SCRAMBLER_PERIOD = 127


def scrambler_sequence(length):
    # 1 + x^6 + x^7, all ones at the first byte after row 1 of the section overhead. The sequence
    # repeats every 127 bits, so also every 127 bytes.
    state = 0x7F
    period = np.zeros(SCRAMBLER_PERIOD, dtype=np.uint8)
    for index in range(SCRAMBLER_PERIOD):
        byte = 0
        for _ in range(8):
            bit = (state >> 6) & 1
            feedback = bit ^ ((state >> 5) & 1)
            state = ((state << 1) | feedback) & 0x7F
            byte = (byte << 1) | bit
        period[index] = byte
    return np.resize(period, length)


@functools.cache
def frame_scrambler():
    """Scrambling mask for a whole frame, zero over row 1 of the section overhead."""
    mask = np.zeros(FRAME_BYTES, dtype=np.uint8)
    mask[SOH_BYTES:] = scrambler_sequence(FRAME_BYTES - SOH_BYTES)
    return mask
