# ============================================================================
# compare.py
# Check a testbench's downlink against the model
# ============================================================================

"""Usage: python3 -m espmodel.compare <case folder>

The model is run again on the folder's input files, with commits.txt when
the case writes registers, and downlink.bits is decoded into frames. The
rules applied after the resets listed in resets.cmds are those of the
Functional Specification, section 13.4.
"""

import bisect
import os
import sys
from collections import Counter
from dataclasses import dataclass, field

from . import decode, link, rejoin
from .coder import FLAG_FLUSH, FLAG_JOIN, FLAG_LOST, FLAG_SIZE
from .rx import EVENT
from .run import HEADS, CaseError, head_writes, read_uplink, write_lines

# the last telemetry frame must start this many link cycles after the last
# event frame, so that its snapshot is taken with the packet path idle
IDLE_CYCLES = 1000
MODEL_COUNTERS = ("ACCEPTED", "DROP_FILTER", "DROP_FLICKER", "DROP_BUDGET", "DROP_FULL",
                  "CODED", "PACKETS", "LOST", "DROP_TOKEN")
OTHER_KINDS = ((link.KIND_TELEMETRY, "telemetry"), (link.KIND_ERROR, "error report"),
               (link.KIND_READ, "read response"))


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            self.lines.append(f"PASS {name}")
        else:
            self.failed += 1
            self.lines.append(f"FAIL {name}" + (f": {detail}" if detail else ""))
        return ok


@dataclass
class HeadOutcome:
    events: list = field(default_factory=list)     # every delivered event
    known: list = field(default_factory=list)      # packets the model allows
    missing_events: int = 0
    counters: dict = None       # model counters the telemetry must show
    since_core: int = None      # first delivered packet after the last core reset
    since_core_packets: list = field(default_factory=list)


def first_difference(expected, actual):
    for i, (a, b) in enumerate(zip(expected, actual)):
        if a != b:
            return f"item {i}: expected {a}, got {b}"
    return f"expected {len(expected)} items, got {len(actual)}"


def align(expected, delivered):
    """Match delivered packets in order against expected ones, skipping lost ones.

    Returns the number of delivered packets matched before the first that
    is not in the expected list, the expected index reached and the runs of
    skipped expected packets as (first, end) pairs.
    """
    where = {}
    for index, packet in enumerate(expected):
        where.setdefault(packet, []).append(index)
    reached = 0
    runs = []
    for count, packet in enumerate(delivered):
        index = next((i for i in where.get(packet.raw, ()) if i >= reached), None)
        if index is None:
            return count, reached, runs
        if index > reached:
            runs.append((reached, index))
        reached = index + 1
    return len(delivered), reached, runs


def lost_packet(packet, result, index):
    """Whether packet is model packet `index` closed early by LOST."""
    if index >= len(result.packets):
        return False, "the model has no packet left to close"
    model = decode.parse_packet(result.packets[index])
    wanted = (model.flags & FLAG_JOIN) | FLAG_LOST
    if packet.flags & ~FLAG_FLUSH != wanted or packet.flags & FLAG_SIZE:
        return False, f"flags {packet.flags:x}, expected {wanted:x}"
    if (packet.sequence, packet.time) != (model.sequence, model.time):
        return False, (f"sequence {packet.sequence} at {packet.time} us, model packet "
                       f"{model.sequence} at {model.time} us")
    events = result.packet_events[index]
    try:
        got = packet.events()
    except decode.DecodeError as error:
        return False, str(error)
    if not 0 < len(got) <= len(events) or got != events[:len(got)]:
        return False, f"events are not a prefix of model packet {model.sequence}"
    return True, ""


