# ============================================================================
# test_case.py
# Case folders, downlink decoding and the compare checks
# ============================================================================

import json
import os
import shutil

import pytest

from espmodel import case, compare, decode
from linkgen import expected_packets, write_bits

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")


@pytest.fixture(scope="module")
def basic(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("basic"))
    with open(os.path.join(CASES, "basic.json")) as handle:
        case.build(json.load(handle), folder, duration=1500)
    return folder


@pytest.fixture(scope="module")
def regwrite(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("regwrite"))
    with open(os.path.join(CASES, "regwrite.json")) as handle:
        case.build(json.load(handle), folder)
    return folder


def run_compare(folder):
    checks = compare.compare(folder)
    return checks.passed, checks.failed, checks.lines


def test_case_folder_has_every_file(basic):
    names = set(os.listdir(basic))
    for head in "ab":
        for stem in ("head_{}.words", "expected_{}.events", "expected_{}.packets", "cfg_{}.txt",
                     "coder_in_{}.tok", "coder_out_{}.packets"):
            assert stem.format(head) in names
        for unit in ("filt", "flick", "rate"):
            assert f"{unit}_in_{head}.tok" in names and f"{unit}_out_{head}.tok" in names
    assert {"uplink.cmds", "resets.cmds", "case.json"} <= names


def test_matching_downlink_passes(basic):
    write_bits(os.path.join(basic, "downlink.bits"), expected_packets(basic, "a"),
               expected_packets(basic, "b"))
    passed, failed, lines = run_compare(basic)
    assert failed == 0, lines
    assert passed > 10
    assert compare.main([basic]) == 0


def test_flipped_bit_fails(basic):
    write_bits(os.path.join(basic, "downlink.bits"), expected_packets(basic, "a"),
               expected_packets(basic, "b"), flip=400)
    passed, failed, lines = run_compare(basic)
    assert failed >= 2
    assert any("CRC error" in line or "cut off" in line for line in lines)
    assert compare.main([basic]) == 1


def test_lost_frame_shows_as_gap(basic):
    write_bits(os.path.join(basic, "downlink.bits"), expected_packets(basic, "a"),
               expected_packets(basic, "b"), skip={("b", 4)})
    _, failed, lines = run_compare(basic)
    assert any(line.startswith("FAIL head b sequence") for line in lines)
    assert any(line.startswith("FAIL head b packet 4") for line in lines)
    assert not any(line.startswith("FAIL head a") for line in lines)


def test_missing_downlink_fails(basic, tmp_path):
    folder = str(tmp_path / "copy")
    shutil.copytree(basic, folder)
    os.remove(os.path.join(folder, "downlink.bits"))
    _, failed, lines = run_compare(folder)
    assert failed == 1 and "downlink.bits" in lines[-1]


def test_register_commits_follow_the_testbench(regwrite, tmp_path):
    write_bits(os.path.join(regwrite, "downlink.bits"), expected_packets(regwrite, "a"),
               expected_packets(regwrite, "b"))
    # without commits.txt the check cannot run
    _, failed, lines = run_compare(regwrite)
    assert failed >= 1 and any("commits.txt" in line for line in lines)

    shutil.copy(os.path.join(regwrite, "commits.model"), os.path.join(regwrite, "commits.txt"))
    _, failed, lines = run_compare(regwrite)
    assert failed == 0, [line for line in lines if line.startswith("FAIL")]

    # the filter commit 200 us later changes the expected output
    with open(os.path.join(regwrite, "commits.model")) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    rows[0][1] = str(int(rows[0][1]) + 200)
    with open(os.path.join(regwrite, "commits.txt"), "w") as handle:
        handle.writelines(f"{h} {t}\n" for h, t in rows)
    _, failed, _ = run_compare(regwrite)
    assert failed >= 1


def test_cluster_sequence_codes_every_event_abs(tmp_path):
    with open(os.path.join(CASES, "up_backlog.json")) as handle:
        definition = json.load(handle)
    _, runs = case.build(definition, str(tmp_path / "up_backlog"))
    for name in "ab":
        counters = runs[name].result.counters
        # the first event of each cluster has no fresh neighbour
        assert counters["ACCEPTED"] == 5000 and counters["DROP_FILTER"] == 2
        assert counters["CODED"] == 4998 and counters["DROP_BUDGET"] == 0
        packets = [decode.parse_packet(packet) for packet in runs[name].result.packets]
        assert sum(packet.count for packet in packets) == 4998
        assert all(packet.length == 5 * packet.count for packet in packets)
