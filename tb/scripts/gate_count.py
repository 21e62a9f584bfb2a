#!/usr/bin/env python3
# ============================================================================
# gate_count.py
# Counter RAM upsets on the synthesized netlist
# ============================================================================

"""Usage: gate_count.py [--rtl FILE] [--build DIR] [--fault]

Synthesizes rtl/host/host_count.v (or FILE) with synth_ecp5, finds the two
distributed-RAM copies of the counter RAM in the netlist by their read
addresses, and runs tb/gate_count_tb.v on the netlist under Icarus Verilog
with the Yosys ECP5 cell models. Four cases, each from reset, flip one or
two bits of word 5 in the port's copy or the pass's copy, and the checks
judge the read port's value and flags and the pass's reports against the
specification. Error flags that the netlist lacks are tied to zero, and
the checks that need them then fail. --fault flips the bits in the other
copy, or sends 101 events instead of 100 for the check of the value read
before the flip, and then every check must fail. The exit status is 0
only on the expected verdict.
"""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import run_tests  # noqa: E402

COMMON = os.path.join(run_tests.RTL, "common")
TOP = "host_count"
NETLIST_TOP = "host_count_netlist"
SLOT = 5
EVENTS = 100
FAULT_EVENTS = 101
WORD_BITS = 39

# name, copy flipped, word bits flipped
CASES = [
    ("port_double", "port", (0, 4)),
    ("port_single", "port", (0,)),
    ("pass_double", "pass", (0, 4)),
    ("pass_single", "pass", (0,)),
]

PORTS = {"clk": 1, "rst": 3, "add": 96, "rd_slot": 5, "rd_value": 32, "err_corrected": 1,
         "err_uncorrectable": 1, "err_slot": 5}
FLAGS = {"rd_corrected": 1, "rd_uncorrectable": 1}


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def lut_output(init, values):
    index = sum(values[pin] << shift for shift, pin in enumerate("ABCD"))
    return int(init[len(init) - 1 - index])


def sensitive(cell, pin, select_pin, select):
    """Whether a LUT4 output follows pin while select_pin is held."""
    init = cell["parameters"]["INIT"]
    connections = cell["connections"]
    free = [p for p in "ABCD" if p not in (pin, select_pin)]
    for combination in range(1 << len(free)):
        values = {select_pin: select}
        for position, other in enumerate(free):
            constant = connections[other][0]
            values[other] = int(constant) if constant in ("0", "1") else combination >> position & 1
        outputs = {lut_output(init, dict(values, **{pin: level})) for level in (0, 1)}
        if len(outputs) == 2:
            return True
    return False


def read_half(cell_name, cell, word_net, consumers, select_net):
    """0 when a port cell is read with rd_slot[4] low, 1 when high."""
    halves = set()
    for position, data_in in enumerate(cell["connections"]["DI"]):
        if data_in not in word_net:
            continue
        data_out = cell["connections"]["DO"][position]
        for user_name, user, pin in consumers.get(data_out, []):
            if user["type"] != "LUT4":
                continue
            select_pins = [p for p in "ABCD" if user["connections"][p] == [select_net]]
            if len(select_pins) != 1:
                continue
            low = sensitive(user, pin, select_pins[0], 0)
            high = sensitive(user, pin, select_pins[0], 1)
            if low != high:
                halves.add(1 if high else 0)
    if len(halves) != 1:
        raise NetlistError(f"cannot decide which half of the address space {cell_name} holds")
    return halves.pop()


