# ============================================================================
# resetgen.py
# Downlinks of heads cut by domain resets, built from the model
# ============================================================================

import os

from espmodel import decode
from espmodel.chain import run_head
from espmodel.coder import Coder
from espmodel.rx import receive
from espmodel.sensor import read_words
from linkgen import cycles, final_telemetry, read_counters, seal, telemetry, write_digits

HEAD_INDEX = {"a": 0, "b": 1}


def words_of(folder, head):
    return read_words(os.path.join(folder, f"head_{head}.words"))


def receiver_reset(folder, head, word):
    """Run of a head whose receiver restarts its hunt at `word`.

    A clock stop at that word makes the receiver send LOST, hunt from the
    next bit and join on the next confirmed time word, which is what a
    reset of the rx domain does to the token stream.
    """
    words, directives = words_of(folder, head)
    tokens = receive(words, sorted(directives + [(word, "Z", 64)])).tokens
    return run_head(HEAD_INDEX[head], tokens)


def restarted_core(folder, head, word):
    """Run of a head whose core starts again at `word`, joined on its words."""
    words, directives = words_of(folder, head)
    shifted = [(p - word, k, v) for p, k, v in directives if p >= word]
    tokens = receive(words[word:], shifted).tokens
    return run_head(HEAD_INDEX[head], tokens)


def sent_before(packets, time_us):
    """Packets of a run that surely closed before sensor time time_us."""
    return sum(1 for packet in packets if decode.parse_packet(packet).time + 48 + 64 < time_us)


def sensor_time(folder, head, word):
    """Time of the last time word before `word`."""
    words, _ = words_of(folder, head)
    for index in range(word - 1, -1, -1):
        value = int(words[index])
        if value >> 28 == 0xA:
            return (value >> 8) & 0xFFFFF
    return 0


def drop_event(packet, position):
    """The packet with one event removed, re-coded and re-sealed."""
    parsed = decode.parse_packet(packet)
    events = parsed.events()
    del events[position]
    coder = Coder(parsed.head)
    coder.sequence = parsed.sequence
    for t, x, y, p in events:
        coder.token(0, t, x, y, p)
    coder.token(2, events[-1][0])
    raw = bytearray(coder.packets[0])
    raw[6:8] = parsed.flags.to_bytes(2, "big")
    raw[8:12] = parsed.time.to_bytes(4, "big")
    return seal(bytes(raw[:-4]))


def write_link(folder, heads, registers=None, cut=None, counters=None):
    """downlink.bits from both heads' packets, a final telemetry frame and
    optionally a frame cut after some bytes (cut = (position, packet, kept)).
    """
    counters = counters or [read_counters(folder, h) for h in "ab"]
    order = []
    longest = max(len(p) for p in heads)
    sequence = 0
    for i in range(longest):
        for packets in heads:
            if i < len(packets):
                order.append(packets[i])
        if i % 9 == 4:
            order.append(telemetry(sequence))
            sequence += 1
        if cut is not None and cut[0] == i:
            order.append(("cut", cut[1], cut[2]))
    order += [("idle", 1200), final_telemetry(sequence, counters, heads, registers)]
    write_digits(os.path.join(folder, "downlink.bits"), cycles(order))


def write_resets(folder, rows):
    with open(os.path.join(folder, "resets.cmds"), "w") as handle:
        for time_ns, domain in rows:
            handle.write(f"{time_ns} {domain}\n")

