"""Elastic stores and pointer generator of one port, slot by slot."""

import numpy as np

from .frame import CHANNELS, FRAME_WORDS, POINTER_MAX, ROW_WORDS
from .interpreter import EVENT_NDF, D_MASK, I_MASK, NORM, ChannelState, step

STORE_BYTES = 16
DELAY_SLOTS = 12
WRITEBACK_SLOT = 6
INCREMENT_AT_OR_BELOW = 3
DECREMENT_AT_OR_ABOVE = 9
RECENTRE_BELOW = 3
RECENTRE_ABOVE = 9
SLOTS_PER_ROW = 270
POINTER_ROW = 3
FRAME_SLOTS = 9 * SLOTS_PER_ROW
POINTERS = POINTER_MAX + 1
NDF_ENABLED = 0b1001
NDF_NORMAL = 0b0110
Y_BYTE = 0x93


def written_slots(adjust):
    """Slots of the pointer row that carry data for an adjustment (+1 increment, -1 decrement)."""
    slots = list(range(9, SLOTS_PER_ROW))
    if adjust < 0:
        slots = [6, 7, 8] + slots
    if adjust > 0:
        slots = slots[3:]
    return set(slots)


def run_channel(upstream, spacing=4):
    """Follow one channel through a list of upstream adjustments per frame (-1, 0, +1).

    Returns per frame the fill at write-back, the generated adjustment, and the lowest
    and highest fill seen, or raises OverflowError when the store would slip.
    """
    timeline = []
    frames = len(upstream)
    for frame in range(frames + 2):
        for row in range(9):
            for slot in range(SLOTS_PER_ROW):
                timeline.append((frame, row, slot))
    position = {key: index for index, key in enumerate(timeline)}

    writes = set()
    for frame in range(frames):
        for row in range(9):
            adjust = upstream[frame] if row == POINTER_ROW else 0
            data = written_slots(adjust) if row == POINTER_ROW else set(range(9, SLOTS_PER_ROW))
            for slot in data:
                writes.add(position[(frame, row, slot)])

    generated = [0] * frames
    last_adjust = -spacing
    fill = 0
    low = STORE_BYTES
    high = 0
    results = []
    for index, (frame, row, slot) in enumerate(timeline):
        if frame >= frames:
            break
        if row == POINTER_ROW and slot == WRITEBACK_SLOT:
            decision = 0
            if frame - last_adjust >= spacing:
                if fill <= INCREMENT_AT_OR_BELOW:
                    decision = 1
                elif fill >= DECREMENT_AT_OR_ABOVE:
                    decision = -1
            if decision:
                last_adjust = frame
            generated[frame] = decision
            results.append((frame, fill, decision))
        if index in writes:
            fill += 1
        read_index = index - DELAY_SLOTS
        if read_index >= 0:
            read_frame, read_row, read_slot = timeline[read_index]
            adjust = generated[read_frame] if read_row == POINTER_ROW else 0
            data = written_slots(adjust) if read_row == POINTER_ROW else range(9, SLOTS_PER_ROW)
            if read_slot in data:
                fill -= 1
        if frame > 0:
            low = min(low, fill)
            high = max(high, fill)
        if fill < 0 or fill > STORE_BYTES:
            raise OverflowError(f"store slip in frame {frame} row {row} slot {slot}, fill {fill}")
    return results, low, high


def nominal_fills():
    """Fill after the write of each slot of a frame for a channel without adjustments."""
    fill = 0
    table = np.zeros(FRAME_SLOTS, dtype=np.int64)
    for time in range(3 * FRAME_SLOTS):
        slot = time % SLOTS_PER_ROW
        fill += slot >= 9
        table[time % FRAME_SLOTS] = fill
        if time >= DELAY_SLOTS and (time - DELAY_SLOTS) % SLOTS_PER_ROW >= 9:
            fill -= 1
    return table


NOMINAL_FILL = nominal_fills()
WRITEBACK_FILL = int(NOMINAL_FILL[POINTER_ROW * SLOTS_PER_ROW + WRITEBACK_SLOT])


def period_position(row, slot):
    """VC-4 byte position of a payload slot, counted from the first slot after H3."""
    return ((row + 6) % 9) * 261 + slot - 9


