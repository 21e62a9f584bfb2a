#!/usr/bin/env python3
# ============================================================================
# check_sync_inputs.py
# Synchronizer first stages driven straight from flip-flops
# ============================================================================
"""Usage: check_sync_inputs.py NETLIST [--top TOP]

Reads a flattened synth_ecp5 netlist and finds every first stage of a
level synchronizer, a flip-flop whose output net is named <instance>.meta.
The bit passes when the data input of that flip-flop is driven by the Q
output of another flip-flop, and fails when it is driven by a LUT, any
other cell, a module port or a constant. Exits 1 on any failure, when no
first stage is found, or when the netlist cannot be read.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

META = re.compile(r"^(?P<inst>.+)\.meta$")
FLOP = "TRELLIS_FF"
OUTPUTS = {"Q", "Z", "F", "S0", "S1", "COUT", "DO0", "DO1", "DO2", "DO3", "O"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read netlist {args.netlist}: {error!r}")
        return 1

    # drivers and names of every net bit
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            output = directions.get(port) == "output" if directions else port in OUTPUTS
            if output:
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell["type"], port)
    for name, port in module.get("ports", {}).items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                if isinstance(bit, int):
                    drivers[bit] = (name, "module port", name)

    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)

    # first stages
    stages = {}
    for name, net in module["netnames"].items():
        if not META.match(name):
            continue
        for index, bit in enumerate(net["bits"]):
            label = f"{name}[{index}]"
            driver = drivers.get(bit) if isinstance(bit, int) else None
            if driver is None or driver[1] != FLOP or driver[2] != "Q":
                print(f"FAIL {label}: first stage is not a flip-flop output")
                stages[label] = None
            else:
                stages[label] = driver[0]
    if not stages:
        print("FAIL no synchronizer first stages found (nets named *.meta)")
        return 1

    passed, failed = 0, 0
    kinds = defaultdict(int)
    for label, flop in sorted(stages.items()):
        if flop is None:
            failed += 1
            continue
        data = module["cells"][flop]["connections"].get("DI", [None])[0]
        if isinstance(data, int):
            source = drivers.get(data)
        else:
            source = ("constant", f"constant {data}", "")
        if source is not None and source[1] == FLOP and source[2] == "Q":
            passed += 1
            continue
        failed += 1
        kind = source[1] if source else "nothing"
        kinds[kind] += 1
        where = source[0] if source else "-"
        net = names[data][0] if isinstance(data, int) and names[data] else str(data)
        print(f"FAIL {label}: driven by {kind} {where} (net {net})")

    print(f"first stages {len(stages)}, from flip-flops {passed}")
    for kind, count in sorted(kinds.items()):
        print(f"  driven by {kind}: {count}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
