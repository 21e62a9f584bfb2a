#!/usr/bin/env python3
# ============================================================================
# seed_table.py
# Routed timing of several seeds in one table
# ============================================================================
"""Usage: seed_table.py COMMITTED_RUN OTHER_RUN...

Each argument is a place-and-route folder of `make pnr`. A seed meets when
its router finished, every clock meets its target, the post-route analysis
finds no hold violation (flow/timing_summary.py) and the routed crossing
check passed. Prints the table in Markdown and exits non-zero unless the
committed seed and at least one other seed meet.
"""

import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CROSSINGS = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def seed_of(run):
    m = re.search(r"pnr-\w+-(\d+)", os.path.basename(run.rstrip("/")))
    return m.group(1) if m else run


def examine(run):
    result = subprocess.run([sys.executable, os.path.join(HERE, "timing_summary.py"), run],
                            capture_output=True, text=True)
    timing_ok = result.returncode == 0
    summary_path = os.path.join(run, "summary.md")
    summary = open(summary_path).read() if os.path.exists(summary_path) else ""
    hold = re.search(r"^Hold: (.*)$", summary, re.M)
    report_path = os.path.join(run, "report.json")
    fmax = json.load(open(report_path)).get("fmax", {}) if os.path.exists(report_path) else {}
    crossings_path = os.path.join(run, "crossings.txt")
    crossings = CROSSINGS.findall(open(crossings_path).read()) if os.path.exists(crossings_path) else []
    crossings_ok = bool(crossings) and crossings[-1][1] == "0"
    return {
        "fmax": fmax,
        "hold": hold.group(1).split(" in the")[0] if hold else "not known, no summary",
        "crossings": f"{crossings[-1][0]} passed, {crossings[-1][1]} failed" if crossings else "not run",
        "meets": timing_ok and crossings_ok,
    }


def main():
    runs = sys.argv[1:]
    if len(runs) < 2:
        print(__doc__)
        return 2
    results = [examine(run) for run in runs]
    clocks = sorted({clock for r in results for clock in r["fmax"]})
    if not clocks:
        print("FAIL no run has a timing report")
        return 1
    print("| Clock | Target MHz | " + " | ".join(f"Seed {seed_of(run)}" for run in runs) + " |")
    print("|---|---|" + "---|" * len(runs))
    for clock in clocks:
        targets = [r["fmax"][clock]["constraint"] for r in results if clock in r["fmax"]]
        cells = []
        for r in results:
            entry = r["fmax"].get(clock)
            if entry is None:
                cells.append("not routed")
            else:
                mark = "" if entry["achieved"] >= entry["constraint"] else " (missed)"
                cells.append(f"{entry['achieved']:.1f}{mark}")
        name = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        print(f"| {name} | {targets[0]:.1f} | " + " | ".join(cells) + " |")
    print("| Hold | | " + " | ".join(r["hold"] for r in results) + " |")
    print("| Crossings | | " + " | ".join(r["crossings"] for r in results) + " |")
    print("| Result | | " + " | ".join("met" if r["meets"] else "not met" for r in results) + " |")
    others = sum(1 for r in results[1:] if r["meets"])
    committed = results[0]["meets"]
    print()
    print(f"committed seed {seed_of(runs[0])}: {'met' if committed else 'not met'}; "
          f"other seeds met: {others} of {len(runs) - 1}")
    return 0 if committed and others >= 1 else 1


if __name__ == "__main__":
    sys.exit(main())
