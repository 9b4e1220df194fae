import numpy as np
import pytest
from conftest import check_payload, demap

from model import amp, overhead
from model.aligner import pattern_positions
from model.counters import counter_words
from model.frame import FRAME_BYTES, ROW_BYTES
from model.port import Port, requests
from model.source import Source, paced, scramble, words_of

CLIENT_RATE = 0.622
LINE_RATE = CLIENT_RATE * amp.WORDS_PER_FRAME / amp.FREE_RUN_WORDS
POINTERS = [(channel * 37) % 783 for channel in range(256)]
# The framer's MFAS restarts from 255 after 2, so PSI[0] is due every fourth frame
MFAS = [254] + [255, 0, 1, 2] * 200


def client(frames, offset=5, broken=()):
    source = Source(POINTERS)
    plain = [source.frame({5: ("increment",)} if number == 6 else {}) for number in range(frames)]
    for number in broken:
        plain[number][0, 760:768] = 0
    return words_of(np.concatenate([np.zeros(offset, dtype=np.uint8), scramble(plain)]))


def outgoing_frames(result):
    """Outgoing STM-256 frames found in the model's output by their framing pattern."""
    stream = result.stm_words.astype(">u8").view(np.uint8)
    starts = [int(position) - 760 for position in pattern_positions(stream)]
    frames = {}
    for start, following in zip(starts, starts[1:]):
        if following - start == FRAME_BYTES and start >= 0:
            frames[start] = stream[start:start + FRAME_BYTES]
    return frames


@pytest.fixture(scope="module")
def steady():
    valid, data = paced(client(9), CLIENT_RATE)
    line = requests(len(valid), LINE_RATE, mfas_sequence=MFAS, phase=0.5)
    return Port().run(valid, data, *line), line


@pytest.fixture(scope="module")
def stopped():
    # the client stops for 40,000 cycles in its fifth frame and then goes on where it left off
    words = client(11)
    stop = 4 * 77760 + 40000
    first, first_data = paced(words[:stop], CLIENT_RATE)
    second, second_data = paced(words[stop:], CLIENT_RATE, lead=40000)
    valid = np.concatenate([first, second])
    data = np.concatenate([first_data, second_data])
    line = requests(len(valid), LINE_RATE, mfas_sequence=MFAS, phase=0.5)
    return Port().run(valid, data, *line), line, int(np.flatnonzero(first)[-1])


@pytest.fixture(scope="module")
def framing_lost():
    # the framing pattern is missing from frames 3 to 6 while the client keeps its rate
    valid, data = paced(client(11, broken=range(3, 7)), CLIENT_RATE)
    line = requests(len(valid), LINE_RATE, mfas_sequence=MFAS, phase=0.5)
    return Port().run(valid, data, *line), line


def test_opu3_frames_carry_the_outgoing_stream_in_order(steady):
    result, _ = steady
    stream = result.stm_words.astype(">u8").view(np.uint8)
    words, starts = result.line_words()
    assert len(starts) > 150 and np.all(np.diff(starts) == amp.WORDS_PER_FRAME)
    data = demap(words.astype(">u8").view(np.uint8).reshape(-1, amp.FRAME_BYTES))
    assert np.array_equal(data, stream[:len(data)])


def test_psi_follows_the_framer_mfas(steady):
    result, _ = steady
    for _, mfas, _, _, frame in result.opu:
        assert frame[amp.PSI_BYTE] == (0x02 if mfas == 0 else 0)
        assert [frame[place] for place in amp.JC_BYTES] == [frame[amp.JC_BYTES[0]]] * 3
    assert sum(mfas == 0 for _, mfas, _, _, _ in result.opu) >= 30


def test_psi_after_a_restart_of_the_mapper_count():
    # A mapper that restarts with its own count would send PSI[0] four frames too early or late.
    words = client(2)
    valid, data = paced(words, CLIENT_RATE)
    for first in (2, 255, 0):
        sequence = [first] + [255, 0, 1, 2] * 20
        line = requests(len(valid), LINE_RATE, mfas_sequence=sequence)
        result = Port(payload_type=0x5A).run(valid, data, *line)
        assert [frame[amp.PSI_BYTE] for _, _, _, _, frame in result.opu[:9]] == \
            [0x5A if mfas == 0 else 0 for mfas in sequence[:9]]


