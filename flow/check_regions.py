#!/usr/bin/env python3
# ============================================================================
# check_regions.py
# Check that placed register copies sit in their own boxes
# ============================================================================
"""Usage: check_regions.py PLACED.json REGIONS.json PROTECTED.tsv

PROTECTED.tsv is the list of protected bits written by the netlist check.
Every bit must belong to a unit of REGIONS.json, and copy k of the bit must
be placed inside box k of that unit. Fails on an unmapped bit, a copy that
is missing or unplaced, two copies in one box, a copy outside its box, and
on copy boxes that overlap or leave their unit's box.
"""

import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from regions import UNITS, inside, read_protected, unit_of  # noqa: E402

SHOWN = 12


def overlap(a, b):
    return not (a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1])


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    design = json.load(open(sys.argv[1]))
    regions = json.load(open(sys.argv[2]))["units"]
    bits = read_protected(sys.argv[3])
    cells = next(iter(design["modules"].values()))["cells"]

    failures = Counter()
    shown = Counter()

    def fail(kind, text):
        failures[kind] += 1
        if shown[kind] < SHOWN:
            shown[kind] += 1
            print(f"FAIL {kind}: {text}")

    # boxes
    units = [u for u in UNITS if u in regions] + sorted(u for u in regions if u not in UNITS)
    for unit in units:
        entry = regions[unit]
        if len(entry.get("boxes", [])) != 3 or "box" not in entry:
            fail("regions", f"{unit} has no unit box or not three copy boxes")
            continue
        boxes = entry["boxes"]
        if any(overlap(boxes[i], boxes[j]) for i in range(3) for j in range(i + 1, 3)):
            fail("regions", f"{unit} copy boxes overlap")
        if not all(contains(entry["box"], box) for box in boxes):
            fail("regions", f"{unit} copy boxes leave the unit box {entry['box']}")
    for i, a in enumerate(units):
        for b in units[i + 1:]:
            if overlap(regions[a].get("box", [0, 0, -1, -1]), regions[b].get("box", [0, 0, -1, -1])):
                fail("regions", f"unit boxes of {a} and {b} overlap")

    # copies
    placed = Counter()
    for name, copies, _ in bits:
        unit = unit_of(name)
        if unit is None or unit not in regions or len(regions[unit].get("boxes", [])) != 3:
            fail("unmapped", f"{name} belongs to no unit with copy boxes")
            continue
        boxes = regions[unit]["boxes"]
        homes = []
        for k, cell_name in enumerate(copies):
            cell = cells.get(cell_name)
            if cell is None:
                fail("missing", f"{name} copy {k} ({cell_name}) is not in the placement")
                continue
            m = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            if not m:
                fail("unplaced", f"{name} copy {k} ({cell_name}) has no site")
                continue
            x, y = int(m.group(1)), int(m.group(2))
            home = next((j for j in range(3) if inside(boxes[j], x, y)), None)
            homes.append(home)
            if home == k:
                placed[(unit, k)] += 1
            else:
                where = "outside every box" if home is None else f"in box {home}"
                fail("outside", f"{name} copy {k} at X{x}/Y{y} is {where} of {unit}, not box {k}")
        shared = [j for j, n in Counter(h for h in homes if h is not None).items() if n > 1]
        for j in shared:
            fail("shared", f"{name} has {Counter(homes)[j]} copies in box {j} of {unit}")

    print(f"{'unit':22s} {'copy 0':>7s} {'copy 1':>7s} {'copy 2':>7s}")
    for unit in units:
        print(f"{unit:22s} {placed[(unit, 0)]:7d} {placed[(unit, 1)]:7d} {placed[(unit, 2)]:7d}")
    total = sum(failures.values())
    print(f"{len(bits)} protected bits, {sum(placed.values())} copies in their boxes")
    print("failures: " + (", ".join(f"{k} {v}" for k, v in sorted(failures.items())) or "none"))
    print("PASS" if total == 0 else f"FAIL {total}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
