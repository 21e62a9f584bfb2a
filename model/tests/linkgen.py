# ============================================================================
# linkgen.py
# Downlink cycle streams for the compare tests
# ============================================================================

import os

from espmodel import decode, link
from espmodel.crc import crc32

IDLE_BEFORE_LAST = 1200


def seal(packet):
    return packet + crc32(packet).to_bytes(4, "big")


def telemetry(sequence, heads=({}, {}), registers=None):
    body = link.telemetry_body(registers or {}, heads)
    header = bytes([link.KIND_TELEMETRY << 4, sequence & 0xFF]) + len(body).to_bytes(2, "big") \
        + bytes(8)
    return seal(header + body)


def read_counters(folder, head):
    values = {}
    with open(os.path.join(folder, f"expected_{head}.counters")) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, value = line.split()
                values[name] = int(value)
    return values


def final_telemetry(sequence, counters, packets, registers=None):
    """Telemetry as the image reports it once the packet path is idle."""
    registers = dict(registers or {})
    for name, head_packets in zip("ab", packets):
        events = sum(decode.parse_packet(p).count for p in head_packets)
        registers.setdefault(f"LINK_EVENTS_{name.upper()}", events)
    return telemetry(sequence, counters, registers)


def cycles(items, gap_cycles=3):
    """Link cycles of frames, cut frames and idle stretches.

    An item is a packet (bytes), ("cut", packet, bytes kept) for a frame
    cut by a link reset, or ("idle", cycles).
    """
    digits = [0] * 5
    for k, item in enumerate(items):
        if isinstance(item, tuple) and item[0] == "idle":
            digits += [0] * item[1]
            continue
        if isinstance(item, tuple):
            digits += decode.bytes_to_cycles(decode.SYNC + item[1][:item[2]])
            digits += [0] * 300
            continue
        digits += decode.bytes_to_cycles(decode.SYNC + item)
        digits += [0] * (gap_cycles + k % 4)
    return digits


def write_digits(path, digits):
    with open(path, "w") as handle:
        handle.write("# first cycle at 0 ps\n")
        for start in range(0, len(digits), 64):
            handle.write("".join(f"{d:x}" for d in digits[start:start + 64]) + "\n")


def write_bits(path, packets_a, packets_b, skip=(), flip=None, gap_cycles=3):
    """Interleave both heads' packets with telemetry frames into link cycles.

    The stream ends with a telemetry frame carrying the model's counters,
    taken after the last event frame.
    """
    folder = os.path.dirname(path)
    order = []
    sent = ([], [])
    sequence = 0
    longest = max(len(packets_a), len(packets_b))
    for i in range(longest):
        for index, (head, packets) in enumerate((("a", packets_a), ("b", packets_b))):
            if i < len(packets) and (head, i) not in skip:
                order.append(packets[i])
                sent[index].append(packets[i])
        if i % 7 == 3:
            order.append(telemetry(sequence))
            sequence += 1
    counters = [read_counters(folder, head) for head in "ab"]
    order += [("idle", IDLE_BEFORE_LAST), final_telemetry(sequence, counters, sent)]
    digits = cycles(order, gap_cycles)
    if flip is not None:
        digits[flip] ^= 1
    write_digits(path, digits)


def expected_packets(folder, head):
    with open(f"{folder}/expected_{head}.packets") as handle:
        return [bytes.fromhex(line.strip()) for line in handle
                if line.strip() and not line.startswith("#")]

