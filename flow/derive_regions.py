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
REGIONS.json. It fails when the boxes overlap or leave part of the device
uncovered, a box misses an EBR site that flow/ebr_place.py plans for its
unit, a unit needs more than 85% of its box, or copies would fill more than
55% of a copy box's flip-flops.
"""

import ast
import json
import math
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from regions import UNITS, read_protected, unit_of  # noqa: E402

# ----------------------------------------------------------------------------
# Unit boxes, [x0, y0, x1, y1] inclusive
# ----------------------------------------------------------------------------
BOXES = {
    "g_head[0].u_rx":    [2, 47, 24, 62],
    "g_head[0].u_filt":  [2, 2, 60, 46],
    "g_head[0].u_flick": [61, 2, 69, 54],
    "g_head[0].u_rate":  [25, 47, 60, 54],
    "g_head[0].u_coder": [70, 2, 78, 54],
    "g_head[1].u_rx":    [79, 42, 124, 49],
    "g_head[1].u_filt":  [2, 63, 58, 93],
    "g_head[1].u_flick": [59, 55, 78, 70],
    "g_head[1].u_rate":  [25, 55, 58, 62],
    "g_head[1].u_coder": [59, 71, 78, 93],
    "u_ring":            [79, 50, 124, 93],
    "u_host":            [79, 2, 124, 41],
}

LUTS_PER_TILE = 8
FF_PER_TILE = 8
UNIT_FILL = 0.85
COPY_FILL = 0.55

# LUT4 sites taken by one cell of each kind
LUT_SITES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def copy_boxes(box):
    """Three boxes that each share an edge with the other two: the first
    third across, then the rest split into an upper and a lower part."""
    x0, y0, x1, y1 = box
    cut = x0 + (x1 - x0 + 1) // 3 - 1
    middle = (y0 + y1) // 2
    return [[x0, y0, cut, y1], [cut + 1, y0, x1, middle], [cut + 1, middle + 1, x1, y1]]


def tiles(box, sites):
    x0, y0, x1, y1 = box
    columns = [x for x in sites["slice_columns"] if x0 <= x <= x1]
    rows = [y for y in sites["slice_rows"] if y0 <= y <= y1]
    return len(columns) * len(rows)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def overlap(a, b):
    return not (a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1])


# The EBR plan is read from the pre-place script itself, whose statements up
# to its first use of the nextpnr context only build the table.
def ebr_plan():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ebr_place.py")
    tree = ast.parse(open(path).read())
    body = []
    for node in tree.body:
        if any(isinstance(n, ast.Name) and n.id == "ctx" for n in ast.walk(node)):
            break
        body.append(node)
    scope = {}
    exec(compile(ast.Module(body=body, type_ignores=[]), path, "exec"), scope)
    planned = defaultdict(list)
    for instance, places in scope["plan"].items():
        planned[unit_of(instance + ".")].extend(places)
    return planned


def main():
    sites = json.load(open(sys.argv[1]))
    netlist = json.load(open(os.path.join(sys.argv[2], "top.json")))
    bits = read_protected(os.path.join(sys.argv[2], "protected.tsv"))
    cells = netlist["modules"]["top"]["cells"]
    planned = ebr_plan()

    # needs
    need = defaultdict(Counter)
    for name, cell in cells.items():
        unit = unit_of(name) or "top level"
        kind = cell["type"]
        need[unit]["luts"] += LUT_SITES.get(kind, 0)
        need[unit]["ff"] += kind == "TRELLIS_FF"
        need[unit]["ebr"] += kind == "DP16KD"
    for name, _, _ in bits:
        need[unit_of(name)]["copies"] += 1
    for unit, counts in need.items():
        counts["tiles"] = math.ceil(max(counts["luts"] / LUTS_PER_TILE, counts["ff"] / FF_PER_TILE) / 0.8)

    failed = 0
    regions = {}
    print(f"{'unit':18s} {'box':>18s} {'tiles':>5s} {'need':>5s} {'fill':>6s} {'LUT4':>6s} {'FF':>6s}"
          f" {'EBR':>3s} {'plan':>4s} {'copies':>6s} {'copy box tiles':>16s} {'copy fill':>9s}")
    for unit in UNITS:
        box = BOXES[unit]
        counts = need[unit]
        offered = tiles(box, sites)
        fill = counts["tiles"] * 0.8 / offered
        boxes = copy_boxes(box)
        copy_tiles = [tiles(b, sites) for b in boxes]
        copy_fill = counts["copies"] / (min(copy_tiles) * FF_PER_TILE)
        print(f"{unit:18s} {str(box):>18s} {offered:5d} {counts['tiles']:5d} {fill:6.1%} {counts['luts']:6d}"
              f" {counts['ff']:6d} {counts['ebr']:3d} {len(planned[unit]):4d} {counts['copies']:6d}"
              f" {str(copy_tiles):>16s} {copy_fill:9.1%}")
        outside = [place for place in planned[unit] if not inside(box, *place)]
        if outside:
            print(f"FAIL {unit} box misses {len(outside)} of its planned EBR sites, first {outside[0]}")
            failed += 1
        if len(planned[unit]) < counts["ebr"]:
            print(f"FAIL {unit} has {counts['ebr']} EBR and {len(planned[unit])} planned sites")
            failed += 1
        if fill > UNIT_FILL:
            print(f"FAIL {unit} needs {fill:.1%} of its box")
            failed += 1
        if copy_fill > COPY_FILL:
            print(f"FAIL {unit} copies fill more than {COPY_FILL:.0%} of a copy box")
            failed += 1
        regions[unit] = {"box": box, "boxes": boxes}

    # cover
    for i, a in enumerate(UNITS):
        for b in UNITS[i + 1:]:
            if overlap(BOXES[a], BOXES[b]):
                print(f"FAIL {a} and {b} overlap")
                failed += 1
    device = [min(sites["slice_columns"]), min(sites["slice_rows"]),
              max(sites["slice_columns"]), max(sites["slice_rows"])]
    covered = sum(tiles(box, sites) for box in BOXES.values())
    total = tiles(device, sites)
    within = all(device[0] <= box[0] and device[1] <= box[1] and box[2] <= device[2] and box[3] <= device[3]
                 for box in BOXES.values())
    if covered != total or not within:
        print(f"FAIL the unit boxes cover {covered} of the device's {total} logic tiles")
        failed += 1
    unmapped = sum(1 for name, _, _ in bits if unit_of(name) is None)
    if unmapped:
        print(f"FAIL {unmapped} protected bits belong to no unit")
        failed += 1
    top = need["top level"]
    print(f"top level, in no box: {top['luts']} LUT4, {top['ff']} FF, {top['tiles']} tiles at 80%")
    print(f"device {device}: {total} logic tiles, units and top level need {sum(c['tiles'] for c in need.values())}"
          f" at 80%")

    with open(sys.argv[3], "w") as out:
        json.dump({"generated_by": "flow/derive_regions.py", "units": regions}, out, indent=1)
    print("PASS" if failed == 0 else f"FAIL {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
