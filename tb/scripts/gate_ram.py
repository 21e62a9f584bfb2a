#!/usr/bin/env python3
# ============================================================================
# gate_ram.py
# Block RAM model check against RTL
# ============================================================================

"""Usage: gate_ram.py [--build DIR] [--fault]

Synthesizes tests/cases/gate_ram.v with synth_ecp5, renames its DP16KD
cells to the testbench's GATE_DP16KD as the gate-level flow does, and runs
the netlist beside the RTL under Icarus Verilog (tb/gate_ram_tb.v). The
run must map both RAM shapes, compare more than 1000 reads and find no
difference. --fault keeps the library's DP16KD, an empty black box, and
then the run must fail. The exit status is 0 only on the expected verdict.
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import run_tests  # noqa: E402


def main():
    parser = argparse.ArgumentParser(prog="gate_ram.py")
    parser.add_argument("--build", default=os.path.join(run_tests.ROOT, "build", "gate-ram"))
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()
    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)
    design = os.path.join(run_tests.ROOT, "tests", "cases", "gate_ram.v")
    netlist = os.path.join(build_dir, "gate_ram_netlist.v")

    # netlist, renamed as in gate_sim.py
    rename = "" if args.fault else "chtype -map DP16KD GATE_DP16KD; "
    script = (f"read_verilog {design}; synth_ecp5 -nowidelut -top gate_ram; {rename}"
              f"rename gate_ram gate_ram_netlist; write_verilog -noattr {netlist}")
    log = os.path.join(build_dir, "synth.log")
    if run_tests.run(["yosys", "-q", "-p", script], log) != 0:
        print("FAIL synth: " + run_tests.tail(log))
        return 1
    with open(netlist) as handle:
        text = handle.read()
    widths = set(re.findall(r"\.DATA_WIDTH_A\(32'd(\d+)\)", text))
    if widths != {"18", "36"}:
        print(f"FAIL synth: RAM widths {sorted(widths)}, 18 and 36 expected")
        return 1

    # simulation beside the RTL
    try:
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL cell models: {error}")
        return 1
    cells = os.path.join(datdir, "ecp5")
    image = os.path.join(build_dir, "gate_ram.vvp")
    log = os.path.join(build_dir, "compile.log")
    command = ["iverilog", "-g2012", "-DECP5_CELLS_SIM", "-DNO_INCLUDES", "-I" + cells, "-o", image,
               os.path.join(cells, "cells_sim.v"), run_tests.PRIMS, design, netlist,
               os.path.join(run_tests.TB, "gate_ram_tb.v")]
    if run_tests.run(command, log) != 0:
        print("FAIL compile: " + run_tests.tail(log))
        return 1
    log = os.path.join(build_dir, "run.log")
    code = run_tests.run(["vvp", "-n", image], log, timeout=600)
    with open(log) as handle:
        text = handle.read()
    counts = re.search(r"gate_ram_tb: (\d+) compared, (\d+) errors", text)
    passed = code == 0 and counts is not None and "gate_ram_tb: pass" in text
    detail = (f"{counts.group(1)} reads compared, {counts.group(2)} differences" if counts
              else "no verdict: " + run_tests.tail(log, 2))
    if args.fault:
        seen = not passed and counts is not None
        print(("PASS" if seen else "FAIL") + f" gate_ram (fault {'seen' if seen else 'missed'}): "
              + detail)
        return 0 if seen else 1
    print(("PASS" if passed else "FAIL") + f" gate_ram: {detail}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
