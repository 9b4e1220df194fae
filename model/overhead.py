"""B1 and B2 of whole outgoing frames, computed as G.707 defines them."""

import numpy as np

from .frame import ROW_BYTES, SOH_BYTES, frame_scrambler


def b1(scrambled_frame):
    return int(np.bitwise_xor.reduce(scrambled_frame))


def b2(frame):
    """BIP-24 per STM-1 position over all but rows 1 to 3 of the section overhead."""
    rows = frame.reshape(9, ROW_BYTES).copy()
    rows[0:3, :SOH_BYTES] = 0
    return np.bitwise_xor.reduce(rows.reshape(-1, 768), axis=0)


def descramble(frame):
    return frame ^ frame_scrambler()
