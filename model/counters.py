"""The top's per-second counter words from a port's event records."""

from .interpreter import EVENT_DECREMENT, EVENT_DEFECT, EVENT_INCREMENT, EVENT_NDF

FIELD_MAX = 0xFFFF


def counter_words(records, tick_period):
    """Counter word per (second, channel) from (cycle, channel, code) records.

    A record at a tick's cycle or later counts in the new second. Fields saturate.
    """
    fields = {}
    for cycle, channel, code in records:
        key = (cycle // tick_period, channel)
        counts = fields.setdefault(key, [0, 0, 0, 0])
        for index, bit in enumerate((EVENT_INCREMENT, EVENT_DECREMENT, EVENT_NDF)):
            if code & bit:
                counts[index] = min(counts[index] + 1, FIELD_MAX)
        if code & EVENT_DEFECT:
            counts[3] = 1
    return {key: counts[0] | (counts[1] << 16) | (counts[2] << 32) | (counts[3] << 48)
            for key, counts in fields.items()}