def map_copies(path):
    """Cell and cell bit of each word bit of word SLOT, per copy."""
    with open(path) as handle:
        module = json.load(handle)["modules"][NETLIST_TOP]
    ports = module["ports"]
    cells = module["cells"]
    rams = {name: cell for name, cell in cells.items() if cell["type"] == "TRELLIS_DPR16X4"}

    # copies by read address
    read_slot = ports["rd_slot"]["bits"]
    port_cells = sorted(n for n, c in rams.items() if c["connections"]["RAD"] == read_slot[:4])
    pass_cells = sorted(n for n in rams if n not in port_cells)
    if len(port_cells) != 20 or len(pass_cells) != 20:
        raise NetlistError(f"{len(rams)} TRELLIS_DPR16X4 cells, {len(port_cells)} on rd_slot and "
                           f"{len(pass_cells)} elsewhere, two copies of 20 expected")
    pass_address = {tuple(rams[n]["connections"]["RAD"]) for n in pass_cells}
    if len(pass_address) != 1 or set(pass_address.pop()) & set(read_slot):
        raise NetlistError("the cells off rd_slot do not share one read address")
    if len({tuple(c["connections"]["WAD"]) for c in rams.values()}) != 1:
        raise NetlistError("the cells do not share one write address")
    for name, cell in rams.items():
        modes = (cell["parameters"].get("WCKMUX", "").strip(), cell["parameters"].get("WREMUX", "").strip())
        if modes != ("WCK", "WRE"):
            raise NetlistError(f"{name} has clock and enable modes {modes}")

    # word bits by their write data nets
    if "write_word" not in module["netnames"]:
        raise NetlistError("no write_word net in the netlist")
    word_net = {net: bit for bit, net in enumerate(module["netnames"]["write_word"]["bits"])}
    if len(word_net) != WORD_BITS:
        raise NetlistError(f"write_word has {len(word_net)} distinct nets, {WORD_BITS} expected")

    # Address bit 4 picks one of a pair of cells. For the port copy it is
    # the rd_slot[4] input of the output mux, and each pass cell takes the
    # half of the port cell that is written with it.
    consumers = {}
    for name, cell in cells.items():
        for pin, nets in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for net in nets:
                    consumers.setdefault(net, []).append((name, cell, pin))
    half = {n: read_half(n, rams[n], word_net, consumers, read_slot[4]) for n in port_cells}
    for name in pass_cells:
        twins = [n for n in port_cells
                 if rams[n]["connections"]["DI"] == rams[name]["connections"]["DI"]
                 and rams[n]["connections"]["WRE"] == rams[name]["connections"]["WRE"]]
        if len(twins) != 1:
            raise NetlistError(f"{name} has {len(twins)} port cells written with it, 1 expected")
        half[name] = half[twins[0]]

    holders = {}
    for copy, names in (("port", port_cells), ("pass", pass_cells)):
        found = {}
        for name in names:
            if half[name] != SLOT >> 4:
                continue
            for position, net in enumerate(rams[name]["connections"]["DI"]):
                if net in word_net:
                    found.setdefault(word_net[net], []).append((name, position))
        if sorted(found) != list(range(WORD_BITS)) or any(len(v) != 1 for v in found.values()):
            raise NetlistError(f"the {copy} copy does not hold each word bit of word {SLOT} once")
        holders[copy] = {bit: places[0] for bit, places in found.items()}
    return ports, holders


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def write_bench_netlist(path, ports, holders):
    """Instance, word taps and flip tasks that gate_count_tb.v includes."""
    missing = []
    for name, width in {**PORTS, **FLAGS}.items():
        if name not in ports:
            if name in FLAGS:
                missing.append(name)
                continue
            raise NetlistError(f"the netlist has no port {name}")
        if len(ports[name]["bits"]) != width:
            raise NetlistError(f"port {name} is {len(ports[name]['bits'])} bits, {width} expected")
    unknown = sorted(set(ports) - set(PORTS) - set(FLAGS))
    if unknown:
        raise NetlistError(f"unexpected ports {unknown}")

    lines = [f"// written by gate_count.py from the {NETLIST_TOP} netlist", ""]
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += [f"{NETLIST_TOP} u_dut (\n    {connections});", ""]
    lines += [f"assign {name} = 1'b0;" for name in missing]

    def tap(copy, bit):
        name, position = holders[copy][bit]
        return f"u_dut.{escaped(name)}", position

    lines += ["", "task sample_words;", "    begin"]
    for copy in ("port", "pass"):
        for bit in range(WORD_BITS):
            cell, position = tap(copy, bit)
            lines.append(f"        {copy}_word[{bit}] = {cell}.mem[{SLOT % 16}][{position}];")
    lines += ["    end", "endtask", ""]

    lines += ["task note_write;", "    begin"]
    for bit in range(WORD_BITS):
        cell, position = tap("port", bit)
        lines.append(f"        if ({cell}.WRE && {cell}.WAD == 4'd{SLOT % 16}) "
                     f"written_word[{bit}] = {cell}.DI[{position}];")
    lines += ["    end", "endtask", ""]

    cell, _ = tap("port", 0)
    lines += [f"wire writing_word = {cell}.WRE && {cell}.WAD == 4'd{SLOT % 16};", ""]

    for copy in ("port", "pass"):
        lines += [f"task flip_{copy};", "    input integer index;", "    case (index)"]
        for bit in range(WORD_BITS):
            cell, position = tap(copy, bit)
            target = f"{cell}.mem[{SLOT % 16}][{position}]"
            lines.append(f"        {bit}: {target} = ~{target};")
        lines += ["    endcase", "endtask", ""]

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return missing


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
TRACE = re.compile(r"^trace ([01]) ([01]) ([01]) (\S+) (\S) (\S) (\S) (\S) (\S+)$")


def number(text, base=2):
    try:
        return int(text, base)
    except ValueError:
        return None


