# ============================================================================
# vectors.py
# Token-level stress vectors for the unit testbenches
# ============================================================================

"""Usage: python3 -m espmodel.vectors <folder> [--seed S] [--events N]

Writes filt, flick and rate token vectors, coder vectors, cfg_a.txt and
errors_a.txt (token index, x, group of each injected double-bit error) for
one head, built straight from tokens so that every unit sees back-to-back
neighbours, tick boundaries, commits, losses and joins.
"""

import argparse
import os
import sys

import numpy as np

from . import regs
from .chain import run_head
from .run import token_lines, write_lines
from .rx import EVENT, JOIN, LOST, TIME


def stress_tokens(seed=1, events=4000):
    rng = np.random.default_rng(seed)
    tokens = [(JOIN, 1000, 0, 0, 0, -1)]
    commits = {}
    errors = []
    time = 1000

    def tick_to(value):
        nonlocal time
        while time < value:
            time += 1
            tokens.append((TIME, time, 0, 0, 0, -1))

    def event(x, y, pol):
        tokens.append((EVENT, time, x, y, pol, -1))

    # back-to-back neighbours in a small patch
    for _ in range(events // 4):
        if rng.uniform() < 0.3:
            tick_to(time + int(rng.integers(1, 20)))
        event(int(rng.integers(100, 106)), int(rng.integers(50, 56)), int(rng.integers(2)))

    # W = 1 across tick boundaries, then N = 3
    tick_to(time + 40)
    commits[len(tokens) - 1] = regs.with_fields(regs.DEFAULT, W=1, N=1)
    for _ in range(events // 8):
        tick_to(time + int(rng.choice([0, 1, 1, 31, 32, 33])))
        event(int(rng.integers(200, 204)), int(rng.integers(100, 104)), 1)
    tick_to(time + 3)
    commits[len(tokens) - 1] = regs.with_fields(regs.DEFAULT, W=8, N=3)
    for _ in range(events // 8):
        tick_to(time + int(rng.integers(0, 3)))
        event(int(rng.integers(10, 14)), int(rng.integers(200, 204)), int(rng.integers(2)))

    # double-bit errors inside the busy patch
    for k in range(4):
        errors.append((len(tokens), 101 + k, 17 + k % 2))
        event(101 + k, 52, 1)

    # blinking places with other regions' events in between
    tick_to(time + 3)
    commits[len(tokens) - 1] = regs.with_fields(regs.DEFAULT, W=255, N=1, tmin=4, pmax=60, tol=1, K=2)
    for k in range(24):
        tick_to(time + 10 * 32 + int(rng.integers(-8, 8)))
        for place in ((40, 40), (41, 40), (40, 41), (48, 40), (41, 41)):
            event(place[0], place[1], 1)
        event(40, 40, 0)
        event(int(rng.integers(300)), int(rng.integers(230)), 1)

    # tight budget against a burst
    tick_to(time + 2)
    commits[len(tokens) - 1] = regs.with_fields(regs.DEFAULT, W=255, N=1, fl_en=0, R=40, D=30,
                                                P=300, DP=6)
    for _ in range(events // 4):
        tick_to(time + int(rng.choice([0, 0, 1, 2])))
        event(int(rng.integers(60, 64)), int(rng.integers(60, 64)), 1)

    # runs, code limits and a full packet
    tick_to(time + 200)
    commits[len(tokens) - 1] = regs.with_fields(regs.DEFAULT, W=255, N=1, fl_en=0)
    for x in range(20, 170):
        event(x, 120, 1)
        if x == 20:
            event(21 - 1, 121, 1)
    tick_to(time + 15)
    event(5, 5, 0)
    event(20, 21, 0)
    event(4, 5, 0)
    tick_to(time + 16)
    event(5, 6, 1)
    for k in range(130):
        event((k * 17) % 300, (k * 29) % 230, k & 1)
        event((k * 17) % 300 + 1, (k * 29) % 230 + 1, k & 1)

    # loss and rejoin with the time base moved back
    tokens.append((LOST, time, 0, 0, 0, -1))
    time -= 700
    tokens.append((JOIN, time, 0, 0, 0, -1))
    for _ in range(200):
        tick_to(time + int(rng.integers(0, 3)))
        event(int(rng.integers(150, 155)), int(rng.integers(150, 155)), 1)
    tick_to(time + 60)
    return tokens, commits, errors


def write(folder, seed=1, events=4000):
    os.makedirs(folder, exist_ok=True)
    tokens, commits, errors = stress_tokens(seed, events)
    result = run_head(0, tokens, commits, errors)
    write_lines(os.path.join(folder, "filt_in_a.tok"), token_lines(result.filt_in))
    write_lines(os.path.join(folder, "filt_out_a.tok"), token_lines(result.flick_in))
    write_lines(os.path.join(folder, "flick_in_a.tok"), token_lines(result.flick_in))
    write_lines(os.path.join(folder, "flick_out_a.tok"), token_lines(result.flick_out))
    write_lines(os.path.join(folder, "rate_in_a.tok"), token_lines(result.flick_out))
    write_lines(os.path.join(folder, "rate_out_a.tok"), token_lines(result.rate_out))
    write_lines(os.path.join(folder, "coder_in_a.tok"), token_lines(result.rate_out))
    write_lines(os.path.join(folder, "coder_out_a.packets"), [p.hex() for p in result.packets])
    write_lines(os.path.join(folder, "cfg_a.txt"), [c.line() for c in result.configs])
    write_lines(os.path.join(folder, "errors_a.txt"), [f"{i} {x} {g}" for i, x, g in errors])
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(prog="espmodel.vectors")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=4000)
    args = parser.parse_args(argv)
    result = write(args.folder, args.seed, args.events)
    counters = result.counters
    print(" ".join(f"{k}={counters[k]}" for k in ("ACCEPTED", "DROP_FILTER", "DROP_FLICKER",
                                                   "DROP_BUDGET", "CODED", "PACKETS")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