def search_join(head, kind, tokens, result, coded, time_ns, delivered, j, reported=None):
    """Model run after a reset whose packets match the delivered ones from j.

    Every time word from the reset to the first event of the JOIN packet is
    tried as the join point. Join points that give the same packets are told
    apart by the counters reported after a core reset, when given. Returns
    (tokens, run, first packet of the run after the join, join time, packets
    matched) or a reason string.
    """
    join_packet = delivered[j]
    try:
        first_event = join_packet.events()[0]
    except decode.DecodeError as error:
        return f"JOIN packet does not decode: {error}"
    low = head.word_at(time_ns)
    next_coded = None
    current_refs = rejoin.carried_refs(tokens)
    if kind == "rx":
        next_coded = rejoin.coded_token_index(tokens, result, coded)
        if coded:
            last = rejoin.coded_token_index(tokens, result, coded - 1)
            low = max(low, current_refs[last] + 1)
    start = head.first_token_after(low - 1)
    target = next((i for i in range(start, len(head.tokens))
                   if head.tokens[i][0] == EVENT
                   and tuple(head.tokens[i][1:5]) == first_event), None)
    if target is None:
        return f"first event {first_event} of the JOIN packet is not in the stream after the reset"
    closing = rejoin.close_index(head.tokens, target, join_packet.time)

    groups = {}
    for candidate in rejoin.candidates(head, low, head.refs[target]):
        time, word, after = candidate
        if after > target:
            continue
        cut = 0
        if kind == "rx":
            cut = bisect.bisect_left(current_refs, word)
            if next_coded is not None:
                cut = min(cut, next_coded)
        edited = rejoin.edited(head, kind, tokens, cut, candidate)
        size = len(edited) - (len(head.tokens) - closing)
        trial = head.run(edited[:size])
        if trial is None:
            continue
        before = packets_before(trial, coded) if kind == "rx" else 0
        if len(trial.packets) <= before or trial.packets[before] != join_packet.raw:
            continue
        events = tuple(t for t in head.tokens[after:target] if t[0] == EVENT)
        groups.setdefault((cut, events), (edited, before, time))
    if not groups:
        return "no time word between the reset and the JOIN packet gives that packet"

    best = None
    for edited, before, time in groups.values():
        run = head.run(edited)
        matched, _, runs = align(run.packets[before:], delivered[j:])
        agrees = reported is not None and all(run.counters[key] == reported[key]
                                              for key in MODEL_COUNTERS)
        score = (matched, -len(runs), agrees)
        if best is None or score > best[0]:
            best = (score, (edited, run, before, time, matched))
    return best[1]


def closes_early(delivered, j, result, index):
    """Whether delivered packet j is model packet `index` closed by LOST."""
    if j >= len(delivered) or index >= len(result.packets):
        return False
    packet = delivered[j]
    model = decode.parse_packet(result.packets[index])
    return bool(packet.flags & FLAG_LOST) and (packet.sequence, packet.time) == \
        (model.sequence, model.time)


def packets_before(run, coded):
    """Packets of a run that hold its first `coded` events."""
    total = 0
    for count, events in enumerate(run.packet_events):
        if total >= coded:
            return count
        total += len(events)
    return len(run.packet_events)


def split_at(kind, head, delivered, j, split, tokens, result, offset, time_ns, reported):
    """Join search with the first `split` delivered packets before the reset.

    Returns (first delivered packet of the join, tokens, run, first run
    packet after the join, join time, whether a LOST packet came before),
    or the name and reason of the check that failed.
    """
    _, reached, _ = align(result.packets[offset:], delivered[j:j + split])
    j += split
    coded = sum(len(e) for e in result.packet_events[:offset + reached])
    closed = kind == "rx" and closes_early(delivered, j, result, offset + reached)
    if closed:
        ok, detail = lost_packet(delivered[j], result, offset + reached)
        if not ok:
            return "packet closed by LOST", detail
        coded += delivered[j].count
        j += 1
    if j >= len(delivered):
        return "JOIN packet", "no packet follows"
    packet = delivered[j]
    if not packet.flags & FLAG_JOIN or kind == "core" and packet.sequence != 0:
        return "JOIN packet", f"packet {j} has sequence {packet.sequence}, flags {packet.flags:x}"
    found = search_join(head, kind, tokens, result, coded, time_ns, delivered, j,
                        reported if kind == "core" else None)
    if isinstance(found, str):
        return "join point", found
    tokens, run, first, join_time, _ = found
    return j, tokens, run, first, join_time, closed


