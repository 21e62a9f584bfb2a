#!/usr/bin/env python3
# ============================================================================
# placement_png.py
# Placement picture coloured by unit with copy boxes
# ============================================================================
"""Draws the placed design written by nextpnr --write as a small PNG.

Usage: placement_png.py PLACED.json OUT.png [REGIONS.json]

Each tile is coloured by the unit that holds most of its named cells, and
flip-flops of register copies are drawn in the copy's shade. With a regions
file every copy box is outlined in its unit's colour. A legend names the
colours.
"""

import json
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from regions import copy_of, unit_of  # noqa: E402

WIDTH, HEIGHT, SCALE = 127, 96, 4
LEGEND = 112

COLOURS = {
    "g_head[0].u_rx":    ("A RX", (120, 120, 230)),
    "g_head[0].u_filt":  ("A FILT", (40, 90, 200)),
    "g_head[0].u_flick": ("A FLICK", (60, 160, 220)),
    "g_head[0].u_rate":  ("A RATE", (90, 200, 230)),
    "g_head[0].u_coder": ("A CODER", (30, 60, 140)),
    "g_head[1].u_rx":    ("B RX", (230, 110, 150)),
    "g_head[1].u_filt":  ("B FILT", (210, 70, 50)),
    "g_head[1].u_flick": ("B FLICK", (230, 130, 60)),
    "g_head[1].u_rate":  ("B RATE", (240, 180, 80)),
    "g_head[1].u_coder": ("B CODER", (150, 40, 30)),
    "u_ring":            ("RING", (40, 160, 70)),
    "u_host":            ("HOST", (140, 70, 160)),
}
OTHER = ("OTHER", (150, 150, 150))
SHADE = {0: 1.25, 1: 1.0, 2: 0.7}

# ----------------------------------------------------------------------------
# 3 x 5 capitals for the legend
# ----------------------------------------------------------------------------
GLYPHS = {
    "A": ".#.#.#####.##.#", "B": "##.#.###.#.###.", "C": ".###..#..#...##",
    "D": "##.#.##.##.###.", "E": "####..##.#..###", "F": "####..##.#..#..",
    "G": ".###..#.##.#.##", "H": "#.##.#####.##.#", "I": "###.#..#..#.###",
    "K": "#.##.###.#.##.#", "L": "#..#..#..#..###", "N": "##.#.##.##.##.#",
    "O": ".#.#.##.##.#.#.", "R": "##.#.###.#.##.#", "S": ".###...#...###.",
    "T": "###.#..#..#..#.", "X": "#.##.#.#.#.##.#", " ": "...............",
}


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
    regions = json.load(open(sys.argv[3]))["units"] if len(sys.argv) > 3 else {}
    module = next(iter(design["modules"].values()))

    # tiles
    tiles = defaultdict(Counter)
    for name, cell in module["cells"].items():
        m = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if m:
            tiles[(int(m.group(1)), int(m.group(2)))][(unit_of(name), copy_of(name))] += 1

    width, height = WIDTH * SCALE + LEGEND, HEIGHT * SCALE
    pixels = bytearray([245] * (width * height * 3))

    def fill(x0, y0, w, h, colour):
        for y in range(max(0, y0), min(height, y0 + h)):
            p = (y * width + x0) * 3
            pixels[p:p + 3 * w] = bytes(colour) * w

    for (x, y), counts in tiles.items():
        named = Counter({k: v for k, v in counts.items() if k[0] is not None}) or counts
        (unit, copy), _ = named.most_common(1)[0]
        colour = COLOURS[unit][1] if unit in COLOURS else OTHER[1]
        colour = tuple(min(255, int(c * SHADE.get(copy, 1.0))) for c in colour)
        fill(x * SCALE, y * SCALE, SCALE - 1, SCALE - 1, colour)

    # copy boxes
    for unit, entry in regions.items():
        dark = tuple(int(c * 0.45) for c in COLOURS.get(unit, OTHER)[1])
        for x0, y0, x1, y1 in entry["boxes"]:
            left, top = x0 * SCALE, y0 * SCALE
            right, bottom = (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
            fill(left, top, right - left + 1, 1, dark)
            fill(left, bottom, right - left + 1, 1, dark)
            fill(left, top, 1, bottom - top + 1, dark)
            fill(right, top, 1, bottom - top + 1, dark)

    # legend
    for row, (label, colour) in enumerate(list(COLOURS.values()) + [OTHER]):
        top = 8 + row * 16
        fill(WIDTH * SCALE + 6, top, 10, 10, colour)
        for i, char in enumerate(label):
            bits = GLYPHS[char]
            for j, bit in enumerate(bits):
                if bit == "#":
                    fill(WIDTH * SCALE + 22 + i * 8 + (j % 3) * 2, top + (j // 3) * 2, 2, 2, (20, 20, 20))
    png(sys.argv[2], pixels, width, height)
    print(f"{len(tiles)} tiles drawn to {sys.argv[2]}")


if __name__ == "__main__":
    main()
