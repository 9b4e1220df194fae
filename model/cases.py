"""Directed cases of the bench and their expected results."""

from .frame import CHANNELS, POINTER_MAX
from .generator import PortGenerator
from .interpreter import ChannelState, D_MASK, I_MASK, STATE_NAMES, adjusted_word, pointer_word, step
from .ring import READ, WRITE, Segment, make_frame, port_registers, ring, top_registers
from .source import Source

AIS_WORD = 0xFFFF


def settle(offset, frames=6):
    return [pointer_word(offset)] * frames


def sequences():
    """Per-channel H1 H2 sequences by case name. Every channel starts fresh (LOP)."""
    return {
        "pointer_normal": {0: settle(522, 8), 255: settle(0, 8), 7: settle(782, 8)},
        "pointer_increment": {1: settle(100) + [adjusted_word(100, 1)] + settle(101, 4),
                              2: settle(782) + [adjusted_word(782, 1)] + settle(0, 4)},
        "pointer_decrement": {3: settle(100) + [adjusted_word(100, -1)] + settle(99, 4),
                              4: settle(0) + [adjusted_word(0, -1)] + settle(782, 4)},
        "pointer_too_soon": {5: settle(200) + [adjusted_word(200, 1), adjusted_word(201, 1)] + settle(201, 4)},
        "pointer_ndf": {6: settle(300) + [pointer_word(10, True)] + settle(10, 4),
                        8: settle(300) + [pointer_word(10, True) ^ 0x1000] + settle(10, 4)},
        "pointer_candidate": {9: settle(300) + settle(400, 2) + [pointer_word(300)] + settle(400, 4)},
        "pointer_ais": {10: settle(50) + [AIS_WORD] * 4 + settle(50, 4),
                        11: settle(50) + [AIS_WORD] * 3 + [pointer_word(60, True)] + settle(60, 2)},
        "pointer_lop": {12: settle(50) + [0x0000] * 8 + settle(70, 4),
                        13: settle(50) + [pointer_word(60, True)] * 9 + settle(60, 4)},
        "pointer_ndf_after_adjustment": {
            14: settle(100) + [adjusted_word(100, 1), pointer_word(101), pointer_word(500, True)] + settle(500, 4),
            15: settle(100) + [adjusted_word(100, -1)] + settle(99, 2) + [pointer_word(600, True)] + settle(600, 4),
            16: settle(100) + [pointer_word(200, True), pointer_word(200), pointer_word(700, True)] + settle(700, 4)},
        "pointer_adjustment_after_ndf": {
            17: settle(100) + [pointer_word(200, True)] + settle(200, 2)
                + [adjusted_word(200, 1), adjusted_word(200, 1)] + settle(201, 4)},
        # 868 has the offset bits of 100 with bits 9 and 8 set, which reads as neither adjustment
        "pointer_increment_after_invalid": {18: settle(100) + [pointer_word(868), adjusted_word(100, 1)] + settle(101, 4)},
    }


def expected(sequence_by_channel):
    """Lines of 'frame channel h1 h2 state pointer events' for every frame of every channel."""
    lines = []
    for channel, words in sorted(sequence_by_channel.items()):
        state = ChannelState()
        for frame, word in enumerate(words):
            events = step(state, word)
            lines.append(f"{frame} {channel} {word >> 8:02x} {word & 0xFF:02x} "
                         f"{STATE_NAMES[state.state]} {state.pointer} {events:x}")
    return lines


# Scenario kinds of the bench's source, one per channel, and their frames counted from the first
# written frame
SCENARIOS = ("steady", "increments", "decrements", "new_data_flag", "path_ais", "loss_of_pointer",
             "opposite", "pointer_jump")
FIRST_EVENT = 5
SECOND_EVENT = 9
EARLY_EVENT = 7
AIS_FIRST = 3
AIS_LAST = 8
INVALID_FIRST = 3
SCENARIO_FRAMES = 14


