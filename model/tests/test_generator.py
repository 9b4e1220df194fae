import numpy as np
import pytest
from conftest import check_payload

from model.generator import NOMINAL_FILL, PortGenerator, run_channel
from model.interpreter import EVENT_DEFECT, EVENT_NDF
from model.source import Source

POINTERS = [(channel * 37) % 783 for channel in range(256)]


def run(actions_by_frame, frames, spacing=4, force_au_ais=False):
    source = Source(POINTERS)
    incoming = [source.frame(actions_by_frame.get(number, {})) for number in range(frames)]
    generator = PortGenerator(spacing, force_au_ais)
    return generator, generator.run(incoming, frames * 77760), incoming


def pointer_word(frame, channel):
    return (int(frame[3, channel]) << 8) | int(frame[3, 768 + channel])


def test_store_budget_back_to_back_opposite_adjustments():
    results, low, high = run_channel([0, 0, 1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0])
    assert (low, high) == (0, 15)
    assert [fill for _, fill, _ in results][:3] == [6, 6, 6]


def test_store_slips_when_spacing_is_too_long():
    with pytest.raises(OverflowError):
        run_channel([0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0], spacing=16)


def test_nominal_fill_is_six_at_write_back_and_three_to_twelve_after_each_read():
    # the table holds the fill after the slot's write and before its read
    assert NOMINAL_FILL[3 * 270 + 6] == 6
    assert (NOMINAL_FILL.min(), NOMINAL_FILL.max()) == (4, 13)


@pytest.fixture(scope="module")
def adjusting():
    actions = {5: {1: ("increment",), 2: ("decrement",), 3: ("ndf", 500), 4: ("jump", 20)},
               6: {4: ("jump", 20)}, 7: {4: ("jump", 20)},
               9: {1: ("increment",), 2: ("decrement",)}}
    return run(actions, 12)


def test_through_timed_channel_is_passed_unchanged(adjusting):
    generator, outgoing, incoming = adjusting
    for number in range(3, 11):
        assert np.array_equal(outgoing[number][3:, 2304:].reshape(6, 261, 256)[:, :, 10:],
                              incoming[number][3:, 2304:].reshape(6, 261, 256)[:, :, 10:])
        assert pointer_word(outgoing[number], 0) == pointer_word(incoming[number], 0)
    assert all(fill[0] == 6 for fill in generator.fills)


def test_restart_sends_ais_then_ndf_at_the_received_pointer(adjusting):
    generator, outgoing, incoming = adjusting
    assert [pointer_word(outgoing[number], 7) for number in range(4)] == [0xFFFF, 0xFFFF, 0x9000 | 0x800 | 259, 0x6800 | 259]
    assert (outgoing[0][3:, 2304:].reshape(6, 261, 256)[:, :, 7] == 0xFF).all()


def test_adjustments_are_followed_one_frame_late(adjusting):
    generator, outgoing, incoming = adjusting
    increment = 0x6800 | (37 ^ 0b1010101010)
    decrement = 0x6800 | (74 ^ 0b0101010101)
    assert [pointer_word(outgoing[number], 1) for number in (5, 6, 7)] == [0x6800 | 37, increment, 0x6800 | 38]
    assert [pointer_word(outgoing[number], 2) for number in (5, 6, 7)] == [0x6800 | 74, decrement, 0x6800 | 73]
    assert [fill[1] for fill in generator.fills[4:8]] == [6, 6, 3, 6]
    assert [fill[2] for fill in generator.fills[4:8]] == [6, 6, 9, 6]
    assert check_payload(outgoing, [0, 1, 2, 5, 6, 7, 8], range(2, 11)) == {}


def test_moved_j1_gives_ndf_in_the_next_frame(adjusting):
    generator, outgoing, incoming = adjusting
    assert [pointer_word(outgoing[number], 3) for number in (5, 6, 7)] == [0x6800 | 111, 0x9800 | 500, 0x6800 | 500]
    # a new offset without NDF counts as a candidate for three frames first
    assert [pointer_word(outgoing[number], 4) for number in (7, 8, 9)] == [0x6800 | 148, 0x9800 | 20, 0x6800 | 20]
    # the frame of the incoming NDF still goes out with the old offset
    wrong = check_payload(outgoing, [3, 4], range(2, 11))
    assert wrong == {5: {3, 4}, 6: {4}, 7: {4}}


