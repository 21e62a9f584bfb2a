#!/usr/bin/env python3
# ============================================================================
# check_boundary.py
# Check that every unit output leaves a flip-flop
# ============================================================================
"""Usage: check_boundary.py [--json NETLIST] [--build DIR] [--top TOP] [--units LIST] SOURCES...

Elaborates the sources with Yosys, keeping the hierarchy, and follows every
output bit of every unit instance of the top module back to its driver,
through submodule ports. The bit passes when that driver is a flip-flop and
fails otherwise. With --json an existing hierarchical netlist is read instead
of running Yosys. --units replaces the image's unit list with
instance=box pairs separated by commas. Exits 1 on any failure, on a missing
unit or on a netlist that cannot be read.
"""

import argparse
import json
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Units and exceptions
# ----------------------------------------------------------------------------
# unit instances of the top module and the box that each is placed in
BOXES = {
    "g_head[0].u_rx": "rx a", "g_head[0].u_filt": "filt a", "g_head[0].u_flick": "flick a",
    "g_head[0].u_rate": "rate a", "g_head[0].u_coder": "coder a",
    "g_head[1].u_rx": "rx b", "g_head[1].u_filt": "filt b", "g_head[1].u_flick": "flick b",
    "g_head[1].u_rate": "rate b", "g_head[1].u_coder": "coder b",
    "g_head[0].u_intake": "ring", "g_head[1].u_intake": "ring", "u_ring": "ring",
    "u_host": "host",
}
UNITS = list(BOXES)

# Output ports that may be driven otherwise, with the reason. Each entry is
# (unit pattern, port pattern, reason).
EXCEPTIONS = [
    (r"u_ring", r"hr_(ck|ck_n|cs_n|rst_n|dq|rwds)",
     "HyperRAM pins, driven by output and tristate I/O cells"),
    (r"u_host", r"dl_(clk|d)_pad", "downlink pins, driven by ODDRX1F output cells"),
    (r"u_host", r"req_\w+",
     "asynchronous reset requests, which every domain synchronizes on its own clock"),
]

# An output whose every load in the top module is a unit of the same box
# stays inside that box and is not checked.

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$ff",
    "TRELLIS_FF", "IDDRX1F", "IDDRX2F",
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
SCRIPT = """\
read_verilog -lib +/ecp5/cells_bb.v
read_verilog -defer -I rtl/common {sources}
hierarchy -top {top}
proc
opt_clean
write_json {out}
"""


def elaborate(sources, top, build):
    os.makedirs(build, exist_ok=True)
    out = os.path.join(build, "boundary.json")
    script = os.path.join(build, "boundary.ys")
    with open(script, "w") as handle:
        handle.write(SCRIPT.format(sources=" ".join(sources), top=top, out=out))
    log = os.path.join(build, "boundary.log")
    with open(log, "w") as handle:
        done = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        print(f"FAIL yosys exited with {done.returncode}, see {log}")
        return None
    return out


