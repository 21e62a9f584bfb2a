#!/usr/bin/env python3
# ============================================================================
# derive_regions.py
# Unit boxes and register-copy boxes of the floorplan
# ============================================================================
"""Usage: derive_regions.py SITES.json NETLIST_DIR REGIONS.json

SITES.json holds the device's slice and EBR sites (flow/device_sites.py).
NETLIST_DIR is a synthesis run with top.json and protected.tsv. The unit
boxes below are the floorplan; this script cuts each into three copy boxes,
counts what every box offers against what its unit needs, and writes
REGIONS.json. It fails when a box leaves its half, two unit boxes overlap,
or copies would fill more than 55% of a copy box's flip-flops.
"""

import json
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from regions import UNITS, read_protected, unit_of  # noqa: E402

# ----------------------------------------------------------------------------
# Halves and unit boxes, [x0, y0, x1, y1] inclusive
# ----------------------------------------------------------------------------
HALVES = {0: [2, 2, 61, 93], 1: [62, 2, 124, 93]}

BOXES = {
    "g_head[0].u_rx":    [2, 46, 25, 69],
    "g_head[0].u_filt":  [2, 2, 61, 45],
    "g_head[0].u_flick": [26, 46, 61, 58],
    "g_head[0].u_rate":  [26, 59, 61, 69],
    "g_head[0].u_coder": [2, 70, 61, 93],
    "g_head[1].u_rx":    [93, 46, 124, 58],
    "g_head[1].u_filt":  [62, 2, 87, 45],
    "g_head[1].u_flick": [62, 46, 92, 58],
    "g_head[1].u_rate":  [62, 59, 92, 69],
    "g_head[1].u_coder": [62, 70, 92, 93],
    "u_ring":            [93, 59, 124, 93],
    "u_host":            [88, 2, 124, 45],
}

FF_PER_TILE = 8


def half_of(unit):
    return 0 if unit.startswith("g_head[0]") else 1


def copy_boxes(box):
    """Three boxes that each share an edge with the other two: the first
    third across, then the rest split into an upper and a lower part."""
    x0, y0, x1, y1 = box
    cut = x0 + (x1 - x0 + 1) // 3 - 1
    middle = (y0 + y1) // 2
    return [[x0, y0, cut, y1], [cut + 1, y0, x1, middle], [cut + 1, middle + 1, x1, y1]]


def count(box, sites):
    x0, y0, x1, y1 = box
    columns = [x for x in sites["slice_columns"] if x0 <= x <= x1]
    rows = [y for y in sites["slice_rows"] if y0 <= y <= y1]
    ebr = [p for p in sites["ebr"] if x0 <= p[0] <= x1 and y0 <= p[1] <= y1]
    return len(columns) * len(rows), len(ebr)


def overlap(a, b):
    return not (a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1])


def main():
    sites = json.load(open(sys.argv[1]))
    netlist = json.load(open(os.path.join(sys.argv[2], "top.json")))
    bits = read_protected(os.path.join(sys.argv[2], "protected.tsv"))
    cells = netlist["modules"]["top"]["cells"]

    need = defaultdict(Counter)
    for name, cell in cells.items():
        unit = unit_of(name)
        if unit is not None and cell["type"] in ("TRELLIS_FF", "DP16KD"):
            need[unit][cell["type"]] += 1
    for name, _, _ in bits:
        need[unit_of(name)]["copies"] += 1

    failed = 0
    regions = {}
    print(f"{'unit':20s} {'box':>18s} {'tiles':>6s} {'EBR':>4s} {'need':>5s}"
          f" {'FF':>6s} {'copies':>6s} {'copy box tiles':>16s} {'copy fill':>9s}")
    for unit in UNITS:
        box = BOXES[unit]
        tiles, ebr = count(box, sites)
        boxes = copy_boxes(box)
        copy_tiles = [count(b, sites)[0] for b in boxes]
        copies = need[unit]["copies"]
        fill = copies / (min(copy_tiles) * FF_PER_TILE)
        print(f"{unit:20s} {str(box):>18s} {tiles:6d} {ebr:4d} {need[unit]['DP16KD']:5d}"
              f" {need[unit]['TRELLIS_FF']:6d} {copies:6d} {str(copy_tiles):>16s} {fill:9.1%}")
        half = HALVES[half_of(unit)]
        if not (half[0] <= box[0] and half[1] <= box[1] and box[2] <= half[2] and box[3] <= half[3]):
            print(f"FAIL {unit} leaves its half")
            failed += 1
        if fill > 0.55:
            print(f"FAIL {unit} copies fill more than 55% of a copy box")
            failed += 1
        regions[unit] = {"box": box, "boxes": boxes}
    for i, a in enumerate(UNITS):
        for b in UNITS[i + 1:]:
            if overlap(BOXES[a], BOXES[b]):
                print(f"FAIL {a} and {b} overlap")
                failed += 1
    unmapped = sum(1 for name, _, _ in bits if unit_of(name) is None)
    if unmapped:
        print(f"FAIL {unmapped} protected bits belong to no unit")
        failed += 1

    for h, half in HALVES.items():
        _, ebr = count(half, sites)
        used = sum(need[u]["DP16KD"] for u in UNITS if half_of(u) == h)
        print(f"half {h} {half}: {ebr} EBR sites, {used} EBR used by its units")

    with open(sys.argv[3], "w") as out:
        json.dump({"generated_by": "flow/derive_regions.py", "halves": {str(h): b for h, b in HALVES.items()},
                   "units": regions}, out, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
