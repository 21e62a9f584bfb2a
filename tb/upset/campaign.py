#!/usr/bin/env python3
# ============================================================================
# campaign.py
# Upset campaign runs through the top-level testbench
# ============================================================================

"""Usage: campaign.py [--build DIR] [--full] [--fault] [--only NAME,...] [--jobs N]

Elaborates the image, draws the upsets of each run with a fixed seed, builds
the top-level testbench inside upset_top with hooks for the drawn sites
only, and runs it. Each run must pass the comparison of the other top-level
tests (the model's packets and counters, the frame check) and the upset
check of check_upsets.py. --full runs the larger campaign outside CI.
--fault flips two copies of every drawn register instead of one, so the
comparison must fail, and two bits of each counter RAM word drawn by name,
which the counter checks must catch. The last line is "N passed, N failed".
"""

import argparse
import os
import random
import shutil
import subprocess
import sys
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "scripts"))
sys.path.insert(0, HERE)

import run_tests  # noqa: E402
import targets  # noqa: E402

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# name, case, scene length in us, register upsets, RAM upsets, seed,
# plusargs, RAM kinds drawn (None for all), token-path upsets, boundary flag
# upsets. The CI runs are about 3 minutes each with their build on one job.
# A run with token-path upsets has no other upsets, because its output may
# change and is classed rather than compared. Flag upsets are drawn over the
# copies of the valid, credit and commit flags between units alone, and
# every second one waits until its flag is set, so that it removes a token
# or a credit rather than adding one.
CI_RUNS = [
    ("upset_flash", "upset_flash", 700, 150, 50, 2,
     ["+hram_flip_burst=4", "+hram_flip_byte=9", "+hram_flip_bit=2"], None, 0, 16),
    ("upset_pipe", "upset_flash", 700, 0, 0, 5, [], None, 6, 0),
    ("upset_count", "upset_flash", 150, 0, 0, 9, ["+telem_period=1"], None, 0, 0),
]
FULL_RUNS = [(f"upset_full{k}", case, 2000, 200, 60, 100 + k, [], None, 0, 40)
             for k, case in enumerate(("upset", "upset_flash", "upset", "upset_flash"))]
FULL_RUNS += [("upset_fifo", "upset", 700, 20, 40, 7, [], ("fifo",), 0, 0)]
FULL_RUNS += [(f"upset_pipe_full{k}", case, 2000, 0, 0, 200 + k, [], None, 18, 0)
              for k, case in enumerate(("upset", "upset_flash", "upset", "upset_flash"))]

# upsets fall inside the traffic, away from its first and last microseconds
MARGIN_US = 30

# drawn by name in every run with flag upsets, each copy of each head once
NAMED_SITES = ("u_coder.u_word_valid", "u_intake.u_in_valid")

# Counter RAM words flipped by name, as (time in us, word, code bit). Words
# 4, 6, 20 and 22 hold no single-event counter, yet telemetry frames read
# them (DROP_FULL and DROP_RESET of each head, and global registers), so a
# frame every 1024 core cycles meets each flipped word many times. Each must
# give exactly one corrected report and read back clean within 20 us.
COUNTER_SITE = "u_host.u_regs.u_count"
COUNTER_UPSETS = {"upset_count": ((30, 6, 3), (40, 4, 35), (50, 22, 17), (60, 20, 38))}


def read_sites(build):
    rows = []
    with open(os.path.join(build, "targets.tsv")) as handle:
        for line in handle:
            kind, path, width, domain, extra = line.rstrip("\n").split("\t")
            rows.append((kind, path, width, domain, extra))
    return rows


def draw_pipe(rows, count, duration, seed):
    """Token-path upsets, evenly spaced and alternating between the heads."""
    rng = random.Random(seed)
    picks = []
    step = (duration - 2 * MARGIN_US) / max(count, 1)
    for k in range(count):
        flops = [(index, int(row[2])) for index, row in enumerate(rows)
                 if row[0] == "pipe" and f"g_head[{k % 2}]" in row[1]]
        spot = rng.randrange(sum(width for _, width in flops))
        for index, width in flops:
            if spot < width:
                break
            spot -= width
        picks.append((MARGIN_US + step * (k + 0.5), index, 0, spot, 0))
    return picks


