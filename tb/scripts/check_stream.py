#!/usr/bin/env python3
# ============================================================================
# check_stream.py
# Compare a unit's token or packet output with the model
# ============================================================================

"""Usage: check_stream.py tok|packets <expected> <actual>

Token lines are compared on the fields that the kind carries (time for
every kind, x, y and pol for events, commit for time tokens). A seventh
field, the fresh-neighbour count, is compared for events. Packet lines
are compared as byte strings. Exit status 1 on the first difference, on a
missing file or on a line that does not parse.
"""

import sys


def clean(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                rows.append((number, text))
    return rows


def token_key(text):
    fields = [int(v) for v in text.split()]
    if len(fields) not in (6, 7):
        raise ValueError("expected 6 or 7 fields")
    kind, time, x, y, pol, commit = fields[:6]
    if kind == 0:
        return (kind, time, x, y, pol) + tuple(fields[6:])
    if kind == 1:
        return (kind, time, commit)
    return (kind, time)


def packet_key(text):
    data = bytes.fromhex(text.replace(" ", ""))
    if not data:
        raise ValueError("empty packet")
    return data.hex()


def main(argv):
    if len(argv) != 4 or argv[1] not in ("tok", "packets"):
        print(__doc__.strip())
        return 2
    key = token_key if argv[1] == "tok" else packet_key
    try:
        expected = clean(argv[2])
        actual = clean(argv[3])
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    for label, rows, path in (("expected", expected, argv[2]), ("actual", actual, argv[3])):
        for number, text in rows:
            try:
                key(text)
            except ValueError as error:
                print(f"FAIL {path}:{number}: cannot parse '{text}' ({error})")
                return 1
    for index, ((e_line, e_text), (a_line, a_text)) in enumerate(zip(expected, actual)):
        if key(e_text) != key(a_text):
            print(f"FAIL record {index}: expected '{e_text}' ({argv[2]}:{e_line}), "
                  f"got '{a_text}' ({argv[3]}:{a_line})")
            return 1
    if len(expected) != len(actual):
        shorter = min(len(expected), len(actual))
        extra = expected[shorter:] or actual[shorter:]
        side = "missing" if len(expected) > len(actual) else "extra"
        print(f"FAIL {len(expected)} records expected, {len(actual)} produced; first {side}: "
              f"'{extra[0][1]}'")
        return 1
    print(f"ok {len(expected)} records match")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
