# ============================================================================
# rx.py
# Sensor link receiver: checks, lock, loss and join
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

import numpy as np

from .crc import crc6_array, crc8_array

EVENT, TIME, LOST, JOIN = 0, 1, 2, 3
KIND_NAMES = ("EVENT", "TIME", "LOST", "JOIN")
MASK = (1 << 20) - 1
HALF = 1 << 19
WINDOW = 16
LOSS_COUNT = 4
TIME_GAP = 64
PAUSE_MAX_SLOTS = 32       # a shorter stop goes unseen by the core
LOSS_MIN_SLOTS = 64        # a longer stop always trips the presence check

# Bit times that must follow a word's last bit before a clock loss, at
# gearing phase 0, for its token to be written or its tally to count. Each
# step of the phase (0 to 3) adds one bit time.
WRITE_TAIL_BITS = 28
COUNT_TAIL_BITS = 24
PHASES = 4


class PhaseError(ValueError):
    """A word's fate at a clock loss depends on a gearing phase not given."""


def reaches(tail, least, phase):
    """Whether a word followed by `tail` bit times is seen, or None if that
    depends on a phase that is not known."""
    if tail >= least + PHASES - 1:
        return True
    if tail < least:
        return False
    if phase is None:
        return None
    return tail >= least + phase


@dataclass
class RxResult:
    tokens: list = field(default_factory=list)   # (kind, time, x, y, pol, word index)
    bad_words: int = 0
    resync: int = 0
    lost: int = 0
    joins: int = 0


def lane_bits(words, directives):
    """Bit columns of the four lanes, with slip bits, and clock losses.

    Slip bits are inserted as zeros. A clock loss is recorded as the bit at
    which the clock stops, which is also where the receiver hunts again.
    Slip bits listed ahead of a stop are sent before it. A short pause
    leaves the bit stream and the receiver untouched.
    """
    words = np.asarray(words, dtype=np.uint32)
    count = len(words)
    inserts = []
    stops = []
    inserted = 0
    extra_before = np.zeros(count + 1, dtype=np.int64)
    for position, kind, value in sorted(directives, key=lambda d: d[0]):
        if kind == "K":
            inserts.extend([8 * position] * value)
            extra_before[position] += value
            inserted += value
        elif kind == "Z":
            if value >= LOSS_MIN_SLOTS:
                stops.append(8 * position + inserted)
            elif value > PAUSE_MAX_SLOTS:
                raise ValueError(f"clock stop of {value} slots is neither a pause nor a loss")
        else:
            raise ValueError(f"unknown directive {kind}")
    shift = np.cumsum(extra_before)
    start_bit = 8 * np.arange(count + 1, dtype=np.int64) + shift
    lanes = []
    for lane in range(4):
        byte = ((words >> np.uint32(24 - 8 * lane)) & np.uint32(0xFF)).astype(np.uint8)
        bits = np.unpackbits(byte)
        if inserts:
            bits = np.insert(bits, np.array(inserts, dtype=np.int64), 0)
        lanes.append(bits)
    return lanes, start_bit[:count], stops


def window_words(lanes):
    """The 32-bit word seen at every bit offset."""
    length = len(lanes[0]) - 7
    if length <= 0:
        return np.zeros(0, dtype=np.uint32)
    out = np.zeros(length, dtype=np.uint32)
    for lane, bits in enumerate(lanes):
        byte = np.zeros(length, dtype=np.uint32)
        for i in range(8):
            byte |= bits[i:i + length].astype(np.uint32) << np.uint32(7 - i)
        out |= byte << np.uint32(24 - 8 * lane)
    return out


