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

# Top-level registers that belong to a unit: its reset stages, and the
# configuration pipe and reset stage in front of each head's filter. The
# domain reset synchronizers sit with the host, which raises their requests,
# and so do the stages of the commit flags, which the host votes.
OWNERS = [
    (re.compile(r"^g_head\[(\d)\]\.u_(rx|filt|flick|rate|coder)_\w*rst[.\[]"), r"g_head[\1].u_\2"),
    (re.compile(r"^g_head\[(\d)\]\.u_(pipe_rst|cfg_pipe|pend_pipe|take_pipe|rx_skid)[.\[]"), r"g_head[\1].u_filt"),
    (re.compile(r"^g_head\[\d\]\.u_intake_\w*rst[.\[]"), "u_ring"),
    (re.compile(r"^g_head\[\d\]\.u_(take|done)_flag_pipe[.\[]"), "u_host"),
    (re.compile(r"^u_ring_\w+rst[.\[]"), "u_ring"),
    (re.compile(r"^u_host_\w+rst[.\[]"), "u_host"),
    (re.compile(r"^u_(core|hram|link|up)_b?rst[.\[]"), "u_host"),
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
    for pattern, owner in OWNERS:
        m = pattern.match(name)
        if m:
            return m.expand(owner)
    return None


def copy_of(name):
    m = COPY.search(name)
    if not m:
        return None
    return int(next(g for g in m.groups() if g is not None))


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def read_protected(path):
    """Protected bits of the netlist check: name, three flip-flops, cone."""
    bits = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["bit", "copy0", "copy1", "copy2"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            bits.append((fields[0], fields[1:4], fields[4] if len(fields) > 4 else ""))
    if not bits:
        raise ValueError(f"{path}: no protected bits")
    return bits
