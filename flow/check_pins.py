#!/usr/bin/env python3
# ============================================================================
# check_pins.py
# Check the pin plan against the device database
# ============================================================================
"""Checks every top-level port's ball, bank, pair side and I/O standard.

Usage: check_pins.py TOP.v TOP.lpf [IODB.json]
"""

import json
import re
import sys

IODB_DEFAULT = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# port prefix -> (bank, I/O standard)
PLAN = [
    ("osc_clk", 0, "LVCMOS33"),
    ("reset_n", 0, "LVCMOS33"),
    ("ha_", 6, "LVDS"),
    ("hb_", 3, "LVDS"),
    ("dl_", 2, "LVDS"),
    ("ul_", 2, "LVDS"),
    ("hr_", 4, "LVCMOS18"),
]

VCCIO = {"LVDS": 2.5, "LVCMOS18": 1.8, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
CLOCK_INPUTS = {"ha_clk", "hb_clk", "ul_clk", "osc_clk"}


def top_ports(path):
    text = open(path).read()
    header = text[text.index("module top"):text.index(");")]
    ports = []
    for direction, width, names in re.findall(
            r"(input|output|inout)\s+wire\s*(\[\d+:\d+\])?\s*([\w\s,]+?)(?=,\s*(?:input|output|inout)|\s*$)",
            header, re.S):
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            if width:
                msb, lsb = map(int, width[1:-1].split(":"))
                ports += [f"{name}[{i}]" for i in range(lsb, msb + 1)]
            else:
                ports.append(name)
    return ports


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    top, lpf = sys.argv[1], sys.argv[2]
    iodb = json.load(open(sys.argv[3] if len(sys.argv) > 3 else IODB_DEFAULT))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = iodb["packages"][PACKAGE]
    bonded = {(b["row"], b["col"], b["pio"]) for b in balls.values()}

    locate, iotype = {}, {}
    for line in open(lpf):
        line = line.split("#")[0].strip()
        if not line:
            continue
        m = re.match(r'LOCATE COMP "([^"]+)"\s+SITE "([^"]+)";', line)
        if m:
            locate[m.group(1)] = m.group(2)
            continue
        m = re.match(r'IOBUF\s+PORT "([^"]+)"\s+IO_TYPE=(\w+)', line)
        if m:
            iotype[m.group(1)] = m.group(2)
            continue
        if re.match(r"(BLOCK \w+|FREQUENCY (PORT|NET) \"[^\"]+\" [\d.]+ MHZ);", line):
            continue
        print(f"FAIL unparsed line: {line}")
        return 1

    passed, failed = 0, 0
    bank_vcc = {}

    def check(ok, what):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {what}")

    ports = top_ports(top)
    check(len(ports) > 0, "no ports parsed from the top level")
    for port in ports:
        plan = next((p for p in PLAN if port.startswith(p[0])), None)
        check(plan is not None, f"{port}: no bank plan")
        if plan is None:
            continue
        bank, standard = plan[1], plan[2]
        ball = locate.get(port)
        check(ball is not None, f"{port}: no LOCATE")
        check(iotype.get(port) == standard, f"{port}: IO_TYPE {iotype.get(port)} is not {standard}")
        if ball is None:
            continue
        check(ball in balls, f"{port}: ball {ball} not in {PACKAGE}")
        if ball not in balls:
            continue
        b = balls[ball]
        site = (b["row"], b["col"], b["pio"])
        m = meta[site]
        check(m["bank"] == bank, f"{port}: ball {ball} is in bank {m['bank']}, plan says {bank}")
        vcc = VCCIO[standard]
        check(bank_vcc.setdefault(m["bank"], vcc) == vcc, f"{port}: bank {m['bank']} VCCIO conflict")
        if standard == "LVDS":
            check(b["pio"] == "A", f"{port}: LVDS on PIO {b['pio']}, true side must be PIO A")
            check((b["row"], b["col"], "B") in bonded, f"{port}: complement of {ball} not bonded")
        if port in CLOCK_INPUTS:
            check("PCLKT" in m.get("function", ""), f"{port}: {ball} is not a PCLK true input")

    used = list(locate.values())
    check(len(used) == len(set(used)), "a ball is used twice")
    for name in locate:
        check(name in ports, f"LOCATE for unknown port {name}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
