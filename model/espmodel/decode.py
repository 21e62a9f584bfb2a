# ============================================================================
# decode.py
# Downlink frame, packet and event decoder
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from .crc import crc32

SYNC = bytes.fromhex("1ACFFC1D")
MASK = (1 << 20) - 1
HEADER = 12


class DecodeError(ValueError):
    pass


@dataclass
class Packet:
    kind: int
    head: int
    sequence: int
    length: int
    count: int
    flags: int
    time: int
    body: bytes
    raw: bytes
    crc_ok: bool

    def events(self):
        return decode_body(self.body, self.time, self.count)


def parse_packet(raw):
    raw = bytes(raw)
    if len(raw) < HEADER + 4:
        raise DecodeError("packet shorter than header and CRC")
    length = int.from_bytes(raw[2:4], "big")
    if len(raw) != HEADER + length + 4:
        raise DecodeError(f"packet of {len(raw)} bytes, header says body {length}")
    check = int.from_bytes(raw[-4:], "big")
    return Packet(kind=raw[0] >> 4, head=raw[0] & 0xF, sequence=raw[1], length=length,
                  count=int.from_bytes(raw[4:6], "big"), flags=int.from_bytes(raw[6:8], "big"),
                  time=int.from_bytes(raw[8:12], "big"), body=raw[HEADER:-4], raw=raw,
                  crc_ok=crc32(raw[:-4]) == check)


def decode_body(body, base, count=None):
    """Events (t, x, y, p) of an event packet body."""
    events = []
    i = 0
    while i < len(body):
        first = body[i]
        if first & 0x80 == 0:
            if not events:
                raise DecodeError("packet starts with a SHORT code")
            value = int.from_bytes(body[i:i + 2], "big")
            t, x, y, p = events[-1]
            dx = (value >> 5) & 0x1F
            dy = value & 0x1F
            dx -= 32 if dx & 0x10 else 0
            dy -= 32 if dy & 0x10 else 0
            events.append(((t + ((value >> 10) & 0xF)) & MASK, x + dx, y + dy, (value >> 14) & 1))
            i += 2
        elif first & 0xC0 == 0x80:
            if not events:
                raise DecodeError("packet starts with a RUN code")
            t, x, y, p = events[-1]
            for k in range(1, (first & 0x3F) + 2):
                events.append((t, x + k, y, p))
            i += 1
        elif first & 0xE0 == 0xC0:
            if i + 5 > len(body):
                raise DecodeError("truncated ABS code")
            value = int.from_bytes(body[i:i + 5], "big")
            reference = events[-1][0] if events else base
            events.append(((reference + (value & 0x7FFFF)) & MASK, (value >> 27) & 0x1FF,
                           (value >> 19) & 0xFF, (value >> 36) & 1))
            i += 5
        else:
            raise DecodeError(f"unknown code byte {first:02x}")
    if count is not None and count != len(events):
        raise DecodeError(f"header counts {count} events, body holds {len(events)}")
    return events


def read_bits(path):
    """Hex digits of downlink.bits, one per link cycle."""
    digits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            try:
                digits.extend(int(c, 16) for c in text)
            except ValueError:
                raise DecodeError(f"{path}:{number}: not hex: '{line.rstrip()}'") from None
    return np.array(digits, dtype=np.uint8)


def cycles_to_bytes(digits):
    """Byte starting at each link cycle: lane 0 high nibble, lane 1 low nibble."""
    digits = np.asarray(digits, dtype=np.uint16)
    if len(digits) < 2:
        return np.zeros(0, dtype=np.uint8)
    a, b = digits[:-1], digits[1:]
    value = ((a >> 2) << 6) | ((b >> 2) << 4) | ((a & 3) << 2) | (b & 3)
    return value.astype(np.uint8)


def bytes_to_cycles(data):
    """Link cycles of a byte sequence (used by the tests and the vectors)."""
    out = []
    for byte in data:
        out.append(((byte >> 6) & 3) << 2 | ((byte >> 2) & 3))
        out.append(((byte >> 4) & 3) << 2 | (byte & 3))
    return out


@dataclass
class Downlink:
    packets: list = field(default_factory=list)
    bad_frames: list = field(default_factory=list)   # (cycle, reason)


def frames(digits):
    """Every framed packet found in the link cycles, in order."""
    stream = cycles_to_bytes(digits)
    length = len(stream)
    result = Downlink()
    if length < 8:
        return result
    candidates = np.flatnonzero(
        (stream[:length - 6] == SYNC[0]) & (stream[2:length - 4] == SYNC[1])
        & (stream[4:length - 2] == SYNC[2]) & (stream[6:length] == SYNC[3]))
    resume = 0
    for start in candidates.tolist():
        if start < resume:
            continue
        head = start + 8
        if head + 2 * HEADER > length:
            result.bad_frames.append((start, "frame cut off in header"))
            break
        header_bytes = stream[head:head + 2 * HEADER:2]
        body = int.from_bytes(bytes(header_bytes[2:4]), "big")
        total = HEADER + body + 4
        end = head + 2 * total
        if end - 1 > length:
            result.bad_frames.append((start, "frame cut off"))
            break
        raw = bytes(stream[head:end:2])
        packet = parse_packet(raw)
        if not packet.crc_ok:
            result.bad_frames.append((start, f"CRC error, kind {packet.kind}"))
            resume = head
            continue
        result.packets.append(packet)
        resume = end
    return result
