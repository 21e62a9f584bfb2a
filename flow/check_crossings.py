#!/usr/bin/env python3
# ============================================================================
# check_crossings.py
# Clock crossing checks on the routed design
# ============================================================================
"""Checks the synchronizers of a routed run and writes crossings.md.

    check_crossings.py RUN [--no-sdf] [--no-report] [--budget RST]

RUN holds placed.json, report.json (with --detailed-timing-report) and
top.sdf. Every Gray-coded bus must reach the first stage of each of its
synchronizer copies with a spread of routed delays below one period of the
faster clock, and every other synchronizer input must be driven straight from
a flip-flop of another clock. Clock nets must not be driven by fabric logic.
The routed spread from the HyperRAM read pads to their sample flip-flops
must stay below what the other terms of the read budget leave, which is
taken from the Clock and Reset Plan, section 4.3 (--budget). Exits non-zero
on any failure or on an input it cannot read.
"""

import argparse
import collections
import json
import os
import re
import sys

sys.setrecursionlimit(100000)

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# First stages are the flip-flops driving a net named <instance>.meta
META = re.compile(r"^(?P<inst>.+)\.meta(\[(?P<bit>\d+)\])?$")
COPY = re.compile(r"\.u_s[012]$")

# Synchronizers that carry Gray-coded values: FIFO pointers and rx tallies
GRAY = re.compile(r"(^|\.)(u_[rw]gray_sync|u_(bad|resync|lossr)\.u_sync)$")

# Cells that may drive a clock net
CLOCK_SOURCES = {"TRELLIS_IO", "EHXPLLL", "CLKDIVF", "DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF", "DCSC"}

COMB_INPUTS = ("A", "B", "C", "D", "FCI", "FXA", "FXB", "M")
FF_DATA = ("M", "DI")
CLOCK_PORT = {"TRELLIS_FF": "CLK", "IOLOGIC": "CLK", "SIOLOGIC": "CLK"}
IO_DATA = re.compile(r"^(TXDATA|TSDATA)\d$")

# The HyperRAM clock enable leaves on the falling edge of hram_clk and is
# taken by the cells on hram_clk90 7.5 ns later. Both come from one PLL with
# a fixed phase, which nextpnr does not relate.
RELATED_BOUND = {("hram_clk", "hram_clk90"): 7.5}

