"""AU-4 pointer interpreter of one channel (ITU-T G.707, Annex C)."""

from dataclasses import dataclass

from .frame import POINTER_MAX

NORM, AIS, LOP = 0, 1, 2
STATE_NAMES = {NORM: "NORM", AIS: "AIS", LOP: "LOP"}

EVENT_INCREMENT = 1
EVENT_DECREMENT = 2
EVENT_NDF = 4
EVENT_DEFECT = 8

I_MASK = 0b1010101010
D_MASK = 0b0101010101


def near(value, pattern):
    return bin((value ^ pattern) & 0xF).count("1") <= 1


def inverted(offset, pointer, mask):
    return bin((offset ^ pointer) & mask).count("1")


@dataclass
class ChannelState:
    state: int = LOP
    pointer: int = 0
    candidate: int = 0
    candidate_count: int = 0
    invalid_count: int = 0
    ndf_count: int = 0
    ais_count: int = 0
    # frames still to wait before an increment or decrement is taken
    adjustment_wait: int = 0


def classify(word, channel):
    """Return (kind, offset) for one received H1 H2 pair."""
    if word == 0xFFFF:
        return "ais", None
    ndf = (word >> 12) & 0xF
    ss = (word >> 10) & 0x3
    offset = word & 0x3FF
    if ss != 0b10:
        return "invalid", None
    if near(ndf, 0b1001):
        return ("ndf", offset) if offset <= POINTER_MAX else ("invalid", None)
    if not near(ndf, 0b0110):
        return "invalid", None
    if channel.state == NORM:
        i_count = inverted(offset, channel.pointer, I_MASK)
        d_count = inverted(offset, channel.pointer, D_MASK)
        if i_count >= 3 and d_count <= 2:
            return "increment", offset
        if d_count >= 3 and i_count <= 2:
            return "decrement", offset
    if offset > POINTER_MAX:
        return "invalid", None
    if channel.state == NORM and offset == channel.pointer:
        return "normal", offset
    return "candidate", offset


def step(channel, word):
    """Interpret one frame's pointer. Returns the event bits of the frame."""
    kind, offset = classify(word, channel)
    events = 0
    # An increment or decrement is taken once the last NDF, increment or decrement taken is more
    # than three frames back. An NDF is taken in any frame outside LOP.
    if kind in ("increment", "decrement") and channel.adjustment_wait > 0:
        kind = "invalid"
    if kind == "ndf" and channel.state == LOP:
        kind = "ndf_refused"

    channel.ais_count = min(channel.ais_count + 1, 3) if kind == "ais" else 0
    if kind not in ("ndf", "ndf_refused"):
        channel.ndf_count = 0
    if kind not in ("invalid", "ndf_refused"):
        channel.invalid_count = 0
    if kind != "candidate":
        channel.candidate_count = 0

    if kind in ("increment", "decrement", "ndf"):
        channel.adjustment_wait = 3
    else:
        channel.adjustment_wait = max(channel.adjustment_wait - 1, 0)

    if kind == "increment":
        channel.pointer = (channel.pointer + 1) % (POINTER_MAX + 1)
        events |= EVENT_INCREMENT
    elif kind == "decrement":
        channel.pointer = (channel.pointer - 1) % (POINTER_MAX + 1)
        events |= EVENT_DECREMENT
    elif kind == "ndf":
        channel.pointer = offset
        channel.state = NORM
        channel.ndf_count = min(channel.ndf_count + 1, 8)
        events |= EVENT_NDF
    elif kind == "ndf_refused":
        channel.ndf_count = min(channel.ndf_count + 1, 8)
        channel.invalid_count = min(channel.invalid_count + 1, 8)
    elif kind == "invalid":
        channel.invalid_count = min(channel.invalid_count + 1, 8)
    elif kind == "candidate":
        if channel.candidate_count > 0 and offset == channel.candidate:
            channel.candidate_count += 1
        else:
            channel.candidate = offset
            channel.candidate_count = 1
        if channel.candidate_count == 3:
            channel.pointer = offset
            channel.state = NORM
            channel.candidate_count = 0

    # State changes toward AIS and LOP
    if channel.ais_count == 3 and channel.state != AIS:
        channel.state = AIS
    if channel.state != LOP and kind in ("invalid", "ndf_refused") and channel.invalid_count == 8:
        channel.state = LOP
    if channel.state == NORM and channel.ndf_count == 8:
        channel.state = LOP
    if channel.invalid_count >= 8:
        channel.state = LOP

    if channel.state != NORM:
        events |= EVENT_DEFECT
    return events


def pointer_word(offset, ndf_enabled=False):
    ndf = 0b1001 if ndf_enabled else 0b0110
    return (ndf << 12) | (0b10 << 10) | offset


def adjusted_word(pointer, direction):
    mask = I_MASK if direction > 0 else D_MASK
    return pointer_word(pointer ^ mask)
