from conftest import case_lines

from model.cases import expected, scenario_lines, sequences
from model.frame import scrambler_sequence
from model.interpreter import (EVENT_DEFECT, EVENT_INCREMENT, EVENT_NDF, LOP, NORM, ChannelState, adjusted_word,
                               pointer_word, step)


def settled(offset):
    channel = ChannelState()
    for _ in range(6):
        step(channel, pointer_word(offset))
    return channel


def test_scrambler_start():
    assert list(scrambler_sequence(4)) == [0xFE, 0x04, 0x18, 0x51]


def test_increment_accepted_after_three_normal_frames():
    channel = settled(100)
    assert step(channel, adjusted_word(100, 1)) == EVENT_INCREMENT
    assert (channel.state, channel.pointer) == (NORM, 101)


def test_second_adjustment_too_soon_is_refused():
    channel = settled(100)
    step(channel, adjusted_word(100, 1))
    assert step(channel, adjusted_word(101, 1)) == 0
    assert channel.pointer == 101


def test_committed_pointer_cases_match_the_model():
    for name, sequence in sequences().items():
        assert case_lines(f"{name}.txt") == expected(sequence), name


def test_committed_scenario_case_of_port_0_matches_the_model():
    assert case_lines("scenario_port0.txt") == scenario_lines(0)


def test_ndf_is_taken_one_to_three_frames_after_an_adjustment_or_ndf():
    for first, gap in ((adjusted_word(100, 1), 2), (adjusted_word(100, -1), 3), (pointer_word(200, True), 2)):
        channel = settled(100)
        step(channel, first)
        for _ in range(gap - 1):
            step(channel, pointer_word(channel.pointer))
        assert step(channel, pointer_word(500, True)) == EVENT_NDF
        assert (channel.state, channel.pointer) == (NORM, 500)


def test_adjustment_waits_three_frames_after_an_ndf():
    channel = settled(100)
    step(channel, pointer_word(200, True))
    step(channel, pointer_word(200))
    step(channel, pointer_word(200))
    assert step(channel, adjusted_word(200, 1)) == 0
    assert step(channel, adjusted_word(200, 1)) == EVENT_INCREMENT
    assert channel.pointer == 201


def test_increment_after_an_invalid_pointer_is_taken():
    channel = settled(100)
    assert step(channel, pointer_word(868)) == 0
    assert step(channel, adjusted_word(100, 1)) == EVENT_INCREMENT
    assert (channel.state, channel.pointer) == (NORM, 101)


def test_eighth_ndf_in_a_row_gives_lop():
    channel = settled(50)
    events = [step(channel, pointer_word(60, True)) for _ in range(8)]
    assert events == [EVENT_NDF] * 7 + [EVENT_NDF | EVENT_DEFECT]
    assert channel.state == LOP
