# ============================================================================
# test_resets.py
# Compare rules after domain resets, on synthetic downlinks
# ============================================================================

import json
import os
import shutil

import pytest

from espmodel import case, compare, decode
from linkgen import expected_packets, read_counters
from linkgen import cycles, final_telemetry, seal, telemetry, write_digits
from resetgen import (drop_event, receiver_reset, restarted_core, sensor_time, sent_before,
                      write_link, write_resets)

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RESET_WORD = 40000      # 640 us into the scene


@pytest.fixture(scope="module")
def base(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("resets"))
    with open(os.path.join(ROOT, "tests", "cases", "basic.json")) as handle:
        case.build(json.load(handle), folder, duration=1200)
    return folder


@pytest.fixture
def folder(base, tmp_path):
    copy = str(tmp_path / "case")
    shutil.copytree(base, copy)
    return copy


def outcome(folder):
    checks = compare.compare(folder)
    failures = [line for line in checks.lines if line.startswith("FAIL")]
    return checks, failures


def events_in(packets):
    return sum(decode.parse_packet(p).count for p in packets)


# ----------------------------------------------------------------------------
# hram and link resets: whole packets lost and counted
# ----------------------------------------------------------------------------
def thinned(folder, drop_a=range(5, 9), drop_b=range(6, 8)):
    """Packets with whole runs removed and the counters that account for them."""
    heads, counters, registers = [], [], {}
    for name, drop in (("a", drop_a), ("b", drop_b)):
        packets = expected_packets(folder, name)
        lost = [packets[i] for i in drop]
        heads.append([p for i, p in enumerate(packets) if i not in drop])
        values = read_counters(folder, name)
        # the last lost packet was still in the packet FIFO, so the coder counts it
        values["DROP_RESET"] = events_in(lost[-1:])
        registers[f"RESET_LOSS_{name.upper()}"] = events_in(lost[:-1])
        counters.append(values)
    return heads, counters, registers


def test_hram_reset_with_lost_packets_passes(folder):
    write_resets(folder, [(640000, "hram")])
    heads, counters, registers = thinned(folder)
    write_link(folder, heads, registers, counters=counters)
    checks, failures = outcome(folder)
    assert not failures
    assert any(line.startswith("PASS head a lost events counted") for line in checks.lines)
    assert any(line.startswith("PASS head b count identity") for line in checks.lines)


def test_lost_packets_without_a_reset_fail(folder):
    heads, counters, registers = thinned(folder)
    write_link(folder, heads, registers, counters=counters)
    _, failures = outcome(folder)
    assert any(line.startswith("FAIL head a sequence") for line in failures)
    assert any(line.startswith("FAIL head a packet count") for line in failures)


@pytest.mark.parametrize("fault", ["event dropped", "packet duplicated", "count wrong",
                                   "two gaps"])
def test_hram_reset_bad_inputs_fail(folder, fault):
    write_resets(folder, [(640000, "hram")])
    heads, counters, registers = thinned(folder)
    if fault == "event dropped":
        heads[0][10] = drop_event(heads[0][10], 3)
    elif fault == "packet duplicated":
        heads[0].insert(11, heads[0][10])
    elif fault == "count wrong":
        registers["RESET_LOSS_A"] += 1
    else:
        heads, counters, registers = thinned(folder, drop_a=[5, 6, 12])
    write_link(folder, heads, registers, counters=counters)
    _, failures = outcome(folder)
    wanted = {"event dropped": "FAIL head a packets after the last reset",
              "packet duplicated": "FAIL head a packets after the last reset",
              "count wrong": "FAIL head a count identity",
              "two gaps": "FAIL head a lost whole packets"}[fault]
    assert any(line.startswith(wanted) for line in failures), failures
    assert not any(line.startswith("FAIL head b") for line in failures), failures


def test_link_reset_cut_frame_passes(folder):
    write_resets(folder, [(640000, "link")])
    heads, counters, registers = thinned(folder)
    cut = (4, expected_packets(folder, "a")[5], 40)
    write_link(folder, heads, registers, cut=cut, counters=counters)
    checks, failures = outcome(folder)
    assert not failures
    assert any("cut by a link reset" in line for line in checks.lines)