# HyperRAM read pads, found by their port, and the budget that bounds them
READ_PADS = [f"hr_dq[{i}]" for i in range(8)] + ["hr_rwds"]
READ_BUDGET = os.path.join(ROOT, "doc", "clocks.rst")
READ_SECTION = "4.3 HyperRAM read"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        data = json.load(open(path))
        modules = data["modules"]
        top = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
        if len(top) != 1:
            raise ValueError(f"{path}: no single top module")
        self.cells = top[0]["cells"]
        self.names = collections.defaultdict(list)
        for name, net in top[0]["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, len(net["bits"])))
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def net_name(self, bit):
        shown = [n for n in self.names.get(bit, []) if not n[0].startswith("$")]
        name, index, width = (shown or self.names.get(bit) or [(f"bit{bit}", 0, 1)])[0]
        return name if width == 1 else f"{name}[{index}]"

    def clock_of(self, cell):
        port = CLOCK_PORT.get(self.cells[cell]["type"])
        return None if port is None else self.bit(cell, port)


def clock_label(netlist, bit, fmax):
    """Name of a clock net, preferring the name the timing report uses."""
    names = [n for n, _, _ in netlist.names.get(bit, [])]
    for name in names:
        if name in fmax:
            return name
    return names[0] if names else f"bit{bit}"


# ----------------------------------------------------------------------------
# Routed delays
# ----------------------------------------------------------------------------
def read_sdf(path):
    """Interconnect and cell delays in ns, as (min, max) pairs."""
    text = open(path).read()
    wires = {}
    for source, sink, low, high in re.findall(
            r"\(INTERCONNECT (\S+) (\S+) \((\d+):\d+:(\d+)\)", text):
        source, sink = source.replace("\\", ""), sink.replace("\\", "")
        source_cell, source_port = source.rsplit("/", 1)
        sink_cell, sink_port = sink.rsplit("/", 1)
        wires[(source_cell, source_port, sink_cell, sink_port)] = (int(low) / 1000, int(high) / 1000)
    arcs = {}
    for block in text.split("(CELL")[1:]:
        instance = re.search(r"\(INSTANCE ([^)]*)\)", block)
        if not instance:
            continue
        cell = instance.group(1).strip().replace("\\", "")
        for start, end, low, high in re.findall(r"\(IOPATH (\S+) (\S+) \((\d+):\d+:(\d+)\)", block):
            arcs[(cell, start, end)] = (int(low) / 1000, int(high) / 1000)
    if not wires:
        raise ValueError(f"{path}: no interconnect delays")
    return wires, arcs


class Arrival:
    """Routed delay from the launching flip-flops' clock pins to a bit."""

    def __init__(self, netlist, wires, arcs):
        self.netlist, self.wires, self.arcs = netlist, wires, arcs
        self.memo = {}

    def at_pin(self, cell, port):
        bit = self.netlist.bit(cell, port)
        source = self.netlist.driver.get(bit)
        if source is None:
            raise KeyError(f"{cell}.{port} has no driver")
        low, high = self.at_output(*source)
        wire = self.wires.get((source[0], source[1], cell, port))
        if wire is None:
            raise KeyError(f"no routed delay {source[0]}.{source[1]} -> {cell}.{port}")
        return low + wire[0], high + wire[1]

    def at_output(self, cell, port):
        key = (cell, port)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = (0.0, 0.0)
        kind = self.netlist.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            result = self.arcs.get((cell, "CLK", "Q"))
            if result is None:
                raise KeyError(f"no clock-to-output delay for {cell}")
        elif kind == "TRELLIS_COMB":
            lows, highs = [], []
            for pin in COMB_INPUTS:
                arc = self.arcs.get((cell, pin, port))
                if arc is None or self.netlist.bit(cell, pin) is None:
                    continue
                low, high = self.at_pin(cell, pin)
                lows.append(low + arc[0])
                highs.append(high + arc[1])
            result = (min(lows), max(highs)) if lows else (0.0, 0.0)
        else:
            result = (0.0, 0.0)
        self.memo[key] = result
        return result


def report_arrivals(report):
    """Arrival (min, max) at every endpoint pin, by launching clock."""
    arrivals = {}
    for net in report.get("detailed_net_timings", []):
        launch = net.get("event", "")
        for end in net.get("endpoints", []):
            low, high = end["delay"]
            arrivals[(end["cell"], end["port"], launch)] = (low, high)
    return arrivals


# ----------------------------------------------------------------------------
# Sources of a synchronizer input
# ----------------------------------------------------------------------------
def sources(netlist, bit, seen=None):
    """Flip-flops and other cells in the fan-in cone of a bit, through LUTs."""
    seen = set() if seen is None else seen
    found = set()
    if bit is None or bit in seen:
        return found
    seen.add(bit)
    driver = netlist.driver.get(bit)
    if driver is None:
        return found
    cell, _ = driver
    if netlist.cells[cell]["type"] == "TRELLIS_COMB":
        for pin in COMB_INPUTS:
            found |= sources(netlist, netlist.bit(cell, pin), seen)
    else:
        found.add(cell)
    return found


def classify(netlist, driver):
    """flip-flop, voter (one LUT over three flip-flops of one clock) or logic."""
    if driver is None:
        return "none"
    cell, _ = driver
    kind = netlist.cells[cell]["type"]
    if kind == "TRELLIS_FF":
        return "flip-flop"
    if kind != "TRELLIS_COMB":
        return kind
    inputs = [netlist.driver.get(netlist.bit(cell, pin)) for pin in COMB_INPUTS if netlist.bit(cell, pin) is not None]
    flops = {d[0] for d in inputs if d and netlist.cells[d[0]]["type"] == "TRELLIS_FF"}
    clocks = {netlist.clock_of(f) for f in flops}
    if len(inputs) == 3 and len(flops) == 3 and len(clocks) == 1:
        return "voter LUT"
    return "logic"


def foreign_endpoints(netlist, first_stages):
    """Flip-flop inputs whose fan-in cone holds a flip-flop of another clock."""
    memo = {}

    def clocks(bit):
        if bit is None:
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        driver = netlist.driver.get(bit)
        found = set()
        if driver is not None:
            cell, _ = driver
            kind = netlist.cells[cell]["type"]
            if kind == "TRELLIS_FF":
                found.add(netlist.clock_of(cell))
            elif kind == "TRELLIS_COMB":
                for pin in COMB_INPUTS:
                    found |= clocks(netlist.bit(cell, pin))
        memo[bit] = frozenset(found)
        return memo[bit]

    found = []
    for cell, data in netlist.cells.items():
        if data["type"] not in CLOCK_PORT or cell in first_stages:
            continue
        own = netlist.clock_of(cell)
        pins = FF_DATA + ("CE",) if data["type"] == "TRELLIS_FF" else \
            [p for p in data["connections"] if IO_DATA.match(p)]
        for pin in pins:
            other = clocks(netlist.bit(cell, pin)) - {own}
            if other:
                found.append((cell, pin, sorted(other), own))
    return found


# ----------------------------------------------------------------------------
# HyperRAM read budget
# ----------------------------------------------------------------------------
def read_remainder(path):
    """What the terms of the read budget leave for the routed spread: every
    row but the margin and the routed (r) term."""
    where = f"Clock and Reset Plan, section {READ_SECTION.split()[0]}"
    lines = open(path).read().splitlines()
    heading = re.compile(r"^[-=]{3,}\s*$")
    start = next((i for i, line in enumerate(lines[:-1])
                  if line.strip() == READ_SECTION and heading.match(lines[i + 1])), None)
    if start is None:
        raise ValueError(f"{path}: no section {READ_SECTION}")
    end = next((i for i in range(start + 2, len(lines) - 1)
                if lines[i].strip() and heading.match(lines[i + 1])), len(lines))
    section = lines[start + 2:end]

    border = re.compile(r"^=+ +(?==+\s*$)")
    borders = [i for i, line in enumerate(section) if border.match(line)]
    if len(borders) < 3:
        raise ValueError(f"{where}: no budget table")
    column = border.match(section[borders[0]]).end()

    terms = []
    for line in section[borders[1] + 1:borders[2]]:
        name, value = line[:column].strip(), line[column:].strip()
        if not value:
            if not terms or not name:
                raise ValueError(f"{where}: unparsed row '{line}'")
            terms[-1][0] += " " + name
            continue
        try:
            terms.append([name, float(value)])
        except ValueError:
            raise ValueError(f"{where}: unparsed row '{line}'") from None

    routed = [t for t in terms if t[0].endswith("(r)")]
    margin = [t for t in terms if t[0] == "Margin"]
    if len(routed) != 1 or len(margin) != 1:
        raise ValueError(f"{where}: {len(routed)} routed (r) terms and {len(margin)} margin rows, "
                         "one of each expected")
    others = [t for t in terms if t is not routed[0] and t is not margin[0]]
    if abs(sum(v for _, v in others) + routed[0][1] - margin[0][1]) > 0.005:
        raise ValueError(f"{where}: the terms do not add up to the margin of {margin[0][1]:.2f} ns")
    remainder = sum(v for _, v in others)
    if remainder <= 0:
        raise ValueError(f"{where}: the other terms leave {remainder:.2f} ns")
    return remainder


def read_samples(netlist):
    """Pad cell and fabric flip-flops fed straight from it, by read pad."""
    pads = {}
    for cell, data in netlist.cells.items():
        if data["type"] != "TRELLIS_IO":
            continue
        pad = netlist.bit(cell, "B")
        ports = {name if width == 1 else f"{name}[{index}]" for name, index, width in netlist.names.get(pad, [])}
        for port in ports & set(READ_PADS):
            pads[port] = (cell, netlist.bit(cell, "O"))

    loads = collections.defaultdict(list)
    for cell, data in netlist.cells.items():
        if data["type"] == "TRELLIS_FF":
            for pin in FF_DATA:
                bit = netlist.bit(cell, pin)
                if bit is not None:
                    loads[bit].append((cell, pin))
    return {port: (cell, loads.get(output, []) if output is not None else [])
            for port, (cell, output) in pads.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--no-sdf", action="store_true", help="skip the SDF delays (reported as not checked)")
    parser.add_argument("--no-report", action="store_true",
                        help="skip the timing report's arrivals (reported as not checked)")
    parser.add_argument("--budget", default=READ_BUDGET,
                        help="Clock and Reset Plan source holding the HyperRAM read budget")
    args = parser.parse_args()

    failures = []
    notes = []

    netlist = Netlist(os.path.join(args.run, "placed.json"))

    report_path = os.path.join(args.run, "report.json")
    report = json.load(open(report_path))
    fmax = report.get("fmax", {})
    if not fmax:
        failures.append(f"{report_path} has no clock frequencies")
    if not args.no_report and not report.get("detailed_net_timings"):
        failures.append(f"{report_path} has no detailed net timings")
    arrivals = report_arrivals(report)

    arrival = None
    if not args.no_sdf:
        wires, arcs = read_sdf(os.path.join(args.run, "top.sdf"))
        arrival = Arrival(netlist, wires, arcs)
    else:
        notes.append("SDF delays not checked (--no-sdf).")
    if args.no_report:
        notes.append("Timing report arrivals not checked (--no-report).")

    # clock frequencies are the report's constraints
    def frequency(label):
        if label in fmax:
            return fmax[label]["constraint"]
        return None

    # ------------------------------------------------------------------------
    # Clock nets
    # ------------------------------------------------------------------------
    clock_bits = {netlist.clock_of(name) for name in netlist.cells} - {None}
    for bit in sorted(clock_bits):
        driver = netlist.driver.get(bit)
        kind = netlist.cells[driver[0]]["type"] if driver else "none"
        if kind not in CLOCK_SOURCES:
            failures.append(f"clock net {netlist.net_name(bit)} is driven by {kind}, which the hold analysis"
                            " does not follow")

    # ------------------------------------------------------------------------
    # First synchronizer stages
    # ------------------------------------------------------------------------
    stages = collections.defaultdict(dict)
    for bit, entries in netlist.names.items():
        for name, index, _ in entries:
            match = META.match(name)
            if not match:
                continue
            driver = netlist.driver.get(bit)
            if driver is None or netlist.cells[driver[0]]["type"] != "TRELLIS_FF":
                failures.append(f"{name} bit {index} is not a flip-flop output")
                continue
            if match.group("bit") is not None:
                index = int(match.group("bit"))
            stages[match.group("inst")][index] = driver[0]
    if not stages:
        failures.append("no synchronizer first stages found (nets named *.meta)")

    rows = []
    gray = collections.defaultdict(dict)
    for inst in sorted(stages):
        group = COPY.sub("", inst)
        for index, cell in sorted(stages[inst].items()):
            data_port = next((p for p in FF_DATA if netlist.bit(cell, p) is not None), None)
            if data_port is None:
                failures.append(f"{inst}[{index}] has no data input")
                continue
            data_bit = netlist.bit(cell, data_port)
            driver = netlist.driver.get(data_bit)
            destination = clock_label(netlist, netlist.clock_of(cell), fmax)
            launch = sorted({clock_label(netlist, netlist.clock_of(c), fmax)
                             for c in sources(netlist, data_bit) if netlist.clock_of(c) is not None})
            others = sorted({netlist.cells[c]["type"] for c in sources(netlist, data_bit)
                             if netlist.clock_of(c) is None})
            driver_kind = classify(netlist, driver)
            entry = dict(inst=inst, index=index, cell=cell, port=data_port, launch=launch, others=others,
                         destination=destination, driver=driver_kind, signal=netlist.net_name(data_bit))
            if GRAY.search(group):
                gray[(group, inst)][index] = entry
            else:
                rows.append(entry)

    # flip-flops outside the synchronizers that take another clock's data
    first_stages = {cell for bits in stages.values() for cell in bits.values()}
    other_rows = collections.defaultdict(lambda: [0, 0.0])
    for cell, pin, launch, own in foreign_endpoints(netlist, first_stages):
        output = netlist.bit(cell, "Q")
        name = netlist.net_name(output) if output is not None else cell
        name = re.split(r"_TRELLIS|_LUT4|_CCU2|\$", name)[0]
        name = re.sub(r"(\.copy[012])?(\[\d+\])?$", "", name)
        key = (name, ", ".join(clock_label(netlist, c, fmax) for c in launch), clock_label(netlist, own, fmax))
        other_rows[key][0] += 1
        if arrival is not None:
            try:
                other_rows[key][1] = max(other_rows[key][1], arrival.at_pin(cell, pin)[1])
            except KeyError as error:
                failures.append(f"{cell}.{pin}: {error}")

    # held data must settle within the two destination cycles of a request's synchronizer
    def other_bound(launch, destination):
        pair = tuple(c.replace("$glbnet$", "") for c in (launch, destination))
        if pair in RELATED_BOUND:
            return RELATED_BOUND[pair]
        return 2000.0 / frequency(destination) if frequency(destination) else None

    checked, missed = 0, 0
    if arrival is None and other_rows:
        notes.append("Other cross-clock registers not checked without the SDF.")
    for (name, launch, destination), (count, worst) in other_rows.items():
        if arrival is None:
            continue
        bound = other_bound(launch, destination)
        checked += 1
        if bound is None:
            failures.append(f"{name}: no frequency for {destination}")
            missed += 1
        elif worst >= bound:
            failures.append(f"{name}: routed arrival {worst:.2f} ns from {launch}, bound {bound:.2f} ns")
            missed += 1

    # single-bit inputs straight from a flip-flop of another clock
    for entry in rows:
        where = f"{entry['inst']}[{entry['index']}] ({entry['signal']})"
        checked += 1
        if entry["driver"] != "flip-flop":
            failures.append(f"{where} is driven by {entry['driver']} from {', '.join(entry['launch'] + entry['others'])}")
            missed += 1
        elif entry["launch"] == [entry["destination"]]:
            notes.append(f"{where} is launched on its own clock {entry['destination']}")

    # Gray buses: spread of routed delays against the faster clock
    gray_rows = []
    for (group, inst), bits in sorted(gray.items()):
        launches = sorted({c for entry in bits.values() for c in entry["launch"]})
        destination = next(iter(bits.values()))["destination"]
        if len(launches) != 1 or any(entry["others"] for entry in bits.values()):
            failures.append(f"{inst} is launched from {launches} and {sorted({o for e in bits.values() for o in e['others']})}")
            continue
        frequencies = [frequency(launches[0]), frequency(destination)]
        if None in frequencies:
            failures.append(f"{inst}: no frequency for {launches[0]} or {destination}")
            continue
        bound = 1000.0 / max(frequencies)
        spreads = {}
        if arrival is not None:
            try:
                delays = [arrival.at_pin(e["cell"], e["port"]) for e in bits.values()]
                spreads["sdf"] = max(h for _, h in delays) - min(l for l, _ in delays)
            except KeyError as error:
                failures.append(f"{inst}: {error}")
        if not args.no_report:
            event = f"posedge {launches[0]}"
            delays = [arrivals.get((e["cell"], e["port"], event)) for e in bits.values()]
            if None in delays:
                failures.append(f"{inst}: the timing report has no arrival for every bit")
            else:
                spreads["report"] = max(h for _, h in delays) - min(l for l, _ in delays)
        checked += 1
        if not spreads:
            failures.append(f"{inst}: no routed delays to measure")
            missed += 1
        if destination in launches:
            notes.append(f"{inst} is launched on its own clock {destination}")
        wide = [source for source, spread in spreads.items() if spread >= bound]
        for source in wide:
            failures.append(f"{inst}: {source} spread {spreads[source]:.2f} ns, bound {bound:.2f} ns")
        missed += 1 if wide else 0
        gray_rows.append((inst, len(bits), launches[0], destination, spreads, bound))

    # pads sampled straight into fabric flip-flops, for the I/O budgets
    pad_rows = collections.defaultdict(list)
    if arrival is not None:
        for (source, port, sink, pin), (low, high) in arrival.wires.items():
            if port != "O" or source not in netlist.cells or sink not in netlist.cells:
                continue
            if netlist.cells[source]["type"] != "TRELLIS_IO" or netlist.cells[sink]["type"] != "TRELLIS_FF":
                continue
            if pin not in FF_DATA:
                continue
            clock = clock_label(netlist, netlist.clock_of(sink), fmax)
            pad_rows[clock].append((low, high, source))

    # HyperRAM read pads against their budget
    read_row = None
    checked += 1
    read_failures = []
    try:
        remainder = read_remainder(args.budget)
    except (OSError, ValueError) as error:
        remainder = None
        read_failures.append(f"HyperRAM read budget: {error}")
    samples = read_samples(netlist)
    missing = [port for port in READ_PADS if port not in samples]
    if len(missing) == len(READ_PADS):
        read_failures.append("HyperRAM read pads: none of " + ", ".join(READ_PADS) + " found")
    elif missing:
        read_failures.append("HyperRAM read pads: " + ", ".join(missing) + " not found")
    delays, clocks = [], set()
    for port in READ_PADS:
        if port not in samples:
            continue
        pad, loads = samples[port]
        edges = {netlist.cells[cell]["parameters"].get("CLKMUX", "CLK").strip() for cell, _ in loads}
        for edge, name in (("CLK", "rising"), ("INV", "falling")):
            if edge not in edges:
                read_failures.append(f"HyperRAM read pads: {port} has no {name}-edge sample flip-flop"
                                     " fed straight from its pad")
        for cell, pin in loads:
            clocks.add(clock_label(netlist, netlist.clock_of(cell), fmax))
            wire = arrival.wires.get((pad, "O", cell, pin)) if arrival is not None else None
            if wire is None and arrival is not None:
                read_failures.append(f"HyperRAM read pads: no routed delay {pad}.O -> {cell}.{pin}")
            elif wire is not None:
                delays.append(wire)
    if len(clocks) > 1:
        read_failures.append("HyperRAM read pads: sampled on " + ", ".join(sorted(clocks)))
    if arrival is None:
        read_failures.append("HyperRAM read pads: spread not measured without the SDF")
    elif delays:
        low, high = min(d[0] for d in delays), max(d[1] for d in delays)
        read_row = (len(samples), len(delays), ", ".join(sorted(clocks)), low, high, remainder)
        if remainder is not None and high - low >= remainder:
            read_failures.append(f"HyperRAM read pads: routed spread {high - low:.2f} ns ({low:.2f} to"
                                 f" {high:.2f} ns) reaches the {remainder:.2f} ns that the other terms"
                                 " of the read budget leave")
    failures += read_failures
    missed += 1 if read_failures else 0

    # ------------------------------------------------------------------------
    # Record
    # ------------------------------------------------------------------------
    lines = [f"# Crossings of {os.path.basename(os.path.abspath(args.run))}", ""]
    lines.append("Gray-coded buses, spread of routed delays to each synchronizer copy's first stage:")
    lines.append("")
    lines.append("| Synchronizer copy | Bits | From | To | SDF spread ns | Report spread ns | Bound ns |")
    lines.append("|---|---|---|---|---|---|---|")
    for inst, width, launch, destination, spreads, bound in gray_rows:
        sdf = f"{spreads['sdf']:.2f}" if "sdf" in spreads else "not checked"
        rep = f"{spreads['report']:.2f}" if "report" in spreads else "not checked"
        lines.append(f"| {inst} | {width} | {launch} | {destination} | {sdf} | {rep} | {bound:.2f} |")
    lines.append("")
    by_pair = collections.Counter()
    for entry in rows:
        key = (", ".join(entry["launch"] + entry["others"]) or "none", entry["destination"],
               entry["driver"])
        by_pair[key] += 1
    lines.append("Single-bit synchronizer inputs by clocks and driver:")
    lines.append("")
    lines.append("| From | To | Driver | Inputs |")
    lines.append("|---|---|---|---|")
    for (launch, destination, driver), count in sorted(by_pair.items()):
        lines.append(f"| {launch} | {destination} | {driver} | {count} |")
    lines.append("")
    lines.append("Other flip-flops that take data from another clock (held data, read after a handshake or a"
                 " FIFO pointer, or quasi-static), bounded by two destination periods unless the clocks are related:")
    lines.append("")
    lines.append("| Register | From | To | Inputs | Largest routed arrival ns | Bound ns |")
    lines.append("|---|---|---|---|---|---|")
    for (name, launch, destination), (count, worst) in sorted(other_rows.items()):
        shown = f"{worst:.2f}" if arrival is not None else "not checked"
        bound = other_bound(launch, destination)
        bound = f"{bound:.2f}" if bound else "none"
        lines.append(f"| {name} | {launch} | {destination} | {count} | {shown} | {bound} |")
    lines.append("")
    lines.append("Pads sampled straight into fabric flip-flops, routed delay from the pad cell:")
    lines.append("")
    lines.append("| Clock | Pads | Flip-flops | Least ns | Largest ns | Spread ns |")
    lines.append("|---|---|---|---|---|---|")
    for clock, samples in sorted(pad_rows.items()):
        low, high = min(r[0] for r in samples), max(r[1] for r in samples)
        pads = len({r[2] for r in samples})
        lines.append(f"| {clock} | {pads} | {len(samples)} | {low:.2f} | {high:.2f} | {high - low:.2f} |")
    lines.append("")
    lines.append("HyperRAM read pads (hr_dq, hr_rwds) into their sample flip-flops, against the remainder of"
                 " the read budget (Clock and Reset Plan, section 4.3):")
    lines.append("")
    lines.append("| Pads | Flip-flops | Clock | Least ns | Largest ns | Spread ns | Remainder ns |")
    lines.append("|---|---|---|---|---|---|---|")
    if read_row is not None:
        pads, flops, clock, low, high, remainder = read_row
        shown = f"{remainder:.2f}" if remainder is not None else "not read"
        lines.append(f"| {pads} | {flops} | {clock} | {low:.2f} | {high:.2f} | {high - low:.2f} | {shown} |")
    lines.append("")
    lines += notes and ["Notes:", ""] + [f"- {n}" for n in notes] + [""] or []
    lines += failures and ["Failures:", ""] + [f"- {f}" for f in failures] + [""] or []
    text = "\n".join(lines)
    open(os.path.join(args.run, "crossings.md"), "w").write(text)
    print(text)
    passed = checked - missed
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
