#!/usr/bin/env python3
# ============================================================================
# check_latency.py
# Event-to-link latency of every event packet in a top-level run
# ============================================================================

"""Usage: check_latency.py <run folder> <limit_us>

Each event packet's first event is placed in simulation time through the
head's time map (simulation time of time words), and its latency is the
time at which the packet's last byte left the link. Prints the worst
latency per head and fails when any packet exceeds the limit, or when a
file is missing.
"""

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from espmodel import decode  # noqa: E402

LINK_PS = 10_000


def link_packets(path):
    """(end cycle, packet) for every good frame, in order."""
    start_ps = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"#\s*first cycle at (-?\d+) ps", line)
            if match:
                start_ps = int(match.group(1))
                break
    if start_ps is None:
        raise ValueError("no start time in downlink.bits")
    stream = decode.cycles_to_bytes(decode.read_bits(path))
    sync = bytes(decode.SYNC)
    found = []
    position = 0
    data = bytes(stream)
    while True:
        start = -1
        for offset in range(position, len(data) - 7):
            if data[offset:offset + 8:2] == sync:
                start = offset
                break
        if start < 0:
            break
        head = start + 8
        if head + 2 * decode.HEADER > len(data):
            break
        length = int.from_bytes(data[head + 4:head + 8:2], "big")
        end = head + 2 * (decode.HEADER + length + 4)
        if end > len(data):
            break
        packet = decode.parse_packet(data[head:end:2])
        if packet.crc_ok:
            found.append((start_ps + end * LINK_PS, packet))
            position = end
        else:
            position = head
    return found


def read_map(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                rows.append((int(parts[0]) * 1000, int(parts[1])))
    return rows


def event_time_ps(rows, sensor_us, before_ps):
    best = None
    for sim_ps, time_us in rows:
        if sim_ps > before_ps:
            break
        step = (sensor_us - time_us) & 0xFFFFF
        if step < 100:
            best = sim_ps + step * 1_000_000
    return best


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip())
        return 2
    folder, limit = argv[1], float(argv[2])
    try:
        packets = link_packets(os.path.join(folder, "downlink.bits"))
        maps = [read_map(os.path.join(folder, f"head_{h}.timemap")) for h in "ab"]
    except (OSError, ValueError) as error:
        print(f"FAIL latency: {error}")
        return 1
    worst = [0.0, 0.0]
    failed = 0
    counted = 0
    for end_ps, packet in packets:
        if packet.kind != 1 or packet.head > 1:
            continue
        first = event_time_ps(maps[packet.head], packet.time, end_ps)
        if first is None:
            print(f"FAIL latency: head {packet.head} packet {packet.sequence} base {packet.time} us "
                  f"not in the time map")
            failed += 1
            continue
        latency = (end_ps - first) / 1e6
        counted += 1
        worst[packet.head] = max(worst[packet.head], latency)
        if latency > limit:
            print(f"FAIL latency: head {packet.head} packet {packet.sequence} base {packet.time} us "
                  f"took {latency:.1f} us")
            failed += 1
    print(f"latency: {counted} packets, worst {worst[0]:.1f} us (a), {worst[1]:.1f} us (b), "
          f"limit {limit:.0f} us")
    if counted == 0:
        print("FAIL latency: no event packet")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
