"""One port from per-cycle client words to OPU3 frames."""

from dataclasses import dataclass, field

import numpy as np

from . import amp
from .aligner import align
from .frame import A1, A2, CHANNELS, FRAME_BYTES, FRAME_WORDS, ROW_BYTES, ROW_WORDS, frame_scrambler
from .generator import DELAY_SLOTS, POINTER_ROW, WRITEBACK_SLOT, PortGenerator
from .interpreter import EVENT_DEFECT

DELAY_WORDS = 32 * DELAY_SLOTS
WRITE_LATENCY = 12
LOCK_WORDS = 32
DEMAND = np.array([amp.free_run_demand(index) for index in range(amp.WORDS_PER_FRAME)], dtype=np.int64)
EVENT_LATENCY = 4
EVENT_GAP = 2
B1_BYTE = ROW_BYTES
B2_BYTE = 4 * ROW_BYTES
B2_BYTES = 768


@dataclass
class Piece:
    """Words of one outgoing frame that the read side sends in a row."""
    content: np.ndarray
    first: int
    end: int
    cycles: np.ndarray
    locked: bool


@dataclass
class Result:
    locks: list
    generators: list
    stm_words: np.ndarray
    stm_cycles: np.ndarray
    pieces: list
    opu: list
    records: list = field(default_factory=list)

    def line_words(self):
        """OPU3 words as sent on line_data, and the request index of each frame's first word."""
        if not self.opu:
            return np.zeros(0, dtype=np.uint64), []
        words = np.concatenate([frame.view(">u8").astype(np.uint64) for _, _, _, _, frame in self.opu])
        return words, [start for start, _, _, _, _ in self.opu]


