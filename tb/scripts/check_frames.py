#!/usr/bin/env python3
# ============================================================================
# check_frames.py
# Read responses and error reports on the downlink
# ============================================================================

"""Usage: check_frames.py <case folder> [--reads FILE] [--errors FILE] [--counters SUFFIX]

Reads downlink.bits and checks three kinds of frame against the files that the
testbench and the case left in the folder. reads.expected lists every
uplink read the testbench sent itself, as "<sequence> <address> <data>
<answered>" (data -1 for any value). An answered read must get exactly one
response with status 0, its address and its data, and a read cut by a reset
must get none. errors.cmds lists the injected double-bit errors, and each
must be reported exactly once as uncorrectable with its head, RAM number and
word address (Functional Specification, section 5.4). No other
uncorrectable report may appear after the case origin, whose link cycle the
testbench writes to tb_origin.txt. The last telemetry frame must show the
receiver counters that the model gives in expected_<h>.counters: BAD_WORDS
and DROP_RESYNC for a head whose receiver and core are never reset in the
case, and DROP_RESET as well when resets.cmds lists nothing. --reads and
--errors take those lists from other files, and --counters reads
expected_<h>.counters<SUFFIX> instead. The last line is "N passed, N failed".
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from espmodel import decode, link  # noqa: E402

TYPE_UNCORRECTABLE = 2


def rows(path, columns):
    table = []
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].split()
            if not text:
                continue
            if len(text) != columns:
                raise ValueError(f"{path}:{number}: expected {columns} fields: {line.strip()}")
            table.append([int(field) for field in text])
    return table


def filter_word(x, group):
    """RAM number and address of the store word of column x and group g."""
    word_class = x % 5 + 5 * (group % 2)
    block = group // 16
    return 5 * word_class + block, 64 * ((group // 2) % 8) + x // 5


def main(argv):
    parser = argparse.ArgumentParser(prog="check_frames.py", usage=__doc__.strip())
    parser.add_argument("folder")
    parser.add_argument("--reads")
    parser.add_argument("--errors")
    parser.add_argument("--counters", default="")
    try:
        args = parser.parse_args(argv)
    except SystemExit:
        print("0 passed, 1 failed")
        return 2
    folder = args.folder
    results = []

    def check(name, ok, detail=""):
        results.append(ok)
        print(("PASS " if ok else "FAIL ") + name + ("" if ok or not detail else f": {detail}"))

    try:
        digits = decode.read_bits(os.path.join(folder, "downlink.bits"))
        reads = rows(args.reads or os.path.join(folder, "reads.expected"), 4)
        errors = rows(args.errors or os.path.join(folder, "errors.cmds"), 4) or []
        with open(os.path.join(folder, "tb_origin.txt")) as handle:
            origin = int(handle.read().split()[0])
        resets = [row.split()[1] for row in open(os.path.join(folder, "resets.cmds"))
                  if row.split("#")[0].split()]
        model = []
        for name in "ab":
            path = os.path.join(folder, f"expected_{name}.counters{args.counters}")
            table = dict(row[0:2] for row in (line.split() for line in open(path))
                         if row and not row[0].startswith("#"))
            model.append({key: int(value) for key, value in table.items()})
    except (OSError, ValueError, IndexError, decode.DecodeError) as error:
        check("inputs readable", False, str(error))
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1
    if reads is None:
        check("reads.expected present", False, "the testbench wrote no reads.expected")
        reads = []

    found = link.frames(digits)
    good = [f.packet for f in found if f.packet is not None]
    responses = {}
    for packet in good:
        if packet.kind == link.KIND_READ and len(packet.body) == 8:
            responses.setdefault(packet.body[0], []).append(packet.body)
    # RAM words are random before the first JOIN clears them, so reports
    # from before the case origin are not checked
    reports = [f.packet.body for f in found if f.packet is not None and f.start >= origin
               and f.kind == link.KIND_ERROR and len(f.packet.body) == 8]

    # reads sent by the testbench
    for sequence, address, data, answered in reads:
        got = responses.get(sequence, [])
        name = f"read {sequence} ({'answered' if answered else 'cut by a reset'})"
        if not answered:
            check(name, not got, f"{len(got)} responses")
            continue
        if len(got) != 1:
            check(name, False, f"{len(got)} responses")
            continue
        body = got[0]
        status = body[1]
        value_address = int.from_bytes(body[2:4], "big")
        value = int.from_bytes(body[4:8], "big")
        ok = status == 0 and value_address == address and (data < 0 or value == data)
        check(name, ok, f"status {status}, address {value_address:#x}, data {value:#010x}")

    # injected double-bit errors
    wanted = []
    for head, x, group, _ in errors:
        ram, address = filter_word(x, group)
        wanted.append((head, ram, address))
    seen = [(body[0], body[1], int.from_bytes(body[2:4], "big")) for body in reports
            if body[4] == TYPE_UNCORRECTABLE]
    for head, ram, address in wanted:
        count = seen.count((head, ram, address))
        check(f"report of head {head} RAM {ram} address {address}", count == 1,
              f"{count} uncorrectable reports")
    extra = [item for item in seen if item not in wanted]
    check(f"uncorrectable reports ({len(seen)})", not extra,
          f"not injected: {extra[:4]}")

    # receiver counters in the last telemetry frame
    telemetry = [link.telemetry(packet) for packet in good if packet.kind == link.KIND_TELEMETRY]
    telemetry = [values for values in telemetry if values is not None]
    for head, name in enumerate("ab"):
        if f"rx_{name}" in resets or "core" in resets:
            continue
        keys = ["BAD_WORDS", "DROP_RESYNC"] + ([] if resets else ["DROP_RESET"])
        if not telemetry:
            check(f"head {name} receiver counters", False, "no telemetry frame")
            continue
        shown = telemetry[-1]["heads"][head]
        wrong = [f"{key} {shown[key]} (model {model[head].get(key)})" for key in keys
                 if shown[key] != model[head].get(key)]
        check(f"head {name} receiver counters", not wrong, ", ".join(wrong))

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
