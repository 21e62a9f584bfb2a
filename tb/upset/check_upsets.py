#!/usr/bin/env python3
# ============================================================================
# check_upsets.py
# Outcome of each injected upset against the downlink
# ============================================================================

"""Usage: check_upsets.py <case folder> <sites.tsv> <plan> [--hram-flips N]

Reads the testbench's upsets.txt, the plan it ran and the downlink. Every
planned upset must have landed: a tmr_reg copy differs from the others
after its flip and agrees with them after the next edge, and no upset
falls in a reset. A RAM word that was read before it was written again
must raise one corrected report with its RAM identifier (and its head and
word address where the unit reports them), and the head's SEC count or
RING_SEC must cover the reports. No corrected report may name a RAM that
took no upset, and none may be uncorrectable. --hram-flips counts the
HyperRAM bits flipped by the memory model.

--counter-repair holds every counter RAM upset of the plan to two more
rules, from the words that the testbench sampled (ram_words.txt): exactly
one corrected report of the word after its flip, and the word decoding
clean, with the value it held before the flip, REPAIR_US after the flip
and at the end. Every word of the RAM must decode clean at the end. The
run cannot be judged, and fails, when a sample is missing, when the flip
did not turn a clean word into a single-bit error, or when fewer than
MIN_FRAMES telemetry frames follow a flip.

An upset of an unprotected token-path register (kind pipe) may change the
output, and is classed from the difference between the model's events and
packets and those decoded from the downlink (received_<h>.events, which
espmodel.compare writes). Each difference is given to the upset of its head
whose sensor time lies within WINDOW_US of it. The classes are masked, one
event changed or lost, one packet lost or changed, and long-lived state
changed, which also takes every difference that no upset explains. Any
upset in the last class fails. The last line is "N passed, N failed".
"""

import argparse
import difflib
import os
import re
import sys
from collections import Counter

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from espmodel import decode, link  # noqa: E402

CORRECTED, UNCORRECTABLE = 1, 2
HRAM = 136

# A token-path upset touches tokens in flight, whose times lie within one
# packet's flush limit (48 us) and one time-word spacing (64 us) of the last
# token the receiver delivered.
WINDOW_US = 120
TIME_MASK = (1 << 20) - 1
CLASSES = ("masked", "one event changed or lost", "one packet lost or changed",
           "long-lived state changed")

# Counter RAM: 32 data bits and 7 check bits. Every telemetry frame reads
# the RAM, so a flip needs several frames behind it before its reports can
# be counted.
COUNTER_RAM = 148
COUNTER_DATA = 32
REPAIR_US = 20
MIN_FRAMES = 3

# FIFO path -> RAM identifier reported, None where the FIFO reports nowhere.
# The report queues come first, because their paths extend the others'.
FIFO_RAMS = (
    (r"g_head\[\d\]\.u_coder\.u_fifo_reports\.", 57),
    (r"u_ring\.u_hram_reports\.", 130),
    (r"u_ring\.u_cap_reports\.", 131),
    (r"u_ring\.u_link_reports\.", 132),
    (r"u_host\.u_tel_reports\.", 149),
    (r"u_host\.u_buffer_reports\.", 150),
    (r"g_head\[\d\]\.u_rx\.", 60),
    (r"g_head\[\d\]\.u_intake\.u_fifo", 56),
    (r"u_host\.u_tel_fifo", 144),
    (r"u_host\.u_telem\.u_queue", 146),
    (r"u_host\.u_cmd_fifo", 147),
    (r"u_ring\.u_link_fifo", 128),
    (r"u_ring\.u_capture\.u_fifo", 129),
)


def head_of(path):
    match = re.search(r"g_head\[(\d)\]", path)
    return int(match.group(1)) if match else None


def report_key(kind, path, extra, word):
    """(head or None, RAM identifier or None, address or None) of an upset."""
    info = dict(item.split("=") for item in extra.split(",")) if extra != "-" else {}
    head = head_of(path)
    if kind == "filt":
        return head, int(info["ram"]), word
    if kind == "flick":
        return head, int(info["ram"]), word
    if kind == "host_count":
        return None, 148, word
    if kind == "coder_body":
        return head, 54, None
    if kind == "coder_desc":
        return head, 55, None
    if kind in ("ring_stage",):
        return None, HRAM, None
    if kind == "framer":
        return None, 145, word
    if kind == "fifo":
        # every FIFO reports the address of the word it read
        for pattern, ram in FIFO_RAMS:
            if re.search(pattern, path):
                return head, ram, word
        return head, None, None
    return head, None, None


def matches(key, report):
    head, ram, address = key
    return (ram == report[1] and (head is None or head == report[0])
            and (address is None or address == report[2]))