def ceil_div(value, divisor):
    return -(-value // divisor)


def descramble(frame_bytes):
    return (frame_bytes ^ frame_scrambler()).reshape(9, ROW_BYTES)


def ais_frame():
    """Outgoing frame content with AU-AIS on every channel."""
    frame = np.full((9, ROW_BYTES), 0xFF, dtype=np.uint8)
    pointer_row = frame[POINTER_ROW].reshape(270, CHANNELS)
    pointer_row[1:3] = 0x93
    return frame


def section_overhead(frame):
    """Regenerated section overhead but B1 and B2, written over rows other than the pointer row."""
    for row in range(9):
        if row != POINTER_ROW:
            frame[row, 0:2304] = 0
    frame[0, 0:768] = A1
    frame[0, 768:1536] = A2
    frame[0, 1536] = 0x01
    frame[0, 1537:2304] = 0xCC
    return frame


def requests(cycles, rate, first_mfas=0, mfas_sequence=None, phase=0.0):
    """Evenly spread framer requests over `cycles` cycles: (cycle, sof, mfas) arrays."""
    count = int((cycles - 1) * rate + phase)
    request_cycles = np.ceil((np.arange(count) + 1 - phase) / rate).astype(np.int64)
    request_cycles = request_cycles[request_cycles < cycles]
    index = np.arange(len(request_cycles))
    sof = index % amp.WORDS_PER_FRAME == 0
    frame = index // amp.WORDS_PER_FRAME
    if mfas_sequence is None:
        mfas = (first_mfas + frame) % 256
    else:
        mfas = np.array(mfas_sequence)[frame % len(mfas_sequence)]
    return request_cycles, sof, mfas


class Port:
    """Reference model of mapper_port's data path for one run from reset."""

    def __init__(self, buffer_depth=8, payload_type=0x02, force_au_ais=False, spacing=4):
        self.buffer_depth = buffer_depth
        self.payload_type = payload_type
        self.force_au_ais = force_au_ais
        self.spacing = spacing

    def run(self, valid, data, request_cycles, request_sof, request_mfas):
        locks, stream, valid_cycles = align(valid, data)
        stretches = [self.locked(lock, stream, valid_cycles) for lock in locks]

        # The read side locks at the first of LOCK_WORDS written words that lands where its
        # free-running counter goes next, and at the last of them otherwise. The free-running words
        # before the lock do not depend on where it falls, so a first pass with the latest lock finds it.
        skips = [LOCK_WORDS - 1] * len(stretches)
        for attempt in range(2):
            for stretch, skip in zip(stretches, skips):
                self.read_pieces(stretch, skip)

            # Out of frame from reset to the first locked word, and from each loss to the next
            free = []
            since = 0
            for stretch in stretches:
                free.append((since, stretch["first_made"]))
                since = stretch["last_made"] + 1
            if not locks or locks[-1].reason != "end":
                free.append((since, len(valid)))
            locked_made = np.sort(np.concatenate([np.zeros(0, dtype=np.int64)] +
                                                 [piece.cycles for stretch in stretches for piece in stretch["pieces"]]))
            jcs, fills, free_made = self.word_buffer(locked_made, free, request_cycles, request_sof)
            if attempt == 0:
                skips = self.lock_skips(stretches, free, free_made)

        # Read side in time order: AU-AIS words out of frame, then each locked stretch
        pieces = []
        records = []
        read_frame, read_word = 0, 0
        ais = section_overhead(ais_frame())
        for index, (low, high) in enumerate(free):
            made = free_made[(free_made >= low) & (free_made < high)]
            read_frame, read_word = self.free_run(pieces, records, ais, read_frame, read_word, made)
            if index < len(stretches):
                pieces.extend(stretches[index]["pieces"])
                records.extend(stretches[index]["records"])
                read_frame, read_word = stretches[index]["read_position"]

        words, made = self.emit(pieces)
        stream_out = words.astype(">u8").view(np.uint8)
        opu = []
        taken = 0
        for start, jc, fill in zip(np.flatnonzero(request_sof), jcs, fills):
            count = amp.data_count(jc)
            if taken + count > len(stream_out):
                break
            mfas = int(request_mfas[start])
            opu.append((int(start), mfas, jc, fill, amp.opu3_frame(stream_out[taken:taken + count], jc, mfas, self.payload_type)))
            taken += count

        records.sort()
        drained = []
        last = -EVENT_GAP
        for cycle, channel, code in records:
            last = max(cycle, last + EVENT_GAP)
            drained.append((last, channel, code))
        return Result(locks, [stretch["generator"] for stretch in stretches], words, made, pieces, opu, drained)

    def locked(self, lock, stream, valid_cycles):
        """Incoming frames of one in-frame stretch through the generator, and the words it makes."""
        frame_count = ceil_div(len(stream) - lock.frame_start, FRAME_BYTES)
        first = ceil_div(8 * lock.first_word - 7 - lock.frame_start, 8)
        end = ceil_div(8 * lock.end_word - 7 - lock.frame_start, 8)
        frames = []
        for number in range(min(frame_count, ceil_div(end + 1, FRAME_WORDS))):
            chunk = stream[lock.frame_start + number * FRAME_BYTES:lock.frame_start + (number + 1) * FRAME_BYTES]
            chunk = np.concatenate([chunk, np.zeros(FRAME_BYTES - len(chunk), dtype=np.uint8)])
            frames.append(descramble(chunk))
        generator = PortGenerator(self.spacing, self.force_au_ais)
        outgoing = generator.run(frames, end)

        def available(aligned):
            return valid_cycles[(lock.frame_start + 8 * aligned + 7) // 8]

        records = []
        for number, channel, code in generator.records:
            aligned = number * FRAME_WORDS + POINTER_ROW * ROW_WORDS + 32 * WRITEBACK_SLOT + channel // 8
            records.append((int(available(aligned)) + EVENT_LATENCY, channel, code))

        return {"generator": generator, "records": records, "outgoing": outgoing, "frames": len(frames),
                "first": first, "end": end, "available": available}

    def read_pieces(self, stretch, skip):
        """Words of one stretch that the read side makes from the lock on, each when the incoming
        word 384 words later arrives."""
        first = stretch["first"] + skip
        end = stretch["end"]
        available = stretch["available"]
        pieces = []
        read_position = (0, 0)
        for number in range(-1, stretch["frames"]):
            low = max(first - DELAY_WORDS, number * FRAME_WORDS)
            high = min(end - DELAY_WORDS, (number + 1) * FRAME_WORDS)
            if low >= high:
                continue
            content = section_overhead(ais_frame()) if number < 0 else section_overhead(stretch["outgoing"][number])
            made = available(np.arange(low, high) + DELAY_WORDS) + WRITE_LATENCY
            pieces.append(Piece(content, low - number * FRAME_WORDS, high - number * FRAME_WORDS, made, True))
            read_position = (number, high - number * FRAME_WORDS)
        if read_position[1] == FRAME_WORDS:
            read_position = (read_position[0] + 1, 0)
        stretch["pieces"] = pieces
        stretch["read_position"] = read_position
        stretch["first_made"] = int(available(first)) + WRITE_LATENCY
        stretch["last_made"] = int(pieces[-1].cycles[-1]) if pieces else stretch["first_made"]

    def lock_skips(self, stretches, free, free_made):
        """Written words that each lock lets pass before the one that lands on the free-running place."""
        skips = []
        read_word = 0
        for (low, high), stretch in zip(free, stretches):
            made = free_made[(free_made >= low) & (free_made < high)]
            available = stretch["available"]
            skip = LOCK_WORDS - 1
            for candidate in range(LOCK_WORDS):
                aligned = stretch["first"] + candidate
                if aligned >= stretch["end"]:
                    break
                cycle = int(available(aligned)) + WRITE_LATENCY
                free_place = (read_word + int(np.searchsorted(made, cycle))) % FRAME_WORDS
                if free_place == (aligned - DELAY_WORDS) % FRAME_WORDS:
                    skip = candidate
                    break
            skips.append(skip)
            read_word = stretch["read_position"][1] % FRAME_WORDS
        return skips

    def word_buffer(self, locked_made, free, request_cycles, request_sof):
        """JC of every OPU3 frame and the cycles of the words made out of frame.

        From reset to the first lock the read side makes a word whenever the fill after a request
        would fall below the centre. After a loss of frame it makes one word at each request but the
        17 of a frame that the demand skips, from the request after the last word of the write
        stream, so the fill stays where JC held it, and JC is 00 meanwhile.
        """
        centre = amp.buffer_slots(self.buffer_depth) // 2
        per_word = {jc: np.bincount(amp.PLACES[jc] // 8, minlength=amp.WORDS_PER_FRAME)
                    for jc in amp.PLACES}
        jcs = []
        fills = []
        free_made = []
        consumed = 0
        extra = 0
        for start in np.flatnonzero(request_sof):
            if start + amp.WORDS_PER_FRAME > len(request_cycles):
                break
            cycles = request_cycles[start:start + amp.WORDS_PER_FRAME]
            locked = np.searchsorted(locked_made, cycles, side="right")
            fill = (8 * (locked[0] + extra) - consumed) // 8
            starting = np.zeros(len(cycles), dtype=bool)
            demanded = np.zeros(len(cycles), dtype=bool)
            for index, (low, high) in enumerate(free):
                inside = (cycles >= low) & (cycles < high)
                if index == 0:
                    starting |= inside
                else:
                    demanded |= inside
            jc = amp.JC_NONE if demanded[0] else amp.jc_from_fill(fill, centre)
            jcs.append(jc)
            fills.append(int(fill))
            after = consumed + np.cumsum(per_word[jc])
            steps = np.zeros(len(cycles), dtype=np.int64)
            if starting.any():
                need = np.where(starting, -(-(after + 8 * centre) // 8) - locked, extra)
                total = np.maximum.accumulate(np.maximum(need, extra))
                steps = np.diff(np.concatenate([[extra], total]))
            steps = steps + np.where(demanded, DEMAND, 0)
            if steps.any():
                free_made.append(np.repeat(cycles, steps))
                extra += int(steps.sum())
            consumed = int(after[-1])
        made = np.concatenate(free_made) if free_made else np.zeros(0, dtype=np.int64)
        return jcs, fills, made

    def free_run(self, pieces, records, ais, read_frame, read_word, made):
        """AU-AIS words made out of frame, from the read side's position on."""
        while made.size:
            count = min(made.size, FRAME_WORDS - read_word)
            window = POINTER_ROW * ROW_WORDS
            if read_word <= window < read_word + count:
                cycle = int(made[window - read_word])
                records.extend((cycle + 32 + EVENT_LATENCY + channel // 8, channel, EVENT_DEFECT)
                               for channel in range(CHANNELS))
            pieces.append(Piece(ais, read_word, read_word + count, made[:count], False))
            made = made[count:]
            read_word += count
            if read_word == FRAME_WORDS:
                read_frame, read_word = read_frame + 1, 0
        return read_frame, read_word

    def emit(self, pieces):
        """Outgoing STM-256 words: B1 and B2 of the bytes sent since the last frame start, scrambled."""
        mask = frame_scrambler()
        b1 = 0
        b2 = np.zeros(B2_BYTES, dtype=np.uint8)
        insert_b1 = 0
        insert_b2 = np.zeros(B2_BYTES, dtype=np.uint8)
        words = []
        for piece in pieces:
            if piece.first == 0:
                insert_b1, insert_b2 = b1, b2
                b1 = 0
                b2 = np.zeros(B2_BYTES, dtype=np.uint8)
            low = 8 * piece.first
            high = 8 * piece.end
            plain = piece.content.reshape(FRAME_BYTES)[low:high].copy()
            if low <= B1_BYTE < high:
                plain[B1_BYTE - low] = insert_b1
            start = max(low, B2_BYTE)
            stop = min(high, B2_BYTE + B2_BYTES)
            if start < stop:
                plain[start - low:stop - low] = insert_b2[start - B2_BYTE:stop - B2_BYTE]

            # B2 over all but rows 1 to 3 of the section overhead, before scrambling
            counted = plain.copy()
            places = np.arange(low, high)
            counted[((places // ROW_BYTES) < 3) & ((places % ROW_BYTES) < 2304)] = 0
            lead = low % B2_BYTES
            padded = np.concatenate([np.zeros(lead, dtype=np.uint8), counted,
                                     np.zeros((-(lead + len(counted))) % B2_BYTES, dtype=np.uint8)])
            b2 = b2 ^ np.bitwise_xor.reduce(padded.reshape(-1, B2_BYTES), axis=0)

            # Scramble all but row 1 of the section overhead, then B1
            scrambled = plain ^ mask[low:high]
            b1 ^= int(np.bitwise_xor.reduce(scrambled))
            words.append(scrambled.view(">u8").astype(np.uint64))
        if not words:
            return np.zeros(0, dtype=np.uint64), np.zeros(0, dtype=np.int64)
        return np.concatenate(words), np.concatenate([piece.cycles for piece in pieces])
