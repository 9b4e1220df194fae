import pytest
from conftest import case_lines

from model.cases import ring_lines
from model.ring import (READ, STATUS_ERROR, STATUS_OK, WRITE, Segment, check_good, crc6, make_frame,
                        port_registers, ring, top_registers)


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