@pytest.mark.parametrize("resets", [[], [(640000, "hram")]])
def test_cut_frame_needs_a_link_reset(folder, resets):
    write_resets(folder, resets)
    heads, counters, registers = thinned(folder)
    cut = (4, expected_packets(folder, "a")[5], 40)
    write_link(folder, heads, registers, cut=cut, counters=counters)
    _, failures = outcome(folder)
    assert any(line.startswith("FAIL frame at cycle") for line in failures), failures


def test_cut_frame_must_hold_model_bytes(folder):
    write_resets(folder, [(640000, "link")])
    heads, counters, registers = thinned(folder)
    damaged = bytearray(expected_packets(folder, "a")[5])
    damaged[20] ^= 0x10
    write_link(folder, heads, registers, cut=(4, bytes(damaged), 40), counters=counters)
    _, failures = outcome(folder)
    assert any("cut by a link reset" in line for line in failures), failures


# ----------------------------------------------------------------------------
# rx reset of one head: LOST, then a model run from the join point
# ----------------------------------------------------------------------------
def receiver_case(folder, word=RESET_WORD):
    write_resets(folder, [(word * 16, "rx_a")])
    run = receiver_reset(folder, "a", word)
    counters = [dict(run.counters), read_counters(folder, "b")]
    return [list(run.packets), expected_packets(folder, "b")], counters


@pytest.mark.parametrize("word", [5000, RESET_WORD, 60000])
def test_rx_reset_passes(folder, word):
    heads, counters = receiver_case(folder, word)
    write_link(folder, heads, counters=counters)
    checks, failures = outcome(folder)
    assert not failures
    assert any(line.startswith("PASS head a join point") for line in checks.lines)
    assert any(line.startswith("PASS head b packet 0") for line in checks.lines)


def with_flags(packet, flags):
    raw = bytearray(packet[:-4])
    raw[6:8] = flags.to_bytes(2, "big")
    return seal(bytes(raw))


def join_index(packets, after=1):
    return next(i for i in range(after, len(packets)) if decode.parse_packet(packets[i]).flags & 1)


@pytest.mark.parametrize("fault", ["event dropped after the join", "packet duplicated",
                                   "count wrong", "event dropped before LOST",
                                   "JOIN flag missing", "other head changed"])
def test_rx_reset_bad_inputs_fail(folder, fault):
    heads, counters = receiver_case(folder)
    join = join_index(heads[0])
    wanted = "FAIL head a"
    if fault == "event dropped after the join":
        heads[0][join + 2] = drop_event(heads[0][join + 2], 1)
    elif fault == "packet duplicated":
        heads[0].insert(join + 3, heads[0][join + 2])
    elif fault == "count wrong":
        counters[0]["ACCEPTED"] += 1
        wanted = "FAIL head a count identity"
    elif fault == "event dropped before LOST":
        lost = decode.parse_packet(heads[0][join - 1])
        assert lost.flags & 2 and lost.count >= 2
        heads[0][join - 1] = drop_event(heads[0][join - 1], 0)
        wanted = "FAIL head a packet closed by LOST"
    elif fault == "JOIN flag missing":
        heads[0][join] = with_flags(heads[0][join], 0)
        wanted = "FAIL head a JOIN packet"
    else:
        heads[1][3] = drop_event(heads[1][3], 1)
        wanted = "FAIL head b packet 3"
    write_link(folder, heads, counters=counters)
    _, failures = outcome(folder)
    assert any(line.startswith(wanted) for line in failures), failures


# ----------------------------------------------------------------------------
# core reset: whole packets before, a fresh model run from each join
# ----------------------------------------------------------------------------
def core_case(folder, word=RESET_WORD):
    write_resets(folder, [(word * 16, "core")])
    heads, counters = [], []
    for name in "ab":
        before = expected_packets(folder, name)
        run = restarted_core(folder, name, word + 200)
        kept = sent_before(before, sensor_time(folder, name, word))
        heads.append(before[:kept] + list(run.packets))
        counters.append(dict(run.counters, DROP_RESET=5))
    return heads, counters


@pytest.mark.parametrize("word", [5000, RESET_WORD])
def test_core_reset_passes(folder, word):
    heads, counters = core_case(folder, word)
    write_link(folder, heads, {"RESET_LOSS_A": 12}, counters=counters)
    checks, failures = outcome(folder)
    assert not failures
    assert sum(line.startswith("PASS head") and "join point" in line
               for line in checks.lines) == 2


@pytest.mark.parametrize("fault", ["event dropped after the join", "packet lost before",
                                   "count wrong", "no restart"])