def draw(rows, registers, rams, duration, seed, ram_kinds=None, pipe=0, flags=0):
    """Upsets as (time_us, row index, copy, bit, word), in time order. The
    word of a flag upset is 1 when it waits for its flag to be set."""
    if pipe:
        return draw_pipe(rows, pipe, duration, seed)
    rng = random.Random(seed)
    flops = []
    for index, (kind, path, width, _, _) in enumerate(rows):
        if kind == "tmr":
            flops.append((index, 3 * int(width)))
        elif kind == "sync":
            flops.append((index, 2 * int(width)))
        elif kind == "rstsync":
            flops.append((index, int(width)))
    total = sum(weight for _, weight in flops)
    picks = []
    for _ in range(registers):
        spot = rng.randrange(total)
        for index, weight in flops:
            if spot < weight:
                break
            spot -= weight
        kind, width = rows[index][0], int(rows[index][2])
        if kind == "tmr":
            picks.append((index, spot // width, spot % width, 0))
        elif kind == "sync":
            picks.append((index, spot // width, spot % width, 0))
        else:
            picks.append((index, 0, spot, 0))

    # RAM kinds are drawn evenly, then a site of the kind not used yet
    by_kind = {}
    for index, row in enumerate(rows):
        if row[0] not in ("tmr", "sync", "rstsync", "pipe") and (ram_kinds is None or row[0] in ram_kinds):
            by_kind.setdefault(row[0], []).append(index)
    kinds = sorted(by_kind)
    for _ in range(rams):
        kind = rng.choice(kinds)
        free = [i for i in by_kind[kind] if all(p[0] != i for p in picks)] or by_kind[kind]
        index = rng.choice(free)
        words, bits = (int(v) for v in rows[index][2].split("x"))
        picks.append((index, 0, rng.randrange(bits), rng.randrange(words)))
    times = sorted(rng.uniform(MARGIN_US, duration - MARGIN_US) for _ in picks)
    rng.shuffle(picks)
    upsets = [(t,) + p for t, p in zip(times, picks)]

    # Flag upsets take a generator of their own, so the other draws of a run
    # stay as they were. The commit flags are set only at a commit, so only
    # token and credit flags wait.
    flag_rng = random.Random(seed + 1000)
    flag_rows = [index for index, row in enumerate(rows) if row[0] == "tmr" and row[4] == "flag=1"]
    busy_rows = [index for index in flag_rows if not any(name in rows[index][1] for name in ("take", "done"))]
    for k in range(flags):
        wait = k % 2
        index = flag_rng.choice(busy_rows if wait else flag_rows)
        at = flag_rng.uniform(MARGIN_US, duration - MARGIN_US)
        upsets.append((at, index, flag_rng.randrange(3), flag_rng.randrange(int(rows[index][2])), wait))

    # The packet word valid and the intake's input valid are two bits among
    # thousands, so a random draw would rarely reach them. Copies 0 and 2 of
    # the word valid wait for a word, so that their upsets remove one.
    if flags:
        for index, row in enumerate(rows):
            if row[0] == "tmr" and row[1].endswith(NAMED_SITES):
                for copy in range(3):
                    at = flag_rng.uniform(MARGIN_US, duration - MARGIN_US)
                    upsets.append((at, index, copy, 0, int(row[4] == "flag=1" and copy != 1)))
    return sorted(upsets)


def write_plan(path, rows, upsets):
    with open(path, "w") as handle:
        handle.write("# upset time_ns site copy bit word domain kind\n")
        for number, (at, site, copy, bit, word) in enumerate(upsets):
            kind, _, _, domain, _ = rows[site]
            clock = targets.DOMAINS.index(domain.split(">")[0])
            handle.write(f"{number} {at * 1000:.1f} {site} {copy} {bit} {word} {clock} {kind}\n")


def unit_of(path):
    for part in path.split("."):
        if part[2:] in ("rx", "filt", "flick", "rate", "coder", "ring", "host"):
            return part[2:]
    return "top"


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------
def prepare(build, runs):
    """Elaborate, draw every run, build one testbench for the drawn sites."""
    os.makedirs(os.path.join(build, "logs"), exist_ok=True)
    log = os.path.join(build, "logs", "targets.log")
    if run_tests.run([sys.executable, os.path.join(HERE, "targets.py"), build], log) != 0:
        return None, "elaboration: " + run_tests.tail(log), {}, []
    rows = read_sites(build)
    plans = {}
    used = set()
    counter = next((index for index, row in enumerate(rows)
                    if row[0] == "host_count" and row[1] == COUNTER_SITE), None)
    for name, case, duration, registers, rams, seed, _, ram_kinds, pipe, flags in runs:
        plans[name] = draw(rows, registers, rams, duration, seed, ram_kinds, pipe, flags)
        if name in COUNTER_UPSETS:
            if counter is None:
                return None, f"no counter RAM site {COUNTER_SITE} in targets.tsv", {}, []
            plans[name] = sorted(plans[name] + [(at, counter, 0, bit, word)
                                                for at, word, bit in COUNTER_UPSETS[name]])
        used.update(upset[1] for upset in plans[name])

    # hooks for the drawn sites alone keep the build near that of top_tb
    kept = sorted(used)
    renumber = {old: new for new, old in enumerate(kept)}
    subset = [rows[i] for i in kept]
    clocks = {}
    for line in open(os.path.join(build, "clocks.tsv")):
        domain, net = line.split()
        clocks[domain] = net
    with open(os.path.join(build, "upset_sites.svh"), "w") as handle:
        handle.write(targets.hooks(subset, clocks))
    with open(os.path.join(build, "sites.tsv"), "w") as handle:
        for row in subset:
            handle.write("\t".join(row) + "\n")
    for name in plans:
        plans[name] = [(t, renumber[s], c, b, w) for t, s, c, b, w in plans[name]]

    rtl = sorted(run_tests.glob.glob(os.path.join(run_tests.RTL, "*", "*.v")))
    sources = ([run_tests.PRIMS] + run_tests.MODELS + rtl + [os.path.join(run_tests.RTL, "top.v"),
               os.path.join(run_tests.TB, "top_tb.sv"), os.path.join(HERE, "upset_top.sv")])
    exe, log = run_tests.build(build, "upset", "upset_top", sources,
                               ["-O3", "--x-assign", "fast", "--x-initial", "unique", "-I" + build])
    if exe is None:
        return None, "build: " + run_tests.tail(log, 4), plans, subset
    return exe, "", plans, subset


def upset_run(exe, build, spec, plan, sites, fault):
    name, case, duration, _, _, _, plusargs, _, pipe, _ = spec
    plan_path = os.path.join(build, f"{name}.plan")
    write_plan(plan_path, sites, plan)
    extra = [f"+upset_plan={plan_path}"] + plusargs + (["+upset_double=1"] if fault else [])
    result = run_tests.top_run(exe, name, case, duration, extra, None, False, build)
    work = os.path.join(build, "top", name)
    if pipe:
        return pipe_run(result, build, name, work, plan_path, fault)
    log = os.path.join(build, "logs", f"top_{name}.log.upsets")
    flips = 1 if any(p.startswith("+hram_flip_burst") for p in plusargs) else 0
    command = [sys.executable, os.path.join(HERE, "check_upsets.py"), work,
               os.path.join(build, "sites.tsv"), plan_path, "--hram-flips", str(flips)]
    if name in COUNTER_UPSETS:
        command.append("--counter-repair")
    code = run_tests.run(command, log)
    result.detail += ", upsets: " + run_tests.tail(log, 1)
    if fault and name in COUNTER_UPSETS:
        # a second bit of each counter word must fail the counter checks
        with open(log) as handle:
            failed = [line for line in handle if line.startswith("FAIL counter word")]
        result.ok = not failed
        result.ran = bool(failed) or code == 0
        result.detail += ", double-bit counter words " + ("seen by the counter checks" if failed else "NOT SEEN")
        return result
    if fault:
        # flipping two copies must show in the model comparison, which is
        # run here even when the testbench's own checks failed first
        compare_log = os.path.join(build, "logs", f"top_{name}.log.compare_fault")
        run_tests.run([sys.executable, "-m", "espmodel.compare", work], compare_log,
                      cwd=os.path.join(ROOT, "model"))
        compare = run_tests.re.search(r"(\d+) passed, (\d+) failed", run_tests.tail(compare_log, 1))
        seen = compare is not None and int(compare.group(2)) > 0
        result.ok = not seen
        result.ran = compare is not None
        result.detail += ", compare: " + run_tests.tail(compare_log, 1)
        result.detail += ", double flips " + ("seen by the comparison" if seen else "NOT SEEN")
        return result
    result.ok = result.ok and code == 0
    return result


def pipe_run(result, build, name, work, plan_path, fault):
    """A run of token-path upsets passes on its outcome classes alone."""
    compare_log = os.path.join(build, "logs", f"top_{name}.log.compare_pipe")
    run_tests.run([sys.executable, "-m", "espmodel.compare", work], compare_log,
                  cwd=os.path.join(ROOT, "model"))
    log = os.path.join(build, "logs", f"top_{name}.log.upsets")
    command = [sys.executable, os.path.join(HERE, "check_upsets.py"), work,
               os.path.join(build, "sites.tsv"), plan_path]
    code = run_tests.run(command, log)
    with open(log) as handle:
        classes = [line.strip() for line in handle if line.startswith("token-path outcomes")]
    result.detail = (classes[0] if classes else "no outcome classes") + ", upsets: " + run_tests.tail(log, 1)
    result.ran = bool(classes)
    result.ok = code == 0
    if fault:
        # the classes must notice a downlink record cut in half, which loses
        # far more than one packet and leaves differences no upset explains
        half = work + "_half"
        shutil.rmtree(half, ignore_errors=True)
        shutil.copytree(work, half)
        bits = os.path.join(half, "downlink.bits")
        with open(bits) as handle:
            rows = handle.read().splitlines()
        with open(bits, "w") as handle:
            handle.write("\n".join(rows[: len(rows) // 2]) + "\n")
        run_tests.run([sys.executable, "-m", "espmodel.compare", half], compare_log + "_half",
                      cwd=os.path.join(ROOT, "model"))
        code = run_tests.run(command[:2] + [half] + command[3:], log + "_half")
        result.ok = code == 0
        result.detail += ", cut record: " + run_tests.tail(log + "_half", 1)
    return result


def jobs(args, build):
    """Results and jobs for run_tests.py: the CI runs, or --full."""
    runs = FULL_RUNS if args.full else CI_RUNS
    if args.only:
        runs = [r for r in runs if any(n in r[0] for n in args.only.split(","))]
    for sub in ("top", "logs", "obj"):
        os.makedirs(os.path.join(build, sub), exist_ok=True)
    prepared = prepare(build, runs)
    if prepared[0] is None:
        return [run_tests.Result("upset build", False, prepared[1], "")], []
    exe, _, plans, sites = prepared
    summary(build, sites, plans)
    return [], [(upset_run, (exe, build, spec, plans[spec[0]], sites, args.fault)) for spec in runs]


def ci_job(build, name, fault):
    """The CI runs as one job of run_tests.py, build included."""
    results, work = jobs(argparse.Namespace(full=False, only="", fault=fault), build)
    results += [function(*arguments) for function, arguments in work]
    ok = all(r.ok for r in results) if not fault else any(r.ok for r in results)
    ran = all(r.ran for r in results)
    detail = "; ".join(f"{r.name} {'pass' if r.ok else 'fail'}: {r.detail}" for r in results)
    return run_tests.Result(name, ok, detail, "python3 tb/upset/campaign.py", ran=ran)


def summary(build, sites, plans):
    tally = Counter()
    for name, plan in plans.items():
        for _, site, _, _, _ in plan:
            kind, path, _, domain, _ = sites[site]
            group = kind if kind in ("tmr", "sync", "rstsync") else "ram"
            tally[(unit_of(path), domain, group)] += 1
    with open(os.path.join(build, "drawn.txt"), "w") as handle:
        handle.write("unit        domain     kind     upsets\n")
        for (unit, domain, group), count in sorted(tally.items()):
            handle.write(f"{unit:11s} {domain:10s} {group:8s} {count:6d}\n")


def main():
    parser = argparse.ArgumentParser(prog="campaign.py")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "upset"))
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--only", default="")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    results, work = jobs(args, build)
    for function, arguments in work:
        results.append(function(*arguments))
    passed = failed = 0
    for result in results:
        ok = (not result.ok and result.ran) if args.fault else result.ok
        note = (" (fault seen)" if ok else " (FAULT MISSED)") if args.fault else ""
        print(f"{'PASS' if result.ok else 'FAIL'} {result.name}{note}: {result.detail}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
