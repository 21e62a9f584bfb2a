#!/usr/bin/env python3
# ============================================================================
# mutants.py
# Planted faults that the checks must catch
# ============================================================================
"""Draws and runs planted faults.

  mutants.py draw FILE CHECK [--seed N] [--count N]   append rows to the table
  mutants.py run [ID ...]                             run rows, expect each caught

Each row names a file, a line, an operator from OPERATORS and the make target
that must fail on the mutated copy. Rows are only ever appended. A row whose
file does not build after mutation, or whose line no longer exists, is marked
in the result and leaves the count.
"""

import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants.tsv"
HEADER = "id\tfile\tline\toperator\tcheck\ttext\n"

# operator -> (pattern, replacement); applied once on the chosen line
OPERATORS = {
    "eq-to-ne":      (r"==", "!="),
    "ne-to-eq":      (r"!=", "=="),
    "and-to-or":     (r"&&", "||"),
    "or-to-and":     (r"\|\|", "&&"),
    "lt-to-le":      (r"(?<![<=])<(?![<=])", "<="),
    "ge-to-gt":      (r">=", ">"),
    "plus-to-minus": (r"(?<!\+)\+(?![+:])", "-"),
    "const-inc":     (r"(?<![\w'.\[:])(\d+)(?![\w'.:\]])", lambda m: str(int(m.group(1)) + 1)),
    "bit-flip":      (r"1'b([01])", lambda m: "1'b" + ("0" if m.group(1) == "1" else "1")),
    "lvds-to-cmos":  (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "site-shift":    (r'SITE "([A-Z]+)(\d+)"', lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"'),
    "drop-flag":     (r"\s-\w+", ""),
}


DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg|localparam|parameter|integer|genvar)\b[^=]*$")


def applicable(line):
    ops = []
    code = line.split("//")[0].split("#")[0]
    if not code.strip() or DECLARATION.match(code):
        return ops
    for name, (pattern, _) in OPERATORS.items():
        if re.search(pattern, code):
            ops.append(name)
    return ops


def mutate(line, operator):
    pattern, repl = OPERATORS[operator]
    code, sep, comment = line.partition("//")
    new = re.sub(pattern, repl, code, count=1)
    return new + sep + comment


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    for raw in open(TABLE).read().splitlines()[1:]:
        if raw.strip():
            rows.append(raw.split("\t"))
    return rows


def draw(args):
    path, check = args[0], args[1]
    seed = int(args[args.index("--seed") + 1]) if "--seed" in args else 1
    count = int(args[args.index("--count") + 1]) if "--count" in args else 1
    rng = random.Random(seed)
    lines = open(path).read().splitlines()
    rows = read_table()
    next_id = 1 + max([int(r[0]) for r in rows] or [0])
    candidates = [(i, applicable(l)) for i, l in enumerate(lines)]
    candidates = [(i, ops) for i, ops in candidates if ops]
    new = []
    for _ in range(count):
        index, ops = rng.choice(candidates)
        operator = rng.choice(ops)
        new.append([str(next_id), path, str(index + 1), operator, check, lines[index].strip()])
        next_id += 1
    fresh = not os.path.exists(TABLE) or os.path.getsize(TABLE) == 0
    with open(TABLE, "a") as f:
        if fresh:
            f.write(HEADER)
        for row in new:
            f.write("\t".join(row) + "\n")
            print("\t".join(row))
    return 0


def run(args):
    rows = read_table()
    if args:
        rows = [r for r in rows if r[0] in args]
    if not rows:
        print("FAIL no rows in the table")
        return 1
    root = os.getcwd()
    work = os.path.join(root, "build", "mutants")

    def one(row):
        ident, path, line_no, operator, check, text = row
        lines = open(path).read().splitlines(keepends=True)
        index = int(line_no) - 1
        if index >= len(lines) or lines[index].strip() != text:
            return "void", f"{ident}: line gone ({path}:{line_no}), row void"
        mutated = mutate(lines[index], operator)
        if mutated == lines[index]:
            return "void", f"{ident}: operator {operator} does not apply, row void"
        copy = os.path.join(work, ident)
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(root, copy, symlinks=True,
                        ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
        lines[index] = mutated
        open(os.path.join(copy, path), "w").writelines(lines)
        try:
            if path.endswith(".v"):
                build = subprocess.run(["make", "-C", copy, "lint", "BUILD=build"],
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                if build.returncode != 0:
                    return "void", f"{ident}: mutant does not build, row void"
            result = subprocess.run(["make", "-C", copy, check, "BUILD=build"],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        finally:
            shutil.rmtree(copy, ignore_errors=True)
        if result.returncode != 0:
            return "caught", f"{ident}: caught by {check} ({operator} at {path}:{line_no})"
        return "missed", (f"{ident}: MISSED by {check} ({operator} at {path}:{line_no})\n"
                          f"    {mutated.strip()}")

    caught, missed, void = 0, 0, 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for outcome, message in pool.map(one, rows):
            print(message)
            caught += outcome == "caught"
            missed += outcome == "missed"
            void += outcome == "void"
    print(f"void rows: {void}")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed or caught < 3 else 0


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("draw", "run"):
        print(__doc__)
        return 2
    return draw(sys.argv[2:]) if sys.argv[1] == "draw" else run(sys.argv[2:])


if __name__ == "__main__":
    sys.exit(main())
