"""Input aligner: A1/A2 search at the eight byte offsets, in-frame and out-of-frame, client timeout."""

from dataclasses import dataclass

import numpy as np

from .frame import A1, A2, FRAME_BYTES

PATTERN_START = 760
PATTERN_LENGTH = 16
TIMEOUT_CYCLES = 64
MISSES_TO_LOSE = 4


@dataclass
class Lock:
    """One in-frame stretch of the client stream, in bytes and words of the valid words."""
    frame_start: int
    first_word: int
    end_word: int
    start_cycle: int
    end_cycle: int
    reason: str


def stream_bytes(words):
    return np.asarray(words, dtype=np.uint64).astype(">u8").view(np.uint8)


def pattern_positions(data):
    """Byte positions where the last 8 A1 and the first 8 A2 bytes begin."""
    length = len(data) - PATTERN_LENGTH + 1
    if length <= 0:
        return np.zeros(0, dtype=np.int64)
    match = np.ones(length, dtype=bool)
    for index in range(PATTERN_LENGTH):
        match &= data[index:index + length] == (A1 if index < 8 else A2)
    return np.flatnonzero(match)


def timeouts(valid_cycles, cycles):
    """Word indices after which the client was idle for TIMEOUT_CYCLES, with the cycle it was declared."""
    previous = np.concatenate([[-1], valid_cycles])
    following = np.concatenate([valid_cycles, [cycles]])
    gaps = np.flatnonzero(following - previous - 1 >= TIMEOUT_CYCLES)
    return [(int(index), int(previous[index] + TIMEOUT_CYCLES)) for index in gaps]


def align(valid, data):
    """Frame search over per-cycle client words. Returns the in-frame stretches and the byte stream.

    A find is confirmed when the pattern is seen again exactly one frame later, and the frame is
    lost at the fourth expected place in a row without the pattern or at a client timeout. The
    aligned stream starts with the word after the confirming pattern.
    """
    valid = np.asarray(valid, dtype=bool)
    valid_cycles = np.flatnonzero(valid)
    words = np.asarray(data, dtype=np.uint64)[valid_cycles]
    stream = stream_bytes(words)
    found = pattern_positions(stream)
    found_set = set(found.tolist())
    detect = (found + PATTERN_LENGTH - 1) // 8
    breaks = timeouts(valid_cycles, len(valid))
    locks = []

    def cycle_of(word):
        return int(valid_cycles[word]) if word < len(valid_cycles) else len(valid)

    def next_break(after):
        # a break at word i lies between words i - 1 and i
        for word, cycle in breaks:
            if word > after + 1:
                return word, cycle
        return None, None

    word = -1
    while True:
        # hunt
        candidates = np.flatnonzero(detect > word)
        if candidates.size == 0:
            break
        position = int(found[candidates[0]])
        seen = int(detect[candidates[0]])
        stop, _ = next_break(word)
        if stop is not None and stop <= seen:
            word = stop - 1
            continue

        # confirm one frame later
        check = position + FRAME_BYTES
        check_word = (check + PATTERN_LENGTH - 1) // 8
        if check_word >= len(words):
            break
        if stop is not None and stop <= check_word:
            word = stop - 1
            continue
        if check not in found_set:
            word = check_word
            continue

        # in frame until four misses in a row or a timeout
        misses = 0
        expected = check
        while True:
            expected += FRAME_BYTES
            expected_word = (expected + PATTERN_LENGTH - 1) // 8
            if stop is not None and stop <= expected_word:
                end_word, end_cycle, reason = stop, dict(breaks)[stop], "timeout"
                break
            if expected_word >= len(words):
                end_word, end_cycle, reason = len(words), len(valid), "end"
                break
            misses = 0 if expected in found_set else misses + 1
            if misses == MISSES_TO_LOSE:
                end_word, end_cycle, reason = expected_word + 1, cycle_of(expected_word), "framing"
                break
        locks.append(Lock(check - PATTERN_START, check_word + 1, end_word, cycle_of(check_word), end_cycle, reason))
        word = end_word - 1
        if reason == "end":
            break
    return locks, stream, valid_cycles
