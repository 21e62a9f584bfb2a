#!/usr/bin/env python3
# ============================================================================
# unit_check.py
# One unit testbench on one model case, for planted-fault runs
# ============================================================================
"""Usage: unit_check.py UNIT [--build DIR]

Builds the token or coder testbench of one unit for both heads and runs it
back to back on the model vectors of every unit case. The full unit set,
in three modes with the directed tests, is `make unit`; this is the quicker subset that
planted faults are run against.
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
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "verif-quick"))
    args = parser.parse_args()
    build_dir = os.path.abspath(args.build)
    for sub in ("logs", "obj", "unit"):
        os.makedirs(os.path.join(build_dir, sub), exist_ok=True)

    unit = args.unit
    passed = failed = 0
    for index, head in enumerate("ab"):
        if unit == "coder":
            exe, log = rt.build(build_dir, f"coder{index}", "coder_tb",
                                [os.path.join(rt.TB, "unit", "coder_tb.sv")]
                                + rt.unit_sources("coder") + [os.path.join(rt.RTL, "ring", "ring_intake_fifo.v")]
                                + rt.COMMON, [f"-GHEAD={index}"])
        else:
            exe, log = rt.build(build_dir, f"{unit}{index}", "tok_tb",
                                [os.path.join(rt.TB, "unit", "tok_tb.sv")] + rt.unit_sources(unit)
                                + rt.COMMON, [f"-DUNIT_{unit.upper()}", f"-GHEAD={index}"])
        for case in rt.UNIT_CASES:
            folder, problem = rt.case_folder(build_dir, case)
            name = f"{unit}_{case}_{head}_b2b"
            if exe is None or folder is None:
                print(f"FAIL {name}: {problem or 'build failed: ' + rt.tail(log, 2)}")
                failed += 1
                continue
            work = os.path.join(build_dir, "unit", case)
            os.makedirs(work, exist_ok=True)
            if unit == "coder":
                result = rt.coder_run(exe, name, work, head,
                                      os.path.join(folder, f"coder_in_{head}.tok"),
                                      os.path.join(folder, f"coder_out_{head}.packets"),
                                      [], False, build_dir)
            else:
                result = rt.token_run(exe, name, work, unit, head,
                                      os.path.join(folder, f"{unit}_in_{head}.tok"),
                                      os.path.join(folder, f"{unit}_out_{head}.tok"),
                                      os.path.join(folder, f"cfg_{head}.txt"),
                                      os.path.join(folder, "errors.cmds"),
                                      ["+collide=1"], False, build_dir)
            print(f"{'PASS' if result.ok else 'FAIL'} {name}: {result.detail}")
            passed += result.ok
            failed += not result.ok
    if unit == "coder":
        # the coder's packet FIFO, now beside the ring, across a read-side reset
        exe, log = rt.build(build_dir, "intake", "intake_tb",
                            [os.path.join(rt.TB, "unit", "intake_tb.sv"),
                             os.path.join(rt.RTL, "ring", "ring_intake_fifo.v")] + rt.COMMON)
        result = rt.self_checking(exe, "intake", False, build_dir)
        if exe is None:
            result = rt.Result("intake", False, "build failed: " + rt.tail(log, 2), "")
        print(f"{'PASS' if result.ok else 'FAIL'} intake: {result.detail}")
        passed += result.ok
        failed += not result.ok
    # random-order blinking sources, locked regions left idle, which only
    # aging by read or scrub unlocks, and one region in consecutive tokens
    for case in ("rv1", "s1", "adjacent") if unit == "flick" else ():
        folder = os.path.join(build_dir, "directed", case)
        code = rt.run(rt.DIRECTED + [case, folder],
                      os.path.join(build_dir, "logs", f"directed_{case}.log"))
        exe = os.path.join(build_dir, "obj", "flick0", "Vtok_tb")
        name = f"{case}_flick_a"
        if code != 0 or not os.path.exists(exe):
            print(f"FAIL {name}: vector generation or build failed")
            failed += 1
            continue
        result = rt.token_run(exe, name, folder, "flick", "a",
                              os.path.join(folder, "flick_in_a.tok"),
                              os.path.join(folder, "flick_out_a.tok"),
                              os.path.join(folder, "cfg_a.txt"), None,
                              ["+collide=1"] + rt.DIRECTED_PLUSARGS.get(case, []), False, build_dir)
        print(f"{'PASS' if result.ok else 'FAIL'} {name}: {result.detail}")
        passed += result.ok
        failed += not result.ok
    if unit == "rate":
        # both buckets binding, refill intervals up to 50 us
        folder = os.path.join(build_dir, "directed", "budget")
        code = rt.run([sys.executable, os.path.join(rt.TB, "scripts", "budget_case.py"), folder],
                      os.path.join(build_dir, "logs", "budget_case.log"))
        exe = os.path.join(build_dir, "obj", "rate0", "Vtok_tb")
        name = "rate_budget_a_b2b"
        if code != 0 or not os.path.exists(exe):
            print(f"FAIL {name}: vector generation or build failed")
            failed += 1
        else:
            result = rt.token_run(exe, name, folder, "rate", "a",
                                  os.path.join(folder, "rate_in_a.tok"),
                                  os.path.join(folder, "rate_out_a.tok"),
                                  os.path.join(folder, "cfg_a.txt"), None, ["+collide=1"],
                                  False, build_dir)
            print(f"{'PASS' if result.ok else 'FAIL'} {name}: {result.detail}")
            passed += result.ok
            failed += not result.ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
