#!/usr/bin/env python3
# ============================================================================
# check_regions.py
# Check that routed register copies sit in their own regions
# ============================================================================
"""Usage: check_regions.py PLACED.json REGIONS.json

Fails when a unit's copy boxes overlap, when a copy flip-flop lies outside its
box, or when a unit has no placed copies.
"""

import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(__file__))
from regions import UNITS, copy_of, inside, unit_of  # noqa: E402


def overlap(a, b):
    return not (a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1])


def main():
    design = json.load(open(sys.argv[1]))
    regions = json.load(open(sys.argv[2]))["units"]
    module = next(iter(design["modules"].values()))
    passed, failed = 0, 0
    placed = Counter()
    for unit in UNITS:
        boxes = regions.get(unit, {}).get("boxes")
        ok = boxes is not None and len(boxes) == 3 and not any(
            overlap(boxes[i], boxes[j]) for i in range(3) for j in range(i + 1, 3))
        passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)
        if not ok:
            print(f"FAIL {unit}: missing or overlapping copy regions")
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        unit, copy = unit_of(name), copy_of(name)
        if unit is None or copy is None or unit not in regions:
            continue
        m = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not m:
            failed += 1
            print(f"FAIL {name}: not placed")
            continue
        if inside(regions[unit]["boxes"][copy], int(m.group(1)), int(m.group(2))):
            passed += 1
            placed[(unit, copy)] += 1
        else:
            failed += 1
            if failed < 20:
                print(f"FAIL {name}: at {m.group(1)},{m.group(2)} outside copy {copy} of {unit}")
    for unit in UNITS:
        counts = [placed[(unit, k)] for k in range(3)]
        print(f"{unit:22s} copies in place {counts}")
        if min(counts) == 0:
            failed += 1
            print(f"FAIL {unit}: a copy has no flip-flops in its region")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