def test_ais_for_path_ais_lop_and_force():
    actions = {number: {5: ("ais",)} for number in range(3, 8)}
    actions.update({number: {**actions.get(number, {}), 6: ("invalid",)} for number in range(3, 12)})
    generator, outgoing, incoming = run(actions, 12)
    assert [pointer_word(outgoing[number], 5) for number in range(3, 12)] == \
        [0x6800 | 185, 0x6800 | 185, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0x9800 | 185, 0x6800 | 185]
    assert [pointer_word(outgoing[number], 6) for number in (9, 10, 11)] == [0x6800 | 222, 0xFFFF, 0xFFFF]
    assert outgoing[10][3].reshape(270, 256)[6:9, 6].tolist() == [0xFF] * 3
    defects = sorted(number for number, channel, code in generator.records if channel == 5 and code & EVENT_DEFECT)
    assert defects == [0, 1, 5, 6, 7, 8, 9]

    forced, outgoing, _ = run({}, 5, force_au_ais=True)
    assert all(pointer_word(outgoing[3], channel) == 0xFFFF for channel in range(256))
    assert (outgoing[3][4:, 2304:] == 0xFF).all()


@pytest.mark.parametrize("kind, slip", [("decrement", "overflow"), ("increment", "underflow")])
def test_recentring_on_overflow_and_underflow(kind, slip):
    # At a 16-frame spacing the generator cannot follow upstream adjustments every four frames
    actions = {number: {1: (kind,)} for number in (5, 9, 13)}
    generator, outgoing, incoming = run(actions, 16, spacing=16)
    assert [(channel, found) for _, channel, found in generator.slips] == [(1, slip)]
    first, place = divmod(generator.slips[0][0], 2430)

    # the next write-back recentres, its frame carries the NDF, and an NDF event is reported
    window = first + (place > 3 * 270 + 6)
    assert generator.recentrings == [(window, 1, slip)]
    assert pointer_word(outgoing[window], 1) >> 12 == 0b1001
    assert any(number == window and channel == 1 and code & EVENT_NDF for number, channel, code in generator.records)

    # bytes are out of place from the slip's pointer period up to the NDF
    wrong = check_payload(outgoing, [1], range(2, 15))
    assert set(wrong) == set(range(first - (place < 3 * 270 + 12), window))
    assert all(3 <= fill[1] <= 9 for fill in generator.fills[window + 1:])


@pytest.mark.parametrize("kind, sign", [("increment", 1), ("decrement", -1)])
def test_slip_is_recentred_at_the_next_write_back(kind, sign):
    # The second upstream adjustment slips the store in frame 9, after that frame's write-back.
    # The write-back of frame 10 finds the fill out of range, so frame 10 carries the NDF.
    actions = {number: {1: (kind,)} for number in (5, 9)}
    generator, outgoing, incoming = run(actions, 13, spacing=16)
    received = 37 + 2 * sign
    assert [pointer_word(outgoing[number], 1) for number in (8, 9, 10, 11)] == \
        [0x6800 | 37, 0x6800 | 37, 0x9800 | received, 0x6800 | received]
    assert [fill[1] for fill in generator.fills[9:12]] == [6 - 3 * sign, 6 - 6 * sign, 6]
    assert [number for number, channel, code in generator.records if channel == 1 and code & EVENT_NDF] == [10]
    assert check_payload(outgoing, [1], range(10, 12)) == {}


NDF_OFFSETS = (781, 782, 0, 391, 600)


@pytest.mark.parametrize("spacing", [4, 8])
def test_spacing_counts_from_the_outgoing_ndf(spacing):
    # The NDF of frame 6 goes out in frame 7, the upstream adjustment of frame 10 is due in frame 11,
    # and it waits for the spacing counted from frame 7. A J1 at 781 or 782 leaves the store after
    # the write-back of frame 7. Channels 1 to 5 take an increment, 11 to 15 a decrement.
    cases = [(index + (1 if sign > 0 else 11), offset, sign)
             for sign in (1, -1) for index, offset in enumerate(NDF_OFFSETS)]
    actions = {6: {channel: ("ndf", offset) for channel, offset, _ in cases},
               10: {channel: ("increment",) if sign > 0 else ("decrement",) for channel, _, sign in cases}}
    due = max(11, 7 + spacing)
    generator, outgoing, incoming = run(actions, due + 2, spacing=spacing)
    for channel, offset, sign in cases:
        mask = 0b1010101010 if sign > 0 else 0b0101010101
        words = [pointer_word(outgoing[number], channel) for number in range(6, due + 2)]
        expected = [0x6800 | POINTERS[channel], 0x9800 | offset] + [0x6800 | offset] * (due - 8)
        expected += [0x6800 | (offset ^ mask), 0x6800 | ((offset + sign) % 783)]
        assert words == expected, (channel, offset)
    assert check_payload(outgoing, [channel for channel, _, _ in cases], range(7, due + 1)) == {}