def secded_positions(k):
    """Hamming position of each data bit: the positions from 3 that are not
    powers of two."""
    positions, position = [], 3
    while len(positions) < k:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


def secded_state(word, k=COUNTER_DATA):
    """0 clean, 1 corrected, 2 uncorrectable, as the RTL decoder classes the
    codeword {parity, hamming, data}."""
    positions = secded_positions(k)
    checks = max(positions).bit_length()
    if word >> (k + checks + 1):
        raise ValueError(f"{word:#x} is wider than a codeword of {k} data bits")
    syndrome = 0
    for j in range(checks):
        covered = sum(1 for i, position in enumerate(positions) if position >> j & 1 and word >> i & 1)
        syndrome |= ((word >> (k + j) & 1) ^ (covered & 1)) << j
    parity = bin(word).count("1") & 1
    valid = syndrome == 0 or syndrome in positions or syndrome & (syndrome - 1) == 0
    if not parity and syndrome == 0:
        return 0
    return 1 if parity and valid else 2


def counter_repair(folder, plan, found, check):
    """One corrected report and a clean word after each counter RAM flip."""
    upsets = [row for row in plan if row[7] == "host_count"]
    if not upsets:
        check("counter RAM upsets in the plan", False, "none to judge")
        return
    try:
        samples = {}
        whole = []
        with open(os.path.join(folder, "ram_words.txt")) as handle:
            for line in handle:
                if not line.strip():
                    continue
                label, number, at, cycle, word, code = line.split()
                entry = (float(at), int(cycle), int(word), int(code, 16))
                if label == "ram":
                    whole.append(entry)
                else:
                    samples[(int(number), label)] = entry
        states = {key: secded_state(entry[3]) for key, entry in samples.items()}
        whole_states = [secded_state(entry[3]) for entry in whole]
    except (OSError, ValueError) as error:
        check("counter RAM samples readable", False, str(error))
        return

    telemetry = [f.start for f in found if f.packet is not None and f.kind == link.KIND_TELEMETRY]
    reports = [(f.start, f.packet.body) for f in found if f.packet is not None
               and f.kind == link.KIND_ERROR and len(f.packet.body) == 8]
    names = ("clean", "corrected", "uncorrectable")
    for number, _, _, _, bit, word, _, _ in upsets:
        number, bit, word = int(number), int(bit), int(word)
        label = f"counter word {word} (#{number}, bit {bit})"
        missing = [name for name in ("before", "after", "deadline", "end") if (number, name) not in samples]
        if missing:
            check(f"{label} sampled", False, "no " + ", ".join(missing) + " sample, so the run cannot be judged")
            continue
        at, cycle, _, after = samples[(number, "after")]
        before = samples[(number, "before")][3]
        check(f"{label} flipped at {at:.1f} ns", states[(number, "before")] == 0
              and after ^ before == 1 << bit and states[(number, "after")] == 1,
              f"{before:#x} ({names[states[(number, 'before')]]}) became {after:#x} "
              f"({names[states[(number, 'after')]]})")

        frames = sum(1 for start in telemetry if start >= cycle)
        check(f"{label} followed by {frames} telemetry frames", frames >= MIN_FRAMES,
              f"at least {MIN_FRAMES} needed to count its reports")
        mine = [(start, body[4]) for start, body in reports if start >= cycle
                and body[1] == COUNTER_RAM and int.from_bytes(body[2:4], "big") == word]
        corrected = [start for start, kind in mine if kind == CORRECTED]
        check(f"{label} reported once", len(corrected) == 1,
              f"{len(corrected)} corrected reports (RAM {COUNTER_RAM}, address {word}) after the flip"
              + (f", at link cycles {', '.join(str(c) for c in corrected[:6])}"
                 + (" ..." if len(corrected) > 6 else "") if corrected else ""))

        # the words drawn by name hold no counter, so their value must stay
        value = before & ((1 << COUNTER_DATA) - 1)
        for name, limit in (("deadline", f"{REPAIR_US} us after the flip"), ("end", "at the end")):
            when, _, _, code = samples[(number, name)]
            held = code & ((1 << COUNTER_DATA) - 1)
            check(f"{label} clean and unchanged {limit}", states[(number, name)] == 0 and held == value,
                  f"{code:#x} ({names[states[(number, name)]]}, data {held:#x} against {value:#x} "
                  f"before the flip) at {when:.1f} ns")

    # The whole RAM must be clean at the end. The counters that hold a
    # count also show that this decoder agrees with the RTL's encoder.
    dirty = [f"word {entry[2]} {entry[3]:#x} ({names[state]})"
             for entry, state in zip(whole, whole_states) if state]
    counting = sum(1 for entry, state in zip(whole, whole_states) if entry[3] and not state)
    check(f"counter RAM clean at the end ({len(whole)} words, {counting} holding a count)",
          bool(whole) and not dirty and counting > 0,
          "; ".join(dirty[:8]) if dirty else "no word holding a count to check the decoder on"
          if whole else "no sample of the whole RAM")


