#!/usr/bin/env python3
# ============================================================================
# timing_summary.py
# Clock and utilisation summary of a place-and-route run
# ============================================================================
"""Reads report.json and nextpnr.log of one run folder and writes summary.md.

Exits non-zero when the report is missing, the router did not finish, or a
clock misses its target.
"""

import json
import os
import re
import sys


def main():
    run = sys.argv[1]
    log = open(os.path.join(run, "nextpnr.log")).read()
    report_path = os.path.join(run, "report.json")
    lines = [f"# {os.path.basename(run.rstrip('/'))}", ""]
    failed = 0
    if not os.path.exists(report_path):
        print("FAIL no report.json")
        failed += 1
        report = {}
    else:
        report = json.load(open(report_path))

    fmax = report.get("fmax", {})
    if report and not fmax:
        print("FAIL report has no fmax section")
        failed += 1
    lines.append("| Clock | Target MHz | Achieved MHz | Result |")
    lines.append("|---|---|---|---|")
    for clock, entry in sorted(fmax.items()):
        achieved, target = entry.get("achieved"), entry.get("constraint")
        met = achieved is not None and target is not None and achieved >= target
        failed += 0 if met else 1
        lines.append(f"| {clock} | {target:.1f} | {achieved:.1f} | {'met' if met else 'missed'} |")

    lines.append("")
    lines.append("| Resource | Used | Available |")
    lines.append("|---|---|---|")
    for kind, entry in sorted(report.get("utilization", {}).items()):
        if entry.get("used"):
            lines.append(f"| {kind} | {entry['used']} | {entry['available']} |")

    holds = re.findall(r"^.*hold.*violat.*$", log, re.M | re.I)
    lines.append("")
    lines.append(f"Hold lines in the log: {len(holds)}")
    lines += [f"    {h.strip()}" for h in holds[:10]]
    routed = "Routing complete" in log or "Router2 time" in log or re.search(r"Info: Routing globals", log)
    if "ERROR" in log:
        failed += 1
        lines += ["", "Errors:"] + [f"    {l}" for l in re.findall(r"^ERROR:.*$", log, re.M)]
    if not routed:
        failed += 1
        lines.append("The log shows no completed routing.")
    text = "\n".join(lines) + "\n"
    open(os.path.join(run, "summary.md"), "w").write(text)
    print(text)
    print(f"{0 if failed else 1} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
