# ============================================================================
# compare.py
# Check a testbench's downlink against the model
# ============================================================================

"""Usage: python3 -m espmodel.compare <case folder>

The model is run again on the folder's input files, with commits.txt when
the case writes registers, and downlink.bits is decoded into frames.
"""

import os
import sys

from . import decode
from .run import HEADS, CaseError, head_writes, read_uplink, run, write_lines


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            self.lines.append(f"PASS {name}")
        else:
            self.failed += 1
            self.lines.append(f"FAIL {name}" + (f": {detail}" if detail else ""))
        return ok


def first_difference(expected, actual):
    for i, (a, b) in enumerate(zip(expected, actual)):
        if a != b:
            return f"item {i}: expected {a}, got {b}"
    return f"expected {len(expected)} items, got {len(actual)}"


def compare(folder):
    checks = Checks()
    commits_path = os.path.join(folder, "commits.txt")
    try:
        writes = head_writes(read_uplink(folder))
        if writes and not os.path.exists(commits_path):
            checks.check("commits.txt present", False, "the case writes registers")
            runs = run(folder)
        else:
            runs = run(folder, commits_path if os.path.exists(commits_path) else None)
    except (CaseError, ValueError, OSError) as error:
        checks.check("model run", False, str(error))
        return checks

    bits_path = os.path.join(folder, "downlink.bits")
    try:
        digits = decode.read_bits(bits_path)
    except (OSError, decode.DecodeError) as error:
        checks.check("downlink.bits readable", False, str(error))
        return checks
    link = decode.frames(digits)
    checks.check("frames decoded", len(link.packets) > 0, "no frame found")
    for cycle, reason in link.bad_frames:
        checks.check(f"frame at cycle {cycle}", False, reason)

    for head, name in enumerate(HEADS):
        result = runs[name].result
        received = [p for p in link.packets if p.kind == 1 and p.head == head]
        sequences = [p.sequence for p in received]
        gaps = [i for i in range(1, len(sequences))
                if sequences[i] != (sequences[i - 1] + 1) & 0xFF]
        checks.check(f"head {name} sequence", not gaps and (not sequences or sequences[0] == 0),
                     f"gaps after packets {gaps[:5]}" if gaps else "first sequence not 0")
        checks.check(f"head {name} packet count", len(received) == len(result.packets),
                     f"expected {len(result.packets)}, got {len(received)}")
        for i, expected in enumerate(result.packets):
            actual = received[i].raw if i < len(received) else b""
            checks.check(f"head {name} packet {i}", actual == expected,
                         f"expected {expected.hex()}, got {actual.hex() or 'nothing'}")
        try:
            events = [e for p in received for e in p.events()]
        except decode.DecodeError as error:
            checks.check(f"head {name} event decode", False, str(error))
            continue
        expected_events = result.events()
        checks.check(f"head {name} events ({len(expected_events)})", events == expected_events,
                     first_difference(expected_events, events))
        write_lines(os.path.join(folder, f"received_{name}.events"),
                    [f"{t} {x} {y} {p}" for t, x, y, p in events])
    return checks


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 1:
        print(__doc__.strip())
        print("0 passed, 1 failed")
        return 2
    checks = compare(argv[0])
    for line in checks.lines:
        print(line)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