def receive(words, directives=(), phases=None):
    """Tokens and tallies of the receiver for a word stream.

    phases gives the gearing phase at each clock loss in turn (0 to 3 bit
    times from a word's last bit to the next rx clock edge), or one phase
    for every loss. Without it, a word whose fate at a loss depends on the
    phase raises PhaseError.
    """
    lanes, start_bit, stops = lane_bits(words, directives)
    seen = window_words(lanes)
    total = len(seen)
    is_time = ((seen >> 28) == 0xA) & (crc8_array(seen) == (seen & 0xFF))
    event_ok = (((seen >> 31) == 0) & (crc6_array(seen) == (seen & 0x3F))
                & (((seen >> 21) & 0x1FF) < 320) & (((seen >> 13) & 0xFF) < 240))
    time_positions = np.flatnonzero(is_time)
    seen_list = seen.tolist()
    is_time_list = is_time.tolist()
    event_ok_list = event_ok.tolist()

    def word_index(position):
        j = int(np.searchsorted(start_bit, position, side="right")) - 1
        return j if j >= 0 and start_bit[j] == position else -1

    def phase_at(index):
        if phases is None or isinstance(phases, int):
            return phases
        if index >= len(phases):
            raise ValueError(f"no gearing phase given for clock loss {index}")
        return phases[index]

    def seen_before_stop(position, least):
        """Whether the word at position is written (or counted) before the
        clock stops, least being the bit times that suffice at phase 0."""
        if resume is None:
            return True
        tail = resume - position - 8
        fate = reaches(tail, least, phase_at(stop_index))
        if fate is None:
            what = "written" if least == WRITE_TAIL_BITS else "counted"
            raise PhaseError(f"word {word_index(position)} is followed by {tail} bit times before "
                             f"clock loss {stop_index}, so whether it is {what} depends on the "
                             f"gearing phase")
        return fate

    result = RxResult()
    tokens = result.tokens
    stop_index = 0
    position = 0
    state = "hunt"
    joined = False
    last_token_time = 0
    last_time = previous_event = candidate_time = 0
    window = deque()
    invalid_in_window = 0
    probe = 0

    def event_time(word, reference, previous):
        tlow = (word >> 6) & 0x7F
        step = (tlow - reference) & 0x7F
        extended = (reference + step) & MASK
        if step > TIME_GAP or ((extended - previous) & MASK) >= HALF:
            return None
        return extended

    while True:
        resume = stops[stop_index] if stop_index < len(stops) else None

        if state == "hunt":
            k = int(np.searchsorted(time_positions, position))
            candidate = int(time_positions[k]) if k < len(time_positions) else None
            if candidate is None or (resume is not None and candidate + 8 > resume):
                if resume is None:
                    break
                position = resume
                stop_index += 1
                continue
            candidate_time = (seen_list[candidate] >> 8) & MASK
            previous_event = candidate_time
            probe = candidate + 8
            state = "confirm"
            continue

        if state == "confirm":
            if probe >= total:
                break
            if resume is not None and resume - probe - 8 < COUNT_TAIL_BITS:
                position = resume
                stop_index += 1
                state = "hunt"
                continue
            word = seen_list[probe]
            if is_time_list[probe]:
                value = (word >> 8) & MASK
                if ((value - candidate_time) & MASK) <= TIME_GAP:
                    if not seen_before_stop(probe, WRITE_TAIL_BITS):
                        position = resume
                        stop_index += 1
                        state = "hunt"
                        continue
                    last_time = previous_event = value
                    tokens.append((JOIN, value, 0, 0, 0, word_index(probe)))
                    last_token_time = value
                    result.joins += 1
                    joined = True
                    window.clear()
                    invalid_in_window = 0
                    position = probe + 8
                    state = "lock"
                else:
                    candidate_time = previous_event = value
                    probe += 8
                continue
            extended = event_time(word, candidate_time, previous_event) if event_ok_list[probe] else None
            if extended is None:
                position = probe + 8
                state = "hunt"
            elif not seen_before_stop(probe, COUNT_TAIL_BITS):
                position = resume
                stop_index += 1
                state = "hunt"
            else:
                result.resync += 1
                previous_event = extended
                probe += 8
            continue

        # locked
        if position >= total:
            break
        word = seen_list[position]
        time_value = extended = None
        if is_time_list[position]:
            value = (word >> 8) & MASK
            if ((value - last_time) & MASK) <= TIME_GAP:
                time_value = value
        elif event_ok_list[position]:
            extended = event_time(word, last_time, previous_event)
        valid = time_value is not None or extended is not None
        writes = extended is not None or (time_value is not None and time_value != last_time)

        # A word that ends close to a clock loss is only seen when enough rx
        # clock edges follow it. A LOST for a sync loss that is not written
        # comes from the core instead, so the token stream is the same.
        lose = resume is not None and resume - position - 8 < COUNT_TAIL_BITS
        if not lose and writes:
            lose = not seen_before_stop(position, WRITE_TAIL_BITS)
        elif not lose and not valid:
            lose = not seen_before_stop(position, COUNT_TAIL_BITS)
        if lose:
            if joined:
                tokens.append((LOST, last_token_time, 0, 0, 0, -1))
                result.lost += 1
                joined = False
            position = resume
            stop_index += 1
            state = "hunt"
            continue

        if time_value is not None:
            if writes:
                tokens.append((TIME, time_value, 0, 0, 0, word_index(position)))
                last_token_time = time_value
            last_time = time_value
        elif extended is not None:
            previous_event = extended
            tokens.append((EVENT, extended, (word >> 21) & 0x1FF, (word >> 13) & 0xFF,
                           (word >> 30) & 1, word_index(position)))
            last_token_time = extended
        window.append(not valid)
        invalid_in_window += not valid
        if len(window) > WINDOW:
            invalid_in_window -= window.popleft()
        position += 8
        if not valid:
            result.bad_words += 1
            if invalid_in_window >= LOSS_COUNT:
                tokens.append((LOST, last_token_time, 0, 0, 0, -1))
                result.lost += 1
                joined = False
                state = "hunt"
    return result
