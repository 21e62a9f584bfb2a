# ============================================================================
# link.py
# Downlink frames with positions, cut frames and telemetry
# ============================================================================

import bisect
from dataclasses import dataclass

import numpy as np

from . import decode
from .chain import COUNTER_NAMES

KIND_EVENT, KIND_TELEMETRY, KIND_ERROR, KIND_READ = 1, 2, 3, 4

# a link reset holds the framer for 256 link cycles, so a cut frame is
# followed by at least this many idle cycles
CUT_IDLE_CYCLES = 200

GLOBAL_NAMES = ("STATUS", "UP_BAD", "RING_LEVEL", "RING_SEC", "RING_DED", "LINK_FRAMES",
                "LINK_EVENTS_A", "LINK_EVENTS_B", "RESET_LOSS_A", "RESET_LOSS_B", "ERR_LOST")
HEAD_NAMES = ("COMMIT",) + COUNTER_NAMES
TELEMETRY_WORDS = len(GLOBAL_NAMES) + 2 * len(HEAD_NAMES)


@dataclass
class Frame:
    start: int            # link cycle of the sync word
    end: int              # link cycle after the last byte
    packet: object        # decode.Packet when the CRC holds, else None
    kind: int
    reason: str = ""      # why the frame is bad
    cut: bool = False     # ends in idle lanes, as a link reset leaves it


def _sync_starts(stream):
    length = len(stream)
    if length < 8:
        return []
    sync = decode.SYNC
    return np.flatnonzero(
        (stream[:length - 6] == sync[0]) & (stream[2:length - 4] == sync[1])
        & (stream[4:length - 2] == sync[2]) & (stream[6:length] == sync[3])).tolist()


def _idle_from(digits, position):
    """Cycles of zero lanes from position on."""
    rest = np.flatnonzero(digits[position:])
    return int(rest[0]) if len(rest) else len(digits) - position


def frames(digits):
    """Every framed packet in the link cycles, good or bad, in order.

    A bad frame is marked cut when, from some cycle inside it, the lanes stay
    idle for at least CUT_IDLE_CYCLES. Hunting resumes
    right after the sync word of a bad frame, so a cut frame never hides the
    frames behind it.
    """
    digits = np.asarray(digits, dtype=np.uint8)
    stream = decode.cycles_to_bytes(digits)
    length = len(stream)
    starts = _sync_starts(stream)
    found = []
    resume = 0
    for start in starts:
        if start < resume:
            continue
        head = start + 8
        later = bisect.bisect_left(starts, head)
        following = starts[later] if later < len(starts) else length
        if head + 2 * decode.HEADER > length:
            found.append(_bad(digits, start, length, 0, "frame cut off in header", following))
            resume = head
            continue
        header = bytes(stream[head:head + 2 * decode.HEADER:2])
        kind = header[0] >> 4
        total = decode.HEADER + int.from_bytes(header[2:4], "big") + 4
        end = head + 2 * total
        if end - 1 > length:
            found.append(_bad(digits, start, length, kind, "frame cut off", following))
            resume = head
            continue
        packet = decode.parse_packet(bytes(stream[head:end:2]))
        if not packet.crc_ok:
            found.append(_bad(digits, start, end, kind, f"CRC error, kind {kind}", following))
            resume = head
            continue
        found.append(Frame(start, end, packet, kind))
        resume = end
    return found


def _bad(digits, start, end, kind, reason, following):
    """A bad frame, with its cut found from the idle lanes behind it."""
    limit = min(end, following, len(digits))
    nonzero = np.flatnonzero(digits[start + 8:limit])
    cut_at = start + 8 + (int(nonzero[-1]) + 1 if len(nonzero) else 0)
    cut = cut_at < end and _idle_from(digits, cut_at) >= CUT_IDLE_CYCLES
    return Frame(start, cut_at if cut else end, None, kind, reason, cut)


def cut_prefix(digits, frame):
    """Packet bytes of a cut frame up to its cut."""
    stream = decode.cycles_to_bytes(np.asarray(digits, dtype=np.uint8))
    # a byte takes two link cycles, so a cut after an odd count leaves half a byte
    whole = (frame.end - frame.start - 8) // 2
    return bytes(stream[frame.start + 8:frame.start + 8 + 2 * whole:2])


def telemetry(packet):
    """Register values of a telemetry packet, or None when the body is wrong."""
    if packet.kind != KIND_TELEMETRY or packet.length != 4 * TELEMETRY_WORDS:
        return None
    words = [int.from_bytes(packet.body[4 * i:4 * i + 4], "big") for i in range(TELEMETRY_WORDS)]
    values = dict(zip(GLOBAL_NAMES, words))
    heads = []
    for head in range(2):
        base = len(GLOBAL_NAMES) + head * len(HEAD_NAMES)
        heads.append(dict(zip(HEAD_NAMES, words[base:base + len(HEAD_NAMES)])))
    values["heads"] = heads
    return values


def telemetry_body(registers, heads):
    """Telemetry body from register values (used by the tests)."""
    words = [registers.get(name, 0) for name in GLOBAL_NAMES]
    for head in range(2):
        words += [heads[head].get(name, 0) for name in HEAD_NAMES]
    return b"".join((w & 0xFFFFFFFF).to_bytes(4, "big") for w in words)
