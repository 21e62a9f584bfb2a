#!/usr/bin/env python3
# ============================================================================
# rx_case.py
# Receiver unit cases and their model tokens
# ============================================================================

"""Usage: rx_case.py <name> <folder>

Writes head_a.words for the receiver testbench, the tokens the model's
receiver gives for it (rx_out_a.tok) and its counters (rx_counts_a.txt).
Names: start (a plain stream with the time base about to wrap), stop (clock
losses right after bursts of events and time words) and slip (bit slips and
corrupted words).
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from espmodel.rx import receive                       # noqa: E402
from espmodel.sensor import event_word, time_word     # noqa: E402

SLOT_NS = 16
MASK = (1 << 20) - 1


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


CASES = {"start": start, "stop": stop, "slip": slip}


def main(argv):
    if len(argv) != 3 or argv[1] not in CASES:
        print(__doc__.strip())
        return 2
    folder = argv[2]
    os.makedirs(folder, exist_ok=True)
    words = CASES[argv[1]]()
    with open(os.path.join(folder, "head_a.words"), "w") as handle:
        handle.write("\n".join(words.lines()) + "\n")
    result = receive(words.words, words.directives)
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
