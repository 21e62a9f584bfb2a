#!/usr/bin/env python3
# ============================================================================
# relax_lsr.py
# Netlist copy without flip-flop LSR nets, for a seed placement
# ============================================================================
"""Writes a copy of a synthesized netlist in which every TRELLIS_FF has its
LSR input tied low. The copy is placed only to seed the placement of the
real netlist (flow/legalise_sets.py) and is never routed or packed."""

import json
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    netlist = json.load(open(source))
    cleared = 0
    for cell in netlist["modules"]["top"]["cells"].values():
        if cell["type"] == "TRELLIS_FF" and "LSR" in cell["connections"]:
            cell["connections"]["LSR"] = ["0"]
            cleared += 1
    if cleared == 0:
        print("relax_lsr: FAIL no flip-flop with an LSR input")
        return 1
    json.dump(netlist, open(target, "w"))
    print(f"relax_lsr: {cleared} flip-flops without LSR written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
