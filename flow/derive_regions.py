#!/usr/bin/env python3
# ============================================================================
# derive_regions.py
# Register-copy regions from a free placement
# ============================================================================
"""Writes the copy regions of every unit from a placement made without them.

Usage: derive_regions.py PLACED.json REGIONS.json

Each unit gets three boxes of equal size side by side, centred on where the
free placement put the unit's triplicated flip-flops and sized to hold each
copy's flip-flops at a quarter of the tile capacity.
"""

import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(__file__))
from regions import UNITS, copy_of, unit_of  # noqa: E402

XMIN, YMIN, XMAX, YMAX = 2, 2, 124, 92
FF_PER_TILE = 8


def main():
    design = json.load(open(sys.argv[1]))
    module = next(iter(design["modules"].values()))
    points = defaultdict(list)
    counts = defaultdict(lambda: [0, 0, 0])
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        unit, copy = unit_of(name), copy_of(name)
        if unit is None or copy is None:
            continue
        m = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if m:
            points[unit].append((int(m.group(1)), int(m.group(2))))
        counts[unit][copy] += 1

    regions = {}
    for unit in UNITS:
        if not points[unit]:
            print(f"no placed copies for {unit}")
            return 1
        cx = sum(p[0] for p in points[unit]) / len(points[unit])
        cy = sum(p[1] for p in points[unit]) / len(points[unit])
        tiles = max(counts[unit]) * 4 / FF_PER_TILE
        height = max(3, math.ceil(math.sqrt(tiles * 1.5)))
        width = max(2, math.ceil(tiles / height))
        x0 = int(round(cx - 1.5 * width))
        y0 = int(round(cy - height / 2))
        x0 = min(max(x0, XMIN), XMAX - 3 * width + 1)
        y0 = min(max(y0, YMIN), YMAX - height + 1)
        boxes = [[x0 + k * width, y0, x0 + (k + 1) * width - 1, y0 + height - 1] for k in range(3)]
        regions[unit] = {"flops": counts[unit], "centre": [round(cx, 1), round(cy, 1)], "boxes": boxes}
        print(f"{unit:22s} flops {counts[unit]} centre ({cx:.1f}, {cy:.1f}) boxes {boxes}")

    with open(sys.argv[2], "w") as f:
        json.dump({"generated_by": "flow/derive_regions.py from a placement without copy regions",
                   "units": regions}, f, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
