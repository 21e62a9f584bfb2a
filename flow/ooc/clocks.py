# ============================================================================
# clocks.py
# Per-clock targets for nextpnr runs out of context
# ============================================================================

# Pre-pack script. OOC_CLOCKS lists "net:MHz" pairs, one per clock of the unit.

import os

pairs = os.environ.get("OOC_CLOCKS", "").split()
if not pairs:
    raise RuntimeError("OOC_CLOCKS names no clock")

for pair in pairs:
    name, mhz = pair.split(":")
    if name not in ctx.nets:
        raise RuntimeError(f"clock net {name} not found in the netlist")
    ctx.addClock(name, float(mhz))
