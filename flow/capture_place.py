# ============================================================================
# capture_place.py
# nextpnr pre-place sites for the HyperRAM read capture
# ============================================================================
# Run by nextpnr-ecp5 --pre-place. The first cap_clk samples of hr_dq and
# hr_rwds are locked to slices beside their own pads. Each sample gets a
# slice of its own, because the rising and falling samples need opposite
# clock polarity.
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

sites = set()
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        sites.add(str(bel))


# Rising samples take the row above the pads and falling samples the row
# above that, so no tile mixes the two clock polarities.
def pick(x, y, edge):
    row = y - 2 if edge == "rise" else y - 3
    for col in (x, x - 1, x + 1, x - 2, x + 2):
        for slice_name in "ABCD":
            site = f"X{col}/Y{row}/SLICE{slice_name}.FF0"
            if site in sites:
                sites.discard(site)
                return site
    raise AssertionError(f"capture: no free slice beside X{x}/Y{y}")


count = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "Q" not in cell.ports or cell.ports["Q"].net is None:
        continue
    m = re.search(r"u_phy\.sample_(rise|fall)\[(\d)\]$", cell.ports["Q"].net.name)
    if not m:
        continue
    site = pick(*pins[int(m.group(2))], m.group(1))
    cell.setAttr("BEL", site)
    count += 1
    print(f"capture: {name} -> {site}")
assert count == 18, f"capture: {count} of 18 capture flip-flops found"
