# ============================================================================
# sensor.py
# Sensor word stream with idle time words and faults
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

from .crc import crc6, crc8

SLOT_NS = 16
SLOTS_PER_US = 62.5
TIME_MASK = (1 << 20) - 1
TIME_GAP = 64              # us, largest spacing of time words
LOSS_MIN_SLOTS = 64        # Z at or above this length is a clock loss
NO_LOSS_MAX_SLOTS = 32     # Z at or below this length is only a pause


def event_word(x, y, p, time):
    word = (p & 1) << 30 | (x & 0x1FF) << 21 | (y & 0xFF) << 13 | (time & 0x7F) << 6
    return word | crc6(word)


def time_word(time):
    word = 1 << 31 | 2 << 28 | (time & TIME_MASK) << 8
    return word | crc8(word)


@dataclass
class Fault:
    kind: str                  # bad, slip, stop
    time: float                # scene us
    count: int = 1             # bad: words corrupted
    spacing: int = 1           # bad: slots between corrupted words
    bits: int = 1              # slip: extra bit times
    duration: float = 0.0      # stop: us
    jump: int = 0              # stop: change of the sensor time base, us
    guard: float = 20.0        # stop: quiet time after the clock returns, us


@dataclass
class Stream:
    """Word slots of one head in send order, with directives before slots."""
    slot: np.ndarray           # nominal slot number (16 ns each from start)
    word: np.ndarray           # uint32
    event: np.ndarray          # scene event index, -1 for time words
    directives: list = field(default_factory=list)   # (position, "Z"|"K", n)

    def lines(self):
        pending = sorted(self.directives)
        out = []
        cursor = 0
        text = [f"{w:08x}" for w in self.word.tolist()]
        for position, kind, value in pending:
            out.extend(text[cursor:position])
            out.append(f"{kind} {value}")
            cursor = position
        out.extend(text[cursor:])
        return out


def _stop_windows(faults):
    windows = []
    for fault in faults:
        if fault.kind == "stop":
            windows.append((fault.time, fault.time + fault.duration, fault))
    return sorted(windows, key=lambda w: w[0])