def follow_head(checks, head, delivered, head_resets, losses, reported):
    """Checks of one head whose stream a reset may have cut or thinned."""
    label = f"head {head.name}"
    outcome = HeadOutcome(known=list(head.result.packets))
    tokens, result, offset = head.tokens, head.result, 0
    j = 0
    runs_total = 0
    restarts = 0

    def skipped(runs, base):
        nonlocal runs_total
        runs_total += len(runs)
        for first, end in runs:
            outcome.missing_events += sum(len(result.packet_events[base + p])
                                          for p in range(first, end))

    for time_ns, kind in head_resets:
        what = f"{kind} reset at {time_ns} ns"
        matched, reached, runs = align(result.packets[offset:], delivered[j:])

        # A JOIN packet can equal a model packet when the reset came before
        # any event of the head, so shorter splits at JOIN packets are tried.
        splits = [matched] + [m for m in range(matched - 1, -1, -1)
                              if delivered[j + m].flags & FLAG_JOIN]
        first_failure = None
        for split in splits:
            attempt = split_at(kind, head, delivered, j, split, tokens, result, offset, time_ns,
                               reported if (time_ns, kind) == head_resets[-1] else None)
            if len(attempt) > 2:
                break
            first_failure = first_failure or attempt
        else:
            name, detail = first_failure
            checks.check(f"{label} {name} after the {what}", False, detail)
            return outcome
        _, reached, runs = align(result.packets[offset:], delivered[j:j + split])
        skipped(runs, offset)
        j, tokens, result, offset, join_time, closed = attempt
        if closed:
            checks.check(f"{label} packet closed by LOST at the {what}", True)
        checks.check(f"{label} join point after the {what} ({join_time} us)", True)
        outcome.known += result.packets[offset:]
        if kind == "core":
            restarts += 1
            outcome.since_core = j

    matched, reached, runs = align(result.packets[offset:], delivered[j:])
    skipped(runs, offset)
    if reached < len(result.packets) - offset and j + matched == len(delivered):
        skipped([(reached, len(result.packets) - offset)], offset)
    rest = len(delivered) - j - matched
    detail = ""
    if rest:
        bad = delivered[j + matched]
        detail = (f"delivered packet {j + matched} (sequence {bad.sequence}, flags "
                  f"{bad.flags:x}, {bad.time} us) is not a whole model packet in order")
    checks.check(f"{label} packets after the last reset ({matched})", rest == 0, detail)
    checks.check(f"{label} lost whole packets", runs_total <= losses,
                 f"{runs_total} runs of missing packets, {losses} hram or link resets")

    sequences = [p.sequence for p in delivered]
    gaps = sum(1 for i in range(1, len(sequences))
               if sequences[i] != (sequences[i - 1] + 1) & 0xFF)
    checks.check(f"{label} sequence", gaps <= runs_total + restarts,
                 f"{gaps} gaps, {runs_total} lost runs and {restarts} core restarts")
    if all(kind != "rx" for _, kind in head_resets):
        outcome.counters = result.counters
    return outcome


def exact_head(checks, head, delivered):
    """Event-for-event checks of a head that no reset touched."""
    label = f"head {head.name}"
    result = head.result
    sequences = [p.sequence for p in delivered]
    gaps = [i for i in range(1, len(sequences))
            if sequences[i] != (sequences[i - 1] + 1) & 0xFF]
    checks.check(f"{label} sequence", not gaps and (not sequences or sequences[0] == 0),
                 f"gaps after packets {gaps[:5]}" if gaps else "first sequence not 0")
    checks.check(f"{label} packet count", len(delivered) == len(result.packets),
                 f"expected {len(result.packets)}, got {len(delivered)}")
    for i, expected in enumerate(result.packets):
        actual = delivered[i].raw if i < len(delivered) else b""
        checks.check(f"{label} packet {i}", actual == expected,
                     f"expected {expected.hex()}, got {actual.hex() or 'nothing'}")
    sent = {p.raw for p in delivered}
    missing = sum(len(events) for packet, events in zip(result.packets, result.packet_events)
                  if packet not in sent)
    return HeadOutcome(known=list(result.packets), missing_events=missing,
                       counters=result.counters)


