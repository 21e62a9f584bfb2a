#!/usr/bin/env python3
# ============================================================================
# budget_case.py
# Directed token vectors that run both buckets dry
# ============================================================================
"""Usage: budget_case.py <folder>

Writes rate_in_a.tok, rate_out_a.tok and cfg_a.txt for head a. Bursts of
clustered events are separated by gaps of 0 to 60 us with time words at most
50 us apart, so refill intervals cover every bit of the clamped dt, and low
rates and depths make both buckets bind.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from directed import Stream, lines, write      # noqa: E402
from espmodel import regs                      # noqa: E402
from espmodel.chain import run_head            # noqa: E402


def budget():
    rng = random.Random(31)
    s = Stream(3000)
    tight = regs.with_fields(regs.DEFAULT, W=255, N=1, fl_en=0, R=40, D=30, P=300, DP=8)
    s.tick_word(3001, tight)
    time = 3002
    for burst in range(400):
        x0, y0 = rng.randrange(2, 318), rng.randrange(2, 238)
        for _ in range(rng.randrange(1, 24)):
            s.event(time, x0 + rng.randrange(-1, 2), y0 + rng.randrange(-1, 2), rng.randrange(2))
            if rng.random() < 0.3:
                time += 1
        time += rng.randrange(0, 61)
        if burst == 200:
            s.tick_word(time, regs.with_fields(tight, R=700, D=200, P=10, DP=8))
            time += 1
    s.tick_word(time + 100)
    return s


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    folder = argv[1]
    os.makedirs(folder, exist_ok=True)
    stream = budget()
    result = run_head(0, stream.tokens, stream.commits, stream.errors)
    write(os.path.join(folder, "rate_in_a.tok"), lines(result.flick_out))
    write(os.path.join(folder, "rate_out_a.tok"), lines(result.rate_out))
    write(os.path.join(folder, "cfg_a.txt"), [c.line() for c in result.configs])
    events_in = sum(1 for t in result.flick_out if t[0] == 0)
    events_out = sum(1 for t in result.rate_out if t[0] == 0)
    print(f"budget: {events_in} events in, {events_out} out, "
          f"{result.counters['DROP_BUDGET']} budget drops")
    return 0 if events_out < events_in else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
