#!/usr/bin/env python3
# ============================================================================
# run_tests.py
# Build and run the unit or top-level testbenches
# ============================================================================

"""Usage: run_tests.py unit|top|coverage [--build DIR] [--only NAME,...] [--full] [--jobs N]
                    [--fault] [--xing FILE]

The top level runs the CI set unless --full is given. Every test prints one
PASS or FAIL line, and the last line is
"N passed, N failed". The exit status is 1 when anything failed, including a
build, a missing file or a time-out. --fault runs each check once on a bad
input instead (a corrupted expected file or an inverted expectation), and
then every test must FAIL.

A top-level run also judges the RTL line coverage merged over its runs,
which fails below 90% or when no figure can be formed. With --only the
figure is printed but not judged. The coverage level judges the data files
in DIR/coverage alone.
"""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TB = os.path.join(ROOT, "tb")
RTL = os.path.join(ROOT, "rtl")
CHECK = [sys.executable, os.path.join(TB, "scripts", "check_stream.py")]
FRAMES = [sys.executable, os.path.join(TB, "scripts", "check_frames.py")]
DIRECTED = [sys.executable, os.path.join(TB, "scripts", "directed.py")]
RX_CASE = [sys.executable, os.path.join(TB, "scripts", "rx_case.py")]

VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
             "--x-assign", "unique", "--x-initial", "unique",
             "-I" + os.path.join(RTL, "common"), "-I" + os.path.join(TB, "unit")]

COMMON = sorted(glob.glob(os.path.join(RTL, "common", "*.v")))
PRIMS = os.path.join(TB, "prims", "ecp5_prims.v")
MODELS = [os.path.join(TB, "models", f) for f in
          ("sensor_ser.sv", "hyperram.sv", "uplink_drv.sv", "downlink_cap.sv")]

# ----------------------------------------------------------------------------
# Test tables
# ----------------------------------------------------------------------------
UNIT_CASES = ["basic", "bursts", "periodic", "flicker", "regwrite", "rejoin", "badwords"]
TOKEN_UNITS = ["filt", "flick", "rate"]

# Token checks: bad tokens inserted ahead of the model's own, on head A. Each
# must be dropped and counted, and the output must still match the model.
CHECK_CASES = ["basic", "regwrite", "rejoin"]
CHECK_PLUSARGS = {"filt": ["+inject_every=5", "+range_every=13", "+collide=1"],
                  "flick": ["+inject_every=5"], "rate": ["+inject_every=5"],
                  "coder": ["+inject_every=5", "+pace=90"]}

# Boundary flag upsets on the same cases and head: one copy of every valid,
# credit and commit flag at the unit's boundary flipped in every cycle, back
# to back, and the output must still match the model token for token.
FLAG_PLUSARGS = {"filt": ["+flags", "+collide=1"], "flick": ["+flags", "+collide=1"],
                 "rate": ["+flags", "+collide=1"], "coder": ["+flags"]}

# Packet word upsets on the same cases: one copy of the coder's word valid
# and one of the intake's input valid flipped in every cycle from the first
# packet word on. The coder built with a single word valid flip-flop, and
# the intake testbench with single valid registers, must lose or repeat words.
WORD_FLAG_PLUSARGS = ["+word_flags"]
WORD_SINGLE_CASE = "basic"

# name, directed case, units it checks
DIRECTED_TESTS = [
    ("dr4", "dr4", ["filt"]),
    ("dr5", "dr5", ["filt", "flick"]),
    ("dr10", "dr10", ["flick", "rate", "coder"]),
    ("rv1", "rv1", ["filt", "flick"]),
    ("s1", "s1", ["flick"]),
    ("adjacent", "adjacent", ["flick"]),
]

# sensor time paced into core cycles, so that the scrub keeps its rate
DIRECTED_PLUSARGS = {"s1": ["+pace=90"]}

# receiver from the sensor pins: case, run label, plusargs. The start runs
# use power-up seeds that left the Gray tallies unsettled before the tallies
# waited for the receiver; the others step the sensor's bit phase against the
# divided clock through the pre-roll.
RX_TESTS = [("start", f"seed{seed}", [f"+verilator+seed+{seed}", "+ready_pct=20"])
            for seed in (9, 11, 17, 24)]
RX_TESTS += [(case, f"bit{bit}", [f"+preroll_ns={3000 + 2 * bit}", "+ready_pct=30",
                                   f"+verilator+seed+{bit + 1}"])
             for case in ("stop", "slip") for bit in range(4)]

# Clock losses inside a word at the four gearing phases. The case folder
# knows its pre-roll, because the model's prediction depends on the phase.
RX_TESTS += [(f"cut{bit}", "phase", [f"+preroll_ns={3000 + 2 * bit}", "+ready_pct=30",
                                     f"+verilator+seed+{bit + 1}"])
             for bit in range(4)]

# FIFO fill: the core takes a token in 3% of cycles, so the level must pass
# the grant threshold of 508 and stop at the bound of 510 (Functional
# Specification, section 4.4), and the events not written count as DROP_RESET.
# Delivered events keep the model's order. A TIME token may move against the
# events around a refused write, so TIME tokens need only be model tokens in
# time order (20-bit time, modulo its wrap).
RX_FILL = ("start", "fill", ["+verilator+seed+9", "+ready_pct=97", "+tail_us=400"])
FILL_THRESHOLD = 508
FILL_BOUND = 510

# name, case, scene length in us (None keeps the case's own), plusargs,
# latency limit in us (None for no check). Drift differs per head, and each
# run uses its own copy of the case folder.
HEAD_DRIFT = ["+ha_ppm=80", "+ha_wander_ppm=40", "+ha_wander_us=300",
              "+hb_ppm=-120", "+hb_wander_ppm=60", "+hb_wander_us=170", "+ul_ppm=50"]