def other_sequences(checks, good, core_resets, link_resets):
    """Sequence numbers of telemetry, error reports and read responses."""
    for kind, label in OTHER_KINDS:
        frames = [f.packet for f in good if f.kind == kind]
        if not frames and kind != link.KIND_TELEMETRY:
            continue
        restarts = gaps = 0
        wrong = []
        for i in range(1, len(frames)):
            sequence, previous = frames[i].sequence, frames[i - 1].sequence
            if sequence == (previous + 1) & 0xFF:
                continue
            if sequence == 0 and restarts < core_resets:
                restarts += 1
            elif gaps < link_resets:
                gaps += 1
            else:
                wrong.append(i)
        heads = [i for i, p in enumerate(frames) if p.head != 0]
        detail = ("no frame" if not frames else f"first sequence {frames[0].sequence}"
                  if frames[0].sequence else f"unexplained steps at frames {wrong[:5]}"
                  if wrong else f"head field set in frames {heads[:5]}")
        checks.check(f"{label} sequence ({len(frames)})",
                     frames and frames[0].sequence == 0 and not wrong and not heads, detail)


def counts(checks, good, outcomes, head_kinds, losses, link_resets):
    """Count identity and model counters from the last telemetry frame."""
    telemetry = [f for f in good if f.kind == link.KIND_TELEMETRY]
    values = [link.telemetry(f.packet) for f in telemetry]
    bad = [i for i, v in enumerate(values) if v is None]
    checks.check(f"telemetry frames decode ({len(telemetry)})", telemetry and not bad,
                 f"frames {bad[:5]} have a body of the wrong size" if bad else "no telemetry frame")
    events_end = max((f.end for f in good if f.kind == link.KIND_EVENT), default=0)
    last = telemetry[-1] if telemetry and values[-1] is not None else None
    idle = last is not None and last.start >= events_end + IDLE_CYCLES
    checks.check("telemetry taken with the packet path idle", idle,
                 "no telemetry frame" if last is None else
                 f"last telemetry at cycle {last.start}, last event frame ends at {events_end}, "
                 f"{IDLE_CYCLES} cycles needed between")
    if not idle:
        return
    registers = values[-1]
    for head, name in enumerate(HEADS):
        label = f"head {name}"
        outcome = outcomes[name]
        kinds = head_kinds[name]
        value = registers["heads"][head]
        reset_loss = registers[f"RESET_LOSS_{name.upper()}"]
        delivered = len(outcome.events)
        if link_resets == 0:
            sent = registers[f"LINK_EVENTS_{name.upper()}"]
            checks.check(f"{label} LINK_EVENTS", sent == delivered,
                         f"telemetry {sent}, decoded {delivered}")

        if outcome.counters is not None:
            wrong = [f"{key} {value[key]} (model {outcome.counters[key]})"
                     for key in MODEL_COUNTERS if value[key] != outcome.counters[key]]
            checks.check(f"{label} counters", not wrong, ", ".join(wrong))

        drops = value["DROP_FILTER"] + value["DROP_FLICKER"] + value["DROP_BUDGET"] \
            + value["DROP_FULL"]
        accepted = value["ACCEPTED"]
        # an event token dropped by its check behind the filter input was
        # accepted, but DROP_TOKEN counts tokens of every kind
        slack = value["DROP_TOKEN"]
        if "core" in kinds:
            if losses:
                continue
            after = len([e for p in outcome.since_core_packets for e in p]) \
                if outcome.since_core is not None else delivered
            checks.check(f"{label} count identity since the core reset",
                         after + drops <= accepted <= after + drops + slack,
                         f"ACCEPTED {accepted}, delivered {after} + drops {drops}, DROP_TOKEN {slack}")
            continue
        base = delivered + drops + reset_loss
        if "rx" in kinds and losses:
            ok = base <= accepted <= base + value["DROP_RESET"] + slack
            detail = f"ACCEPTED {accepted} outside {base} to {base + value['DROP_RESET'] + slack}"
        elif "rx" in kinds:
            ok = base <= accepted <= base + slack
            detail = f"ACCEPTED {accepted}, delivered {delivered} + drops {drops} + " \
                     f"RESET_LOSS {reset_loss}, DROP_TOKEN {slack}"
        else:
            ok = base + value["DROP_RESET"] <= accepted <= base + value["DROP_RESET"] + slack
            detail = f"ACCEPTED {accepted}, delivered {delivered} + drops {drops} + " \
                     f"RESET_LOSS {reset_loss} + DROP_RESET {value['DROP_RESET']}, DROP_TOKEN {slack}"
            lost = reset_loss + value["DROP_RESET"] + value["DROP_FULL"]
            checks.check(f"{label} lost events counted", outcome.missing_events == lost,
                         f"{outcome.missing_events} model events missing, counters show {lost}")
        checks.check(f"{label} count identity", ok, detail)


