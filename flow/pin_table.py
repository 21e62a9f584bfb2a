#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Ball table of the pin and bank plan
# ============================================================================
"""Prints the pin plan of the LPF as a reStructuredText table.

Usage: pin_table.py TOP.lpf [IODB.json]
"""

import json
import re
import sys

IODB_DEFAULT = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"


def main():
    iodb = json.load(open(sys.argv[2] if len(sys.argv) > 2 else IODB_DEFAULT))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = iodb["packages"]["CABGA756"]
    where = {(b["row"], b["col"], b["pio"]): ball for ball, b in balls.items()}
    locate, iotype = {}, {}
    for line in open(sys.argv[1]):
        m = re.match(r'LOCATE COMP "([^"]+)"\s+SITE "([^"]+)";', line)
        if m:
            locate[m.group(1)] = m.group(2)
        m = re.match(r'IOBUF\s+PORT "([^"]+)"\s+IO_TYPE=(\w+)', line)
        if m:
            iotype[m.group(1)] = m.group(2)
    rows = []
    for port, ball in locate.items():
        b = balls[ball]
        m = meta[(b["row"], b["col"], b["pio"])]
        pair = ""
        if iotype[port] == "LVDS":
            pair = where.get((b["row"], b["col"], "B"), "")
        rows.append((port, ball, pair, str(m["bank"]), iotype[port], m.get("function", "")))
    heads = ("Port", "Ball", "Comp.", "Bank", "Standard", "Function")
    widths = [max(len(r[i]) for r in rows + [heads]) for i in range(len(heads))]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(heads, widths)))
    print(rule)
    for r in rows:
        print(" ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