def test_core_reset_bad_inputs_fail(folder, fault):
    heads, counters = core_case(folder)
    join = join_index(heads[0])
    wanted = "FAIL head a"
    if fault == "event dropped after the join":
        heads[0][join + 1] = drop_event(heads[0][join + 1], 2)
    elif fault == "packet lost before":
        del heads[0][2]
    elif fault == "count wrong":
        counters[0]["DROP_FILTER"] += 1
        wanted = "FAIL head a counters"
    else:
        heads[0] = expected_packets(folder, "a")
    write_link(folder, heads, counters=counters)
    _, failures = outcome(folder)
    assert any(line.startswith(wanted) for line in failures), failures
    assert not any(line.startswith("FAIL head b") for line in failures), failures


# ----------------------------------------------------------------------------
# up reset and the telemetry conditions
# ----------------------------------------------------------------------------
def test_up_reset_is_exact(folder):
    write_resets(folder, [(640000, "up")])
    heads = [expected_packets(folder, "a"), expected_packets(folder, "b")]
    write_link(folder, heads)
    _, failures = outcome(folder)
    assert not failures

    del heads[1][4]
    write_link(folder, heads)
    _, failures = outcome(folder)
    assert any(line.startswith("FAIL head b packet 4") for line in failures)


def test_telemetry_before_the_path_is_idle_fails(folder):
    heads = [expected_packets(folder, "a"), expected_packets(folder, "b")]
    counters = [read_counters(folder, "a"), read_counters(folder, "b")]
    order = heads[0] + heads[1] + [final_telemetry(0, counters, heads)]
    write_digits(os.path.join(folder, "downlink.bits"), cycles(order))
    _, failures = outcome(folder)
    assert any(line.startswith("FAIL telemetry taken with the packet path idle")
               for line in failures)


def test_unknown_domain_fails(folder):
    write_resets(folder, [(640000, "ring")])
    heads = [expected_packets(folder, "a"), expected_packets(folder, "b")]
    write_link(folder, heads)
    _, failures = outcome(folder)
    assert failures and "unknown domain" in failures[0]


@pytest.mark.parametrize("fault", ["short body", "sequence gap", "link events wrong",
                                   "sequence gap at a link reset"])
def test_telemetry_frames_are_checked(folder, fault):
    heads = [expected_packets(folder, "a"), expected_packets(folder, "b")]
    counters = [read_counters(folder, "a"), read_counters(folder, "b")]
    registers = {}
    first = telemetry(0)
    last_sequence = 1
    wanted = None
    if fault == "short body":
        first = seal(bytes([0x20, 0, 0, 8]) + bytes(16))
        wanted = "FAIL telemetry frames decode"
    elif fault.startswith("sequence gap"):
        last_sequence = 2
        wanted = "FAIL telemetry sequence"
    else:
        registers["LINK_EVENTS_A"] = sum(decode.parse_packet(p).count for p in heads[0]) - 1
        wanted = "FAIL head a LINK_EVENTS"
    if fault.endswith("link reset"):
        write_resets(folder, [(640000, "link")])
        wanted = None
    order = [first] + heads[0] + heads[1]
    order += [("idle", 1200), final_telemetry(last_sequence, counters, heads, registers)]
    write_digits(os.path.join(folder, "downlink.bits"), cycles(order))
    _, failures = outcome(folder)
    if wanted is None:
        assert not failures
    else:
        assert any(line.startswith(wanted) for line in failures), failures


@pytest.mark.parametrize("accepted_offset, passes", [(0, True), (3, True), (9, False)])
def test_rx_and_hram_resets_bound_the_identity(folder, accepted_offset, passes):
    heads, counters = receiver_case(folder)
    join = join_index(heads[0])
    lost = heads[0][join + 3:join + 5]
    del heads[0][join + 3:join + 5]
    write_resets(folder, [(RESET_WORD * 16, "rx_a"), (RESET_WORD * 16 + 400000, "hram")])
    # DROP_RESET mixes receiver losses, which the filter never accepted,
    # with coder losses, so only bounds apply to ACCEPTED
    counters[0]["DROP_RESET"] = 8
    counters[0]["ACCEPTED"] += accepted_offset
    write_link(folder, heads, {"RESET_LOSS_A": events_in(lost)}, counters=counters)
    checks, failures = outcome(folder)
    if passes:
        assert not failures
    else:
        assert any(line.startswith("FAIL head a count identity") for line in failures), failures