def read_events(path):
    with open(path) as handle:
        return [tuple(int(v) for v in line.split()) for line in handle if line.split()]


def packet_key(raw):
    """A packet without its sequence number and CRC, which a lost packet shifts."""
    return raw[:1] + raw[2:-4]


def spans(expected, received, time_of):
    """Differing runs as (time, expected items, received items)."""
    out = []
    matcher = difflib.SequenceMatcher(None, expected, received, autojunk=False)
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag == "equal":
            continue
        first = expected[i1] if i1 < i2 else received[j1]
        out.append((time_of(first), list(range(i1, i2)), list(range(j1, j2))))
    return out


def classify(folder, sites, pipe, found):
    """Class of every pipe upset, and the differences that no upset explains."""
    classes, stray = {}, []
    for head, name in enumerate("ab"):
        upsets = [(int(row[0]), int(row[6])) for row in pipe
                  if f"g_head[{head}]" in sites[int(row[3])][1]]
        expected = read_events(os.path.join(folder, f"expected_{name}.events"))
        received = read_events(os.path.join(folder, f"received_{name}.events"))
        with open(os.path.join(folder, f"expected_{name}.packets")) as handle:
            model_packets = [bytes.fromhex(line.strip()) for line in handle if line.strip()]
        owner = []
        for index, raw in enumerate(model_packets):
            owner += [index] * int.from_bytes(raw[4:6], "big")
        sent = [f.packet.raw for f in found if f.packet is not None
                and f.kind == link.KIND_EVENT and f.packet.head == head]
        event_spans = spans(expected, received, lambda e: e[0])
        packet_spans = spans([packet_key(r) for r in model_packets], [packet_key(r) for r in sent],
                             lambda k: int.from_bytes(k[7:11], "big") & TIME_MASK)
        found_spans = {number: ([], []) for number, _ in upsets}
        for which, group in ((0, event_spans), (1, packet_spans)):
            for time, lost, added in group:
                near = [(abs(((time - at + (1 << 19)) & TIME_MASK) - (1 << 19)), number)
                        for number, at in upsets]
                near = [item for item in near if item[0] <= WINDOW_US]
                if not near:
                    stray.append(f"head {name} {'event' if which == 0 else 'packet'} "
                                 f"difference at {time} us ({len(lost)} lost, {len(added)} added)")
                    continue
                found_spans[min(near)[1]][which].append((lost, added))
        for number, _ in upsets:
            events, packets = found_spans[number]
            lost = [i for span_lost, _ in events for i in span_lost]
            added = sum(len(span_added) for _, span_added in events)
            if not events and not packets:
                classes[number] = 0
            elif len(lost) <= 1 and added <= 1:
                classes[number] = 1
            elif added == 0 and len({owner[i] if i < len(owner) else -1 for i in lost}) == 1:
                classes[number] = 2
            elif not events and len(packets) == 1 and max(len(packets[0][0]), len(packets[0][1])) <= 2:
                classes[number] = 2
            else:
                classes[number] = 3
    return classes, stray


