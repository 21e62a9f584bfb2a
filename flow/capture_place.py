# ============================================================================
# capture_place.py
# nextpnr pre-place box for the HyperRAM read capture
# ============================================================================
# Run by nextpnr-ecp5 --pre-place. The first cap_clk samples of hr_dq and
# hr_rwds are held in the slice rows beside their own pads.
import re

# The pads are named after the BB cells of ring_phy, and before placement
# their site is only the BEL attribute that the LOCATE constraint set.
pins = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO" or "BEL" not in cell.attrs:
        continue
    m = re.search(r"u_phy\.(?:g_dq\[(\d)\]\.u_pad|u_rwds_pad)$", name)
    if m:
        site = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
        pins[int(m.group(1)) if m.group(1) else 8] = (int(site.group(1)), int(site.group(2)))

print("capture: pins", sorted(pins.items()))
assert len(pins) == 9, "capture: hr_dq and hr_rwds pads not all found"

count = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "Q" not in cell.ports or cell.ports["Q"].net is None:
        continue
    m = re.search(r"u_phy\.sample_(rise|fall)\[(\d)\]$", cell.ports["Q"].net.name)
    if not m:
        continue
    x, y = pins[int(m.group(2))]
    region = f"capture_{m.group(1)}_{m.group(2)}"
    # the two slice rows above the bottom pad, one tile either side
    ctx.createRectangularRegion(region, x - 1, y - 2, x + 1, y - 1)
    ctx.constrainCellToRegion(name, region)
    count += 1
    print(f"capture: {name} -> {region} x {x-1}..{x+1} y {y-2}..{y-1}")
assert count == 18, f"capture: {count} of 18 capture flip-flops found"