def read_trace(log):
    """Trace lines as dicts, None for an unknown value; None if cut short."""
    lines = []
    with open(log) as handle:
        text = handle.read()
    if "gate_count_tb: done" not in text:
        return None
    for line in text.splitlines():
        if not line.startswith("trace"):
            continue
        match = TRACE.match(line)
        if not match:
            return None
        fields = match.groups()
        lines.append({"flipped": fields[0] == "1", "port_upset": fields[1] == "1",
                      "pass_upset": fields[2] == "1", "value": number(fields[3], 16),
                      "rd_corrected": number(fields[4]), "rd_uncorrectable": number(fields[5]),
                      "err_corrected": number(fields[6]), "err_uncorrectable": number(fields[7]),
                      "slot": number(fields[8], 16)})
    return lines


def flag_text(line):
    names = [n for n in ("rd_corrected", "rd_uncorrectable", "err_corrected", "err_uncorrectable")
             if line[n] != 0]
    return "+".join(n + ("=x" if line[n] is None else "") for n in names) or "no flag"


def value_text(value):
    return "x" if value is None else str(value)


def check_baseline(trace):
    before = [line for line in trace if not line["flipped"]]
    flagged = [line for line in before if flag_text(line) != "no flag"]
    if not before:
        return False, "no clock before the flip"
    if flagged:
        return False, f"{len(flagged)} clocks with a flag before the flip, first {flag_text(flagged[0])}"
    last = before[-1]["value"]
    return last == EVENTS, f"rd_value {value_text(last)} before the flip, {EVENTS} expected, no flag"


def check_port_flag(trace, single):
    upset = [line for line in trace if line["flipped"] and line["port_upset"]]
    if not upset:
        return False, "no clock read the port copy's upset word"
    if single:
        good = [line for line in upset if line["rd_corrected"] == 1 and line["rd_uncorrectable"] == 0
                and line["value"] == EVENTS]
        want = f"rd_corrected with {EVENTS}"
    else:
        good = [line for line in upset if line["rd_uncorrectable"] == 1 and line["rd_corrected"] == 0]
        want = "rd_uncorrectable"
    bad = [line for line in upset if line not in good]
    detail = f"{len(good)} of {len(upset)} clocks reading the upset word carry {want}"
    if bad:
        values = sorted({value_text(line["value"]) for line in bad})
        detail += f", {len(bad)} read {'/'.join(values)} with {flag_text(bad[0])}"
    return not bad, detail


def check_pass_silent(trace):
    after = [line for line in trace if line["flipped"]]
    reports = [line for line in after if line["err_corrected"] != 0 or line["err_uncorrectable"] != 0]
    if not after:
        return False, "no clock after the flip"
    if reports:
        return False, (f"{len(reports)} pass reports, first {flag_text(reports[0])} "
                       f"slot {value_text(reports[0]['slot'])}")
    return True, f"no pass report in {len(after)} clocks"


def check_repaired(trace, copy):
    after = [line for line in trace if line["flipped"]]
    key = copy + "_upset"
    upset = [position for position, line in enumerate(after) if line[key]]
    if not upset:
        return False, f"no upset of the {copy} copy seen"
    if upset[-1] == len(after) - 1:
        return False, f"the {copy} copy's upset was not rewritten in {len(after)} clocks"
    rest = after[upset[-1] + 1:]
    bad = [line for line in rest if line["value"] != EVENTS or flag_text(line) != "no flag"]
    detail = f"rewritten after {upset[-1] + 1} clocks"
    if copy == "port":
        detail += f", then {len(rest) - len(bad)} of {len(rest)} clocks read {EVENTS} with no flag"
        if bad:
            detail += f", first other {value_text(bad[0]['value'])} with {flag_text(bad[0])}"
        return not bad, detail
    return True, detail


def check_pass_report(trace, single):
    after = [line for line in trace if line["flipped"]]
    want, other = ("err_corrected", "err_uncorrectable") if single else ("err_uncorrectable",
                                                                          "err_corrected")
    right = [line for line in after if line[want] == 1 and line["slot"] == SLOT]
    wrong = [line for line in after if line[other] != 0 or (line[want] != 0 and line not in right)]
    detail = f"{len(right)} {want} reports with err_slot {SLOT}, {len(wrong)} other reports"
    return len(right) == 1 and not wrong, detail


def check_port_quiet(trace, single):
    after = [line for line in trace if line["flipped"]]
    flagged = [line for line in after if line["rd_corrected"] != 0 or line["rd_uncorrectable"] != 0]
    detail = f"{len(flagged)} of {len(after)} clocks with a port flag"
    if flagged:
        detail += f", first {flag_text(flagged[0])}"
    if single:
        other = [line for line in after if line["value"] != EVENTS]
        detail += f", {len(other)} clocks read other than {EVENTS}"
        return bool(after) and not flagged and not other, detail
    return bool(after) and not flagged, detail


