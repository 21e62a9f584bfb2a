#!/usr/bin/env python3
# ============================================================================
# unit_check.py
# One unit testbench on one model case, for planted-fault runs
# ============================================================================
"""Usage: unit_check.py UNIT [CASE] [--build DIR]

Builds the token or coder testbench of one unit for head A only and runs it
back to back on the model vectors of CASE (default basic). The full unit set
is `make unit`; this is the quick subset that planted faults are run against.
"""

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "scripts"))
import run_tests as rt  # noqa: E402


def main():
    parser = argparse.ArgumentParser(prog="unit_check.py")
    parser.add_argument("unit", choices=rt.TOKEN_UNITS + ["coder"])
    parser.add_argument("case", nargs="?", default="basic")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "verif-quick"))
    args = parser.parse_args()
    build_dir = os.path.abspath(args.build)
    for sub in ("logs", "obj", "unit"):
        os.makedirs(os.path.join(build_dir, sub), exist_ok=True)

    unit = args.unit
    if unit == "coder":
        exe, log = rt.build(build_dir, "coder0", "coder_tb",
                            [os.path.join(rt.TB, "unit", "coder_tb.sv")] + rt.unit_sources("coder")
                            + rt.COMMON, ["-GHEAD=0"])
    else:
        exe, log = rt.build(build_dir, f"{unit}0", "tok_tb",
                            [os.path.join(rt.TB, "unit", "tok_tb.sv")] + rt.unit_sources(unit)
                            + rt.COMMON, [f"-DUNIT_{unit.upper()}", "-GHEAD=0"])
    folder, problem = rt.case_folder(build_dir, args.case)
    name = f"{unit}_{args.case}_a_b2b"
    if exe is None or folder is None:
        print(f"FAIL {name}: {problem or 'build failed: ' + rt.tail(log, 2)}")
        print("0 passed, 1 failed")
        return 1
    work = os.path.join(build_dir, "unit", args.case)
    os.makedirs(work, exist_ok=True)
    if unit == "coder":
        result = rt.coder_run(exe, name, work, "a", os.path.join(folder, "coder_in_a.tok"),
                              os.path.join(folder, "coder_out_a.packets"), [], False, build_dir)
    else:
        result = rt.token_run(exe, name, work, unit, "a", os.path.join(folder, f"{unit}_in_a.tok"),
                              os.path.join(folder, f"{unit}_out_a.tok"),
                              os.path.join(folder, "cfg_a.txt"), os.path.join(folder, "errors.cmds"),
                              ["+collide=1"], False, build_dir)
    print(f"{'PASS' if result.ok else 'FAIL'} {name}: {result.detail}")
    print(f"{int(result.ok)} passed, {int(not result.ok)} failed")
    return 0 if result.ok else 1


if __name__ == "__main__":
    sys.exit(main())