def test_b1_and_b2_of_every_outgoing_frame(steady):
    result, _ = steady
    frames = outgoing_frames(result)
    starts = sorted(frames)
    checked = 0
    for previous, start in zip(starts, starts[1:]):
        if start - previous != FRAME_BYTES:
            continue
        plain = overhead.descramble(frames[start])
        assert plain[ROW_BYTES] == overhead.b1(frames[previous])
        assert np.array_equal(plain[4 * ROW_BYTES:4 * ROW_BYTES + 768], overhead.b2(overhead.descramble(frames[previous])))
        checked += 1
    assert checked >= 2


def test_outgoing_pointers_and_payload(steady):
    result, _ = steady
    frames = outgoing_frames(result)
    plain = {number: overhead.descramble(frames[start]).reshape(9, ROW_BYTES)
             for number, start in enumerate(sorted(frames))}
    assert check_payload(plain, range(256), range(len(plain) - 1)) == {}
    increment = 0x6800 | (185 ^ 0b1010101010)
    words = [(int(frame[3, 5]) << 8) | int(frame[3, 768 + 5]) for frame in plain.values()]
    assert increment in words


def test_jc_keeps_the_word_buffer_centred(steady):
    # the centre lies in the middle of the buffer's 12 slots at depth 8, not of its 8 words
    result, _ = steady
    fills = [fill for _, _, _, fill, _ in result.opu]
    jcs = {jc for _, _, jc, _, _ in result.opu}
    centre = amp.buffer_slots(8) // 2
    assert jcs <= {0b00, 0b01, 0b11}
    assert centre == 6
    assert all(centre - 1 <= fill <= centre + 1 for fill in fills[50:])


