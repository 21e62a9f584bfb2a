# ============================================================================
# run.py
# Model run over the input files of one case folder
# ============================================================================

import os
from dataclasses import dataclass

import numpy as np

from . import regs
from .chain import COUNTER_NAMES, run_head
from .rx import TIME, receive
from .sensor import SLOT_NS, read_words

HEADS = ("a", "b")
FRAME_NS = 96 * 20
COMMIT_MARGIN_NS = 1000


class CaseError(RuntimeError):
    pass


@dataclass
class HeadRun:
    rx: object
    tokens: list
    slots: np.ndarray          # nominal slot of each word
    result: object
    commit_times: list


def read_table(path, columns, parse):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            parts = text.split()
            if len(parts) != columns:
                raise CaseError(f"{path}:{number}: expected {columns} fields: '{line.rstrip()}'")
            try:
                rows.append(parse(parts))
            except ValueError as error:
                raise CaseError(f"{path}:{number}: {error}") from None
    return rows


def read_uplink(folder):
    return read_table(os.path.join(folder, "uplink.cmds"), 2,
                      lambda p: (int(p[0]), int(p[1], 16)))


def read_errors(folder):
    """errors.cmds: head, x, group, filter input token index."""
    return read_table(os.path.join(folder, "errors.cmds"), 4,
                      lambda p: (int(p[0]), int(p[1]), int(p[2]), int(p[3])))


def read_resets(folder):
    return read_table(os.path.join(folder, "resets.cmds"), 2, lambda p: (int(p[0]), p[1]))


def read_commits(path):
    return read_table(path, 2, lambda p: (int(p[0]), int(p[1])))


def head_writes(frames):
    """Staged head register writes as (time_ns, head, name, value)."""
    writes = []
    for time_ns, frame in sorted(frames):
        decoded = regs.parse_uplink(frame)
        if decoded is None:
            continue
        if decoded["operation"] == regs.OP_RESET:
            raise CaseError("domain reset over the uplink is not modelled")
        if decoded["operation"] != regs.OP_WRITE:
            continue
        target = regs.head_register(decoded["address"])
        if target:
            writes.append((time_ns, target[0], target[1], decoded["data"]))
    return writes


def word_slots(count, directives):
    skipped = np.zeros(count + 1, dtype=np.int64)
    for position, kind, value in directives:
        if kind == "Z":
            skipped[position] += value
    return np.arange(count, dtype=np.int64) + np.cumsum(skipped)[:count]


def plan_commits(tokens, slots, writes, head, commit_times=None):
    """Token index -> Config for each commit of one head.

    Without commit times, a write is taken to commit at the first TIME token
    whose word was sent at least COMMIT_MARGIN_NS after the frame ended.
    With commit times (from the testbench), each commit is found by its time,
    searching forward from the previous one, and takes every write sent
    before its TIME word.
    """
    time_tokens = [(index, token[1], int(slots[token[5]]) * SLOT_NS)
                   for index, token in enumerate(tokens) if token[0] == TIME and token[5] >= 0]
    mine = sorted((time_ns, name, value) for time_ns, h, name, value in writes if h == head)
    assignment = {}
    if commit_times is None:
        for write in mine:
            ready = write[0] + FRAME_NS + COMMIT_MARGIN_NS
            found = next((index for index, _, sent in time_tokens if sent >= ready), None)
            if found is not None:
                assignment.setdefault(found, []).append(write)
    else:
        points = []
        cursor = 0
        for time_us in commit_times:
            k = next((k for k in range(cursor, len(time_tokens))
                      if time_tokens[k][1] == time_us), None)
            if k is None:
                raise CaseError(f"head {head}: commit at {time_us} us matches no TIME token")
            points.append(time_tokens[k])
            cursor = k + 1
        for write in mine:
            found = next((index for index, _, sent in points if sent >= write[0]), None)
            if found is not None:
                assignment.setdefault(found, []).append(write)
        for index, time_us, _ in points:
            if index not in assignment:
                raise CaseError(f"head {head}: commit at {time_us} us has no register write")
    staged = regs.DEFAULT.registers()
    result = {}
    for index in sorted(assignment):
        for _, name, value in assignment[index]:
            staged = regs.stage(staged, name, value)
        result[index] = regs.commit(staged)
    return result


def run(folder, commits_file=None):
    writes = head_writes(read_uplink(folder))
    errors = read_errors(folder)
    commit_rows = read_commits(commits_file) if commits_file else None
    runs = {}
    for head, name in enumerate(HEADS):
        path = os.path.join(folder, f"head_{name}.words")
        if not os.path.exists(path):
            raise CaseError(f"missing {path}")
        words, directives = read_words(path)
        received = receive(words, directives)
        slots = word_slots(len(words), directives)
        times = None if commit_rows is None else [t for h, t in commit_rows if h == head]
        commits = plan_commits(received.tokens, slots, writes, head, times)
        rx_counts = {"BAD_WORDS": received.bad_words, "DROP_RESYNC": received.resync,
                     "LOST": received.lost}
        head_errors = [(index, x, group) for h, x, group, index in errors if h == head]
        result = run_head(head, received.tokens, commits, head_errors, rx_counts)
        commit_times = [received.tokens[index][1] for index in sorted(commits)]
        runs[name] = HeadRun(received, received.tokens, slots, result, commit_times)
    return runs


def token_lines(tokens):
    return [" ".join(str(value) for value in token) for token in tokens]


def write_lines(path, lines, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write(f"# {header}\n")
        for line in lines:
            handle.write(line + "\n")


def write_expected(folder, runs):
    for name, run_data in runs.items():
        result = run_data.result
        write_lines(os.path.join(folder, f"expected_{name}.events"),
                    [f"{t} {x} {y} {p}" for t, x, y, p in result.events()])
        write_lines(os.path.join(folder, f"expected_{name}.packets"),
                    [packet.hex() for packet in result.packets])
        write_lines(os.path.join(folder, f"expected_{name}.counters"),
                    [f"{key} {result.counters[key]}" for key in COUNTER_NAMES])
        write_lines(os.path.join(folder, f"filt_in_{name}.tok"), token_lines(result.filt_in))
        write_lines(os.path.join(folder, f"filt_out_{name}.tok"), token_lines(result.flick_in))
        write_lines(os.path.join(folder, f"flick_in_{name}.tok"), token_lines(result.flick_in))
        write_lines(os.path.join(folder, f"flick_out_{name}.tok"), token_lines(result.flick_out))
        write_lines(os.path.join(folder, f"rate_in_{name}.tok"), token_lines(result.flick_out))
        write_lines(os.path.join(folder, f"rate_out_{name}.tok"), token_lines(result.rate_out))
        write_lines(os.path.join(folder, f"coder_in_{name}.tok"), token_lines(result.rate_out))
        write_lines(os.path.join(folder, f"coder_out_{name}.packets"),
                    [packet.hex() for packet in result.packets])
        write_lines(os.path.join(folder, f"cfg_{name}.txt"),
                    [config.line() for config in result.configs])
    lines = []
    for head, name in enumerate(HEADS):
        lines += [f"{head} {time}" for time in runs[name].commit_times]
    write_lines(os.path.join(folder, "commits.model"), lines)
