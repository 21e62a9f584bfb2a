#!/usr/bin/env python3
# ============================================================================
# placement_png.py
# Placement picture coloured by unit and register copy
# ============================================================================
"""Draws the placed design written by nextpnr --write as a small PNG.

Usage: placement_png.py PLACED.json OUT.png

Each tile is coloured by the unit that holds most of its cells. Flip-flops of
triplicated registers are drawn in the copy's shade, so the three regions of
each head show as bands.
"""

import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

WIDTH, HEIGHT, SCALE = 127, 96, 4

UNITS = [
    (r"^g_head\[0\]\.u_filt", (40, 90, 200)),
    (r"^g_head\[0\]\.u_flick", (60, 160, 220)),
    (r"^g_head\[0\]\.u_rate", (90, 200, 230)),
    (r"^g_head\[0\]\.u_coder", (30, 60, 140)),
    (r"^g_head\[0\]\.u_rx", (120, 120, 230)),
    (r"^g_head\[1\]\.u_filt", (210, 70, 50)),
    (r"^g_head\[1\]\.u_flick", (230, 130, 60)),
    (r"^g_head\[1\]\.u_rate", (240, 180, 80)),
    (r"^g_head\[1\]\.u_coder", (150, 40, 30)),
    (r"^g_head\[1\]\.u_rx", (230, 110, 150)),
    (r"^u_ring", (40, 160, 70)),
    (r"^u_host", (140, 70, 160)),
]
COPY_SHADE = {"0": 1.25, "1": 1.0, "2": 0.7}


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    design = json.load(open(sys.argv[1]))
    module = next(iter(design["modules"].values()))
    tiles = defaultdict(Counter)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        x, y = int(m.group(1)), int(m.group(2))
        unit = next((i for i, (pattern, _) in enumerate(UNITS) if re.search(pattern, name)), None)
        copy = re.search(r"\.copy([012])", name)
        tiles[(x, y)][(unit, copy.group(1) if copy else None)] += 1

    width, height = WIDTH * SCALE, HEIGHT * SCALE
    pixels = bytearray([245] * (width * height * 3))
    for (x, y), counts in tiles.items():
        (unit, copy), _ = counts.most_common(1)[0]
        colour = (128, 128, 128) if unit is None else UNITS[unit][1]
        shade = COPY_SHADE.get(copy, 1.0)
        colour = tuple(min(255, int(c * shade)) for c in colour)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                p = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[p:p + 3] = bytes(colour)
    png(sys.argv[2], pixels, width, height)
    print(f"{len(tiles)} tiles drawn to {sys.argv[2]}")


if __name__ == "__main__":
    main()
