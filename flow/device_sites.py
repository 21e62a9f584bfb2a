# ============================================================================
# device_sites.py
# Slice and EBR sites of the device from the chip database
# ============================================================================
# Run by nextpnr-ecp5 --run without a design. The sites are written to the
# file named by DEVICE_SITES for flow/derive_regions.py.

import json
import os

ebr, columns, rows = [], set(), set()
for bel in ctx.getBels():
    kind, loc = ctx.getBelType(bel), ctx.getBelLocation(bel)
    if kind == "DP16KD":
        ebr.append([loc.x, loc.y])
    elif kind == "TRELLIS_FF":
        columns.add(loc.x)
        rows.add(loc.y)

sites = {"ebr": sorted(ebr), "slice_columns": sorted(columns), "slice_rows": sorted(rows)}
with open(os.environ["DEVICE_SITES"], "w") as out:
    json.dump(sites, out)
print(f"device_sites: {len(ebr)} EBR, {len(columns)} slice columns, {len(rows)} slice rows")