TOP_TESTS = [
    ("basic", "basic", 1500, [], 200),
    ("badwords", "badwords", 2000, [], None),
    ("periodic", "periodic", 1500, [], None),
    ("rv1_flicker", "flicker", None, [], None),
    ("dr1_rejoin", "rejoin", 3500, [], 200),
    ("dr2_clock_stop", "clockstop", None, [], None),
    ("dr3_resets", "resets", None, [], None),
    ("dr3_core_resets", "resets_core", None, [], None),
    ("dr3_board_reset", "resets_board", None, ["+board_reset_ns=637272"], None),
    ("dr4_ded", "ded", None, [], None),
    ("rv5_ded_burst", "dedburst", None, ["+expect_pause"], None),
    ("dr5_dense", "bursts", 2000, [], None),
    ("dr6_regwrite", "regwrite", 3200, ["+ul_ppm=-300"], None),
    ("dr11_hram_flip", "basic", 800, ["+hram_flip_burst=3", "+hram_flip_byte=5",
                                       "+hram_flip_bit=6"], None),
    ("dr12_tckd_1ns", "basic", 600, ["+hram_tckd_ps=1000"], None),
    ("dr12_tckd_4ns", "basic", 600, ["+hram_tckd_ps=4000"], None),
    ("dr12_tckd_7ns", "basic", 600, ["+hram_tckd_ps=7000"], None),
    ("dr3_loss_in_flight", "loss_in_flight", None, ["+telem_period=1", "+loss_poll_ns=3000"], None),
    ("dr3_closed_fifos", "closed_fifos", None, ["+resets_between_packets", "+drop_reset_check"], None),
    ("dr3_up_status", "up_status", None, ["+telem_period=1", "+up_status_resets=8"], None),
    ("dr3_up_backlog", "up_backlog", None, ["+telem_period=0", "+up_backlog_reads=218",
                                           "+up_backlog_us=80"], None),
    ("dr4_count_port", "basic", 600, ["+count_port_flips=4", "+count_port_us=100"], None),
]

# Left out of the CI set to keep it near 8 minutes on two jobs; --full runs
# them too. DR-5 and the flicker rules keep their unit tests in CI, and
# rv1_flicker alone takes about 9 minutes.
FULL_ONLY = {"badwords", "periodic", "rv1_flicker", "dr5_dense", "dr12_tckd_1ns", "dr12_tckd_4ns"}


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
class Result:
    """ran is False when the check itself never executed (build, missing file)."""

    def __init__(self, name, ok, detail, command, ran=True):
        self.name, self.ok, self.detail, self.command = name, ok, detail, command
        self.ran = ran and bool(command)


def run(command, log, cwd=None, timeout=1800):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=timeout)
            return done.returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntime-out after {timeout} s\n")
            return 124
        except OSError as error:
            handle.write(f"\n{error}\n")
            return 127


def tail(log, lines=3):
    try:
        with open(log) as handle:
            text = [line.rstrip() for line in handle if line.strip()]
    except OSError:
        return "no log"
    return " | ".join(text[-lines:])


def build(build_dir, name, top, sources, extra=()):
    """Verilate one testbench; returns (executable or None, log)."""
    obj = os.path.join(build_dir, "obj", name)
    log = os.path.join(build_dir, "logs", f"build_{name}.log")
    missing = [s for s in sources if not os.path.exists(s)]
    if missing:
        with open(log, "w") as handle:
            handle.write("missing sources: " + " ".join(missing) + "\n")
        return None, log
    command = VERILATOR + ["--top-module", top, "-Mdir", obj, "-j", "2"] + list(extra) + sources
    if run(command, log) != 0:
        return None, log
    return os.path.join(obj, f"V{top}"), log


def unit_sources(unit):
    files = sorted(glob.glob(os.path.join(RTL, unit, "*.v")))
    return files or [os.path.join(RTL, unit, f"{unit}.v")]


def case_folder(build_dir, case, duration=None):
    """Generate build/cases/<case> from tests/cases/<case>.json, or from a
    definition file given by its path, when stale."""
    source = os.path.join(ROOT, "tests", "cases", f"{case}.json")
    if case.endswith(".json"):
        source = os.path.abspath(case)
        case = os.path.splitext(os.path.basename(case))[0]
    label = case if duration is None else f"{case}_{duration}us"
    folder = os.path.join(os.path.dirname(build_dir), "cases", label)
    stamp = os.path.join(folder, "case.json")
    if not os.path.exists(source):
        return None, f"missing {source}"
    model_files = glob.glob(os.path.join(ROOT, "model", "espmodel", "*.py"))
    newest = max([os.path.getmtime(source)] + [os.path.getmtime(f) for f in model_files])
    if not os.path.exists(stamp) or os.path.getmtime(stamp) < newest:
        log = os.path.join(build_dir, "logs", f"case_{label}.log")
        command = [sys.executable, "-m", "espmodel.case", source, folder]
        if duration is not None:
            command += ["--duration", str(duration)]
        code = run(command, log, cwd=os.path.join(ROOT, "model"))
        if code != 0:
            return None, f"case generation failed: {tail(log)}"
    return folder, ""


