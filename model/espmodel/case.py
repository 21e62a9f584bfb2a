# ============================================================================
# case.py
# Build a test case folder from its definition
# ============================================================================

"""Usage: python3 -m espmodel.case <case.json> <folder> [--duration US]

A case definition holds a seed, the scene duration and idle tail in us, one
scene per head ("a", "b"), uplink register writes and injected RAM errors.
Scene keys: start_time (sensor time at scene time 0), noise_hz,
noise_start (us), random_targets, speed, targets, periodic, flashes,
clusters and faults; see the files under tests/cases for examples.
"""

import argparse
import json
import os
import sys

import numpy as np

from . import regs, scene, sensor
from .run import HEADS, CaseError, run, write_expected, write_lines

DEFAULTS = {"seed": 1, "duration_us": 3000.0, "tail_us": 300.0}


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def build_scene(spec, duration, seed):
    rng = np.random.default_rng(seed)
    targets = [scene.Target(**t) for t in spec.get("targets", [])]
    if spec.get("random_targets"):
        targets += scene.random_targets(rng, spec["random_targets"], duration,
                                        tuple(spec.get("speed", (500.0, 5000.0))))
    periodic = [scene.Periodic(**p) for p in spec.get("periodic", [])]
    parts = [scene.render_target(t, duration, i, rng) for i, t in enumerate(targets)]
    parts += [scene.render_periodic(p, duration, i, rng) for i, p in enumerate(periodic)]
    parts += [scene.render_flash(scene.Flash(**f), rng) for f in spec.get("flashes", [])]
    parts += [scene.render_clusters(scene.Clusters(**c), i) for i, c in enumerate(spec.get("clusters", []))]
    if spec.get("noise_hz", 0) > 0:
        parts.append(scene.render_noise(spec["noise_hz"], duration, rng, spec.get("noise_start", 0.0)))
    events = scene.Events.concat(parts)
    return events.select(np.flatnonzero(events.t < duration))


def uplink_lines(definition):
    lines = []
    sequence = 0
    entries = [("write", w) for w in definition.get("writes", [])]
    entries += [("bad", b) for b in definition.get("uplink_bad", [])]
    for kind, entry in sorted(entries, key=lambda e: e[1]["time_ns"]):
        if kind == "write":
            head = HEADS.index(entry["head"])
            address = regs.HEAD_BASE[head] + regs.REGISTER_OFFSETS[entry["register"]]
            frame = regs.uplink_frame(sequence, regs.OP_WRITE, address, number(entry["value"]))
        else:
            frame = regs.uplink_frame(sequence, regs.OP_WRITE, number(entry.get("address", 0x0100)),
                                      number(entry.get("value", 1)), corrupt=True)
        lines.append(f"{int(entry['time_ns'])} {frame:024x}")
        sequence = (sequence + 1) & 0xFF
    return lines


def error_lines(definition, runs):
    """Injected double-bit errors, placed before the first token at a time.

    An entry with a count stands for that many words of one RAM in the
    sweep's order, from the word of x and group on.
    """
    lines = []
    for entry in definition.get("errors", []):
        head = HEADS.index(entry["head"])
        tokens = runs[entry["head"]].tokens
        index = next((i for i, token in enumerate(tokens) if token[1] >= entry["time"]), None)
        if index is None:
            raise CaseError(f"error at {entry['time']} us lies after the last token")
        x, group = entry["x"], entry["group"]
        for _ in range(entry.get("count", 1)):
            if group // 16 != entry["group"] // 16 or group >= 80:
                raise CaseError(f"error run from x {entry['x']}, group {entry['group']} leaves its RAM")
            lines.append(f"{head} {x} {group} {index}")
            x += 5
            if x >= 320:
                x, group = x - 320, group + 2
    return lines


def build(definition, folder, duration=None):
    settings = dict(DEFAULTS, **definition)
    duration = float(duration or settings["duration_us"])
    os.makedirs(folder, exist_ok=True)
    for stale in ("commits.txt", "downlink.bits"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    scenes = {}
    for offset, name in enumerate(HEADS):
        spec = settings.get("heads", {}).get(name, {})
        events = build_scene(spec, duration, settings["seed"] * 10 + offset)
        faults = [sensor.Fault(**f) for f in spec.get("faults", [])]
        stream = sensor.build(events, duration, spec.get("start_time", 0), faults,
                              settings["tail_us"])
        write_lines(os.path.join(folder, f"head_{name}.words"), stream.lines())
        scenes[name] = (events, stream)
    write_lines(os.path.join(folder, "uplink.cmds"), uplink_lines(settings))
    write_lines(os.path.join(folder, "resets.cmds"),
                [f"{int(r['time_ns'])} {r['domain']}" for r in settings.get("resets", [])])
    write_lines(os.path.join(folder, "errors.cmds"), [])
    runs = run(folder)
    if settings.get("errors"):
        write_lines(os.path.join(folder, "errors.cmds"), error_lines(settings, runs))
        runs = run(folder)
    write_expected(folder, runs)
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(settings, handle, indent=1)
    return scenes, runs


def main(argv=None):
    parser = argparse.ArgumentParser(prog="espmodel.case")
    parser.add_argument("case")
    parser.add_argument("folder")
    parser.add_argument("--duration", type=float, help="scene length in us")
    args = parser.parse_args(argv)
    with open(args.case) as handle:
        definition = json.load(handle)
    scenes, runs = build(definition, args.folder, args.duration)
    for name, run_data in runs.items():
        events, stream = scenes[name]
        counters = run_data.result.counters
        print(f"head {name}: {len(stream.word)} words, {len(events)} scene events, "
              f"{counters['ACCEPTED']} accepted, {counters['CODED']} coded, "
              f"{counters['PACKETS']} packets, {counters['BAD_WORDS']} bad words, "
              f"{counters['LOST']} lost")
    return 0


if __name__ == "__main__":
    sys.exit(main())
