#!/usr/bin/env python3
# ============================================================================
# check_synth.py
# Resource and protection checks on the synthesized netlist
# ============================================================================
"""Reads stat.txt and top.json of a synthesis run and checks them.

Fails when the netlist is missing, a count cannot be read, the design does
not fit the device, or a triplicated register does not have three copies.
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
    for cell_name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for name, index in names[cell["connections"]["Q"][0]]:
            for pattern in (r"^(.*)\.copy([012])()$",
                            r"^(.*)\.g_copy\[([012])\](\.chain)$",
                            r"^(.*)\.u_s([012])(\.meta|\.stable)$"):
                m = re.match(pattern, name)
                if m:
                    copies[(m.group(1) + m.group(3), index)].add(cell_name)
    # three distinct flip-flops per protected bit; merged copies share one cell
    short = [k for k, v in copies.items() if len(v) != 3]

    ebr = counts["DP16KD"] + counts["PDPW16KD"]
    luts = counts["LUT4"] + 2 * counts["CCU2C"]
    print(f"LUT4 {counts['LUT4']}  CCU2C {counts['CCU2C']}  LUT4 equivalent {luts}")
    print(f"TRELLIS_FF {counts['TRELLIS_FF']}  EBR {ebr}  MULT18X18D {counts['MULT18X18D']}"
          f"  distributed RAM {counts['TRELLIS_DPR16X4']}")
    print(f"triplicated bits {len(copies)}, with fewer than three copies {len(short)}")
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
