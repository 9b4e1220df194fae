import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.amp import JC_BYTES, PLACES, jc_decode  # noqa: E402
from model.source import VC4_BYTES, content  # noqa: E402

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


def case_lines(name):
    return [line for line in (CASES / name).read_text().splitlines() if not line.startswith("#")]


def demap(frames):
    """Client bytes carried by OPU3 frames, with the JC read back by majority."""
    data = []
    for frame in frames:
        jc = jc_decode([frame[place] for place in JC_BYTES])
        data.append(frame[PLACES[jc]])
    return np.concatenate(data) if data else np.zeros(0, dtype=np.uint8)


def check_payload(outgoing, channels, frames):
    """Follow each channel's outgoing pointer as a G.707 receiver would and return the channels
    whose VC-4 bytes are not where the pointer says, per frame: {frame: set(channels)}."""
    wrong = {}
    pointer = {channel: None for channel in channels}
    for number in frames:
        out = outgoing[number]
        for channel in channels:
            word = (int(out[3, channel]) << 8) | int(out[3, 768 + channel])
            offset = word & 0x3FF
            current = pointer[channel]
            if word == 0xFFFF:
                pointer[channel] = None
            elif current is not None and (word >> 12) == 0b0110 and offset == current ^ 0b1010101010:
                pointer[channel] = (current + 1) % 783
            elif current is not None and (word >> 12) == 0b0110 and offset == current ^ 0b0101010101:
                pointer[channel] = (current - 1) % 783
            else:
                pointer[channel] = offset
            if pointer[channel] is None or number + 1 >= len(outgoing) or number + 1 not in outgoing:
                continue
            # the pointer period runs from row 4 after H3 to the end of row 3 of the next frame
            period = np.concatenate([out[3:9].reshape(6, 270, 256)[:, 9:, channel].reshape(-1),
                                     outgoing[number + 1][0:3].reshape(3, 270, 256)[:, 9:, channel].reshape(-1)])
            places = np.arange(VC4_BYTES)
            expected = content(channel, (places - 3 * pointer[channel]) % VC4_BYTES)
            skip = np.zeros(VC4_BYTES, dtype=bool)
            if word != 0xFFFF and (word >> 12) == 0b0110 and current is not None and offset == current ^ 0b1010101010:
                skip[0:3] = True
            if not np.array_equal(period[~skip], expected[~skip]):
                wrong.setdefault(number, set()).add(channel)
    return wrong
