#!/usr/bin/env python3
# ============================================================================
# xstate.py
# Four-state run of the image under Icarus Verilog
# ============================================================================

"""Usage: xstate.py [--build DIR] [--run-us US] [--early] [--fault]

Compiles the RTL with tb/xstate_tb.sv under Icarus Verilog and runs it on
the words of tests/cases/basic.json (cut to 300 us), with the heads' clocks
starting after the ring's training (--early: running through the board
reset, which is far slower under Icarus). The run must end with
"xstate_tb: pass" and at least one sample, so a run that crashes, times out
or prints no verdict fails. --fault forces an X onto one control signal, and then the run must
fail. The exit status is 0 only when every run gave the expected verdict.
"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import run_tests  # noqa: E402


def main():
    parser = argparse.ArgumentParser(prog="xstate.py")
    parser.add_argument("--build", default=os.path.join(run_tests.ROOT, "build", "xstate"))
    parser.add_argument("--run-us", type=int, default=20)
    parser.add_argument("--early", action="store_true")
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()
    build_dir = os.path.abspath(args.build)
    os.makedirs(os.path.join(build_dir, "logs"), exist_ok=True)

    folder, problem = run_tests.case_folder(build_dir, "basic", 300)
    if folder is None:
        print(f"FAIL case: {problem}")
        return 1

    rtl = sorted(run_tests.glob.glob(os.path.join(run_tests.RTL, "*", "*.v")))
    rtl += [os.path.join(run_tests.RTL, "top.v")]
    image = os.path.join(build_dir, "xstate.vvp")
    log = os.path.join(build_dir, "logs", "compile.log")
    command = (["iverilog", "-g2012", "-o", image, "-I" + os.path.join(run_tests.RTL, "common"),
                run_tests.PRIMS, os.path.join(run_tests.TB, "models", "sensor_ser.sv"),
                os.path.join(run_tests.TB, "models", "hyperram.sv")]
               + rtl + [os.path.join(run_tests.TB, "xstate_tb.sv")])
    if run_tests.run(command, log) != 0:
        print("FAIL compile: " + run_tests.tail(log, 4))
        return 1

    runs = [("early", ["+heads_early=1"])] if args.early else [("late", ["+heads_early=0"])]
    if args.fault:
        runs = [("forced", runs[0][1] + ["+force_x=1"])]
    failed = 0
    for name, plusargs in runs:
        log = os.path.join(build_dir, "logs", f"run_{name}.log")
        command = ["vvp", "-n", image, f"+run_us={args.run_us}",
                   f"+ha_words={os.path.join(folder, 'head_a.words')}",
                   f"+hb_words={os.path.join(folder, 'head_b.words')}"] + plusargs
        code = run_tests.run(command, log, timeout=3600)
        with open(log) as handle:
            text = handle.read()
        counts = re.findall(r"xstate_tb: (\d+) samples, (\d+) unknown", text)
        verdict = counts[-1] if counts else None
        passed = code == 0 and verdict is not None and "xstate_tb: pass" in text
        first = re.search(r"ERROR unknown (\w+) control bit: ([01xz]+)", text)
        detail = (f"{verdict[0]} samples, {verdict[1]} unknown" if verdict
                  else "no verdict: " + run_tests.tail(log, 2))
        if first:
            detail += f", first on the {first.group(1)} clock ({first.group(2)[-24:]})"
        if "not trained" in text:
            detail += ", ring not trained"
        expected = not args.fault
        ok = passed == expected
        failed += not ok
        label = "PASS" if passed else "FAIL"
        note = ""
        if args.fault:
            note = " (fault seen)" if ok else " (FAULT MISSED)"
        print(f"{label} xstate_{name}{note}: {detail}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
