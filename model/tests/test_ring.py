import pytest
from conftest import case_lines

from model.cases import ring_lines
from model.ring import (READ, STATUS_ERROR, STATUS_OK, WRITE, ConfigCrossing, Segment, check_good, crc6,
                        make_frame, port_registers, ring, top_registers)


def segments():
    return [Segment(top_registers())] + [Segment(port_registers()) for _ in range(4)]


def test_crc6_is_linear_with_a_zero_start():
    first = [0x12, 0x00, 0x02, 0xDE, 0xAD, 0xBE, 0xEF]
    second = [0x40, 0x01, 0x00, 0x00, 0x00, 0x5A, 0x00]
    assert crc6([0] * 7) == 0
    assert crc6([a ^ b for a, b in zip(first, second)]) == crc6(first) ^ crc6(second)
    # one bit followed by seven zeros leaves x^13 mod (x^6 + x + 1), which is x^3 + x
    assert crc6([0x80]) == 0b001010


def test_every_segment_keeps_the_check_right():
    for hop in range(5):
        nodes = segments()
        out = ring(make_frame(hop, WRITE, 0x0002, 0x5A), nodes)
        assert check_good(out) and out[7] >> 6 == (STATUS_OK if hop else STATUS_ERROR)
        assert nodes[hop].registers.get(0x0002, [0x5A])[0] == 0x5A


@pytest.mark.parametrize("target", range(5))
def test_an_error_on_any_hop_is_seen_and_never_written(target):
    covered = list(range(56)) + list(range(58, 64))
    for error_hop in range(6):
        for bit in covered:
            nodes = segments()
            out = ring(make_frame(target, WRITE, 0x0001, 0x100), nodes, error_hop, bit)
            assert not check_good(out), (error_hop, bit)
            if error_hop <= target:
                assert all(node.registers[0x0001][0] == (1_000_000_000 if index == 0 else 0)
                           for index, node in enumerate(nodes))


def test_read_returns_the_register_with_status_ok():
    out = ring(make_frame(3, READ, 0x0000), segments())
    assert out[3:7] == [0x53, 0x4D, 0x00, 0x01] and out[7] >> 6 == STATUS_OK and check_good(out)


def test_committed_ring_cases_match_the_model():
    assert case_lines("ring_check.txt") == ring_lines()


RING_PHASES = (1300, 3900)


def started(phase):
    crossing = ConfigCrossing({"value": 2}, ring_phase_ps=phase)
    drive(crossing, [(40_000, "ring_pin", 1), (60_000, "core_pin", 1)])
    crossing.advance(400_000)
    assert crossing.loaded and crossing.core == {"value": 2}
    return crossing


def drive(crossing, events):
    """Set reset pins at the given times: (time_ps, pin, level)."""
    for time_ps, pin, level in sorted(events):
        crossing.advance(time_ps)
        setattr(crossing, pin, level)


def pulse(pin, start_ps, low_ps):
    return [(start_ps, pin, 0), (start_ps + low_ps, pin, 1)]


@pytest.mark.parametrize("phase", RING_PHASES)
def test_a_write_reaches_the_core_within_its_bound(phase):
    crossing = started(phase)
    commit = crossing.write("value", 0x41)
    crossing.advance(commit + 16 * 5_000 + 16 * 1_000)
    assert crossing.core == {"value": 0x41}


@pytest.mark.parametrize("phase", RING_PHASES)
@pytest.mark.parametrize("low_cycles", (2, 3))
def test_a_ring_reset_in_a_transfer_returns_the_core_to_reset_values(phase, low_cycles):
    # The pin falls at every offset from the commit to the end of the handshake, and so also while
    # the core has taken the write and still holds its acknowledge.
    for offset in range(0, 30_000, 500):
        crossing = started(phase)
        commit = crossing.write("value", 0x41)
        drive(crossing, pulse("ring_pin", commit + offset, low_cycles * 5_000))
        crossing.advance(crossing.time_ps + 1_000_000)
        assert crossing.registers == {"value": 2} and crossing.core == {"value": 2}, offset


@pytest.mark.parametrize("phase", RING_PHASES)
def test_a_core_reset_in_a_transfer_reloads_the_write(phase):
    for offset in range(0, 30_000, 500):
        crossing = started(phase)
        commit = crossing.write("value", 0x41)
        drive(crossing, pulse("core_pin", commit + offset, 5_000))
        crossing.advance(crossing.time_ps + 1_000_000)
        assert crossing.core == {"value": 0x41}, offset


@pytest.mark.parametrize("phase", RING_PHASES)
def test_both_resets_in_either_order_leave_the_reset_values(phase):
    for core_offset in range(-40_000, 100_000, 2_500):
        crossing = started(phase)
        commit = crossing.write("value", 0x41)
        ring_start = commit + 8_000
        resets = pulse("ring_pin", ring_start, 10_000) + pulse("core_pin", ring_start + core_offset, 5_000)
        drive(crossing, resets)
        crossing.advance(crossing.time_ps + 1_000_000)
        assert crossing.core == {"value": 2}, core_offset


@pytest.mark.parametrize("phase", RING_PHASES)
def test_a_write_just_after_a_ring_reset_reaches_the_core(phase):
    # Byte 0 arrives in the first ring cycle after the reset, so byte 7 commits seven cycles later
    crossing = started(phase)
    commit = crossing.write("value", 0x41)
    drive(crossing, pulse("ring_pin", commit + 6_000, 10_000))
    first_cycle = crossing.next_edge(phase, 5_000) + 2 * 5_000
    crossing.advance(first_cycle + 7 * 5_000 - 1)
    commit = crossing.write("value", 0x55)
    crossing.advance(commit + 16 * 5_000 + 16 * 1_000)
    assert crossing.core == {"value": 0x55}