def build(events, duration, start_time=0, faults=(), tail=0.0):
    """Schedule events into word slots; idle slots carry the current time.

    Events wait for a free slot in order. A time word is forced ahead of an
    event when the event lies more than 63 us past the last time word or when
    64 us have passed since it, and then carries the event's own time, so
    every event time lies within 64 us after the preceding time word.
    """
    faults = list(faults)
    windows = _stop_windows(faults)
    total_slots = int(math.ceil((duration + tail) * SLOTS_PER_US))

    # time base per slot
    stop_slots = []
    offsets = []
    offset = start_time
    for begin, end, fault in windows:
        first = int(math.ceil(begin * SLOTS_PER_US))
        count = int(math.ceil(fault.duration * SLOTS_PER_US))
        if NO_LOSS_MAX_SLOTS < count < LOSS_MIN_SLOTS:
            raise ValueError(f"clock stop of {count} slots is neither a pause nor a loss")
        stop_slots.append((first, first + count, fault))
        offsets.append((first + count, offset + fault.jump))
        offset += fault.jump

    def time_base(slot):
        base = start_time
        for boundary, value in offsets:
            if slot >= boundary:
                base = value
        return base

    # a lost clock drops the events of the stop and its guard
    keep = np.ones(len(events), dtype=bool)
    for first, last, fault in stop_slots:
        if last - first < LOSS_MIN_SLOTS:
            continue
        begin = first / SLOTS_PER_US
        end = last / SLOTS_PER_US + fault.guard
        keep &= ~((events.t >= begin) & (events.t < end))
    keep &= events.t < duration

    ready = np.ceil(np.round(events.t * 1000.0) / SLOT_NS).astype(np.int64)
    indices = np.flatnonzero(keep)

    sparse_slot, sparse_word, sparse_event = [], [], []
    stopped = [(first, last) for first, last, _ in stop_slots]

    def after_stops(slot):
        for first, last in stopped:
            if first <= slot < last:
                return last
        return slot

    def idle_time(slot):
        return int(slot // SLOTS_PER_US) + time_base(slot)

    next_free = 0
    last_time_slot = -1
    last_time_value = None
    for index in indices.tolist():
        slot = after_stops(max(int(ready[index]), next_free))
        scene_us = int(math.floor(events.t[index]))
        value = scene_us + time_base(slot)
        idle = _last_idle(slot, next_free, stopped)
        if idle >= 0:
            last_time_slot, last_time_value = idle, idle_time(idle)
        need = (last_time_value is None or value - last_time_value > TIME_GAP - 1
                or slot - last_time_slot >= TIME_GAP * SLOTS_PER_US)
        if need:
            sparse_slot.append(slot)
            sparse_word.append(time_word(value))
            sparse_event.append(-1)
            last_time_slot, last_time_value = slot, value
            slot = after_stops(slot + 1)
        sparse_slot.append(slot)
        sparse_word.append(event_word(int(events.x[index]), int(events.y[index]),
                                      int(events.p[index]), value))
        sparse_event.append(index)
        next_free = slot + 1
    total_slots = max(total_slots, next_free)

    # expand idle slots
    present = np.ones(total_slots, dtype=bool)
    for first, last in stopped:
        present[first:min(last, total_slots)] = False
    slots = np.flatnonzero(present)
    base = np.full(total_slots, start_time, dtype=np.int64)
    for boundary, value in offsets:
        base[boundary:] = value
    times = (np.arange(total_slots) // 62.5).astype(np.int64) + base
    words = _time_words(times & TIME_MASK)
    event_of = np.full(total_slots, -1, dtype=np.int64)
    if sparse_slot:
        sparse = np.array(sparse_slot)
        words[sparse] = np.array(sparse_word, dtype=np.uint32)
        event_of[sparse] = np.array(sparse_event)
    stream = Stream(slots, words[slots], event_of[slots], [])

    # stops and slips become directives
    for first, last, _ in stop_slots:
        position = int(np.searchsorted(slots, first))
        stream.directives.append((position, "Z", last - first))
    for fault in faults:
        slot = int(math.ceil(fault.time * SLOTS_PER_US))
        position = int(np.searchsorted(slots, slot))
        if fault.kind == "slip":
            if not 1 <= fault.bits <= 7:
                raise ValueError("slip must be 1 to 7 bit times")
            stream.directives.append((position, "K", fault.bits))
        elif fault.kind == "bad":
            for k in range(fault.count):
                target = position + k * fault.spacing
                if target < len(stream.word):
                    stream.word[target] ^= np.uint32(1)
        elif fault.kind != "stop":
            raise ValueError(f"unknown fault {fault.kind}")
    return stream


def _time_words(times):
    from .crc import crc8_array
    words = (np.uint32(1 << 31) | np.uint32(2 << 28) | (times.astype(np.uint32) << np.uint32(8)))
    return words | crc8_array(words)


def _last_idle(slot, next_free, stopped):
    """Last idle slot in [next_free, slot), skipping stopped slots, else -1."""
    candidate = slot - 1
    while candidate >= next_free:
        inside = False
        for first, last in stopped:
            if first <= candidate < last:
                candidate = first - 1
                inside = True
                break
        if not inside:
            return candidate
    return -1


def read_words(path):
    """Words file as (words, directives) with directives before positions."""
    words = []
    directives = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            parts = text.split()
            if parts[0] in ("Z", "K") and len(parts) == 2:
                directives.append((len(words), parts[0], int(parts[1])))
            elif len(parts) == 1 and len(parts[0]) == 8:
                words.append(int(parts[0], 16))
            else:
                raise ValueError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    return np.array(words, dtype=np.uint32), directives
