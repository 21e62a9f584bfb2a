#!/usr/bin/env python3
# ============================================================================
# check_synth.py
# Resource and protection checks on the synthesized netlist
# ============================================================================
"""Reads stat.txt and top.json of a synthesis run and checks them.

Fails when the netlist is missing, a count cannot be read, the design does
not fit the device, or a triplicated register does not have three copies.
Writes protected.tsv beside the netlist, one protected bit a line with its
three flip-flops, which the region check of the placement reads.
"""

import json
import re
import sys
from collections import defaultdict

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}


def main():
    out = sys.argv[1]
    stat = open(f"{out}/stat.txt").read()
    counts = {}
    for cell in ("LUT4", "TRELLIS_FF", "DP16KD", "PDPW16KD", "CCU2C", "MULT18X18D", "TRELLIS_DPR16X4"):
        m = re.findall(rf"^\s+(\d+)\s+{cell}\s*$", stat, re.M) or re.findall(rf"^\s+{cell}\s+(\d+)\s*$", stat, re.M)
        counts[cell] = int(m[-1]) if m else 0
    if counts["LUT4"] == 0 or counts["TRELLIS_FF"] == 0:
        print("FAIL no LUT4 or TRELLIS_FF count in stat.txt")
        return 1

    netlist = json.load(open(f"{out}/top.json"))
    top = netlist["modules"][sys.argv[2] if len(sys.argv) > 2 else "top"]
    names = defaultdict(list)
    for name, net in top["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names[bit].append((name, index))
    copies = defaultdict(set)
    slots = defaultdict(dict)
    for cell_name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for name, index in names[cell["connections"]["Q"][0]]:
            for pattern in (r"^(.*)\.copy([012])()$",
                            r"^(.*)\.g_copy\[([012])\](\.chain)$",
                            r"^(.*)\.g_copy\[([012])\](\.stage)$",
                            r"^(.*)\.u_s([012])(\.meta|\.stable)$"):
                m = re.match(pattern, name)
                if m:
                    key = (m.group(1) + m.group(3), index)
                    copies[key].add(cell_name)
                    slots[key][int(m.group(2))] = cell_name
    # three distinct flip-flops per protected bit; merged copies share one cell
    short = [k for k, v in copies.items() if len(v) != 3 or len(slots[k]) != 3]

    # next-state driver of each bit: its own per copy, or one cell shared
    drivers = {}
    for cell_name, cell in top["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell
    shared = defaultdict(int)
    with open(f"{out}/protected.tsv", "w") as table:
        table.write("bit\tcopy0\tcopy1\tcopy2\tnext_state\n")
        for (name, index), cells in sorted(slots.items()):
            if len(cells) != 3:
                continue
            inputs = [top["cells"][cells[k]]["connections"]["DI"][0] for k in range(3)]
            kind = "own"
            if len(set(inputs)) < 3:
                source = drivers.get(inputs[0])
                kind = "carry" if source and source["type"] == "CCU2C" else "lut" if source else "constant"
            shared[kind] += 1
            table.write(f"{name}[{index}]\t{cells[0]}\t{cells[1]}\t{cells[2]}\t{kind}\n")

    ebr = counts["DP16KD"] + counts["PDPW16KD"]
    luts = counts["LUT4"] + 2 * counts["CCU2C"]
    print(f"LUT4 {counts['LUT4']}  CCU2C {counts['CCU2C']}  LUT4 equivalent {luts}")
    print(f"TRELLIS_FF {counts['TRELLIS_FF']}  EBR {ebr}  MULT18X18D {counts['MULT18X18D']}"
          f"  distributed RAM {counts['TRELLIS_DPR16X4']}")
    print(f"triplicated bits {len(copies)}, with fewer than three copies {len(short)}")
    print(f"next-state cone per bit: own {shared['own']}, shared LUT {shared['lut']},"
          f" shared carry {shared['carry']}, constant {shared['constant']}")
    for k in short[:20]:
        print(f"  {k[0]} bit {k[1]}: {len(copies[k])} distinct flip-flops")

    passed, failed = 0, 0
    for ok, what in ((luts <= DEVICE["LUT4"], "LUTs fit the device"),
                     (counts["TRELLIS_FF"] <= DEVICE["TRELLIS_FF"], "flip-flops fit the device"),
                     (ebr <= DEVICE["DP16KD"], "EBR fit the device"),
                     (counts["MULT18X18D"] == 0, "no multipliers"),
                     (len(copies) > 0, "triplicated registers found"),
                     (not short, "every triplicated bit has three copies")):
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {what}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