class Netlist:
    def __init__(self, data):
        self.modules = data["modules"]
        self.drivers = {}

    def driver_map(self, module_name):
        """bit -> (cell name, cell type, port) for every cell output bit."""
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers = {}
        for cell_name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            if not directions and cell["type"] in self.modules:
                directions = {p: v["direction"] for p, v in self.modules[cell["type"]]["ports"].items()}
            for port, bits in cell["connections"].items():
                if directions.get(port) not in ("output", "inout"):
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = (cell_name, cell["type"], port, index)
        self.drivers[module_name] = drivers
        return drivers

    def source(self, module_name, bit, depth=0):
        """Kind of the driver of a bit: 'flop', 'const', 'input', or a cell type."""
        if not isinstance(bit, int):
            return "const", "constant " + bit
        if depth > 40:
            return "loop", "hierarchy too deep"
        module = self.modules[module_name]
        for port, entry in module["ports"].items():
            if entry["direction"] == "input" and bit in entry["bits"]:
                return "input", f"input {port} of {module_name}"
        found = self.driver_map(module_name).get(bit)
        if found is None:
            return "undriven", f"no driver in {module_name}"
        cell_name, cell_type, port, index = found
        if cell_type in FLOP_TYPES:
            return "flop", f"{cell_type} {cell_name}"
        if cell_type in self.modules and not self.modules[cell_type].get("attributes", {}).get("blackbox"):
            inner = self.modules[cell_type]["ports"][port]["bits"][index]
            kind, detail = self.source(cell_type, inner, depth + 1)
            if kind == "input":
                # a feedthrough inside the submodule, follow it outside
                inner_port = re.match(r"input (\S+) of", detail).group(1)
                cell = self.modules[module_name]["cells"][cell_name]
                inner_index = self.modules[cell_type]["ports"][inner_port]["bits"].index(inner)
                return self.source(module_name, cell["connections"][inner_port][inner_index], depth + 1)
            return kind, f"{cell_name}/{detail}"
        return "logic", f"{cell_type} {cell_name}"


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def top_loads(netlist, top):
    """bit -> set of top-level cells that read it."""
    loads = {}
    for cell_name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        if not directions and cell["type"] in netlist.modules:
            directions = {p: v["direction"] for p, v in netlist.modules[cell["type"]]["ports"].items()}
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, set()).add(cell_name)
    for port, entry in top["ports"].items():
        if entry["direction"] != "input":
            for bit in entry["bits"]:
                loads.setdefault(bit, set()).add("pin " + port)
    return loads


def excepted(unit, port):
    for unit_pattern, port_pattern, reason in EXCEPTIONS:
        if re.fullmatch(unit_pattern, unit) and re.fullmatch(port_pattern, port):
            return reason
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="*")
    parser.add_argument("--json")
    parser.add_argument("--build", default="build/boundary")
    parser.add_argument("--top", default="top")
    parser.add_argument("--units")
    args = parser.parse_args()
    boxes = BOXES
    if args.units:
        boxes = dict(pair.split("=", 1) for pair in args.units.split(","))

    path = args.json or elaborate(args.sources, args.top, args.build)
    if path is None:
        return 1
    try:
        netlist = Netlist(json.load(open(path)))
        top = netlist.modules[args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read netlist {path}: {error}")
        return 1

    loads = top_loads(netlist, top)
    passed, failed, excused, inside = 0, 0, 0, 0
    for unit in boxes:
        cell = top["cells"].get(unit)
        if cell is None:
            failed += 1
            print(f"FAIL {unit}: no such instance in {args.top}")
            continue
        module_name = cell["type"]
        if module_name not in netlist.modules:
            failed += 1
            print(f"FAIL {unit}: module {module_name} not elaborated")
            continue
        module = netlist.modules[module_name]
        unit_bad = 0
        for port, entry in module["ports"].items():
            if entry["direction"] != "output":
                continue
            reason = excepted(unit, port)
            if reason:
                excused += len(entry["bits"])
                continue
            for index, bit in enumerate(entry["bits"]):
                outer = cell["connections"][port][index]
                readers = loads.get(outer, set()) - {unit} if isinstance(outer, int) else set()
                if readers and all(boxes.get(reader) == boxes[unit] for reader in readers):
                    inside += 1
                    continue
                kind, detail = netlist.source(module_name, bit)
                if kind in ("flop", "const"):
                    passed += 1
                    continue
                failed += 1
                unit_bad += 1
                if unit_bad <= 4:
                    print(f"FAIL {unit}.{port}[{index}]: driven by {detail}")
        if unit_bad > 4:
            print(f"FAIL {unit}: {unit_bad - 4} more output bits not driven by a flip-flop")

    print(f"output bits read only inside their own box {inside}")
    print(f"excepted output bits {excused}:")
    for unit_pattern, port_pattern, reason in EXCEPTIONS:
        print(f"  {unit_pattern}.{port_pattern}: {reason}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
