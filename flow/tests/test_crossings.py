# ============================================================================
# test_crossings.py
# Crossing and read budget checks on routed and damaged inputs
# ============================================================================

import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASE = os.path.join(ROOT, "tests", "cases", "crossing_case.v")
LPF = os.path.join(ROOT, "tests", "cases", "crossing_case.lpf")
SYNC = os.path.join(ROOT, "rtl", "common", "sync.v")
CHECK = os.path.join(ROOT, "flow", "check_crossings.py")
CLOCKS = os.path.join(ROOT, "doc", "clocks.rst")


def route(folder, mode):
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "net.json")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {SYNC} {CASE}; chparam -set MODE {mode} crossing_case; "
                    f"synth_ecp5 -nowidelut -top crossing_case -json {netlist}"], check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                    "--json", netlist, "--lpf", LPF, "--placer", "static", "--seed", "1",
                    "--report", os.path.join(folder, "report.json"), "--detailed-timing-report",
                    "--sdf", os.path.join(folder, "top.sdf"),
                    "--write", os.path.join(folder, "placed.json"),
                    "--log", os.path.join(folder, "nextpnr.log")],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return folder


def check(folder, *options):
    result = subprocess.run([sys.executable, CHECK, folder, *options], capture_output=True, text=True)
    return result.returncode, result.stdout


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    base = tmp_path_factory.mktemp("crossing")
    return {mode: route(str(base / f"mode{mode}"), mode) for mode in (0, 1, 2, 3)}


def test_clean_case_passes(runs):
    code, text = check(runs[0])
    assert code == 0, text
    assert "| u_wgray_sync.u_s0 | 4 |" in text
    assert "flip-flop" in text
    assert "| 9 | 18 | $glbnet$cap_clk" in text


def test_toggle_through_a_lut_fails(runs):
    code, text = check(runs[1])
    assert code != 0
    assert "u_flag_sync.u_s0[0] (toggle_out) is driven by logic" in text


def test_skewed_gray_bus_fails(runs):
    code, text = check(runs[2])
    assert code != 0
    assert "u_wgray_sync.u_s0: sdf spread" in text
    assert "u_wgray_sync.u_s0: report spread" in text


def test_far_read_sample_fails(runs):
    code, text = check(runs[3])
    assert code != 0
    assert "HyperRAM read pads: routed spread" in text
    assert "that the other terms of the read budget leave" in text


def copy_run(source, target):
    for name in ("placed.json", "report.json", "top.sdf"):
        shutil.copy(os.path.join(source, name), os.path.join(target, name))


def test_report_without_detail_fails(runs, tmp_path):
    copy_run(runs[0], tmp_path)
    report = json.load(open(tmp_path / "report.json"))
    report["detailed_net_timings"] = []
    json.dump(report, open(tmp_path / "report.json", "w"))
    code, text = check(str(tmp_path))
    assert code != 0
    assert "has no detailed net timings" in text


def test_missing_sdf_fails(runs, tmp_path):
    copy_run(runs[0], tmp_path)
    os.remove(tmp_path / "top.sdf")
    code, text = check(str(tmp_path))
    assert code != 0


def test_netlist_without_synchronizers_fails(runs, tmp_path):
    copy_run(runs[0], tmp_path)
    placed = json.load(open(tmp_path / "placed.json"))
    for module in placed["modules"].values():
        module["netnames"] = {name.replace(".meta", ".first"): net for name, net in module["netnames"].items()}
    json.dump(placed, open(tmp_path / "placed.json", "w"))
    code, text = check(str(tmp_path))
    assert code != 0
    assert "no synchronizer first stages" in text


def test_run_without_read_pads_fails(runs, tmp_path):
    copy_run(runs[0], tmp_path)
    placed = json.load(open(tmp_path / "placed.json"))
    for module in placed["modules"].values():
        module["netnames"] = {name.replace("hr_", "hb_"): net for name, net in module["netnames"].items()}
    json.dump(placed, open(tmp_path / "placed.json", "w"))
    code, text = check(str(tmp_path))
    assert code != 0
    assert "HyperRAM read pads: none of hr_dq[0]" in text


# the read budget table with a figure mistyped, its section renamed, and a
# term changed without its margin
@pytest.mark.parametrize("damage, message", [
    (("-0.30\n", "-0.3O\n"), "unparsed row"),
    (("4.3 HyperRAM read\n", "4.3 HyperRAM reads\n"), "no section 4.3 HyperRAM read"),
    (("-0.21\n", "-0.11\n"), "do not add up to the margin"),
])
def test_damaged_read_budget_fails(runs, tmp_path, damage, message):
    text = open(CLOCKS).read()
    assert damage[0] in text
    budget = tmp_path / "clocks.rst"
    budget.write_text(text.replace(damage[0], damage[1]))
    copy_run(runs[0], tmp_path)
    code, text = check(str(tmp_path), "--budget", str(budget))
    assert code != 0
    assert message in text
