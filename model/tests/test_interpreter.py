from conftest import case_lines

from model.cases import expected, scenario_lines, sequences
from model.frame import scrambler_sequence
from model.interpreter import EVENT_INCREMENT, NORM, ChannelState, adjusted_word, pointer_word, step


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
