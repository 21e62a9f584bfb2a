#!/usr/bin/env python3
# ============================================================================
# check_frames.py
# Read responses and error reports on the downlink
# ============================================================================

"""Usage: check_frames.py <case folder> [--reads FILE] [--errors FILE] [--counters SUFFIX]
                       [--telemetry FILE] [--port-flips FILE]

Reads downlink.bits and checks three kinds of frame against the files that the
testbench and the case left in the folder. reads.expected lists every
uplink read the testbench sent itself, as "<sequence> <address> <data>
<answered> [<mask>]" (data -1 for any value). An answered read must get
exactly one response with status 0, its address and its data in the bits of
mask (all bits when none is given), and a read cut by a reset must get
none. errors.cmds lists the injected double-bit errors, and each
must be reported exactly once as uncorrectable with its head, RAM number and
word address (Functional Specification, section 5.4). No other
uncorrectable report may appear after the case origin, whose link cycle the
testbench writes to tb_origin.txt. The last telemetry frame must show the
receiver counters that the model gives in expected_<h>.counters: BAD_WORDS
and DROP_RESYNC for a head whose receiver and core are never reset in the
case, and DROP_RESET as well when resets.cmds lists nothing.
telemetry.expected, also written by the testbench, lists telemetry values
by link cycle. "every <from> <to> <register> <value>" holds for every
telemetry frame that starts between the two cycles, and "first <cycle>
<register> <value>" for the first frame that starts at or after the
cycle. A register may be given as bits of one, as in STATUS[15:8].
"lost <head> <packets>" follows a core reset that found that many packets
closed by the head's coder since the origin. DROP_RESET in the last frame
must then equal the events of those of the model's first packets that never
appear on the link. --port-flips names the testbench's list of counter RAM
words flipped under a register read, as "<core us> <sequence> <slot> <bit>
<value> <cycles>". Each flip must raise exactly two corrected reports of
RAM 148 with head 2 and the slot as address, one from the read port and
one from the pass, in report frames timed from its core time up to the
next flip's. No other report of RAM 148 may appear after the origin.
--reads, --errors and --telemetry take those lists from other files, and
--counters reads expected_<h>.counters<SUFFIX> instead. The last line is
"N passed, N failed".
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from espmodel import decode, link  # noqa: E402

TYPE_CORRECTED, TYPE_UNCORRECTABLE = 1, 2
COUNTER_RAM = 148
HOST_HEAD = 2

# register names by address, for the read messages
REGISTERS = {0x0000: "ID", 0x0004: "STATUS", 0x0008: "TELEM_PERIOD"}
REGISTERS.update({0x000C + 4 * i: name for i, name in enumerate(link.GLOBAL_NAMES[1:])})
for source in range(14):
    REGISTERS[0x0300 + 8 * source] = f"ERR_FIRST_{source}"
    REGISTERS[0x0304 + 8 * source] = f"ERR_LOSSES_{source}"


def rows(path, columns, optional=()):
    """Rows of integers, each given optional fields filled in at their defaults."""
    table = []
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].split()
            if not text:
                continue
            if not columns <= len(text) <= columns + len(optional):
                raise ValueError(f"{path}:{number}: expected {columns} fields: {line.strip()}")
            values = [int(field) for field in text]
            table.append(values + list(optional[len(values) - columns:]))
    return table


def telemetry_rows(path):
    """Rows of telemetry.expected, or None when the file is missing."""
    if not os.path.exists(path):
        return None
    table = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].split()
            if not text:
                continue
            try:
                if text[0] == "every" and len(text) == 5 and register_field(text[3]):
                    table.append(("every", int(text[1]), int(text[2]), text[3], int(text[4])))
                elif text[0] == "first" and len(text) == 4 and register_field(text[2]):
                    table.append(("first", int(text[1]), text[2], int(text[3])))
                elif text[0] == "lost" and len(text) == 3 and text[1] in ("0", "1"):
                    table.append(("lost", int(text[1]), int(text[2])))
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot parse: {line.strip()}") from None
    return table


def register_field(name):
    """(register, high bit, low bit) of a name such as STATUS[15:8]."""
    match = re.fullmatch(r"([A-Z_]+)(?:\[(\d+):(\d+)\])?", name)
    if match is None or match.group(1) not in link.GLOBAL_NAMES:
        return None
    high, low = (int(match.group(2)), int(match.group(3))) if match.group(2) else (31, 0)
    return match.group(1), high, low


def field_value(values, name):
    register, high, low = register_field(name)
    return (values[register] >> low) & ((1 << (high - low + 1)) - 1)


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
    parser.add_argument("--telemetry")
    parser.add_argument("--port-flips")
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
        reads = rows(args.reads or os.path.join(folder, "reads.expected"), 4, (0xFFFFFFFF,))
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
        expected = telemetry_rows(args.telemetry or os.path.join(folder, "telemetry.expected"))
        flips = rows(args.port_flips, 6) if args.port_flips else None
        if args.port_flips and flips is None:
            raise OSError(f"missing {args.port_flips}")
        model_packets = []
        for name in "ab":
            with open(os.path.join(folder, f"expected_{name}.packets")) as handle:
                model_packets.append([decode.parse_packet(bytes.fromhex(line.strip()))
                                      for line in handle if line.strip() and line[0] != "#"])
    except (OSError, ValueError, IndexError, decode.DecodeError) as error:
        check("inputs readable", False, str(error))
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1
    if reads is None:
        check("reads.expected present", False, "the testbench wrote no reads.expected")
        reads = []
    if expected is None:
        check("telemetry.expected present", False, "the testbench wrote no telemetry.expected")
        expected = []

    found = link.frames(digits)
    good = [f.packet for f in found if f.packet is not None]
    responses = {}
    for packet in good:
        if packet.kind == link.KIND_READ and len(packet.body) == 8:
            responses.setdefault(packet.body[0], []).append(packet.body)
    # RAM words are random before the first JOIN clears them, so reports
    # from before the case origin are not checked
    timed = [(f.packet.time, f.packet.body) for f in found if f.packet is not None and f.start >= origin
             and f.kind == link.KIND_ERROR and len(f.packet.body) == 8]
    reports = [body for _, body in timed]

    # reads sent by the testbench
    missing = []
    for sequence, address, data, answered, mask in reads:
        got = responses.get(sequence, [])
        name = f"read {sequence} ({'answered' if answered else 'cut by a reset'})"
        if not answered:
            check(name, not got, f"{len(got)} responses")
            continue
        register = REGISTERS.get(address, f"{address:#06x}")
        name = f"read {sequence} of {register} (answered)"
        if len(got) != 1:
            check(name, False, f"{len(got)} responses")
            if not got:
                missing.append(sequence)
            continue
        body = got[0]
        status = body[1]
        value_address = int.from_bytes(body[2:4], "big")
        value = int.from_bytes(body[4:8], "big")
        ok = status == 0 and value_address == address and (data < 0 or value & mask == data)
        field, shown, wanted = register, value, data
        if mask != 0xFFFFFFFF:
            low, high = (mask & -mask).bit_length() - 1, mask.bit_length() - 1
            field, shown, wanted = f"{register}[{high}:{low}]", (value & mask) >> low, data >> low
        check(name, ok, f"{field} expected {'any value' if data < 0 else wanted}, read {shown} "
              f"(status {status}, address {value_address:#06x})")
    if missing:
        print(f"reads without a response: {len(missing)} of {sum(row[3] for row in reads)} answered reads, "
              f"sequence numbers {' '.join(str(sequence) for sequence in missing)}")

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

    # counter RAM words flipped under a register read
    if flips is not None:
        if not flips:
            check("counter RAM flips listed", False, "the testbench listed none")
        counter = [(time, body[0], int.from_bytes(body[2:4], "big"), body[4]) for time, body in timed
                   if body[1] == COUNTER_RAM]
        claimed = []
        ends = [row[0] for row in flips[1:]] + [None]
        for (us, sequence, slot, bit, _, cycles), end in zip(flips, ends):
            mine = [report for report in counter if report[0] >= us and (end is None or report[0] < end)
                    and report[1:] == (HOST_HEAD, slot, TYPE_CORRECTED)]
            claimed += mine
            check(f"flip of counter slot {slot} bit {bit} under read {sequence} at {us} us, "
                  f"{cycles} cycles after the pass wrote it: two corrected reports",
                  len(mine) == 2, f"{len(mine)} corrected reports")
        others = [report for report in counter if report not in claimed]
        check(f"counter RAM reports ({len(counter)}) all from the flips", not others,
              "; ".join(f"head {head} address {address} type {kind} at {time} us"
                        for time, head, address, kind in others[:4]))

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

    # telemetry values listed by the testbench
    frames = [(f.start, link.telemetry(f.packet)) for f in found
              if f.packet is not None and f.kind == link.KIND_TELEMETRY]
    frames = [(start, values) for start, values in frames if values is not None]
    for row in (r for r in expected if r[0] == "every"):
        _, first, last, register, value = row
        name = f"{register} {value} in every telemetry frame from cycle {first} to {last}"
        shown = [(start, field_value(values, register)) for start, values in frames
                 if first <= start <= last]
        wrong = [(start, got) for start, got in shown if got != value]
        if not shown:
            check(name, False, "no telemetry frame in that span")
            continue
        check(f"{name} ({len(shown)})", not wrong,
              f"expected {value}, read {wrong[0][1]} in the frame at cycle {wrong[0][0]}, "
              f"{len(wrong)} of {len(shown)} frames differ, largest {max(g for _, g in wrong)}"
              if wrong else "")
    for row in (r for r in expected if r[0] == "first"):
        _, cycle, register, value = row
        name = f"{register} in the first telemetry frame from cycle {cycle}"
        later = [(start, values) for start, values in frames if start >= cycle]
        if not later:
            check(name, False, "no telemetry frame starts that late")
            continue
        start, values = later[0]
        got = field_value(values, register)
        check(name, got == value, f"expected {value}, read {got} in the frame at cycle {start}")
    lost = [r for r in expected if r[0] == "lost"]
    for head, name in enumerate("ab"):
        mine = [packets for _, h, packets in lost if h == head]
        if not mine:
            continue
        rule = (f"head {name} DROP_RESET equals the events of the packets closed before the "
                "core reset that never reach the link")
        if len(mine) > 1 or not frames:
            check(rule, False, f"{len(mine)} core resets listed, one allowed" if frames
                  else "no telemetry frame")
            continue
        sent = {packet.raw for packet in good if packet.kind == link.KIND_EVENT and packet.head == head}
        closed = model_packets[head][:mine[0]]
        missing = [packet for packet in closed if packet.raw not in sent]
        want = sum(packet.count for packet in missing)
        got = frames[-1][1]["heads"][head]["DROP_RESET"]
        check(rule, len(closed) == mine[0] and got == want,
              f"expected {want} ({len(missing)} of {mine[0]} packets missing, model has "
              f"{len(model_packets[head])}), read {got}")

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
