# ============================================================================
# floorplan.py
# nextpnr pre-place regions for register copies and EBR
# ============================================================================
# Run by nextpnr-ecp5 --pre-place, where ctx is the design context. Copy k of
# every protected bit in PROTECTED (the netlist check's list) is held in box
# k of its unit in constraints/regions.json. An EBR that flow/ebr_place.py
# has not fixed is held in its unit's box.
#
# The packer joins one flip-flop to the LUT or carry cell that drives its
# data, on the DI input, and feeds every other flip-flop of the same net
# through its M input. The cluster's root is the LUT, or the head of the
# whole carry chain, and the heap placer searches sites near the root only,
# so a free root with a held flip-flop is never legalised. Every LUT and
# whole carry chain whose DI loads all lie in one copy box is therefore
# held in that box too. A cluster whose DI loads lie in several boxes
# follows the box of most of them, and is counted.

import json
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from regions import read_protected, unit_of  # noqa: E402

plan = json.load(open(os.environ.get("REGIONS_FILE", os.path.join(os.getcwd(), "constraints", "regions.json"))))
bits = read_protected(os.environ["PROTECTED"])


# Every held cell also carries its region's name in the attribute REGION,
# so that flow/legalise_regions.py keeps it there and the written placement
# shows what was held.
def hold(name, region):
    ctx.constrainCellToRegion(name, region)
    ctx.cells[name].setAttr("REGION", region)


# regions
for unit, entry in plan["units"].items():
    for k, box in enumerate(entry["boxes"]):
        ctx.createRectangularRegion(f"{unit}.copy{k}", *box)
    ctx.createRectangularRegion(f"{unit}.unit", *entry["box"])

# register copies
names = set()
for name, _ in ctx.cells:
    names.add(name)
held, missing = {}, []
for bit, copies, _ in bits:
    unit = unit_of(bit)
    assert unit in plan["units"], f"floorplan: {bit} belongs to no unit with copy boxes"
    for k, cell in enumerate(copies):
        if cell not in names:
            missing.append(cell)
            continue
        region = f"{unit}.copy{k}"
        hold(cell, region)
        held[region] = held.get(region, 0) + 1
assert not missing, f"floorplan: {len(missing)} copies not in the packed design, first {missing[0]}"

# clusters
region_of = {}
for bit, copies, _ in bits:
    for k, cell in enumerate(copies):
        region_of[cell] = f"{unit_of(bit)}.copy{k}"

parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


loads = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_COMB" and "FCO" in cell.ports and cell.ports["FCO"].net is not None:
        for user in cell.ports["FCO"].net.users:
            if user.cell is not None and user.cell.type == "TRELLIS_COMB":
                parent[root(user.cell.name)] = root(name)
    if cell.type != "TRELLIS_FF":
        continue
    net = cell.ports["DI"].net if "DI" in cell.ports else None
    if net is not None and net.driver.cell is not None and net.driver.cell.type == "TRELLIS_COMB":
        loads.setdefault(net.driver.cell.name, set()).add(region_of.get(name))

groups, members, votes = {}, {}, {}
for name in set(loads) | set(parent) | set(parent.values()):
    members.setdefault(root(name), set()).add(name)
    groups.setdefault(root(name), set()).update(r for r in loads.get(name, ()) if r is not None)
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and name in region_of and "DI" in cell.ports and cell.ports["DI"].net is not None:
        driver = cell.ports["DI"].net.driver.cell
        if driver is not None and driver.type == "TRELLIS_COMB":
            votes.setdefault(root(driver.name), []).append((region_of[name], name))

# CLUSTERS=0 leaves the roots free, to show the heap placer's failure
clustered, shared = 0, 0
released = []
for group, regions in groups.items():
    if os.environ.get("CLUSTERS") == "0":
        break
    if not regions:
        continue
    region = next(iter(regions))
    # A cluster whose flip-flops belong to several boxes cannot be split,
    # so it follows the box of most of them and the others are released,
    # which the region check then reports.
    if len(regions) > 1:
        shared += 1
        tally = {}
        for held_region, _ in votes.get(group, []):
            tally[held_region] = tally.get(held_region, 0) + 1
        region = max(sorted(tally), key=lambda r: tally[r])
        for held_region, name in votes.get(group, []):
            if held_region != region:
                released.append(name)
                hold(name, region)
    for name in members[group]:
        hold(name, region)
        clustered += 1

# EBR
ebr = {}
for name, cell in ctx.cells:
    if cell.type != "DP16KD" or "BEL" in cell.attrs:
        continue
    unit = unit_of(name)
    assert unit in plan["units"], f"floorplan: EBR {name} belongs to no unit with a box"
    region = f"{unit}.unit"
    hold(name, region)
    ebr[region] = ebr.get(region, 0) + 1

for region, count in sorted(held.items()):
    print(f"floorplan: {count:5d} flip-flops in {region}")
for region, count in sorted(ebr.items()):
    print(f"floorplan: {count:5d} EBR in {region}")
print(f"floorplan: {len(bits)} protected bits, {sum(held.values())} copies held")
print(f"floorplan: {clustered} LUT and carry cells held with the copy packed with them,"
      f" {shared} clusters with copies of several boxes held in the box of most, {len(released)} copies released")