def judge(name, copy, bits, trace):
    single = len(bits) == 1
    results = [(f"{name} reads {EVENTS}", check_baseline(trace))]
    if copy == "port":
        results += [(f"{name} flagged", check_port_flag(trace, single)),
                    (f"{name} pass silent", check_pass_silent(trace)),
                    (f"{name} repaired", check_repaired(trace, "port"))]
    else:
        results += [(f"{name} pass report", check_pass_report(trace, single)),
                    (f"{name} port silent", check_port_quiet(trace, single)),
                    (f"{name} repaired", check_repaired(trace, "pass"))]
    return results


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="gate_count.py")
    parser.add_argument("--rtl", default=os.path.join(run_tests.RTL, "host", "host_count.v"))
    parser.add_argument("--build", default=os.path.join(run_tests.ROOT, "build", "gate-count"))
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()
    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)
    tally = {"passed": 0, "failed": 0}

    def report(name, ok, detail, ran=True):
        if args.fault:
            ok, detail = ran and not ok, f" (fault {'seen' if ran and not ok else 'missed'}): {detail}"
        else:
            detail = ": " + detail
        tally["passed" if ok else "failed"] += 1
        print(("PASS " if ok else "FAIL ") + name + detail)

    def finish():
        print(f"{tally['passed']} passed, {tally['failed']} failed")
        return 0 if tally["failed"] == 0 else 1

    # netlist
    json_path = os.path.join(build_dir, "host_count.json")
    netlist = os.path.join(build_dir, "host_count_netlist.v")
    sources = " ".join(os.path.abspath(p) for p in (os.path.join(COMMON, "tmr.v"),
                                                    os.path.join(COMMON, "secded.v"), args.rtl))
    script = (f"read_verilog -I{COMMON} {sources}; synth_ecp5 -nowidelut -top {TOP}; "
              f"rename {TOP} {NETLIST_TOP}; write_json {json_path}; write_verilog -noattr {netlist}")
    log = os.path.join(build_dir, "synth.log")
    if run_tests.run(["yosys", "-q", "-p", script], log) != 0:
        report("synth", False, run_tests.tail(log), ran=False)
        return finish()

    include = os.path.join(build_dir, "gate_count_netlist.vh")
    try:
        ports, holders = map_copies(json_path)
        missing = write_bench_netlist(include, ports, holders)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        report("netlist", False, str(error), ran=False)
        return finish()
    for copy in ("port", "pass"):
        places = ", ".join(f"{bit}:{holders[copy][bit][0]}[{holders[copy][bit][1]}]" for bit in (0, 4))
        print(f"netlist: {copy} copy, word {SLOT} bits {places}")
    if missing:
        print(f"netlist: no {' or '.join(missing)} port, tied to zero")

    # simulation
    try:
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        report("cell models", False, str(error), ran=False)
        return finish()
    cells = os.path.join(datdir, "ecp5")
    image = os.path.join(build_dir, "gate_count.vvp")
    log = os.path.join(build_dir, "compile.log")
    command = ["iverilog", "-g2012", "-DECP5_CELLS_SIM", "-DNO_INCLUDES", "-I" + cells,
               "-I" + build_dir, "-o", image, os.path.join(cells, "cells_sim.v"), netlist,
               os.path.join(run_tests.TB, "gate_count_tb.v")]
    if run_tests.run(command, log) != 0:
        report("compile", False, run_tests.tail(log), ran=False)
        return finish()

    def simulate(name, copy, bits, events):
        plusargs = [f"+flips={sum(1 << bit for bit in bits):x}", f"+events={events}"]
        if copy == "pass":
            plusargs.append("+pass_copy")
        log = os.path.join(build_dir, f"{name}.log")
        code = run_tests.run(["vvp", "-n", image] + plusargs, log, timeout=300)
        trace = read_trace(log) if code == 0 else None
        if not trace:
            report(name, False, "no trace: " + run_tests.tail(log, 2), ran=False)
        return trace

    # The fault run flips the other copy for the upset checks and sends one
    # event too many for the check of the value read before the flip.
    for name, copy, bits in CASES:
        if not args.fault:
            trace = simulate(name, copy, bits, EVENTS)
            results = judge(name, copy, bits, trace) if trace else []
        else:
            other = "pass" if copy == "port" else "port"
            swapped = simulate(name + "_swapped", other, bits, EVENTS)
            counted = simulate(name + "_counted", copy, bits, FAULT_EVENTS)
            results = judge(name, copy, bits, counted)[:1] if counted else []
            results += judge(name, copy, bits, swapped)[1:] if swapped else []
        for check, (ok, detail) in results:
            report(check, ok, detail)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
