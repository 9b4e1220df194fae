"""Register ring frames: the CRC-6 check, the pass of a frame through the segments, and the
configuration crossing behind a segment."""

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


CORE_PERIOD_PS = 1000
RING_PERIOD_PS = 5000
RING_QUIET_CYCLES = 63


class ConfigCrossing:
    """The configuration crossing of one segment, edge by edge. The ring side raises a request with
    a shadow of its registers, the core takes the shadow on the synchronized request and answers
    with an acknowledge, and each level passes two flops on its way. Each domain takes its reset pin
    through two flops, and the core ignores the crossing until a stretch of RING_QUIET_CYCLES after
    it last saw the ring reset pin low. `core` is the set that the core runs on."""

    def __init__(self, reset_values, ring_phase_ps=1300):
        self.reset_values = dict(reset_values)
        self.ring_phase_ps = ring_phase_ps
        self.time_ps = 0
        self.ring_pin = 0
        self.core_pin = 0
        self.commit = None
        self.shadow_changed_ps = 0

        # Ring domain, in reset
        self.ring_reset = [0, 0]
        self.registers = dict(reset_values)
        self.shadow = dict(reset_values)
        self.request = 0
        self.dirty = 1
        self.ack_seen = [1, 1]
        self.ready_seen = [0, 0]

        # Core domain, in reset
        self.core_reset = [0, 0]
        self.core = dict(reset_values)
        self.ack = 0
        self.loaded = 0
        self.request_seen = [0, 0]
        self.ring_running = [0, 0]
        self.quiet = RING_QUIET_CYCLES

    def next_edge(self, first_ps, period_ps):
        """The first edge of a clock after the present time."""
        return first_ps + (max(self.time_ps - first_ps, -1) // period_ps + 1) * period_ps

    def write(self, name, value):
        """Commit a ring write at the next ring edge, as byte 7 of a good frame does. Returns the edge."""
        self.commit = (name, value)
        return self.next_edge(self.ring_phase_ps, RING_PERIOD_PS)

    def advance(self, until_ps):
        """Run every clock edge up to and including until_ps."""
        while True:
            core_edge = self.next_edge(CORE_PERIOD_PS // 2, CORE_PERIOD_PS)
            ring_edge = self.next_edge(self.ring_phase_ps, RING_PERIOD_PS)
            edge = min(core_edge, ring_edge)
            if edge > until_ps:
                break
            self.time_ps = edge
            ack, loaded = self.ack, self.loaded
            request, shadow, ring_pin = self.request, dict(self.shadow), self.ring_pin
            if ring_edge == edge:
                self.ring_edge(ack, loaded)
            if core_edge == edge:
                self.core_edge(request, shadow, ring_pin)
        self.time_ps = until_ps

    def ring_edge(self, ack, loaded):
        in_reset = not self.ring_reset[1]
        self.ring_reset = [self.ring_pin, self.ring_reset[0]]
        if in_reset:
            # A frame whose byte 7 arrives in reset is lost. The acknowledge is taken as set until
            # the core is seen to drop it, because the core may still hold it from before the reset.
            self.commit = None
            self.registers = dict(self.reset_values)
            if self.shadow != self.reset_values:
                self.shadow_changed_ps = self.time_ps
            self.shadow = dict(self.reset_values)
            self.request = 0
            self.dirty = 1
            self.ack_seen = [1, 1]
            self.ready_seen = [0, 0]
            return

        ack_ring = self.ack_seen[1]
        start = not self.request and not ack_ring and (self.dirty or not self.ready_seen[1])
        if self.request and ack_ring:
            self.request = 0
        if start:
            self.request = 1
            self.dirty = 0
            self.shadow = dict(self.registers)
            self.shadow_changed_ps = self.time_ps
        if self.commit is not None:
            name, value = self.commit
            self.registers[name] = value
            self.dirty = 1
            self.commit = None
        self.ack_seen = [ack, self.ack_seen[0]]
        self.ready_seen = [loaded, self.ready_seen[0]]

    def core_edge(self, request, shadow, ring_pin):
        in_reset = not self.core_reset[1]
        self.core_reset = [self.core_pin, self.core_reset[0]]
        if in_reset:
            self.core = dict(self.reset_values)
            self.ack = 0
            self.loaded = 0
            self.request_seen = [0, 0]
            self.ring_running = [0, 0]
            self.quiet = RING_QUIET_CYCLES
            return

        settled = self.quiet == 0
        if not self.ring_running[1]:
            self.quiet = RING_QUIET_CYCLES
        elif not settled:
            self.quiet -= 1
        if settled and not self.ack and self.request_seen[1]:
            # The shadow must have stood still since before the request was seen
            assert self.time_ps - self.shadow_changed_ps > 2 * CORE_PERIOD_PS, "shadow taken while it changes"
            self.ack = 1
            self.loaded = 1
            self.core = shadow
        elif settled and self.ack and not self.request_seen[1]:
            self.ack = 0
        self.request_seen = [request, self.request_seen[0]]
        self.ring_running = [ring_pin, self.ring_running[0]]
