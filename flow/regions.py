# ============================================================================
# regions.py
# Unit names and register-copy patterns shared by the floorplan scripts
# ============================================================================

import re

UNITS = [
    "g_head[0].u_rx", "g_head[0].u_filt", "g_head[0].u_flick", "g_head[0].u_rate", "g_head[0].u_coder",
    "g_head[1].u_rx", "g_head[1].u_filt", "g_head[1].u_flick", "g_head[1].u_rate", "g_head[1].u_coder",
    "u_ring", "u_host",
]

# copy k of a triplicated register, a triplicated synchronizer or a reset
# synchronizer chain
COPY = re.compile(r"\.copy([012])(?!\d)|\.u_s([012])\.|g_copy\[([012])\]")


# instances placed in another unit's box, whose copies use that unit's regions
SHARED = {"g_head[0].u_intake": "u_ring", "g_head[1].u_intake": "u_ring"}


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    for instance, unit in SHARED.items():
        if name.startswith(instance + "."):
            return unit
    return None


def copy_of(name):
    m = COPY.search(name)
    if not m:
        return None
    return int(next(g for g in m.groups() if g is not None))


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]
