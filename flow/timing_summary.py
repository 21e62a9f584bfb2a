#!/usr/bin/env python3
# ============================================================================
# timing_summary.py
# Clock, hold and utilisation summary of a place-and-route run
# ============================================================================
"""Reads report.json and nextpnr.log of one run folder and writes summary.md.

Exits non-zero when the report is missing, the router did not finish, the
post-route timing analysis is absent, a hold path is violated or a clock
misses its target.
"""

import json
import os
import re
import sys

# router1 ends with both lines, router2 with its own time line
ROUTED = re.compile(r"^Info: Routing complete\.\nInfo: Router1 time .*$|^Info: Router2 time .*$", re.M)

# The post-route analysis prints its path reports, then the hold list, then
# Fmax, then the histogram. Either closing line proves the hold list was
# passed, because nextpnr 0.11.1 prints that list only when it is not empty.
ANALYSED = re.compile(r"^Info: (Slack histogram:|No Fmax available)", re.M)
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations", re.M)
HOLD_PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock|path) (.*)$", re.M)


def hold_result(log):
    """Return (violations, lines, problem) from the text after routing."""
    ends = list(ROUTED.finditer(log))
    if not ends:
        return None, [], "the log shows no completed routing"
    after = log[ends[-1].end():]
    if not ANALYSED.search(after):
        return None, [], "the log has no post-route timing analysis"
    counts = [int(n) for n in HOLD_COUNT.findall(after)]
    paths = HOLD_PATH.findall(after)
    if len(counts) > 1:
        return None, [], f"{len(counts)} hold counts after routing"
    count = counts[0] if counts else 0
    if len(paths) != min(count, 10):
        return None, [], f"hold count {count} but {len(paths)} listed paths"
    return count, [f"{kind} {name}" for _, kind, name in paths], None


def main():
    run = sys.argv[1]
    lines = [f"# {os.path.basename(run.rstrip('/'))}", ""]
    failed = 0
    log_path = os.path.join(run, "nextpnr.log")
    log = open(log_path).read() if os.path.exists(log_path) else ""
    if not log:
        print("FAIL no nextpnr.log")
        failed += 1

    report_path = os.path.join(run, "report.json")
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

    # hold, from the analysis after routing only
    violations, paths, problem = hold_result(log)
    lines.append("")
    if problem:
        failed += 1
        lines.append(f"Hold: not known, {problem}.")
    else:
        failed += 1 if violations else 0
        lines.append(f"Hold: {violations} violations in the post-route analysis"
                     " (same-clock paths and clocks that nextpnr relates).")
        lines += [f"    {p}" for p in paths]

    errors = re.findall(r"^ERROR:.*$", log, re.M)
    if errors:
        failed += 1
        lines += ["", "Errors:"] + [f"    {line}" for line in errors]
    text = "\n".join(lines) + "\n"
    open(os.path.join(run, "summary.md"), "w").write(text)
    print(text)
    print(f"{0 if failed else 1} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
