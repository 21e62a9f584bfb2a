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


def shared_next_state(cell):
    """True when the flip-flop's data comes from a carry chain or from logic
    that also feeds other flip-flops."""
    for port in ("DI", "M"):
        if port not in cell.ports:
            continue
        net = cell.ports[port].net
        if net is None or net.driver.cell is None:
            continue
        if "CCU2" in net.driver.cell.name or len(net.users) > 1:
            return True
    return False


# The packer clusters a flip-flop with the logic that drives it. Where one
# next-state cone feeds all three copies, that cluster would be pulled into
# two regions at once, so those flip-flops are left free and counted.
constrained = {}
free = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    unit, copy = unit_of(name), copy_of(name)
    if unit is None or copy is None or unit not in regions:
        continue
    if shared_next_state(cell):
        free += 1
        continue
    region = f"{unit}.copy{copy}"
    ctx.constrainCellToRegion(name, region)
    constrained[region] = constrained.get(region, 0) + 1

for region, count in sorted(constrained.items()):
    print(f"floorplan: {count} flip-flops in {region}")
print(f"floorplan: {free} copy flip-flops with a shared next-state cone left free")
