# ============================================================================
# ebr_place.py
# nextpnr pre-place sites for every EBR
# ============================================================================
# Run by nextpnr-ecp5 --pre-place. The EBR sites of each unit are fixed by
# the plan in the floorplan document, section 8. Left to itself the placer
# scatters a filter class over a whole EBR row, and the class's read select
# then spans the device.

import re

LEFT = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60]
RIGHT = [62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114,
         116, 118, 120]


def row(y, columns):
    return [(x, y) for x in columns]


# sites in the order of the unit's blocks
plan = {
    "g_head[0].u_filt":  row(22, LEFT[:25]) + row(46, LEFT[2:22]) + row(46, LEFT[22:]) + row(22, LEFT[25:]),
    "g_head[0].u_rx":    row(46, LEFT[:2]),
    "g_head[0].u_flick": row(46, RIGHT[:3]),
    "g_head[0].u_coder": row(46, RIGHT[3:5]),
    "g_head[0].u_intake": row(70, RIGHT[10:14]),
    "g_head[1].u_filt":  row(70, LEFT[:25]) + row(82, LEFT[:25]),
    "g_head[1].u_rx":    row(46, RIGHT[24:]),
    "g_head[1].u_flick": row(70, LEFT[25:]) + row(70, RIGHT[:2]),
    "g_head[1].u_coder": row(82, LEFT[25:]) + row(82, RIGHT[:1]),
    "g_head[1].u_intake": row(82, RIGHT[10:14]),
    "u_host":            row(22, RIGHT[21:25]),
    "u_ring":            row(82, RIGHT[18:20]) + row(70, RIGHT[20:22]),
}

# EBR sites of the device
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        m = re.match(r"X(\d+)/Y(\d+)/", str(bel))
        sites[(int(m.group(1)), int(m.group(2)))] = str(bel)

taken = []
for unit, places in plan.items():
    for place in places:
        assert place in sites, f"ebr_place: no EBR at {place} for {unit}"
        taken.append(place)
assert len(taken) == len(set(taken)), "ebr_place: an EBR site is planned twice"


# Filter blocks are ordered by class, then block, so that each class's five
# blocks lie side by side. Other units keep their netlist order.
def order(name):
    m = re.search(r"g_class\[(\d+)\]\.g_block\[(\d+)\]", name)
    return (int(m.group(1)) * 5 + int(m.group(2)), name) if m else (0, name)


units = {}
for name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    m = re.match(r"(g_head\[\d\]\.u_\w+|u_\w+)", name)
    assert m and m.group(1) in plan, f"ebr_place: EBR {name} belongs to no planned unit"
    units.setdefault(m.group(1), []).append(name)

count = 0
for unit, names in sorted(units.items()):
    names.sort(key=order)
    assert len(names) <= len(plan[unit]), f"ebr_place: {unit} has {len(names)} EBR, plan {len(plan[unit])}"
    for name, place in zip(names, plan[unit]):
        ctx.cells[name].setAttr("BEL", sites[place])
        count += 1
    print(f"ebr_place: {len(names):3d} EBR of {unit} at {plan[unit][0]} to {plan[unit][len(names) - 1]}")
print(f"ebr_place: {count} EBR placed")
