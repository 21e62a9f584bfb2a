# ============================================================================
# floorplan.py
# nextpnr pre-place regions for heads and register copies
# ============================================================================
# Run by nextpnr-ecp5 --pre-place, where ctx is the design context.

import os
import re

WIDTH, HEIGHT = 126, 95

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Head A's chain sits on the left half next to bank 6, head B's on the right
# half next to bank 3. Each head's triplicated registers go in three bands of
# its half, one band per copy.
HEADS = {
    "g_head[0].": (1, 1, 62, HEIGHT - 2),
    "g_head[1].": (64, 1, WIDTH - 2, HEIGHT - 2),
}
TMR_REGIONS = os.environ.get("FLOORPLAN_TMR", "1") == "1"
COPY = re.compile(r"\.copy([012])(?!\d)|\.u_s([012])\.|g_copy\[([012])\]")
PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "CCU2C"}


def bands(area):
    x0, y0, x1, y1 = area
    step = (y1 - y0 + 1) // 3
    return [(x0, y0 + k * step, x1, y0 + (k + 1) * step - 1 if k < 2 else y1) for k in range(3)]


regions = {}
for prefix, area in HEADS.items():
    name = "head" + prefix[7]
    ctx.createRectangularRegion(name, *area)
    regions[(prefix, None)] = name
    if TMR_REGIONS:
        for k, band in enumerate(bands(area)):
            ctx.createRectangularRegion(f"{name}_copy{k}", *band)
            regions[(prefix, k)] = f"{name}_copy{k}"

constrained = {}
for cell_name, cell in ctx.cells:
    for prefix in HEADS:
        if not cell_name.startswith(prefix) or cell.type not in PLACEABLE:
            continue
        copy = COPY.search(cell_name) if cell.type == "TRELLIS_FF" else None
        key = (prefix, int(next(g for g in copy.groups() if g is not None)) if copy and TMR_REGIONS else None)
        ctx.constrainCellToRegion(cell_name, regions[key])
        constrained[regions[key]] = constrained.get(regions[key], 0) + 1

for region, count in sorted(constrained.items()):
    print(f"floorplan: {count} cells in {region}")
