# ============================================================================
# unit_place.py
# nextpnr pre-place boxes for whole units
# ============================================================================
# Run by nextpnr-ecp5 --pre-place. Every cell of a unit named in
# constraints/units.json is held in that unit's box. The file to use can be
# changed with the UNIT_BOXES environment variable.

import json
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from regions import unit_of  # noqa: E402

path = os.environ.get("UNIT_BOXES", os.path.join(os.getcwd(), "constraints", "units.json"))
boxes = json.load(open(path))["boxes"]
for unit, box in boxes.items():
    ctx.createRectangularRegion(f"unit.{unit}", *box)


def driver_unit(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return None
    driver = cell.ports[port].net.driver.cell
    return None if driver is None else unit_of(driver.name)


# The packer puts a flip-flop in one cluster with the logic that drives its
# data, so a flip-flop fed from another unit, and the logic feeding a
# flip-flop of another unit, are left free.
def crosses(name, cell, unit):
    if cell.type == "TRELLIS_FF":
        return any(driver_unit(cell, p) not in (None, unit) for p in ("DI", "M"))
    for port in ("F0", "F1", "OFX0", "OFX1", "Q0", "Q1"):
        if port not in cell.ports or cell.ports[port].net is None:
            continue
        for user in cell.ports[port].net.users:
            if user.cell is not None and user.cell.type == "TRELLIS_FF" and unit_of(user.cell.name) != unit:
                return True
    return False


held, free = {}, 0
for name, cell in ctx.cells:
    unit = unit_of(name)
    if unit not in boxes or cell.type in ("TRELLIS_IO", "DCCA", "EHXPLLL"):
        continue
    if crosses(name, cell, unit):
        free += 1
        continue
    ctx.constrainCellToRegion(name, f"unit.{unit}")
    held[unit] = held.get(unit, 0) + 1

for unit, count in sorted(held.items()):
    print(f"unit_place: {count} cells of {unit} in {boxes[unit]}")
print(f"unit_place: {free} boundary cells left free")
assert held, "unit_place: no cell matched a unit box"
