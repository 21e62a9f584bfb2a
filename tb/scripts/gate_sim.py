#!/usr/bin/env python3
# ============================================================================
# gate_sim.py
# Smoke test on the synthesized netlist
# ============================================================================

"""Usage: gate_sim.py <synthesis JSON> [--build DIR] [--duration US] [--fault] [--library-ram]

Writes a Verilog netlist of the synthesized image with Yosys, builds it in
Verilator with the installed Yosys ECP5 cell models (cells_sim.v, read in
place from yosys-config --datdir) and the testbench's clock and I/O cell
models, and runs the smoke case (tests/cases/basic.json, cut to --duration
us) through gate_tb. The model comparison, the frame checks and the latency
check of a top-level run are applied. --fault runs each check once on a bad
input, and then the run must fail. --library-ram keeps the library's DP16KD,
an empty black box, which the cell model check must refuse. The exit status
is 0 only on a pass (or, with --fault, on a seen fault).
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import run_tests  # noqa: E402


def black_boxes(library):
    """Modules of the cell library, with its includes, marked as black boxes."""
    names = set()
    folder = os.path.dirname(library)
    pending = [library]
    while pending:
        with open(pending.pop()) as handle:
            text = handle.read()
        names.update(re.findall(r"\(\*\s*blackbox\s*\*\)\s*module\s+(\w+)", text))
        pending += [os.path.join(folder, name) for name in re.findall(r'`include\s+"([^"]+)"', text)
                    if os.path.exists(os.path.join(folder, name))]
    return names


def cell_types(verilog):
    """Cell types instantiated in a netlist written by write_verilog."""
    with open(verilog) as handle:
        return set(re.findall(r"^\s+([A-Za-z_]\w*)\s+(?:#\(|\\|[A-Za-z_]\w*\s+\()", handle.read(),
                              re.M)) - {"input", "output", "inout", "wire", "reg", "assign"}


def main():
    parser = argparse.ArgumentParser(prog="gate_sim.py")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=os.path.join(run_tests.ROOT, "build", "gate"))
    parser.add_argument("--duration", type=int, default=300)
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--library-ram", action="store_true")
    args = parser.parse_args()
    build_dir = os.path.abspath(args.build)
    for sub in ("logs", "obj", "top", "coverage"):
        os.makedirs(os.path.join(build_dir, sub), exist_ok=True)

    # netlist; the library's TRELLIS_IO is replaced, see GATE_IO
    if not os.path.exists(args.netlist):
        print(f"FAIL netlist: {args.netlist} missing")
        return 1
    verilog = os.path.join(build_dir, "top_gate.v")
    renames = "chtype -map TRELLIS_IO GATE_IO; "
    if not args.library_ram:
        renames += "chtype -map DP16KD GATE_DP16KD; "
    script = (f"read_json {os.path.abspath(args.netlist)}; hierarchy -top top; "
              f"{renames}write_verilog -noattr -selected {verilog}")
    log = os.path.join(build_dir, "logs", "netlist.log")
    if run_tests.run(["yosys", "-q", "-p", script], log) != 0:
        print("FAIL netlist: " + run_tests.tail(log))
        return 1

    # cell models where Yosys installed them
    try:
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL cell models: {error}")
        return 1
    cells = os.path.join(datdir, "ecp5", "cells_sim.v")

    # A black box of the library builds in Verilator with its outputs at
    # zero, so every cell the netlist uses must have a model with a body.
    empty = sorted(cell_types(verilog) & black_boxes(cells))
    if empty:
        print("FAIL cell models: no behaviour for " + ", ".join(empty))
        return 1
    sources = [run_tests.PRIMS, cells] + run_tests.MODELS + [verilog,
                                                              os.path.join(run_tests.TB, "gate_tb.sv")]
    exe, log = run_tests.build(build_dir, "gate", "gate_tb", sources,
                               # The netlist gives over a hundred large C++ files, some of
                               # which take over ten minutes each at the usual
                               # optimization, so they are compiled without it.
                               ["--x-assign", "fast", "--x-initial", "unique", "--build-jobs", "2",
                                "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
                                "-Wno-SPECIFYIGN", "-Wno-MODDUP", "-DECP5_CELLS_SIM",
                                "-I" + os.path.join(datdir, "ecp5")])
    if exe is None:
        print("FAIL build: " + run_tests.tail(log, 4))
        return 1

    # the netlist runs near 1,000 s on an idle machine, so it gets its own
    # time-out rather than the top-level one
    result = run_tests.top_run(exe, "gate_smoke", "basic", args.duration, [], 200, args.fault,
                               build_dir, timeout=3600)
    if args.fault:
        seen = not result.ok and result.ran
        print(("PASS" if seen else "FAIL") + f" gate_smoke (fault {'seen' if seen else 'missed'}): "
              + result.detail)
        return 0 if seen else 1
    print(("PASS" if result.ok else "FAIL") + f" gate_smoke: {result.detail}")
    return 0 if result.ok else 1


if __name__ == "__main__":
    sys.exit(main())