class PortGenerator:
    """Interpreter write-back, elastic stores and outgoing frames of all 256 channels.

    Incoming frames are fed in order as descrambled (9, 69120) byte arrays. Outgoing frame k is
    through-timed from incoming frame k, 12 slots later, and comes back as an array with every
    byte but the regenerated section overhead of rows other than 4.
    """

    def __init__(self, spacing=4, force_au_ais=False):
        count = CHANNELS
        self.spacing = spacing
        self.force_au_ais = force_au_ais
        self.channels = [ChannelState() for _ in range(count)]
        self.lanes = np.arange(count) // 8
        self.index = np.arange(count)
        self.store = np.zeros((count, STORE_BYTES), dtype=np.uint8)
        self.tag = np.zeros((count, STORE_BYTES), dtype=bool)
        self.written = np.zeros(count, dtype=np.int64)
        self.read = np.zeros(count, dtype=np.int64)
        self.pointer = np.full(count, -1, dtype=np.int64)
        self.ndf = np.zeros(count, dtype=bool)
        self.ais_out = np.ones(count, dtype=bool)
        self.ais_sent = np.ones(count, dtype=bool)
        self.decision = np.zeros(count, dtype=np.int64)
        self.last_adjust = np.full(count, -1000, dtype=np.int64)
        self.incoming_adjust = np.zeros(count, dtype=np.int64)
        self.j1_time = np.full(count, -1, dtype=np.int64)
        self.outgoing = {}
        self.fills = []
        self.records = []
        self.states = []
        self.slipped = np.zeros(count, dtype=bool)
        self.slip_kind = {}
        self.slips = []
        self.recentrings = []
        self.time = 0

    # Write-back of incoming frame k: interpreter, then the generator decision
    def write_back(self, frame_number, frame, write_end):
        h1 = frame[POINTER_ROW, 0:CHANNELS].astype(np.int64)
        h2 = frame[POINTER_ROW, 768:768 + CHANNELS].astype(np.int64)
        word = frame_number * FRAME_WORDS + POINTER_ROW * ROW_WORDS + 32 * WRITEBACK_SLOT + self.lanes
        done = word < write_end
        fill = self.written - self.read
        self.fills.append(np.where(done, fill, -1))
        codes = np.zeros(CHANNELS, dtype=np.int64)
        self.incoming_adjust[:] = 0
        for channel in np.flatnonzero(done):
            state = self.channels[channel]
            codes[channel] = step(state, int((h1[channel] << 8) | h2[channel]))
            self.incoming_adjust[channel] = (codes[channel] & 1) - ((codes[channel] >> 1) & 1)
            if state.state == NORM:
                position = 3 * state.pointer
                row = POINTER_ROW + position // 261
                time = frame_number * FRAME_SLOTS + row * SLOTS_PER_ROW + 9 + position % 261
                self.j1_time[channel] = time
            else:
                self.j1_time[channel] = -1
            received = state.pointer if state.state == NORM else -1

            # A slip since the last write-back recentres even when the fill is back in range
            out_of_range = fill[channel] < RECENTRE_BELOW or fill[channel] > RECENTRE_ABOVE
            out_of_range = out_of_range or self.slipped[channel]
            if out_of_range:
                self.recentre(channel, int(fill[channel]), frame_number)
                codes[channel] |= EVENT_NDF
            if state.state != NORM:
                self.ais_out[channel] = True
                self.pointer[channel] = -1
                self.ndf[channel] = False
                continue
            self.ais_out[channel] = False

            # At the nominal fill the J1 leaves at the received offset, so a recentring restarts there
            if self.pointer[channel] < 0 or out_of_range:
                self.pointer[channel] = received
                self.ndf[channel] = True
                self.last_adjust[channel] = frame_number
                continue
            if self.ndf[channel] or frame_number - self.last_adjust[channel] < self.spacing:
                continue
            if fill[channel] <= INCREMENT_AT_OR_BELOW:
                self.decision[channel] = 1
            elif fill[channel] >= DECREMENT_AT_OR_ABOVE:
                self.decision[channel] = -1
            if self.decision[channel]:
                self.last_adjust[channel] = frame_number
        self.states.append([(state.state, state.pointer) for state in self.channels])
        for channel in np.flatnonzero(done & (codes != 0)):
            self.records.append((frame_number, int(channel), int(codes[channel])))

    def recentre(self, channel, fill, frame_number):
        """Move the read pointer by whole 3-byte steps to the fill nearest the nominal one."""
        steps = round((fill - WRITEBACK_FILL) / 3)
        self.read[channel] += 3 * steps
        kind = self.slip_kind.get(channel)
        if fill < RECENTRE_BELOW:
            kind = "underflow"
        elif fill > RECENTRE_ABOVE:
            kind = "overflow"
        self.recentrings.append((frame_number, int(channel), kind))
        self.slipped[channel] = False

    def slip(self, channels, kind):
        """Note the first slip of each channel since its last recentring."""
        if not channels.size:
            return
        for channel in channels[~self.slipped[channels]]:
            self.slips.append((self.time, int(channel), kind))
            self.slip_kind[int(channel)] = kind
        self.slipped[channels] = True

    def write(self, frame_number, frame, row, slot, write_end):
        mask = None
        if row == POINTER_ROW and slot < 12:
            if slot < 6:
                return
            mask = (self.incoming_adjust == -1) if slot < 9 else (self.incoming_adjust != 1)
        elif slot < 9:
            return
        first_word = frame_number * FRAME_WORDS + row * ROW_WORDS + 32 * slot
        if first_word + 32 > write_end:
            inside = (first_word + self.lanes) < write_end
            mask = inside if mask is None else mask & inside
        channels = self.index if mask is None else np.flatnonzero(mask)
        if channels.size == 0:
            return
        position = self.written[channels] % STORE_BYTES
        self.store[channels, position] = frame[row, 256 * slot + channels]
        self.tag[channels, position] = self.j1_time[channels] == self.time
        self.written[channels] += 1
        fill = self.written - self.read
        self.slip(np.flatnonzero(fill > STORE_BYTES), "overflow")

    def window(self, row, slot, out):
        columns = slice(256 * slot, 256 * slot + 256)
        if slot == 0:
            self.ais_sent = self.ais_out | (self.pointer < 0) | self.force_au_ais
            inversion = np.where(self.decision > 0, I_MASK, np.where(self.decision < 0, D_MASK, 0))
            flag = np.where(self.ndf, NDF_ENABLED, NDF_NORMAL)
            word = (flag << 12) | (0b10 << 10) | ((np.maximum(self.pointer, 0) ^ inversion) & 0x3FF)
            self.window_word = np.where(self.ais_sent, 0xFFFF, word)
            out[row, columns] = self.window_word >> 8
        elif slot in (1, 2):
            out[row, columns] = Y_BYTE
        elif slot == 3:
            out[row, columns] = self.window_word & 0xFF
            sending = ~self.ais_sent
            self.pointer = np.where(sending & (self.pointer >= 0), (self.pointer + self.decision) % POINTERS, self.pointer)
            self.ndf &= ~sending
        else:
            out[row, columns] = 0xFF

    def read_slot(self, number, row, slot, out, inside):
        columns = slice(256 * slot, 256 * slot + 256)
        mask = None
        if row == POINTER_ROW and slot < 12:
            if slot < 6:
                self.window(row, slot, out)
                return
            mask = (self.decision == -1) if slot < 9 else (self.decision != 1)
            if slot == 11:
                self.decision[:] = 0
        elif slot < 9:
            return
        reading = np.ones(CHANNELS, dtype=bool) if mask is None else mask
        if inside is not None:
            reading = reading & inside

        # The store is not recentred before the channel's next write-back, so a slip is only noted here
        fill = self.written - self.read
        self.slip(np.flatnonzero(reading & (fill <= 0)), "underflow")

        # A read clears the J1 tag, so a byte read again after a slip never counts as a new J1
        position = self.read % STORE_BYTES
        values = self.store[self.index, position]
        tags = self.tag[self.index, position] & reading
        self.tag[self.index[tags], position[tags]] = False
        self.read += reading
        data = np.where(reading, values, 0)
        out[row, columns] = np.where(self.ais_sent, 0xFF, data)

        # J1 check against the pointer sent in this period. A decided adjustment goes out in full, so
        # no J1 is compared from its write-back to its last H3 or stuff byte. The three bytes after H3
        # of a decrement are compared with the decremented pointer.
        if tags.any():
            place = period_position(row, slot)
            compare = tags & ~self.ais_sent & (self.pointer >= 0)
            if not (row == POINTER_ROW and 9 <= slot < 12):
                compare &= self.decision == 0
            for channel in np.flatnonzero(compare):
                offset = (place // 3) % POINTERS
                if place % 3 or offset != self.pointer[channel]:
                    self.pointer[channel] = offset
                    self.ndf[channel] = True
                    self.last_adjust[channel] = number + (row >= POINTER_ROW)

    def run(self, frames, write_end):
        """Feed incoming frames (list of (9, 69120) arrays). Writes stop at aligned word write_end."""
        count = len(frames)
        for number in range(count):
            self.outgoing[number] = np.zeros((9, 69120), dtype=np.uint8)
        for self.time in range(count * FRAME_SLOTS + DELAY_SLOTS):
            number, position = divmod(self.time, FRAME_SLOTS)
            row, slot = divmod(position, SLOTS_PER_ROW)
            first_word = number * FRAME_WORDS + row * ROW_WORDS + 32 * slot
            if first_word >= write_end:
                break
            inside = None
            if first_word + 32 > write_end:
                inside = (first_word + self.lanes) < write_end
            if number < count:
                if row == POINTER_ROW and slot == WRITEBACK_SLOT:
                    self.write_back(number, frames[number], write_end)
                self.write(number, frames[number], row, slot, write_end)
            out_time = self.time - DELAY_SLOTS
            if out_time >= 0:
                out_number, out_position = divmod(out_time, FRAME_SLOTS)
                out_row, out_slot = divmod(out_position, SLOTS_PER_ROW)
                self.read_slot(out_number, out_row, out_slot, self.outgoing[out_number], inside)
        return self.outgoing