def cut_frames(checks, digits, found, outcomes, link_resets):
    """Bad frames: only a frame cut by a link reset is allowed, once per reset."""
    allowed = link_resets
    for frame in found:
        if frame.packet is not None:
            continue
        if not (frame.cut and allowed):
            checks.check(f"frame at cycle {frame.start}", False, frame.reason)
            continue
        allowed -= 1
        prefix = link.cut_prefix(digits, frame)
        ok, detail = True, ""
        if prefix and prefix[0] >> 4 == link.KIND_EVENT:
            head = prefix[0] & 0xF
            known = outcomes[HEADS[head]].known if head < len(HEADS) else []
            ok = any(packet.startswith(prefix) for packet in known)
            detail = "bytes before the cut are not the start of a model packet"
        elif prefix and prefix[0] >> 4 not in (link.KIND_TELEMETRY, link.KIND_ERROR,
                                               link.KIND_READ):
            ok, detail = False, f"unknown kind {prefix[0] >> 4}"
        checks.check(f"frame at cycle {frame.start} cut by a link reset", ok, detail)


def compare(folder):
    checks = Checks()
    commits_path = os.path.join(folder, "commits.txt")
    try:
        writes = head_writes(read_uplink(folder))
        if writes and not os.path.exists(commits_path):
            checks.check("commits.txt present", False, "the case writes registers")
        resets, heads = rejoin.load(folder, commits_path if os.path.exists(commits_path)
                                    else None)
    except (CaseError, ValueError, OSError) as error:
        checks.check("model run", False, str(error))
        return checks

    bits_path = os.path.join(folder, "downlink.bits")
    try:
        digits = decode.read_bits(bits_path)
    except (OSError, decode.DecodeError) as error:
        checks.check("downlink.bits readable", False, str(error))
        return checks
    found = link.frames(digits)
    good = [f for f in found if f.packet is not None]
    checks.check("frames decoded", len(good) > 0, "no frame found")

    final = [link.telemetry(f.packet) for f in good if f.kind == link.KIND_TELEMETRY][-1:]
    final = final[0] if final else None
    domains = Counter(domain for _, domain in resets)
    losses = domains["hram"] + domains["link"]
    outcomes = {}
    head_kinds = {}
    for head_index, name in enumerate(HEADS):
        head = heads[name]
        head_resets = [(t, "rx" if d.startswith("rx") else d) for t, d in resets
                       if d in (f"rx_{name}", "core")]
        head_kinds[name] = {kind for _, kind in head_resets}
        delivered = [f.packet for f in good
                     if f.kind == link.KIND_EVENT and f.packet.head == head_index]
        if head_resets or losses:
            reported = final["heads"][head_index] if final else None
            outcome = follow_head(checks, head, delivered, head_resets, losses, reported)
        else:
            outcome = exact_head(checks, head, delivered)
        try:
            per_packet = [p.events() for p in delivered]
        except decode.DecodeError as error:
            checks.check(f"head {name} event decode", False, str(error))
            per_packet = []
        outcome.events = [e for events in per_packet for e in events]
        start = outcome.since_core if outcome.since_core is not None else 0
        outcome.since_core_packets = per_packet[start:]
        if not head_resets and not losses:
            expected_events = head.result.events()
            checks.check(f"head {name} events ({len(expected_events)})",
                         outcome.events == expected_events,
                         first_difference(expected_events, outcome.events))
        write_lines(os.path.join(folder, f"received_{name}.events"),
                    [f"{t} {x} {y} {p}" for t, x, y, p in outcome.events])
        outcomes[name] = outcome

    cut_frames(checks, digits, found, outcomes, domains["link"])
    other_sequences(checks, good, domains["core"], domains["link"])
    counts(checks, good, outcomes, head_kinds, losses, domains["link"])
    return checks


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 1:
        print(__doc__.strip())
        print("0 passed, 1 failed")
        return 2
    checks = compare(argv[0])
    for line in checks.lines:
        print(line)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
