import numpy as np
import pytest

from model.aligner import align
from model.frame import A1, A2, FRAME_BYTES
from model.source import words_of


def stream_of(good, offset=0, seed=1):
    """Frames of noise with A1 and A2 rows where `good` is true, after `offset` bytes."""
    rng = np.random.default_rng(seed)
    frames = []
    for framed in good:
        frame = rng.integers(0, 256, FRAME_BYTES, dtype=np.uint8)
        if framed:
            frame[0:768] = A1
            frame[768:1536] = A2
        frames.append(frame)
    return np.concatenate([rng.integers(0, 256, offset, dtype=np.uint8)] + frames)


def every_cycle(stream):
    words = words_of(stream)
    return np.ones(len(words), dtype=bool), words


@pytest.mark.parametrize("offset", range(8))
def test_in_frame_at_the_second_pattern_at_every_byte_offset(offset):
    locks, _, _ = align(*every_cycle(stream_of([1, 1, 1], offset)))
    assert len(locks) == 1
    assert locks[0].frame_start == offset + FRAME_BYTES
    assert locks[0].first_word == (offset + FRAME_BYTES + 775) // 8 + 1


def test_a_single_pattern_is_not_enough():
    locks, _, _ = align(*every_cycle(stream_of([1, 0, 1, 1, 0])))
    assert [lock.frame_start for lock in locks] == [3 * FRAME_BYTES]


@pytest.mark.parametrize("misses, lost", [(3, False), (4, True)])
def test_out_of_frame_after_four_frames_without_the_pattern(misses, lost):
    locks, _, _ = align(*every_cycle(stream_of([1, 1] + [0] * misses + [1, 1, 1])))
    if lost:
        assert [(lock.frame_start, lock.reason) for lock in locks] == \
            [(FRAME_BYTES, "framing"), ((2 + misses + 1) * FRAME_BYTES, "end")]
        assert locks[0].end_word == ((2 + misses - 1) * FRAME_BYTES + 775) // 8 + 1
    else:
        assert [(lock.frame_start, lock.reason) for lock in locks] == [(FRAME_BYTES, "end")]


@pytest.mark.parametrize("idle, lost", [(63, False), (64, True)])
def test_client_timeout_after_64_idle_cycles(idle, lost):
    valid, words = every_cycle(stream_of([1, 1, 1, 1, 1]))
    stop = 2 * FRAME_BYTES // 8 + 5000
    valid = np.concatenate([valid[:stop], np.zeros(idle, dtype=bool), valid[stop:]])
    data = np.concatenate([words[:stop], np.zeros(idle, dtype=np.uint64), words[stop:]])
    locks, _, _ = align(valid, data)
    if lost:
        assert (locks[0].reason, locks[0].end_word, locks[0].end_cycle) == ("timeout", stop, stop - 1 + 64)
        assert locks[1].frame_start == 4 * FRAME_BYTES
    else:
        assert [lock.reason for lock in locks] == ["end"]
