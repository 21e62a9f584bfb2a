#!/usr/bin/env python3
# ============================================================================
# rx_case.py
# Receiver unit cases and their model tokens
# ============================================================================

"""Usage: rx_case.py <name> <folder>

Writes head_a.words for the receiver testbench, the tokens the model's
receiver gives for it (rx_out_a.tok) and its counters (rx_counts_a.txt).
Names: start (a plain stream with the time base about to wrap), stop (clock
losses right after bursts of events and time words), slip (bit slips and
corrupted words) and cut0 to cut3 (clock losses 0 to 7 bit times into a
word, for a pre-roll of 1500 to 1503 bit times).
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from espmodel.rx import receive                       # noqa: E402
from espmodel.crc import crc8                         # noqa: E402
from espmodel.sensor import event_word, time_word     # noqa: E402

SLOT_NS = 16
MASK = (1 << 20) - 1
PREROLL_BITS = 1500


class Words:
    def __init__(self, base, seed):
        self.base = base
        self.slot = 0
        self.offset = 0
        self.words = []
        self.directives = []
        self.random = random.Random(seed)

    def now(self):
        return (self.base + self.offset + self.slot * SLOT_NS // 1000) & MASK

    def idle(self, count):
        for _ in range(count):
            self.words.append(time_word(self.now()))
            self.slot += 1

    def events(self, count, share=0.4):
        """Slots that carry an event with probability share, else idle."""
        for _ in range(count):
            if self.random.random() < share:
                self.event()
            else:
                self.idle(1)

    def event(self, x=None, y=None):
        x = self.random.randrange(320) if x is None else x
        y = self.random.randrange(240) if y is None else y
        self.words.append(event_word(x, y, self.random.randrange(2), self.now()))
        self.slot += 1

    def corrupt(self):
        """An event word with a broken check field."""
        self.words.append(event_word(self.random.randrange(320), self.random.randrange(240), 1,
                                     self.now()) ^ 1)
        self.slot += 1

    def directive(self, kind, value):
        self.directives.append((len(self.words), kind, value))
        if kind == "Z":
            self.slot += value

    def lines(self):
        out = []
        pending = sorted(self.directives)
        for index, word in enumerate(self.words):
            while pending and pending[0][0] == index:
                out.append(f"{pending[0][1]} {pending[0][2]}")
                pending.pop(0)
            out.append(f"{word:08x}")
        return out


def start():
    w = Words(1048300, 3)
    w.idle(20)
    w.events(20000)
    return w


def stop():
    w = Words(200000, 5)
    w.idle(20)
    for burst in range(8):
        w.events(1500)
        # a burst of events, or of fresh time words, up to the stop
        if burst % 2 == 0:
            for k in range(6):
                w.event(10 + 20 * k, 5 + 25 * burst)
        else:
            for _ in range(6):
                w.offset += 1
                w.idle(1)
        w.directive("Z", 100 + 7 * burst)
        w.idle(40)
    w.events(1500)
    return w


def slip():
    w = Words(500000, 7)
    w.idle(20)
    for round_index in range(14):
        w.events(1000)
        w.corrupt()
        w.events(300)
        # four bad words in sixteen lose sync without a slip
        for _ in range(2 + round_index % 3):
            w.corrupt()
            w.events(4)
        w.events(600, share=0.7)
        w.directive("K", 1 + round_index % 7)
        w.events(1000, share=0.7)
    return w


def cut():
    """Clock losses after 0 to 7 extra bit times, behind events, a corrupted
    word or a new time word 24 to 31 bit times before the stop."""
    w = Words(700000, 13)
    w.idle(20)
    for burst in range(32):
        extra = (burst + 4) % 8
        variant = burst // 8
        w.events(400)
        for k in range(8):
            if variant == 1 and k == 4:
                w.corrupt()
            elif variant == 2 and k == 4:
                w.offset += 1
                w.idle(1)
            else:
                w.event()
        if extra:
            w.directive("K", extra)

        # The clock returns early in a microsecond, so that the time words
        # do not step while the receiver leaves its reset, and at a time
        # whose repeated word shows no other time word at a bit offset. The
        # receiver hunts from its reset release, which the model does not
        # place, so such a word could take the lock.
        length = 100
        while ((w.slot + length) * SLOT_NS % 1000 >= 200
               or false_time(w.base + w.offset + (w.slot + length) * SLOT_NS // 1000)):
            length += 1
        w.directive("Z", length)
        w.idle(40)
    w.events(1500)
    return w


def false_time(value):
    """True when a run of time words of this value holds a valid time word
    at some bit offset."""
    word = time_word(value & MASK)
    for offset in range(1, 8):
        seen = 0
        for lane in range(4):
            byte = (word >> (24 - 8 * lane)) & 0xFF
            seen |= ((byte << offset | byte >> (8 - offset)) & 0xFF) << (24 - 8 * lane)
        if seen >> 28 == 0xA and crc8(seen) == seen & 0xFF:
            return True
    return False


def stop_phases(lines, preroll_bits):
    """Gearing phase at each clock loss of a word file as the serializer
    plays it: bit times from the last word's last bit to the next rx clock
    edge, 0 when the edge takes that bit itself.

    The serializer toggles its clock once a bit from low and drives it low
    at a stop. The divided rx clock rises on every second rising edge, the
    first at the first bit of the pre-roll, so while the clock runs its
    edges are four bit times apart.
    """
    level = divided = 0
    edge = -1
    last_rx_edge = None
    phase = None
    phases = []

    def bit():
        nonlocal level, divided, edge, last_rx_edge
        edge += 1
        level ^= 1
        if level:
            divided ^= 1
            if divided:
                last_rx_edge = edge

    for _ in range(preroll_bits):
        bit()
    for line in lines:
        kind, *value = line.split()
        if kind == "K":
            for _ in range(int(value[0])):
                bit()
        elif kind == "Z":
            if int(value[0]) >= 64:
                phases.append(phase)
            level = 0
        else:
            for _ in range(8):
                bit()
            phase = (last_rx_edge - edge) % 4
    return phases


CASES = {"start": start, "stop": stop, "slip": slip, "cut0": cut, "cut1": cut, "cut2": cut,
         "cut3": cut}


def main(argv):
    if len(argv) != 3 or argv[1] not in CASES:
        print(__doc__.strip())
        return 2
    folder = argv[2]
    os.makedirs(folder, exist_ok=True)
    words = CASES[argv[1]]()
    lines = words.lines()
    with open(os.path.join(folder, "head_a.words"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    phases = None
    if argv[1].startswith("cut"):
        phases = stop_phases(lines, PREROLL_BITS + int(argv[1][3:]))
    result = receive(words.words, words.directives, phases)
    with open(os.path.join(folder, "rx_out_a.tok"), "w") as handle:
        for kind, time, x, y, pol, _ in result.tokens:
            handle.write(f"{kind} {time} {x} {y} {pol} 0\n")
    with open(os.path.join(folder, "rx_counts_a.txt"), "w") as handle:
        handle.write(f"BAD_WORDS {result.bad_words}\nDROP_RESYNC {result.resync}\n"
                     f"DROP_RESET 0\nLOST {result.lost}\n")
    print(f"{argv[1]}: {len(words.words)} words, {len(result.tokens)} tokens, "
          f"{result.bad_words} bad words, {result.resync} resync, {result.lost} lost")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
