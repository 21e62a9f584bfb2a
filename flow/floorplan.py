# ============================================================================
# floorplan.py
# nextpnr pre-place regions for register copies
# ============================================================================
# Run by nextpnr-ecp5 --pre-place, where ctx is the design context. Copy k of
# every triplicated register of a unit is held in that unit's box k of
# constraints/regions.json.

import json
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from regions import copy_of, unit_of  # noqa: E402

regions = json.load(open(os.path.join(os.getcwd(), "constraints", "regions.json")))["units"]

for unit, entry in regions.items():
    for k, box in enumerate(entry["boxes"]):
        ctx.createRectangularRegion(f"{unit}.copy{k}", *box)

constrained = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    unit, copy = unit_of(name), copy_of(name)
    if unit is None or copy is None or unit not in regions:
        continue
    region = f"{unit}.copy{copy}"
    ctx.constrainCellToRegion(name, region)
    constrained[region] = constrained.get(region, 0) + 1

for region, count in sorted(constrained.items()):
    print(f"floorplan: {count} flip-flops in {region}")
