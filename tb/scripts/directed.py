#!/usr/bin/env python3
# ============================================================================
# directed.py
# Directed unit token vectors for the filter and flicker hazards
# ============================================================================

"""Usage: directed.py <name> <folder>

Writes the unit files of one directed case (filt, flick, rate and coder
token vectors, cfg and errors.cmds for head a) with the expected outputs
from the model. Names: dr4 (double-bit error with back-to-back neighbours
and W = 1 across a tick boundary), dr5 (dense bursts at one event per cycle
for read and write collisions), dr10 (r,r, r,s,r and r,s,t,r on flicker
regions), rv1 (blinking sources read out in a random order, 200 ms),
s1 (locked regions of every block left idle for 700 and 1,100 ticks, and
one whose reference stops) and adjacent (bursts that keep one flicker
region in consecutive tokens, at spacings that reach every update case).
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from espmodel import analysis, regs            # noqa: E402
from espmodel.chain import run_head            # noqa: E402
from espmodel.rx import EVENT, TIME, JOIN      # noqa: E402


class Stream:
    def __init__(self, start):
        self.tokens = [(JOIN, start, 0, 0, 0, -1)]
        self.time = start
        self.last_time_word = start
        self.commits = {}
        self.errors = []
        self.events = 0

    def advance(self, time):
        # time words at least every 64 us, as the sensor sends them
        while time - self.last_time_word > 50:
            self.last_time_word += 50
            self.tokens.append((TIME, self.last_time_word, 0, 0, 0, -1))
        self.time = max(self.time, time)

    def tick_word(self, time, config=None):
        self.advance(time)
        self.last_time_word = time
        if config is not None:
            self.commits[len(self.tokens)] = config
        self.tokens.append((TIME, time, 0, 0, 0, -1))

    def event(self, time, x, y, pol=1):
        self.advance(time)
        self.tokens.append((EVENT, time, x, y, pol, self.events))
        self.events += 1

    def error(self, x, group):
        """Double-bit error in the word before the next token."""
        self.errors.append((len(self.tokens), x, group))


def dr4():
    s = Stream(1000)

    # fill a neighbourhood, then break its middle word
    for dy in range(-1, 2):
        for dx in range(-1, 2):
            s.event(1010, 100 + dx, 31 + dy, 1)
    s.tick_word(1040)
    s.error(100, 10)

    # back-to-back neighbours read the broken word before its write-back lands
    s.event(1041, 100, 31, 1)
    s.event(1041, 101, 31, 0)
    s.event(1041, 100, 32, 1)
    s.event(1041, 99, 30, 1)
    s.event(1041, 100, 30, 0)
    s.event(1060, 101, 32, 1)
    s.event(1200, 100, 31, 1)

    # a second error hit twice in flight
    s.tick_word(1300)
    s.error(200, 50)
    s.event(1301, 200, 151, 1)
    s.event(1301, 201, 150, 1)
    s.event(1301, 199, 152, 0)

    # W = 1: only a neighbour in the same 32 us tick is fresh
    w1 = regs.with_fields(regs.DEFAULT, W=1)
    s.tick_word(1400, w1)
    for base in range(1503, 1503 + 32 * 12, 32):
        tick_end = (base // 32) * 32 + 31
        s.event(tick_end, 50, 50, 1)
        s.event(tick_end + 1, 51, 50, 1)
        s.event(tick_end + 1, 52, 50, 1)
        s.event(tick_end + 1, 51, 51, 0)
        s.event(tick_end + 2, 50, 51, 1)
    s.tick_word(2000)
    return s


def dr5():
    rng = random.Random(5)
    s = Stream(4000)
    time = 4001
    # dense patches where each event's word meets its predecessors' writes
    for patch, (x0, y0) in enumerate(((10, 10), (160, 120), (314, 234), (0, 0), (200, 3))):
        for _ in range(1500):
            x = min(319, x0 + rng.randrange(6))
            y = min(239, y0 + rng.randrange(6))
            s.event(time, x, y, rng.randrange(2))
            if rng.random() < 0.2:
                time += 1
        time += 200
    # the same column stack, one event per cycle down a 3-row word
    for repeat in range(200):
        for y in range(60, 66):
            s.event(time, 77, y, repeat & 1)
        time += 1
    s.tick_word(time + 100)
    return s


def dr10():
    s = Stream(20000)
    # region r (8,1) at place (2,2); s in the same EBR block, t in another
    r = (8 * 8 + 2, 1 * 8 + 2)
    r2 = (8 * 8 + 2, 1 * 8 + 3)
    s_pos = (20 * 8 + 4, 4 * 8 + 4)
    t_pos = (30 * 8 + 1, 2 * 8 + 6)
    r_b = (12 * 8 + 5, 7 * 8 + 5)
    r_b2 = (12 * 8 + 6, 7 * 8 + 5)
    r_c = (33 * 8 + 3, 20 * 8 + 2)
    for onset in range(12):
        time = 20100 + onset * 640
        # neighbours first so that every listed event passes the filter
        for x, y in (r, s_pos, t_pos, r_b):
            s.event(time, x + 1, y + 1, 0)
        s.event(time, *r, 1)
        s.event(time, *s_pos, 1)
        s.event(time, *r2, 1)
        s.event(time + 1, *r_b, 1)
        s.event(time + 1, *s_pos, 0)
        s.event(time + 1, *t_pos, 1)
        s.event(time + 1, *r_b2, 0)
        # r,r at the next onset of a third region
        s.event(time + 2, r_c[0] + 1, r_c[1] + 1, 0)
        s.event(time + 2, *r_c, 1)
        s.event(time + 2, r_c[0] + 1, r_c[1], 1)
        # a later off event while locked
        s.event(time + 300, r[0] + 1, r[1], 0)
    s.tick_word(20100 + 12 * 640 + 100)
    return s


def s1():
    # one region per table block, locked, then left without events so that
    # only aging, by the read or by the scrub, can end the lock
    s = Stream(30000)
    places = [(8 * 5 + 3, 8 * row + 4) for row in (0, 1, 2, 3, 4, 5)]
    for onset in range(8):
        time = 30100 + onset * 640
        for x, y in places:
            s.event(time, x + 1, y + 1, 0)
            s.event(time, x, y, 1)
    last = 30100 + 7 * 640

    # a locked region whose reference stops: another place at exactly
    # 2P - 2 tol - 1 ticks (outside the skip window), then at every period
    # until the sixth burst without the reference ends the lock
    x, y = 8 * 10 + 3, 8 * 2 + 4
    for onset in range(8):
        time = 30100 + onset * 640
        s.event(time, x + 1, y + 1, 0)
        s.event(time, x, y, 1)
    base = last // 32
    for ticks in (35, 40, 60, 80, 100, 120, 140):
        time = (base + ticks) * 32 + 5
        s.event(time, x + 2, y + 1, 0)
        s.event(time, x + 1, y, 1)
    # 700 ticks for the first three regions, 1,100 for the others
    for ticks, group in ((700, places[:3]), (1100, places[3:])):
        s.tick_word(last + ticks * 32)
        for x, y in group:
            s.event(last + ticks * 32 + 5, x + 2, y + 1, 0)
            s.event(last + ticks * 32 + 5, x + 1, y, 0)
    s.tick_word(last + 1100 * 32 + 200)
    return s


def adjacent():
    # Each burst is a 3 x 3 patch inside one region, so that its events
    # reach the detector in consecutive cycles. The spacing is mostly the
    # region's period, else doubled, a few ticks off, within the burst's
    # own tick or long enough to age the region. A burst may cross a tick
    # boundary, and tmin down to 0 makes consecutive events of one burst
    # meet the interval tests instead of the early case.
    rng = random.Random(13)
    s = Stream(1000)
    regions = [((5, 3), 17), ((12, 4), 20), ((20, 5), 36), ((27, 6), 50), ((33, 7), 64), ((38, 8), 24)]
    origin = {index: (2, 3) for index in range(len(regions))}
    due = [1100 + 7 * index for index in range(len(regions))]
    for burst in range(900):
        index = min(range(len(regions)), key=lambda i: due[i])
        (column, row), period = regions[index]
        time = max(due[index], s.time)
        if burst % 150 == 75:
            s.tick_word(time, regs.with_fields(regs.DEFAULT, K=rng.randint(1, 4), tol=rng.randint(0, 4),
                                               tmin=rng.choice((0, 1, 2, 8, 16)),
                                               pmax=rng.choice((200, 400, 511))))
        if rng.random() < 0.25:
            origin[index] = (rng.randrange(6), rng.randrange(6))
        left, top = origin[index]
        patch = [(column * 8 + left + dx, row * 8 + top + dy) for dy in range(3) for dx in range(3)]
        rng.shuffle(patch)
        for x, y in patch:
            s.event(time, x, y, int(rng.random() < 0.85))
            time += rng.choice((0, 0, 1, 5))
        pick = rng.random()
        if pick < 0.55:
            ticks = period
        elif pick < 0.70:
            ticks = 2 * period
        elif pick < 0.90:
            ticks = period + rng.choice((-6, -4, -3, 3, 4, 6))
        elif pick < 0.97:
            ticks = rng.randint(0, 1)
        else:
            ticks = 700
        due[index] = due[index] + 32 * ticks + rng.randrange(32)
    s.tick_word(max(due) + 100)

    # Then every event passes the filter (N = 0) and runs of one region
    # follow each other with no TIME word between, a few ticks apart, so
    # that consecutive events meet each other's period tests. One run in
    # five founds a pattern, sets P = pmax, keeps it through a skip beyond
    # pmax and then matches, which locks only if the match sees the period
    # set two events earlier.
    time = s.time + 100
    settings = regs.DEFAULT
    for run in range(1300):
        if run % 260 == 0:
            settings = regs.with_fields(regs.DEFAULT, N=0, K=rng.randint(1, 3), tol=rng.randint(0, 1),
                                        tmin=0, pmax=rng.choice((3, 4, 6)))
            s.tick_word(time, settings)
        column, row = rng.choice(((6, 9), (14, 10), (22, 11)))
        if rng.random() < 0.2:
            period = settings.pmax
            gaps = [2 * period + 4, period, 2 * period] + [period] * rng.randint(1, 3)
            places = [(2, 3)] * len(gaps)
        else:
            gaps = [rng.choice((0, 0, 1, 1, 2, 2, 3, 4, 6)) for _ in range(rng.randint(2, 8))]
            places = [(2, 3) if rng.random() < 0.6 else (rng.randrange(8), rng.randrange(8)) for _ in gaps]
        for gap, (left, top) in zip(gaps, places):
            time += 32 * gap + rng.randrange(4)
            s.tokens.append((EVENT, time, column * 8 + left, row * 8 + top, int(rng.random() < 0.9), s.events))
            s.events += 1
        s.time = time
        s.last_time_word = time
    s.tick_word(time + 100)
    if s.time >= 1 << 20:
        raise ValueError(f"adjacent: time {s.time} beyond the 20-bit time field")
    return s


def rv1():
    events = analysis.flicker_scene(1.0, 200_000.0, 57)
    s = Stream(0)
    s.tokens = analysis.direct_tokens(events, start_time=3000)
    return s


CASES = {"dr4": dr4, "dr5": dr5, "dr10": dr10, "rv1": rv1, "s1": s1, "adjacent": adjacent}


def lines(tokens):
    return [" ".join(str(value) for value in token) for token in tokens]


def write(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(row + "\n")


def main(argv):
    if len(argv) != 3 or argv[1] not in CASES:
        print(__doc__.strip())
        return 2
    stream = CASES[argv[1]]()
    folder = argv[2]
    os.makedirs(folder, exist_ok=True)
    result = run_head(0, stream.tokens, stream.commits, stream.errors)
    write(os.path.join(folder, "filt_in_a.tok"), lines(result.filt_in))
    write(os.path.join(folder, "filt_out_a.tok"), lines(result.flick_in))
    write(os.path.join(folder, "flick_in_a.tok"), lines(result.flick_in))
    write(os.path.join(folder, "flick_out_a.tok"), lines(result.flick_out))
    write(os.path.join(folder, "rate_in_a.tok"), lines(result.flick_out))
    write(os.path.join(folder, "rate_out_a.tok"), lines(result.rate_out))
    write(os.path.join(folder, "coder_in_a.tok"), lines(result.rate_out))
    write(os.path.join(folder, "coder_out_a.packets"), [p.hex() for p in result.packets])
    write(os.path.join(folder, "cfg_a.txt"), [c.line() for c in result.configs])
    write(os.path.join(folder, "errors.cmds"), [f"0 {x} {g} {i}" for i, x, g in stream.errors])
    counters = result.counters
    print(f"{argv[1]}: {len(result.filt_in)} tokens, {counters['ACCEPTED']} events, "
          f"{counters['DROP_FILTER']} filter drops, {counters['DROP_FLICKER']} flicker drops, "
          f"{len(stream.errors)} injected errors")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