def scenario_of(port, channel):
    return (channel + channel // 8 + port) % 8


def jump_target(start):
    """A new offset that no majority vote reads as an increment or decrement."""
    target = (start + 200) % (POINTER_MAX + 1)
    while True:
        change = start ^ target
        if bin(change & I_MASK).count("1") < 3 and bin(change & D_MASK).count("1") < 3:
            return target
        target = (target + 1) % (POINTER_MAX + 1)


def scenario_actions(port, frame, pointers):
    actions = {}
    for channel in range(CHANNELS):
        kind = SCENARIOS[scenario_of(port, channel)]
        pointer = int(pointers[channel])
        if kind == "increments" and frame in (FIRST_EVENT, SECOND_EVENT):
            actions[channel] = ("increment",)
        elif kind == "decrements" and frame in (FIRST_EVENT, SECOND_EVENT):
            actions[channel] = ("decrement",)
        elif kind == "new_data_flag" and frame == FIRST_EVENT:
            actions[channel] = ("ndf", (pointer + 391) % (POINTER_MAX + 1))
        elif kind == "new_data_flag" and frame == EARLY_EVENT:
            actions[channel] = ("early",)
        elif kind == "path_ais" and AIS_FIRST <= frame <= AIS_LAST:
            actions[channel] = ("ais",)
        elif kind == "path_ais" and frame == AIS_LAST + 1:
            actions[channel] = ("ndf", (pointer + 391) % (POINTER_MAX + 1))
        elif kind == "loss_of_pointer" and frame >= INVALID_FIRST:
            actions[channel] = ("invalid",)
        elif kind == "opposite" and frame == FIRST_EVENT:
            actions[channel] = ("increment",)
        elif kind == "opposite" and frame == SECOND_EVENT:
            actions[channel] = ("decrement",)
        elif kind == "pointer_jump" and frame == FIRST_EVENT:
            actions[channel] = ("jump", jump_target(pointer))
    return actions


def scenario_frames(port, frames=SCENARIO_FRAMES):
    """The bench source's frames of one port from its first written frame on, unscrambled."""
    source = Source([(channel * 37 + port * 11) % (POINTER_MAX + 1) for channel in range(CHANNELS)])
    return [source.frame(scenario_actions(port, number, source.pointer)) for number in range(frames)]


def scenario_lines(port, frames=SCENARIO_FRAMES):
    """Lines of 'frame channel scenario state pointer events h1h2' with the outgoing pointer word."""
    generator = PortGenerator()
    outgoing = generator.run(scenario_frames(port, frames), frames * 77760)
    codes = {(number, channel): code for number, channel, code in generator.records}
    states = generator.states
    lines = []
    for channel in range(CHANNELS):
        for number in range(frames):
            out = outgoing[number]
            word = (int(out[3, channel]) << 8) | int(out[3, 768 + channel])
            state, pointer = states[number][channel]
            lines.append(f"{number} {channel} {SCENARIOS[scenario_of(port, channel)]} {STATE_NAMES[state]} "
                         f"{pointer} {codes.get((number, channel), 0):x} {word:04x}")
    return lines


def ring_lines():
    """Lines of 'hop error_hop error_bit frame_in frame_out' for reads and writes along the ring."""
    lines = []
    accesses = [(0, READ, 0x0000, 0), (1, READ, 0x0000, 0), (4, WRITE, 0x0002, 0x5A),
                (3, WRITE, 0x0001, 0x100), (2, READ, 0x0007, 0), (2, 3, 0x0000, 0)]
    for hop, operation, address, data in accesses:
        for error_hop, error_bit in ((None, 0), (0, 3), (hop, 17), (5, 60)):
            segments = [Segment(top_registers())] + [Segment(port_registers()) for _ in range(4)]
            frame = make_frame(hop, operation, address, data)
            out = ring(frame, segments, error_hop, error_bit)
            lines.append(f"{hop} {'-' if error_hop is None else error_hop} {error_bit} "
                         f"{bytes(frame).hex()} {bytes(out).hex()}")
    return lines