def test_client_stop_gives_free_run_with_au_ais(stopped):
    result, line, last_word = stopped
    request_cycles, request_sof, _ = line
    first, second = result.locks
    assert (first.reason, first.end_cycle) == ("timeout", last_word + 64)

    # 1,888 words per OPU3 frame while out of frame, once the JC has settled
    starts = request_cycles[request_sof]
    made = np.sort(result.stm_cycles)
    inside = [(low, high) for low, high in zip(starts, starts[1:]) if first.end_cycle + 10000 < low and high < second.start_cycle]
    assert len(inside) >= 8
    counts = [np.searchsorted(made, high) - np.searchsorted(made, low) for low, high in inside]
    assert counts == [amp.FREE_RUN_WORDS] * len(inside)
    assert all(jc == 0 for start, _, jc, _, _ in result.opu if first.end_cycle + 10000 < request_cycles[start] < second.start_cycle)

    # every channel carries AU-AIS in a valid frame
    frames = outgoing_frames(result)
    cycles = result.stm_cycles
    free = [start for start in frames if first.end_cycle + 500 < cycles[start // 8] and cycles[(start + FRAME_BYTES) // 8 - 1] < second.start_cycle]
    assert free
    for start in free:
        plain = overhead.descramble(frames[start]).reshape(9, ROW_BYTES)
        assert (plain[3, 0:256] == 0xFF).all() and (plain[3, 768:1024] == 0xFF).all()
        assert (plain[4:, 2304:] == 0xFF).all()
        assert plain[0, 0] == 0xF6 and plain[0, 1536] == 0x01


def test_framing_loss_adds_no_word(framing_lost):
    # The words of the write stream still on their way at the loss of frame count toward the
    # free-running demand: one word a cycle at most, the fill held at the centre, and the outgoing
    # frame going on in its place until the return to frame
    result, line = framing_lost
    request_cycles, request_sof, _ = line
    first, second = result.locks
    assert first.reason == "framing"
    made = np.sort(result.stm_cycles)
    near = made[(made > first.end_cycle - 2000) & (made < first.end_cycle + 2000)]
    assert len(near) > 2000 and np.all(np.diff(near) >= 1)
    centre = amp.buffer_slots(8) // 2
    fills = [fill for start, _, _, fill, _ in result.opu if first.start_cycle + 300000 < request_cycles[start] < second.start_cycle]
    assert len(fills) >= 20 and all(centre - 1 <= fill <= centre + 1 for fill in fills)
    frames = outgoing_frames(result)
    cycles = result.stm_cycles
    kept = [start for start in sorted(frames) if first.start_cycle < cycles[start // 8] < second.start_cycle]
    assert cycles[kept[0] // 8] < first.end_cycle < cycles[kept[-1] // 8]
    assert np.all(np.diff(kept) == FRAME_BYTES)


def test_return_at_the_old_place_keeps_the_outgoing_frame(framing_lost):
    # The incoming frame comes back where the free-running frame stands, so the read side locks
    # without moving the outgoing frame, and B1 and B2 hold across the loss and the return
    result, _ = framing_lost
    first, second = result.locks
    frames = outgoing_frames(result)
    cycles = result.stm_cycles
    starts = [start for start in sorted(frames) if cycles[start // 8] > first.start_cycle]
    assert cycles[starts[0] // 8] < first.end_cycle and cycles[starts[-1] // 8] > second.start_cycle
    assert np.all(np.diff(starts) == FRAME_BYTES)
    for previous, start in zip(starts, starts[1:]):
        plain = overhead.descramble(frames[start])
        assert plain[ROW_BYTES] == overhead.b1(frames[previous])
        assert np.array_equal(plain[4 * ROW_BYTES:4 * ROW_BYTES + 768], overhead.b2(overhead.descramble(frames[previous])))


def test_frame_regained_restarts_every_channel_with_ndf(stopped):
    result, _, _ = stopped
    generator = result.generators[1]
    restart = [number for number in range(len(generator.states)) if generator.states[number][0][0] == 0][0]
    frames = outgoing_frames(result)
    cycles = result.stm_cycles
    after = [start for start in sorted(frames) if cycles[start // 8] > result.locks[1].start_cycle]
    words = [(int(overhead.descramble(frames[start])[3 * ROW_BYTES + 9]) << 8) |
             int(overhead.descramble(frames[start])[3 * ROW_BYTES + 768 + 9]) for start in after]
    assert words[restart] >> 12 == 0b1001
    assert words[restart + 1] >> 12 == 0b0110


def test_per_second_defect_fields(stopped):
    # A second a little longer than a frame: every second spent out of frame has a defect, and
    # a second in which the channel was in frame and NORM throughout has none
    result, _, _ = stopped
    tick = 131072
    words = counter_words(result.records, tick)
    first, second = result.locks
    norm = [(first.start_cycle + 3 * 125100, first.end_cycle), (second.start_cycle + 3 * 125100, second.end_cycle)]
    out_of_frame = [(0, first.start_cycle), (first.end_cycle, second.start_cycle)]
    seen = {"defect": 0, "clear": 0}
    for number in range(second.end_cycle // tick):
        low, high = number * tick, (number + 1) * tick
        for channel in (0, 131, 255):
            defect = (words.get((number, channel), 0) >> 48) & 1
            if any(start <= low and high <= end for start, end in out_of_frame):
                assert defect == 1
                seen["defect"] += 1
            if any(start <= low and high <= end for start, end in norm):
                assert defect == 0
                seen["clear"] += 1
    assert seen["defect"] and seen["clear"]


def test_event_records_at_most_one_every_two_cycles_and_one_per_channel_and_frame(stopped):
    result, _, _ = stopped
    cycles = np.array([cycle for cycle, _, _ in result.records])
    assert np.all(np.diff(cycles) >= 2)
    for generator in result.generators:
        keys = [(number, channel) for number, channel, _ in generator.records]
        assert len(keys) == len(set(keys))


def test_counter_fields_saturate_and_follow_the_tick():
    records = [(999, 3, 0b0001), (1000, 3, 0b0001), (1000, 3, 0b1010)] + [(1500, 4, 0b0100)] * 70000
    words = counter_words(records, 1000)
    assert words[(0, 3)] == 1
    assert words[(1, 3)] == 1 | (1 << 16) | (1 << 48)
    assert words[(1, 4)] == 0xFFFF << 32
