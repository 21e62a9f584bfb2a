# ============================================================================
# linkgen.py
# Downlink cycle streams for the compare tests
# ============================================================================

from espmodel import decode
from espmodel.crc import crc32


def telemetry(sequence):
    packet = bytes([0x20, sequence & 0xFF, 0, 8, 0, 0, 0, 0, 0, 0, 0, 1]) + bytes(8)
    return packet + crc32(packet).to_bytes(4, "big")


def write_bits(path, packets_a, packets_b, skip=(), flip=None, gap_cycles=3):
    """Interleave both heads' packets with telemetry frames into link cycles."""
    order = []
    longest = max(len(packets_a), len(packets_b))
    for i in range(longest):
        for head, packets in (("a", packets_a), ("b", packets_b)):
            if i < len(packets) and (head, i) not in skip:
                order.append(packets[i])
        if i % 7 == 3:
            order.append(telemetry(i))
    digits = [0] * 5
    for k, packet in enumerate(order):
        digits += decode.bytes_to_cycles(decode.SYNC + packet)
        digits += [0] * (gap_cycles + k % 4)
    if flip is not None:
        digits[flip] ^= 1
    with open(path, "w") as handle:
        for start in range(0, len(digits), 64):
            handle.write("".join(f"{d:x}" for d in digits[start:start + 64]) + "\n")


def expected_packets(folder, head):
    with open(f"{folder}/expected_{head}.packets") as handle:
        return [bytes.fromhex(line.strip()) for line in handle
                if line.strip() and not line.startswith("#")]
