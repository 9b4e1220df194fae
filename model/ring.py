"""Register ring frames: the CRC-6 check and the pass of a frame through the segments."""

POLYNOMIAL = 0b000011
CHECK_MASK = 0x3F
NONE, READ, WRITE, RESERVED = 0, 1, 2, 3
STATUS_SENT, STATUS_OK, STATUS_NOT_READY, STATUS_ERROR = 0, 1, 2, 3
SEGMENTS = 5


def crc6(data):
    """CRC-6 (x^6 + x + 1), initial value 0, bit 7 of each byte first."""
    crc = 0
    for value in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 5) ^ (value >> bit)) & 1
            crc = ((crc << 1) & CHECK_MASK) ^ (POLYNOMIAL if feedback else 0)
    return crc


def make_frame(hop, operation, address, data=0):
    frame = [(hop << 4) | (operation << 2), address >> 8, address & 0xFF,
             (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]
    return frame + [crc6(frame)]


def check_good(frame):
    return crc6(frame[:7]) == frame[7] & CHECK_MASK


class Segment:
    """One ring segment with its registers: address -> [value, writable mask, readable]."""

    def __init__(self, registers):
        self.registers = registers

    def access(self, frame, check_is_good):
        operation = (frame[0] >> 2) & 0b11
        address = (frame[1] << 8) | frame[2]
        data = (frame[3] << 24) | (frame[4] << 16) | (frame[5] << 8) | frame[6]
        register = self.registers.get(address)
        if not check_is_good or operation == RESERVED or register is None:
            return STATUS_ERROR, data
        value, writable, readable = register
        if operation == WRITE:
            if not writable:
                return STATUS_ERROR, data
            register[0] = (value & ~writable) | (data & writable)
            return STATUS_OK, data
        if not readable:
            return STATUS_ERROR, data
        return STATUS_OK, value

    def forward(self, frame):
        """The frame as this segment sends it on: hop count less one, and its own action at hop 0."""
        out = list(frame)
        hop = frame[0] >> 4
        operation = (frame[0] >> 2) & 0b11
        out[0] = (((hop - 1) % 16) << 4) | (frame[0] & 0x0F)
        status = frame[7] >> 6
        if hop == 0 and operation != NONE:
            status, data = self.access(frame, check_good(frame))
            out[3:7] = [(data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]

        # The check follows the change, so an error on an earlier hop stays visible
        change = [before ^ after for before, after in zip(frame[:7], out[:7])]
        out[7] = (status << 6) | ((frame[7] & CHECK_MASK) ^ crc6(change))
        return out


def port_registers():
    return {0x0000: [0x534D0001, 0, True], 0x0001: [0, 0x100, True], 0x0002: [0x02, 0xFF, True]}


def top_registers():
    return {0x0000: [0x534D0100, 0, True], 0x0001: [1_000_000_000, 0xFFFFFFFF, True]}


def ring(frame, segments, error_hop=None, error_bit=0):
    """Pass a frame through the controller and the four ports. An error flips one bit on the way
    into segment `error_hop` (SEGMENTS for the way out). Returns the frame at ring_out."""
    for hop, segment in enumerate(segments):
        if hop == error_hop:
            frame = list(frame)
            frame[error_bit // 8] ^= 0x80 >> (error_bit % 8)
        frame = segment.forward(frame)
    if error_hop == len(segments):
        frame = list(frame)
        frame[error_bit // 8] ^= 0x80 >> (error_bit % 8)
    return frame
