# ============================================================================
# dump_place.py
# Placement of every cell before routing
# ============================================================================
# Run by nextpnr-ecp5 --pre-route. Writes the site of every cell to the file
# named by PLACED in the layout of nextpnr's --write, so that the region check
# and the placement picture can run when routing is stopped.

import json
import os

cells = {}
for name, cell in ctx.cells:
    cells[name] = {"type": str(cell.type), "attributes": {"NEXTPNR_BEL": str(cell.bel)}}
with open(os.environ["PLACED"], "w") as out:
    json.dump({"creator": "flow/dump_place.py", "modules": {"top": {"cells": cells}}}, out)
print(f"dump_place: {len(cells)} cells written to {os.environ['PLACED']}")