def main(argv):
    parser = argparse.ArgumentParser(prog="check_upsets.py")
    parser.add_argument("folder")
    parser.add_argument("sites")
    parser.add_argument("plan")
    parser.add_argument("--hram-flips", type=int, default=0)
    parser.add_argument("--counter-repair", action="store_true")
    args = parser.parse_args(argv)
    results = []

    def check(name, ok, detail=""):
        results.append(ok)
        print(("PASS " if ok else "FAIL ") + name + ("" if ok or not detail else f": {detail}"))

    try:
        sites = [line.rstrip("\n").split("\t") for line in open(args.sites)]
        plan = [line.split() for line in open(args.plan) if line.strip() and line[0] != "#"]
        done = [line.split() for line in open(os.path.join(args.folder, "upsets.txt")) if line.strip()]
        digits = decode.read_bits(os.path.join(args.folder, "downlink.bits"))
        with open(os.path.join(args.folder, "tb_origin.txt")) as handle:
            origin = int(handle.read().split()[0])
        if any(len(row) != 8 for row in plan + done) or any(len(s) != 5 for s in sites):
            raise ValueError("a line of the plan, upsets.txt or the sites does not have its fields")
    except (OSError, ValueError, IndexError, decode.DecodeError) as error:
        check("inputs readable", False, str(error))
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1
    check(f"every planned upset reported ({len(plan)})", len(done) == len(plan),
          f"{len(done)} of {len(plan)} in upsets.txt")

    # registers
    outcomes = Counter()
    wrong = []
    for number, at, kind, site, copy, bit, word, outcome in done:
        if kind not in ("tmr", "sync", "rstsync") or kind == "pipe":
            continue
        outcomes[outcome] += 1
        want = "repaired" if kind == "tmr" else "flipped"
        if outcome != want:
            wrong.append(f"#{number} {sites[int(site)][1]} copy {copy} bit {bit} at {at} ns: {outcome}")
    check(f"register upsets landed and repaired ({dict(outcomes)})", not wrong,
          "; ".join(wrong[:5]))

    # RAM words and their reports
    found = link.frames(digits)
    reports = [f.packet.body for f in found if f.packet is not None and f.start >= origin
               and f.kind == link.KIND_ERROR and len(f.packet.body) == 8]
    reports = [(b[0], b[1], int.from_bytes(b[2:4], "big"), b[4]) for b in reports]
    corrected = [r for r in reports if r[3] == CORRECTED]
    check("no uncorrectable report", all(r[3] != UNCORRECTABLE for r in reports),
          str([r for r in reports if r[3] == UNCORRECTABLE][:4]))

    read, possible, states = [], [], Counter()
    for number, at, kind, site, copy, bit, word, outcome in done:
        if kind in ("tmr", "sync", "rstsync", "pipe"):
            continue
        states[f"{kind} {outcome}"] += 1
        _, path, _, _, extra = sites[int(site)]
        key = report_key(kind, path, extra, int(word))
        possible.append(key)
        if outcome == "read":
            read.append((number, path, word, at, key))
        elif outcome in ("not-reached", "no-write"):
            check(f"RAM upset #{number} placed", False, f"{path} word {word}: {outcome}")
    possible += [(None, HRAM, None)] * args.hram_flips
    print("RAM upsets: " + ", ".join(f"{k} {v}" for k, v in sorted(states.items())))

    missing = []
    unused = list(corrected)
    for number, path, word, at, key in read:
        hit = next((r for r in unused if matches(key, r)), None)
        if key[1] is None or hit is None:
            missing.append(f"#{number} {path} word {word} at {at} ns"
                           + (" (reports to no RAM identifier)" if key[1] is None else ""))
        else:
            unused.remove(hit)
    check(f"corrected report for every RAM word read ({len(read)})", not missing, "; ".join(missing[:5]))
    stray = [r for r in corrected if not any(matches(key, r) for key in possible if key[1] is not None)]
    check(f"corrected reports all from upsets ({len(corrected)})", not stray, str(stray[:4]))

    if args.counter_repair:
        counter_repair(args.folder, plan, found, check)

    # SEC counters in the last telemetry frame
    telemetry = [link.telemetry(f.packet) for f in found
                 if f.packet is not None and f.kind == link.KIND_TELEMETRY]
    telemetry = [t for t in telemetry if t is not None]
    if not telemetry:
        check("SEC counters", False, "no telemetry frame")
    else:
        last = telemetry[-1]
        for head in (0, 1):
            shown = last["heads"][head]["SEC"]
            want = sum(1 for r in corrected if r[0] == head and r[1] < 128)
            check(f"head {'ab'[head]} SEC {shown} covers its {want} corrected reports", shown >= want)
        want = sum(1 for r in corrected if r[1] == HRAM)
        check(f"RING_SEC {last['RING_SEC']} covers {want} HyperRAM reports", last["RING_SEC"] >= want)

    # unprotected token-path registers
    pipe = [row for row in done if row[2] == "pipe"]
    if pipe:
        landed = Counter(row[7] for row in pipe)
        check(f"token-path upsets landed on a token ({dict(landed)})",
              set(landed) == {"flipped-valid"}, "some found their stage empty")
        try:
            classes, stray = classify(args.folder, sites, pipe, found)
        except (OSError, ValueError, IndexError) as error:
            check("token-path outcome classes", False, str(error))
        else:
            tally = Counter(classes.values())
            print("token-path outcomes: " + ", ".join(f"{CLASSES[k]} {tally[k]}" for k in range(4)))
            for row in pipe:
                _, path, width, _, extra = sites[int(row[3])]
                group = dict(item.split("=") for item in extra.split(","))["group"]
                print(f"  #{row[0]} {group:8s} {path} bit {row[5]} at {row[6]} us: "
                      f"{CLASSES[classes[int(row[0])]]}")
            check("no token-path upset changed long-lived state", tally[3] == 0,
                  f"{tally[3]} upsets")
            check("every output difference follows a token-path upset", not stray, "; ".join(stray[:4]))

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
