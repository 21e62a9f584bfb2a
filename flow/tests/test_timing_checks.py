# ============================================================================
# test_timing_checks.py
# Hold case and truncated logs against the timing summary
# ============================================================================

import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASE = os.path.join(ROOT, "tests", "cases", "hold_race.v")
LPF = os.path.join(ROOT, "tests", "cases", "hold_race.lpf")
SUMMARY = os.path.join(ROOT, "flow", "timing_summary.py")
HOLD_LINE = re.compile(r"^Info: (\d+) Hold/min time violations", re.M)


def route(folder, mode):
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "hold_race.json")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {CASE}; chparam -set MODE {mode} hold_race; "
                    f"synth_ecp5 -nowidelut -top hold_race -json {netlist}"], check=True)
    # nextpnr exits 1 when it reports a hold violation
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                    "--json", netlist, "--lpf", LPF, "--placer", "static", "--seed", "1",
                    "--report", os.path.join(folder, "report.json"), "--detailed-timing-report",
                    "--sdf", os.path.join(folder, "top.sdf"),
                    "--write", os.path.join(folder, "placed.json"),
                    "--log", os.path.join(folder, "nextpnr.log")],
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return open(os.path.join(folder, "nextpnr.log")).read()


def summary(folder):
    result = subprocess.run([sys.executable, SUMMARY, folder], capture_output=True, text=True)
    return result.returncode, result.stdout


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    base = tmp_path_factory.mktemp("hold")
    return {mode: (str(base / f"mode{mode}"), route(str(base / f"mode{mode}"), mode)) for mode in (0, 1, 2)}


def test_clean_case_passes(runs):
    folder, log = runs[0]
    assert not HOLD_LINE.search(log)
    code, text = summary(folder)
    assert code == 0, text
    assert "Hold: 0 violations" in text


def test_delayed_launch_clock_is_reported(runs):
    folder, log = runs[1]
    assert [int(n) for n in HOLD_LINE.findall(log)] == [1], log[-3000:]
    code, text = summary(folder)
    assert code != 0
    assert "Hold: 1 violations" in text


def test_delayed_capture_clock_is_not_reported(runs):
    # The true race, which nextpnr 0.11.1 passes: its clock-to-clock term
    # has the sign of a setup check. This pins the tool's behaviour.
    folder, log = runs[2]
    assert not HOLD_LINE.search(log)
    assert "clk-to-clk  1.44" in log
    code, text = summary(folder)
    assert code == 0, text


@pytest.mark.parametrize("cut", ["Info: Routing globals", "Info: Router1 time", "Info: Critical path report"])
def test_truncated_log_fails(runs, tmp_path, cut):
    folder, log = runs[0]
    end = log.index(cut)
    end = log.index("\n", end) + 1
    shutil.copy(os.path.join(folder, "report.json"), tmp_path / "report.json")
    (tmp_path / "nextpnr.log").write_text(log[:end])
    code, text = summary(str(tmp_path))
    assert code != 0
    assert "Hold: not known" in text


def test_missing_log_fails(runs, tmp_path):
    folder, _ = runs[0]
    shutil.copy(os.path.join(folder, "report.json"), tmp_path / "report.json")
    code, _ = summary(str(tmp_path))
    assert code != 0
