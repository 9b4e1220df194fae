"""Asynchronous mapping of the STM-256 byte stream into OPU3 (ITU-T G.709, clause 17)."""

import numpy as np

OPU_ROW_BYTES = 3810
FIXED_STUFF = set(range(1265, 1281)) | set(range(2545, 2561))
DATA_BYTES_JC00 = 15104
WORDS_PER_FRAME = 1905
FRAME_BYTES = 8 * WORDS_PER_FRAME
FREE_RUN_WORDS = 1888
JC_NONE = 0b00
JC_NJO_DATA = 0b01
JC_PJO_STUFF = 0b11
PSI_BYTE = 3 * OPU_ROW_BYTES
NJO_BYTE = 3 * OPU_ROW_BYTES + 1
PJO_BYTE = 3 * OPU_ROW_BYTES + 2
JC_BYTES = (1, OPU_ROW_BYTES + 1, 2 * OPU_ROW_BYTES + 1)

# Word buffer slots beyond BUFFER_DEPTH: a word either side of the centre for the framer's deviation
# of one request, and another for the change of the read side's timing at the lock
EXTRA_SLOTS = 4


def buffer_slots(buffer_depth):
    return buffer_depth + EXTRA_SLOTS


def jc_from_fill(fill_words, centre_words):
    if fill_words >= centre_words + 1:
        return JC_NJO_DATA
    if fill_words <= centre_words - 1:
        return JC_PJO_STUFF
    return JC_NONE


def data_places(jc):
    """Byte places of the OPU3 frame (columns 15 to 3824, row by row) that carry client data."""
    places = []
    for row in range(4):
        for column in range(15, 3825):
            place = row * OPU_ROW_BYTES + column - 15
            if column == 15 or column in FIXED_STUFF:
                continue
            if column == 16 and (row < 3 or jc != JC_NJO_DATA):
                continue
            if column == 17 and row == 3 and jc == JC_PJO_STUFF:
                continue
            places.append(place)
    return np.array(places, dtype=np.int64)


PLACES = {jc: data_places(jc) for jc in (JC_NONE, JC_NJO_DATA, JC_PJO_STUFF)}


def opu3_frame(data, jc, mfas, payload_type):
    """One OPU3 frame of 1,905 words from exactly the client bytes that the JC asks for."""
    out = np.zeros(FRAME_BYTES, dtype=np.uint8)
    out[PLACES[jc]] = data
    for place in JC_BYTES:
        out[place] = jc
    if mfas == 0:
        out[PSI_BYTE] = payload_type
    return out


def data_count(jc):
    return len(PLACES[jc])


def jc_decode(bytes_jc):
    """Majority vote over the three JC bytes."""
    votes = [value & 0b11 for value in bytes_jc]
    return max(set(votes), key=votes.count)


def free_run_demand(index):
    """Words the read side makes for request `index` of an OPU3 frame when out of frame."""
    return (index + 1) * FREE_RUN_WORDS // WORDS_PER_FRAME - index * FREE_RUN_WORDS // WORDS_PER_FRAME


def map_frames(stream, write_cycles, request_cycles, request_sof, request_mfas, payload_type, buffer_depth):
    """OPU3 frames from the outgoing STM-256 bytes, one per request with sof.

    The JC of a frame comes from the word buffer fill at its first request: the words written up
    to that cycle less the bytes already mapped. A frame that the stream cannot fill is not made.
    Returns a list of (request index, mfas, jc, fill in words, frame bytes).
    """
    centre = buffer_slots(buffer_depth) // 2
    frames = []
    taken = 0
    starts = np.flatnonzero(request_sof)
    for start in starts:
        if start + WORDS_PER_FRAME > len(request_cycles):
            break
        cycle = request_cycles[start]
        written = int(np.searchsorted(write_cycles, cycle, side="right"))
        fill = (8 * written - taken) // 8
        jc = jc_from_fill(fill, centre)
        count = data_count(jc)
        if taken + count > len(stream):
            break
        frame = opu3_frame(stream[taken:taken + count], jc, int(request_mfas[start]), payload_type)
        frames.append((int(start), int(request_mfas[start]), jc, fill, frame))
        taken += count
    return frames