def test_ndf_two_frames_after_an_adjustment_goes_out_at_once():
    generator, outgoing, incoming = run({5: {1: ("increment",)}, 7: {1: ("ndf", 500)}}, 10)
    increment = 0x6800 | (37 ^ 0b1010101010)
    assert [pointer_word(outgoing[number], 1) for number in range(5, 10)] == \
        [0x6800 | 37, increment, 0x6800 | 38, 0x9800 | 500, 0x6800 | 500]
    assert check_payload(outgoing, [1], range(8, 9)) == {}


def test_j1_move_after_the_write_back_waits_for_the_adjustment():
    # At a spacing of 8 the upstream increment of frame 5 is due in frame 10. The J1 of the NDF of
    # frame 9 to 782 leaves at 781, after the write-back of frame 10, because the store is 3 bytes
    # short. The increment goes out in full, and the next J1 gives the NDF in frame 11.
    generator, outgoing, incoming = run({5: {1: ("increment",)}, 9: {1: ("ndf", 782)}}, 14, spacing=8)
    increment = 0x6800 | (37 ^ 0b1010101010)
    assert [pointer_word(outgoing[number], 1) for number in range(9, 14)] == \
        [0x6800 | 37, increment, 0x9800 | 782, 0x6800 | 782, 0x6800 | 782]
    assert [fill[1] for fill in generator.fills[10:]] == [3, 6, 6, 6]
    assert generator.slips == []
    assert check_payload(outgoing, [1], range(11, 13)) == {}


def test_decrement_goes_out_in_full_when_the_j1_leaves_in_h3():
    # The NDF of frame 5 to 782 writes its J1 in row 3 of frame 6, and the store, 3 bytes long since
    # the upstream decrement of frame 4, sends it in the first H3 byte of frame 6. The write-back of
    # frame 6 has decided a decrement, so all three H3 bytes carry data, that J1 is not compared, and
    # the J1 of frame 6 gives the NDF in frame 7.
    generator, outgoing, incoming = run({4: {1: ("decrement",)}, 5: {1: ("ndf", 782)}}, 11)
    decrement = 0x6800 | (37 ^ 0b0101010101)
    assert [pointer_word(outgoing[number], 1) for number in range(5, 11)] == \
        [0x6800 | 37, decrement, 0x9800 | 782, 0x6800 | 782, 0x6800 | 782, 0x6800 | 782]
    h3_data = incoming[6][2].reshape(270, 256)[267:270, 1]
    assert outgoing[6][3].reshape(270, 256)[6:9, 1].tolist() == h3_data.tolist()
    assert [fill[1] for fill in generator.fills[5:]] == [9, 9, 6, 6, 6, 6]
    assert check_payload(outgoing, [1], range(7, 10)) == {}


def test_increment_goes_out_in_full_when_the_j1_leaves_before_its_pointer():
    # The store is 3 bytes short from frame 4. The J1 of the NDF of frame 6 to offset 0 leaves at
    # unit 782 of frame 6, after the write-back that decided the increment. The increment goes out,
    # the NDF follows in frame 8, and the upstream increment of frame 10 waits for frame 12 without
    # a slip.
    actions = {3: {1: ("increment",)}, 6: {1: ("ndf", 0)}, 10: {1: ("increment",)}}
    generator, outgoing, incoming = run(actions, 14)
    assert [pointer_word(outgoing[number], 1) for number in range(6, 14)] == \
        [0x6800 | (37 ^ 0b1010101010), 0x6800 | 38, 0x9800, 0x6800, 0x6800, 0x6800, 0x6800 | 0b1010101010, 0x6801]
    assert generator.slips == []
    assert generator.recentrings == []
    assert check_payload(outgoing, [1], range(8, 13)) == {}


def test_slip_undone_by_the_same_frames_increment_is_recentred():
    # At a spacing of 6 the increment of frame 3 is followed in frame 8, where the second upstream
    # increment takes 3 bytes before the generator's. The store underflows, and the fill is 3 again
    # at the next write-back, which recentres with NDF and reports the event.
    generator, outgoing, incoming = run({3: {1: ("increment",)}, 8: {1: ("increment",)}}, 12, spacing=6)
    assert [(channel, kind) for _, channel, kind in generator.slips] == [(1, "underflow")]
    assert generator.recentrings == [(9, 1, "underflow")]
    assert [fill[1] for fill in generator.fills[8:]] == [3, 3, 6, 6]
    assert [pointer_word(outgoing[number], 1) for number in range(8, 12)] == \
        [0x6800 | (37 ^ 0b1010101010), 0x9800 | 39, 0x6800 | 39, 0x6800 | 39]
    assert [number for number, channel, code in generator.records if channel == 1 and code & EVENT_NDF] == [9]
    assert check_payload(outgoing, [1], range(9, 11)) == {}