def corrupt(path):
    """Damage an expected file: change one field of the middle record."""
    with open(path) as handle:
        rows = handle.read().splitlines()
    body = [i for i, r in enumerate(rows) if r.strip() and not r.startswith("#")]
    if not body:
        rows.append("0 1 2 3 1 0")
    else:
        i = body[len(body) // 2]
        fields = rows[i].split()
        if len(fields) == 1:
            text = fields[0]
            rows[i] = text[:-2] + ("00" if text[-2:] != "00" else "ff")
        else:
            fields[1] = str(int(fields[1]) + 1)
            rows[i] = " ".join(fields)
    with open(path, "w") as handle:
        handle.write("\n".join(rows) + "\n")


# ----------------------------------------------------------------------------
# Unit level
# ----------------------------------------------------------------------------
def token_run(exe, name, work, unit, head, expected_in, expected_out, cfg, errors, plusargs,
              fault, build_dir):
    log = os.path.join(build_dir, "logs", f"{name}.log")
    actual = os.path.join(work, f"{unit}_rtl_{head}_{name}.tok")
    if exe is None:
        return Result(name, False, "build failed", "")
    for path in (expected_in, expected_out, cfg):
        if not os.path.exists(path):
            return Result(name, False, f"missing {path}", "")
    expected = expected_out
    if fault:
        expected = os.path.join(work, f"{unit}_bad_{head}_{name}.tok")
        shutil.copy(expected_out, expected)
        corrupt(expected)
    command = [exe, f"+in={expected_in}", f"+cfg={cfg}", f"+out={actual}"] + plusargs
    if errors and os.path.exists(errors):
        head_index = "ab".index(head)
        with open(errors) as handle:
            due = [line for line in handle if line.split() and line.split()[0] == str(head_index)]
        command.append(f"+errors={errors}")
        if unit == "filt":
            command.append(f"+expect_reports={len(due)}")
    if run(command, log, timeout=900) != 0:
        return Result(name, False, "simulation: " + tail(log), " ".join(command), ran=False)
    check = CHECK + ["tok", expected, actual]
    code = run(check, log + ".check")
    return Result(name, code == 0, tail(log + ".check", 1), " ".join(command))


def coder_run(exe, name, work, head, expected_in, expected_out, plusargs, fault, build_dir):
    log = os.path.join(build_dir, "logs", f"{name}.log")
    actual = os.path.join(work, f"coder_rtl_{head}_{name}.packets")
    if exe is None:
        return Result(name, False, "build failed", "")
    for path in (expected_in, expected_out):
        if not os.path.exists(path):
            return Result(name, False, f"missing {path}", "")
    expected = expected_out
    if fault:
        expected = os.path.join(work, f"coder_bad_{head}_{name}.packets")
        shutil.copy(expected_out, expected)
        corrupt(expected)
    command = [exe, f"+in={expected_in}", f"+out={actual}"] + plusargs
    if run(command, log, timeout=900) != 0:
        return Result(name, False, "simulation: " + tail(log), " ".join(command), ran=False)
    code = run(CHECK + ["packets", expected, actual], log + ".check")
    return Result(name, code == 0, tail(log + ".check", 1), " ".join(command))


def counter_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                if len(fields) != 2:
                    raise ValueError(f"{path}: cannot parse '{line.strip()}'")
                table[fields[0]] = int(fields[1])
    return table


def rx_run(exe, name, folder, plusargs, fault, build_dir):
    """Receiver tokens and counters against the model's receiver."""
    log = os.path.join(build_dir, "logs", f"{name}.log")
    if exe is None:
        return Result(name, False, "build failed", "")
    expected_tokens = os.path.join(folder, "rx_out_a.tok")
    expected_counts = os.path.join(folder, "rx_counts_a.txt")
    for path in (expected_tokens, expected_counts):
        if not os.path.exists(path):
            return Result(name, False, f"missing {path}", "")
    actual_tokens = os.path.join(folder, f"rx_rtl_{name}.tok")
    actual_counts = os.path.join(folder, f"rx_rtl_{name}.counts")
    if fault:
        # a token changed, and a count one higher
        bad_tokens = os.path.join(folder, f"rx_bad_{name}.tok")
        shutil.copy(expected_tokens, bad_tokens)
        corrupt(bad_tokens)
        expected_tokens = bad_tokens
        bad_counts = os.path.join(folder, f"rx_bad_{name}.counts")
        with open(expected_counts) as source, open(bad_counts, "w") as target:
            rows = source.read().splitlines()
            key, value = rows[0].split()
            target.write("\n".join([f"{key} {int(value) + 1}"] + rows[1:]) + "\n")
        expected_counts = bad_counts
    command = [exe, f"+ha_words={os.path.join(folder, 'head_a.words')}", f"+out={actual_tokens}",
               f"+counts={actual_counts}", "+verilator+rand+reset+2"] + plusargs
    if run(command, log, timeout=900) != 0:
        return Result(name, False, "simulation: " + tail(log), " ".join(command), ran=False)
    tokens_ok = run(CHECK + ["tok", expected_tokens, actual_tokens], log + ".check") == 0
    detail = "tokens: " + tail(log + ".check", 1)
    try:
        want, got = counter_table(expected_counts), counter_table(actual_counts)
    except (OSError, ValueError) as error:
        return Result(name, False, f"{detail}, counters: {error}", " ".join(command), ran=False)
    wrong = [f"{key} {got.get(key)} (model {value})" for key, value in want.items()
             if got.get(key) != value]
    detail += ", counters: " + (", ".join(wrong) if wrong else f"{len(want)} match")
    if fault:
        # each check must fail on its own bad input
        return Result(name, tokens_ok or not wrong, detail, " ".join(command))
    return Result(name, tokens_ok and not wrong, detail, " ".join(command))


def read_tokens(path):
    with open(path) as handle:
        return [tuple(int(v) for v in line.split()) for line in handle if line.split()]


def ordered_subset(part, whole):
    """True when part is whole with some entries left out, order kept."""
    position = 0
    for token in part:
        while position < len(whole) and whole[position] != token:
            position += 1
        if position == len(whole):
            return False
        position += 1
    return True


def rx_fill_run(exe, name, folder, plusargs, fault, build_dir):
    """Receiver FIFO filled to its grant threshold with a slow core."""
    log = os.path.join(build_dir, "logs", f"{name}.log")
    if exe is None:
        return Result(name, False, "build failed", "")
    expected_tokens = os.path.join(folder, "rx_out_a.tok")
    expected_counts = os.path.join(folder, "rx_counts_a.txt")
    for path in (expected_tokens, expected_counts):
        if not os.path.exists(path):
            return Result(name, False, f"missing {path}", "")
    actual_tokens = os.path.join(folder, f"rx_rtl_{name}.tok")
    actual_counts = os.path.join(folder, f"rx_rtl_{name}.counts")
    command = [exe, f"+ha_words={os.path.join(folder, 'head_a.words')}", f"+out={actual_tokens}",
               f"+counts={actual_counts}", "+verilator+rand+reset+2"] + plusargs
    if run(command, log, timeout=900) != 0:
        return Result(name, False, "simulation: " + tail(log), " ".join(command), ran=False)
    try:
        with open(log) as handle:
            match = re.search(r"FIFO level peak (\d+), (\d+) granted writes refused", handle.read())
        want, got = counter_table(expected_counts), counter_table(actual_counts)
        model, delivered = read_tokens(expected_tokens), read_tokens(actual_tokens)
    except (OSError, ValueError) as error:
        return Result(name, False, f"unreadable result: {error}", " ".join(command), ran=False)
    if match is None:
        return Result(name, False, "no FIFO level line in the log", " ".join(command), ran=False)
    peak, refused = int(match.group(1)), int(match.group(2))

    lowest = FILL_THRESHOLD + 1
    if fault:
        # each check on its own bad input: a peak above the FIFO, one model
        # event more, and two delivered events swapped
        lowest = 513
        want["BAD_WORDS"] += 1
        model = model + [model[-1]]
        events = [i for i, t in enumerate(delivered) if t[0] == 0]
        if len(events) >= 2 and delivered[events[0]] != delivered[events[1]]:
            delivered[events[0]], delivered[events[1]] = delivered[events[1]], delivered[events[0]]
    model_events = sum(1 for t in model if t[0] == 0)
    delivered_events = sum(1 for t in delivered if t[0] == 0)
    checks = {
        "level": lowest <= peak <= FILL_BOUND and refused == 0,
        "order": ordered_subset([t for t in delivered if t[0] == 0], [t for t in model if t[0] == 0])
                 and set(delivered) <= set(model)
                 and all((b[1] - a[1]) % (1 << 20) < (1 << 19) for a, b in zip(delivered, delivered[1:])),
        "count": model_events == delivered_events + got.get("DROP_RESET", -1)
                 and got.get("DROP_RESET", 0) > 0,
        "counters": all(got.get(key) == want[key] for key in ("BAD_WORDS", "DROP_RESYNC", "LOST")),
    }
    detail = (f"level peak {peak} (threshold {FILL_THRESHOLD}, bound {FILL_BOUND}), {refused} refused, "
              f"{delivered_events} of {model_events} events delivered, "
              f"DROP_RESET {got.get('DROP_RESET')}, failed: "
              + (", ".join(k for k, ok in checks.items() if not ok) or "none"))
    if fault:
        return Result(name, any(checks.values()), detail, " ".join(command))
    return Result(name, all(checks.values()), detail, " ".join(command))


def xing_run(exe, name, expect_loss, build_dir):
    """The crossing testbench; the skid buffer pair must lose words and fail."""
    log = os.path.join(build_dir, "logs", f"{name}.log")
    if exe is None:
        return Result(name, False, "build failed", "")
    command = [exe]
    code = run(command, log, timeout=600)
    with open(log) as handle:
        text = handle.read()
    lost = sum(int(n) for n in re.findall(r", (\d+) lost,", text))
    pairs = len(re.findall(r"xing_tb: pair \d+ .*words,", text))
    verdict = re.search(r"xing_tb: (pass|fail), (\d+) errors", text)
    if verdict is None or pairs == 0:
        return Result(name, False, "no verdict: " + tail(log, 2), " ".join(command), ran=False)
    detail = f"{pairs} pairs, {lost} words lost, {verdict.group(2)} errors"
    if expect_loss:
        return Result(name, code != 0 and verdict.group(1) == "fail" and lost > 0,
                      detail + " (must fail with lost words)", " ".join(command))
    return Result(name, code == 0 and verdict.group(1) == "pass", detail, " ".join(command))


def flag_run(exe, name, expect_catch, build_dir):
    """The crossing under flag upsets; with one flag copy it must repeat or
    lose words, or overrun the receiver's buffer."""
    log = os.path.join(build_dir, "logs", f"{name}.log")
    if exe is None:
        return Result(name, False, "build failed", "")
    command = [exe, "+flags"]
    code = run(command, log, timeout=600)
    with open(log) as handle:
        text = handle.read()
    pairs = re.findall(r"xing_tb: pair \d+ .*: (\d+) words, (\d+) lost, (\d+) repeated, (\d+) flag upsets", text)
    verdict = re.search(r"xing_tb: (pass|fail), (\d+) errors", text)
    harm = len(re.findall(r"ERROR word .*(delivered again|words lost)|word arrived at a full buffer", text))
    if expect_catch:
        caught = code != 0 and harm > 0
        return Result(name, caught, f"{harm} words repeated, lost or overrun before the run stopped "
                      "(must fail)", " ".join(command), ran=bool(harm) or verdict is not None)
    if harm > 0 and verdict is None:
        return Result(name, False, f"{harm} words repeated, lost or overrun before the run stopped",
                      " ".join(command))
    if verdict is None or len(pairs) == 0:
        return Result(name, False, "no verdict: " + tail(log, 2), " ".join(command), ran=False)
    upsets = sum(int(p[3]) for p in pairs)
    lost = sum(int(p[1]) + int(p[2]) for p in pairs)
    detail = f"{len(pairs)} pairs, {upsets} flag upsets, {lost} words lost or repeated, {verdict.group(2)} errors"
    ok = code == 0 and verdict.group(1) == "pass" and lost == 0 and all(int(p[3]) > 0 for p in pairs)
    return Result(name, ok, detail, " ".join(command))


def single_run(exe, name, plusargs, harm_pattern, build_dir):
    """A testbench built with a single valid flip-flop under valid upsets; it
    must stop with words lost or repeated."""
    log = os.path.join(build_dir, "logs", f"{name}.log")
    if exe is None:
        return Result(name, False, "build failed", "")
    command = [exe] + plusargs
    code = run(command, log, timeout=900)
    with open(log) as handle:
        text = handle.read()
    harm = len(re.findall(harm_pattern, text))
    return Result(name, code != 0 and harm > 0,
                  f"{harm} word losses or repeats reported, exit {code} (must fail)", " ".join(command),
                  ran=harm > 0 or code == 0)


def self_checking(exe, name, fault, build_dir):
    log = os.path.join(build_dir, "logs", f"{name}.log")
    if exe is None:
        return Result(name, False, "build failed", "")
    command = [exe] + (["+fault_check=1"] if fault else [])
    code = run(command, log, timeout=600)
    return Result(name, code == 0, tail(log, 2), " ".join(command))


def unit_level(args):
    build_dir = args.build
    jobs = []
    exes = {}

    # builds
    exes["secded"] = build(build_dir, "secded", "secded_tb",
                           [os.path.join(TB, "unit", "secded_tb.sv"),
                            os.path.join(RTL, "common", "secded.v")])
    exes["afifo"] = build(build_dir, "afifo", "afifo_tb",
                          [os.path.join(TB, "unit", "afifo_tb.sv")] + COMMON)
    exes["afifo_full"] = build(build_dir, "afifo_full", "afifo_full_tb",
                               [os.path.join(TB, "unit", "afifo_full_tb.sv")] + COMMON)
    # the intake with its voted valid registers, and with single ones that
    # must fail; with --fault the two swap places
    no_tmr = [f for f in COMMON if os.path.basename(f) != "tmr.v"]
    valid_registers = [os.path.join(RTL, "common", "tmr.v"), os.path.join(TB, "unit", "tmr_single.v")]
    if args.fault:
        valid_registers.reverse()
    for name, source in zip(("intake", "intake_single"), valid_registers):
        exes[name] = build(build_dir, name, "intake_tb",
                           [os.path.join(TB, "unit", "intake_tb.sv"),
                            os.path.join(RTL, "ring", "ring_intake_fifo.v"), source] + no_tmr)
    exes["err_cross"] = build(build_dir, "err_cross", "err_cross_tb",
                              [os.path.join(TB, "unit", "err_cross_tb.sv")] + COMMON)
    exes["prims"] = build(build_dir, "prims", "prims_tb",
                          [PRIMS, os.path.join(TB, "models", "hyperram.sv"),
                           os.path.join(TB, "unit", "prims_tb.sv")])
    for unit in TOKEN_UNITS:
        for head in (0, 1):
            exes[f"{unit}{head}"] = build(build_dir, f"{unit}{head}", "tok_tb",
                                          [os.path.join(TB, "unit", "tok_tb.sv")]
                                          + unit_sources(unit) + COMMON,
                                          [f"-DUNIT_{unit.upper()}", f"-GHEAD={head}"])
    for head in (0, 1):
        exes[f"coder{head}"] = build(build_dir, f"coder{head}", "coder_tb",
                                     [os.path.join(TB, "unit", "coder_tb.sv")]
                                     + unit_sources("coder") + [os.path.join(RTL, "ring", "ring_intake_fifo.v")]
                                     + COMMON, [f"-GHEAD={head}"])
    # head A's coder with a single word valid flip-flop; with --fault the
    # design's flag registers instead
    word_registers = os.path.join(RTL, "common", "pipe.v") if args.fault else os.path.join(TB, "unit", "pipe_single.v")
    exes["coder_word_single"] = build(build_dir, "coder_word_single", "coder_tb",
                                      [os.path.join(TB, "unit", "coder_tb.sv")] + unit_sources("coder")
                                      + [os.path.join(RTL, "ring", "ring_intake_fifo.v"), word_registers]
                                      + [f for f in COMMON if os.path.basename(f) != "pipe.v"], ["-GHEAD=0"])
    exes["rx"] = build(build_dir, "rx", "rx_tb",
                       [PRIMS, os.path.join(TB, "models", "sensor_ser.sv")] + unit_sources("rx")
                       + COMMON + [os.path.join(TB, "unit", "rx_tb.sv")])

    # registered stream crossing: the design's halves, and the skid buffer
    # pair that loses words; with --fault the two swap places
    common_only = [f for f in COMMON if os.path.basename(f) != "xing.v"]
    crossing = [os.path.abspath(args.xing), os.path.join(TB, "unit", "xing_skid.v")]
    if args.fault:
        crossing.reverse()
    for name, source in zip(("xing", "xing_skid"), crossing):
        exes[name] = build(build_dir, name, "xing_tb",
                           [os.path.join(TB, "unit", "xing_tb.sv"), source] + common_only)

    # the crossing under flag upsets: the design's flag registers, and the
    # single flag copy that must fail; with --fault the two swap places
    no_pipe = [f for f in common_only if os.path.basename(f) != "pipe.v"]
    flag_registers = [os.path.join(RTL, "common", "pipe.v"), os.path.join(TB, "unit", "pipe_single.v")]
    if args.fault:
        flag_registers.reverse()
    for name, source in zip(("xing_flags", "xing_flags_single"), flag_registers):
        exes[name] = build(build_dir, name, "xing_tb",
                           [os.path.join(TB, "unit", "xing_tb.sv"), os.path.abspath(args.xing), source]
                           + no_pipe)

    results = []
    for name in ("xing", "xing_skid"):
        exe, log = exes[name]
        if exe is None:
            results.append(Result(name, False, "build failed: " + tail(log, 2), ""))
        else:
            jobs.append((xing_run, (exe, name, name == "xing_skid", build_dir)))
    for name in ("xing_flags", "xing_flags_single"):
        exe, log = exes[name]
        if exe is None:
            results.append(Result(name, False, "build failed: " + tail(log, 2), ""))
        else:
            jobs.append((flag_run, (exe, name, name == "xing_flags_single", build_dir)))
    for name in ("secded", "afifo", "afifo_full", "intake", "err_cross", "prims"):
        exe, log = exes[name]
        if exe is None:
            results.append(Result(name, False, "build failed: " + tail(log, 2), ""))
        else:
            jobs.append((self_checking, (exe, name, args.fault, build_dir)))
    exe, log = exes["intake_single"]
    if exe is None:
        results.append(Result("intake_single", False, "build failed: " + tail(log, 2), ""))
    else:
        jobs.append((single_run, (exe, "intake_single", [],
                                  r"words lost or repeated under valid upsets|without (a start|the previous end)"
                                  r"|word \d+ read, \d+ expected", build_dir)))

    # model token vectors
    for case in UNIT_CASES:
        folder, problem = case_folder(build_dir, case)
        work = os.path.join(build_dir, "unit", case)
        os.makedirs(work, exist_ok=True)
        for unit in TOKEN_UNITS + ["coder"]:
            for head_index, head in enumerate("ab"):
                modes = [("b2b", ["+collide=1"]),
                         ("gaps", ["+gap_pct=30", f"+seed={head_index + 7}", "+ready_pct=25"]),
                         ("paced", ["+pace=90", "+collide=1"])]
                if case in CHECK_CASES and head == "a":
                    modes.append(("check", CHECK_PLUSARGS[unit]))
                    modes.append(("flags", FLAG_PLUSARGS[unit]))
                    if unit == "coder":
                        modes.append(("word_flags", WORD_FLAG_PLUSARGS))
                for mode, plus in modes:
                    name = f"{unit}_{case}_{head}_{mode}"
                    if folder is None:
                        results.append(Result(name, False, problem, ""))
                        continue
                    exe, _ = exes[f"{unit}{head_index}"]
                    if unit == "coder":
                        jobs.append((coder_run, (exe, name, work, head,
                                                 os.path.join(folder, f"coder_in_{head}.tok"),
                                                 os.path.join(folder, f"coder_out_{head}.packets"),
                                                 plus, args.fault, build_dir)))
                    else:
                        jobs.append((token_run, (exe, name, work, unit, head,
                                                 os.path.join(folder, f"{unit}_in_{head}.tok"),
                                                 os.path.join(folder, f"{unit}_out_{head}.tok"),
                                                 os.path.join(folder, f"cfg_{head}.txt"),
                                                 os.path.join(folder, "errors.cmds"),
                                                 plus, args.fault, build_dir)))

    folder, problem = case_folder(build_dir, WORD_SINGLE_CASE)
    exe, log = exes["coder_word_single"]
    if folder is None or exe is None:
        results.append(Result("coder_word_flags_single", False, problem if folder is None
                              else "build failed: " + tail(log, 2), ""))
    else:
        work = os.path.join(build_dir, "unit", WORD_SINGLE_CASE)
        jobs.append((single_run, (exe, "coder_word_flags_single",
                                  [f"+in={os.path.join(folder, 'coder_in_a.tok')}",
                                   f"+out={os.path.join(work, 'coder_rtl_a_word_single.packets')}"]
                                  + WORD_FLAG_PLUSARGS,
                                  r"coder_tb: ERROR (\d+ packet words (lost|repeated)|start flag inside an open packet"
                                  r"|word outside a packet|short word without end flag)", build_dir)))

    # receiver from the pins
    for case in sorted({case for case, _, _ in RX_TESTS}):
        folder = os.path.join(build_dir, "rx", case)
        log = os.path.join(build_dir, "logs", f"rx_case_{case}.log")
        generated = run(RX_CASE + [case, folder], log) == 0
        for _, label, plus in (t for t in RX_TESTS if t[0] == case):
            name = f"rx_{case}_{label}"
            if not generated:
                results.append(Result(name, False, "case generation: " + tail(log), ""))
                continue
            jobs.append((rx_run, (exes["rx"][0], name, folder, plus, args.fault, build_dir)))
    case, label, plus = RX_FILL
    folder = os.path.join(build_dir, "rx", case)
    if os.path.exists(os.path.join(folder, "head_a.words")):
        jobs.append((rx_fill_run, (exes["rx"][0], f"rx_{case}_{label}", folder, plus, args.fault,
                                   build_dir)))
    else:
        results.append(Result(f"rx_{case}_{label}", False, "case generation failed", ""))

    # directed hazards
    for name, case, units in DIRECTED_TESTS:
        folder = os.path.join(build_dir, "directed", case)
        log = os.path.join(build_dir, "logs", f"directed_{case}.log")
        if run(DIRECTED + [case, folder], log) != 0:
            results.append(Result(name, False, "vector generation: " + tail(log), ""))
            continue
        for unit in units:
            test = f"{name}_{unit}"
            if unit == "coder":
                # paced at 90 cycles per us, as the core sees sensor time
                jobs.append((coder_run, (exes["coder0"][0], test, folder, "a",
                                         os.path.join(folder, "coder_in_a.tok"),
                                         os.path.join(folder, "coder_out_a.packets"),
                                         ["+pace=90"], args.fault, build_dir)))
            else:
                jobs.append((token_run, (exes[f"{unit}0"][0], test, folder, unit, "a",
                                         os.path.join(folder, f"{unit}_in_a.tok"),
                                         os.path.join(folder, f"{unit}_out_a.tok"),
                                         os.path.join(folder, "cfg_a.txt"),
                                         os.path.join(folder, "errors.cmds"),
                                         ["+collide=1"] + DIRECTED_PLUSARGS.get(case, []),
                                         args.fault, build_dir)))
    return results, jobs


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
def top_run(exe, name, case, duration, plusargs, latency, fault, build_dir, timeout=1200):
    log = os.path.join(build_dir, "logs", f"top_{name}.log")
    if exe is None:
        return Result(name, False, "build failed", "")
    folder, problem = case_folder(build_dir, case, duration)
    if folder is None:
        return Result(name, False, problem, "")
    work = os.path.join(build_dir, "top", name)
    if os.path.exists(work):
        shutil.rmtree(work)
    shutil.copytree(folder, work)
    coverage = os.path.join(build_dir, "coverage", f"{name}.dat")
    command = [exe, f"+case={work}", f"+verilator+coverage+file+{coverage}",
               "+verilator+rand+reset+2", "+verilator+seed+7"] + HEAD_DRIFT + plusargs
    for plusarg, path in (("ha_words", "head_a.words"), ("hb_words", "head_b.words"),
                          ("ul_cmds", "uplink.cmds"), ("dl_bits", "downlink.bits"),
                          ("ha_timemap", "head_a.timemap"), ("hb_timemap", "head_b.timemap")):
        command.append(f"+{plusarg}={os.path.join(work, path)}")
    if fault:
        command.append("+fault_check=1")
    started = time.time()
    code = run(command, log, timeout=timeout)
    seconds = time.time() - started
    try:
        with open(os.path.join(work, "tb_status.txt")) as handle:
            verdict = handle.read().split()
    except OSError:
        verdict = ["missing"]
    if fault and code == 0 and verdict[:1] in (["pass"], ["fail"]):
        # the testbench's own checks, turned against the run, must fail
        bench = verdict[0]
    elif code == 0 and verdict[:1] != ["pass"]:
        code = 1
    if code != 0:
        return Result(name, False, f"simulation ({seconds:.0f} s): " + tail(log), " ".join(command),
                      ran=False)
    compared = work
    if fault:
        # the compare must notice a link record cut in half
        compared = work + "_half"
        if os.path.exists(compared):
            shutil.rmtree(compared)
        shutil.copytree(work, compared)
        bits = os.path.join(compared, "downlink.bits")
        with open(bits) as handle:
            rows = handle.read().splitlines()
        with open(bits, "w") as handle:
            handle.write("\n".join(rows[: len(rows) // 2]) + "\n")
    compare = [sys.executable, "-m", "espmodel.compare", compared]
    code = run(compare, log + ".compare", cwd=os.path.join(ROOT, "model"))
    detail = f"{seconds:.0f} s, compare: " + tail(log + ".compare", 1)

    # counter RAM flips are listed by the testbench whenever it was asked for them
    flips = os.path.join(work, "port_flips.txt")
    flip_check = ["--port-flips", flips] if any(p.startswith("+count_port_flips=") for p in plusargs) else []
    frames = run(FRAMES + [work] + flip_check, log + ".frames")
    detail += ", frames: " + tail(log + ".frames", 1)
    if fault:
        # the frame check once with a read listed the other way round, once
        # with an injected error moved to the next word
        bad_reads, bad_errors = (os.path.join(compared, name) for name in ("bad.reads", "bad.errors"))
        with open(os.path.join(work, "reads.expected")) as handle:
            listed = [line.split() for line in handle if line.split()]
        first = listed[0] if listed else ["255", "0", "-1", "0"]
        with open(bad_reads, "w") as handle:
            handle.writelines(" ".join(row) + "\n" for row in listed)
            handle.write(" ".join(first[:3] + [str(1 - int(first[3]))]) + "\n")
        with open(os.path.join(work, "errors.cmds")) as handle:
            injected = [line.split() for line in handle if line.split() and line[0] != "#"]
        with open(bad_errors, "w") as handle:
            for head, x, group, token in injected or [["0", "0", "0", "0"]]:
                handle.write(f"{head} {int(x) + 5} {group} {token}\n")
        frames = 0 if run(FRAMES + [work, "--reads", bad_reads], log + ".frames_reads") == 0 else 1
        if run(FRAMES + [work, "--errors", bad_errors], log + ".frames_errors") == 0:
            frames = 0
        detail += ", bad reads: " + tail(log + ".frames_reads", 1)
        detail += ", bad errors: " + tail(log + ".frames_errors", 1)
        # and, where the testbench lists telemetry values, with each value
        # one higher and each lost count given to the other head, whose
        # packets differ in the case
        try:
            with open(os.path.join(work, "telemetry.expected")) as handle:
                listed = [line.split() for line in handle if line.split()]
        except OSError:
            listed = []
        if listed:
            bad_telemetry = os.path.join(compared, "bad.telemetry")
            with open(bad_telemetry, "w") as handle:
                for row in listed:
                    if row[0] == "lost":
                        row = ["lost", str(1 - int(row[1])), row[2]]
                    else:
                        row = row[:-1] + [str(int(row[-1]) + 1)]
                    handle.write(" ".join(row) + "\n")
            if run(FRAMES + [work, "--telemetry", bad_telemetry], log + ".frames_telemetry") == 0:
                frames = 0
            detail += ", bad telemetry: " + tail(log + ".frames_telemetry", 1)
        # and with BAD_WORDS one higher in the model's counters, where a
        # head's receiver counters are checked at all
        with open(os.path.join(work, "resets.cmds")) as handle:
            domains = {row.split()[1] for row in handle if row.split("#")[0].split()}
        if "core" not in domains and not {"rx_a", "rx_b"} <= domains:
            for head in "ab":
                with open(os.path.join(work, f"expected_{head}.counters")) as source:
                    rows = source.read().splitlines()
                with open(os.path.join(work, f"expected_{head}.counters.bad"), "w") as target:
                    for row in rows:
                        fields = row.split()
                        if fields and fields[0] == "BAD_WORDS":
                            row = f"BAD_WORDS {int(fields[1]) + 1}"
                        target.write(row + "\n")
            if run(FRAMES + [work, "--counters", ".bad"], log + ".frames_counters") == 0:
                frames = 0
            detail += ", bad counters: " + tail(log + ".frames_counters", 1)
        # and with every counter RAM flip listed at the next slot
        if flip_check:
            bad_flips = os.path.join(compared, "bad.flips")
            try:
                with open(flips) as handle:
                    listed = [line.split() for line in handle if line.split() and line[0] != "#"]
            except OSError:
                listed = []
            with open(bad_flips, "w") as handle:
                for row in listed or [["0", "0", "0", "0", "0", "0"]]:
                    row[2] = str((int(row[2]) + 1) % 32)
                    handle.write(" ".join(row) + "\n")
            if run(FRAMES + [work, "--port-flips", bad_flips], log + ".frames_flips") == 0:
                frames = 0
            detail += ", bad flips: " + tail(log + ".frames_flips", 1)
    late = 1
    if latency is not None:
        # on a bad input the limit becomes 1 us, which no packet meets
        script = os.path.join(TB, "scripts", "check_latency.py")
        late = run([sys.executable, script, work, str(1 if fault else latency)], log + ".latency")
        detail += ", " + tail(log + ".latency", 1)
    if fault:
        # each check on its own bad input must fail
        detail += f", testbench: {bench}"
        return Result(name, code == 0 or frames == 0 or late == 0 or bench == "pass", detail,
                      " ".join(command))
    code = code or frames or (late if latency is not None else 0)
    return Result(name, code == 0, detail, " ".join(command))


def top_level(args):
    build_dir = args.build
    rtl = sorted(glob.glob(os.path.join(RTL, "*", "*.v"))) + [os.path.join(RTL, "top.v")]
    sources = [PRIMS] + MODELS + rtl + [os.path.join(TB, "top_tb.sv")]
    exe, log = build(build_dir, "top", "top_tb", sources,
                     ["--coverage-line", "-O3", "--x-assign", "fast", "--x-initial", "unique"])
    os.makedirs(os.path.join(build_dir, "coverage"), exist_ok=True)
    results = []
    if exe is None:
        results.append(Result("top build", False, tail(log, 4), ""))
    jobs = [(top_run, (exe, name, case, duration, plus, latency, args.fault, build_dir))
            for name, case, duration, plus, latency in TOP_TESTS
            if args.full or name not in FULL_ONLY]

    # longest scenes first, so that the jobs end together
    def length(job):
        case, duration = job[1][2], job[1][3]
        if duration is None:
            try:
                with open(os.path.join(ROOT, "tests", "cases", f"{case}.json")) as handle:
                    duration = json.load(handle).get("duration_us", 3000)
            except (OSError, ValueError):
                duration = 0
        return -duration
    jobs.sort(key=length)

    # upset campaign, built apart around the same testbench (tb/upset)
    sys.path.insert(0, os.path.join(TB, "upset"))
    import campaign
    jobs.insert(0, (campaign.ci_job, (os.path.join(build_dir, "upset"), "upset", args.fault)))
    return results, jobs


COVERAGE_TARGET = 90.0
POINT_LINE = re.compile(r"^C '[^']*' \d+$")
INFO_LINE = re.compile(r"^(TN|SF|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):|^DA:\d+,\d+(,\S*)?$|^end_of_record$")


def coverage_figure(build_dir):
    """RTL line coverage merged over build_dir/coverage/*.dat, as a percentage,
    or None and the reason when no figure can be formed."""
    data = sorted(glob.glob(os.path.join(build_dir, "coverage", "*.dat")))
    if not data:
        return None, "no coverage data in " + os.path.join(build_dir, "coverage")

    # verilator_coverage takes a cut or garbled file without complaint
    for path in data:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        name = os.path.basename(path)
        if not lines or not lines[0].startswith("# SystemC::Coverage-"):
            return None, f"{name} is not a coverage data file"
        if len(lines) < 2:
            return None, f"{name} holds no coverage points"
        bad = next((number for number, line in enumerate(lines[1:], 2) if not POINT_LINE.match(line)), None)
        if bad is not None:
            return None, f"unparsed line {bad} of {name}: {lines[bad - 1][:60]!r}"

    info = os.path.join(build_dir, "coverage", "merged.info")
    log = os.path.join(build_dir, "logs", "coverage.log")
    if os.path.exists(info):
        os.remove(info)
    if run(["verilator_coverage", "--write-info", info] + data, log) != 0:
        return None, "merge failed, " + tail(log)
    hit = {}
    current = None
    with open(info) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if not INFO_LINE.match(line):
                return None, f"unparsed line {number} of {info}: {line[:60]}"
            if line.startswith("SF:"):
                current = os.path.abspath(line[3:])
            elif line.startswith("DA:") and current and current.startswith(RTL + os.sep):
                line_number, count = line[3:].split(",")[:2]
                key = (current, int(line_number))
                hit[key] = hit.get(key, 0) + int(count)
    if not hit:
        return None, f"no RTL lines in {len(data)} data files"

    by_file = {}
    for (path, _), count in hit.items():
        total, done = by_file.get(path, (0, 0))
        by_file[path] = (total + 1, done + (count > 0))
    for path in sorted(by_file):
        total, done = by_file[path]
        print(f"  {os.path.relpath(path, ROOT):32s} {done:5d}/{total:<5d} {100.0 * done / total:5.1f}%")
    covered = sum(1 for count in hit.values() if count > 0)
    runs = f"{len(data)} run" + ("s" if len(data) > 1 else "")
    return 100.0 * covered / len(hit), f"{covered}/{len(hit)} lines over {runs}"


def coverage_result(build_dir, judged=True):
    """Prints the figure and its verdict; returns whether it meets the
    target, or None when a partial set only reports it."""
    percent, detail = coverage_figure(build_dir)
    shown = f"{percent:.1f}% ({detail})" if percent is not None else detail
    if not judged:
        print(f"RTL line coverage: {shown}, not judged because --only runs part of the set; "
              f"the {COVERAGE_TARGET:.0f}% target applies to the whole set")
        return None
    ok = percent is not None and percent >= COVERAGE_TARGET
    if percent is None:
        verdict = "no figure, " + detail
    elif ok:
        verdict = f"{shown}, target {COVERAGE_TARGET:.0f}%"
    else:
        verdict = f"{shown}, below the target of {COVERAGE_TARGET:.0f}%"
    print(f"{'PASS' if ok else 'FAIL'} coverage: {verdict}")
    return ok


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="run_tests.py")
    parser.add_argument("level", choices=("unit", "top", "coverage"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "verif"))
    parser.add_argument("--only", default="")
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--jobs", type=int, default=max(2, min(6, (os.cpu_count() or 2) // 3)))
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--xing", default=os.path.join(ROOT, "rtl", "common", "xing.v"),
                        help="source of the crossing halves for the xing test")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    if args.level == "coverage":
        os.makedirs(os.path.join(args.build, "logs"), exist_ok=True)
        ok = coverage_result(args.build)
        print(f"{int(ok)} passed, {int(not ok)} failed")
        return 0 if ok else 1
    for sub in ("logs", "obj", "unit", "top", "directed", "rx"):
        os.makedirs(os.path.join(args.build, sub), exist_ok=True)
    if args.level == "top":
        for stale in glob.glob(os.path.join(args.build, "coverage", "*.dat")):
            os.remove(stale)

    results, jobs = (unit_level if args.level == "unit" else top_level)(args)
    if args.only:
        names = args.only.split(",")
        jobs = [j for j in jobs if any(name in j[1][1] for name in names)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(function, *arguments) for function, arguments in jobs]
        for future in futures:
            results.append(future.result())

    known = known_misses()
    passed = failed = misses = 0
    for result in results:
        ok = (not result.ok and result.ran) if args.fault else result.ok
        tag = "PASS" if result.ok else "FAIL"
        note = ""
        if args.fault:
            note = " (fault seen)" if ok else " (FAULT MISSED)" if result.ran else " (did not run)"
        elif not ok and is_known(known, result):
            tag, note = "KNOWN", f" (listed miss: {known[result.name][1]})"
            misses += 1
            print(f"{tag} {result.name}{note}: {result.detail}")
            continue
        print(f"{tag} {result.name}{note}: {result.detail}")
        passed += ok
        failed += not ok
    if args.level == "top" and not args.fault:
        coverage = coverage_result(args.build, judged=not args.only)
        if coverage is not None:
            passed += coverage
            failed += not coverage
    print(f"listed misses: {misses} (tests/known_misses.tsv)")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and (passed > 0) else 1


def known_misses():
    """name -> (largest number of failed checks, reason) from the listed misses."""
    path = os.path.join(ROOT, "tests", "known_misses.tsv")
    table = {}
    if os.path.exists(path):
        for line in open(path).read().splitlines()[1:]:
            if line.strip():
                name, count, reason = line.split("\t")
                table[name] = (int(count), reason)
    return table


def is_known(known, result):
    """A failure is a listed miss only when the test ran and no more of its
    checks failed than the list allows."""
    if result.name not in known or not result.ran:
        return False
    compare = re.search(r"compare: \d+ passed, (\d+) failed", result.detail)
    others = re.findall(r"(\d+) failed", result.detail)
    if compare is None or int(compare.group(1)) > known[result.name][0]:
        return False
    # every other check of the run must have passed
    return sum(int(c) for c in others) == int(compare.group(1))


if __name__ == "__main__":
    sys.exit(main())
