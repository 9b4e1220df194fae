import numpy as np
from conftest import demap

from model import amp


def test_opu3_data_bytes_follow_jc():
    for jc, count in ((0b00, 15104), (0b01, 15105), (0b11, 15103)):
        data = (np.arange(count) % 251).astype(np.uint8)
        frame = amp.opu3_frame(data, jc, 1, 0x02)
        assert len(frame) == 8 * amp.WORDS_PER_FRAME
        assert amp.data_count(jc) == count
        assert np.array_equal(demap([frame]), data)
        assert [frame[place] for place in amp.JC_BYTES] == [jc] * 3
        assert (frame[amp.NJO_BYTE] != 0) == (jc == 0b01)


def test_stuff_and_overhead_bytes_are_zero():
    frame = amp.opu3_frame(np.full(15103, 0x55, dtype=np.uint8), 0b11, 7, 0x02)
    places = set(amp.PLACES[0b11].tolist())
    others = [place for place in range(len(frame)) if place not in places and place not in amp.JC_BYTES]
    assert all(frame[place] == 0 for place in others)
    assert frame[amp.PJO_BYTE] == 0 and frame[amp.NJO_BYTE] == 0


def test_psi_only_at_mfas_zero():
    zero = amp.opu3_frame(np.full(15104, 0x55, dtype=np.uint8), 0, 0, 0x02)
    other = amp.opu3_frame(np.full(15104, 0x55, dtype=np.uint8), 0, 1, 0x02)
    assert (zero[amp.PSI_BYTE], other[amp.PSI_BYTE]) == (0x02, 0x00)


def test_jc_from_fill_and_majority():
    assert [amp.jc_from_fill(fill, 4) for fill in (2, 3, 4, 5, 6)] == [0b11, 0b11, 0b00, 0b01, 0b01]
    assert amp.jc_decode([0b01, 0b01, 0b11]) == 0b01


def test_buffer_slots_hold_the_bands():
    # 5 words of swing with an even client, twice the client band, and a word either side for the
    # framer's one request and for the change of source at the lock
    for depth, band in ((8, 1), (16, 4)):
        assert 5 + 2 * band + 2 + 2 <= amp.buffer_slots(depth)
    assert amp.buffer_slots(8) == 12


def test_free_run_makes_1888_words_per_frame():
    assert sum(amp.free_run_demand(index) for index in range(amp.WORDS_PER_FRAME)) == amp.FREE_RUN_WORDS
