# ============================================================================
# analysis.py
# Pass-rate and survival measurements on long scenes
# ============================================================================

import numpy as np

from . import scene
from .chain import FATE_CODED, FATE_FILTER, FATE_FLICKER, run_head
from .filt import float_pass, last_neighbour_times, tick_pass
from .regs import DEFAULT, with_fields
from .rx import EVENT, JOIN, TIME

SHIPPED = [(w, n) for w in (32, 64, 128, 250) for n in (1, 2)]
NOISE_RATES = (0.01, 0.1, 0.5, 1.0, 2.0, 5.0)


def moving_scene(noise_hz, duration, seed, targets_per_ms=0.4, speed=(100.0, 3000.0),
                 edge_fraction=0.3):
    rng = np.random.default_rng(seed)
    count = max(1, int(round(targets_per_ms * duration / 1000.0)))
    targets = scene.random_targets(rng, count, duration, speed, edge_fraction)
    parts = [scene.render_target(t, duration, i, rng) for i, t in enumerate(targets)]
    if noise_hz > 0:
        parts.append(scene.render_noise(noise_hz, duration, rng))
    events = scene.Events.concat(parts)
    return events.select(np.flatnonzero(events.t < duration))


def pass_rates(events, settings=SHIPPED):
    """Signal and noise pass rates of the tick filter and the float reference."""
    micro = np.floor(events.t).astype(np.int64)
    ticks = micro >> 5
    tick_neighbours = last_neighbour_times(ticks.astype(float), events.x, events.y)
    float_neighbours = last_neighbour_times(events.t, events.x, events.y)
    signal = events.label == scene.SIGNAL
    noise = events.label == scene.NOISE
    rows = []
    for window, need in settings:
        fixed = tick_pass(ticks, events.x, events.y, window, need, tick_neighbours)
        real = float_pass(events.t, events.x, events.y, window, need, float_neighbours)
        rows.append({
            "W": window, "N": need,
            "signal_events": int(signal.sum()), "noise_events": int(noise.sum()),
            "signal_fixed": fixed[signal].mean() if signal.any() else float("nan"),
            "signal_float": real[signal].mean() if signal.any() else float("nan"),
            "noise_fixed": fixed[noise].mean() if noise.any() else float("nan"),
            "noise_float": real[noise].mean() if noise.any() else float("nan"),
        })
    return rows


def direct_tokens(events, start_time=0, idle_step=16):
    """Receiver tokens for a clean stream, without the word-level link.

    Ordering against TIME tokens is only approximate, which is enough for
    survival statistics and never used for bit-exact files.
    """
    micro = np.floor(events.t).astype(np.int64) + start_time
    tokens = [(JOIN, start_time, 0, 0, 0, -1)]
    current = start_time
    for index, time in enumerate(micro.tolist()):
        while current < time:
            current = min(current + idle_step, time)
            tokens.append((TIME, current, 0, 0, 0, -1))
        tokens.append((EVENT, time, int(events.x[index]), int(events.y[index]),
                       int(events.p[index]), index))
    return tokens


def survival(events, window, need, config=None):
    """Per-label counts at the flicker input, flicker output and coder."""
    config = config or with_fields(DEFAULT, W=window, N=need)
    tokens = direct_tokens(events)
    commits = {}
    if config != DEFAULT:
        tokens.insert(1, (TIME, 0, 0, 0, 0, -1))
        commits[1] = config
    result = run_head(0, tokens, commits)
    labels = events.label
    table = {}
    for label in (scene.SIGNAL, scene.NOISE, scene.PERIODIC):
        generated = int((labels == label).sum())
        fates = [fate for ref, fate in result.fates if labels[ref] == label]
        into_flicker = sum(1 for fate in fates if fate != FATE_FILTER)
        out_of_flicker = sum(1 for fate in fates if fate not in (FATE_FILTER, FATE_FLICKER))
        coded = sum(1 for fate in fates if fate == FATE_CODED)
        table[label] = (generated, into_flicker, out_of_flicker, coded)
    return table, result


# Blinking sources of the flicker scenes: width, height, period in us and
# placement. "free" lies anywhere in its own cell of 48 x 48 pixels,
# "straddle" crosses a vertical region border, and the two "shared" sources
# lie in one 8 x 8 region.
FLICKER_SOURCES = (
    (1, 1, 600.0, "free"),
    (2, 2, 1000.0, "free"),
    (3, 3, 2000.0, "free"),
    (4, 4, 5000.0, "free"),
    (5, 5, 3000.0, "free"),
    (6, 6, 7000.0, "free"),
    (8, 8, 9000.0, "free"),
    (4, 3, 2500.0, "straddle"),
    (3, 2, 1500.0, "shared"),
    (2, 2, 4000.0, "shared"),
)
TICK_US = 32.0
RANDOM_FIRE = 0.9

# slowest and fastest targets, always present beside the random ones
EXTREME_TARGETS = (
    (80.0, 0.0), (80.0, 10.0), (1900.0, 0.0), (1900.0, 10.0),
)


def flicker_sources(rng, ordered=True, layout=FLICKER_SOURCES):
    """Periodic sources, random order per burst unless ordered."""
    cells = rng.permutation(6 * 4)
    shared = None
    sources = []
    for index, (width, height, period, placement) in enumerate(layout):
        column, row = divmod(int(cells[index % len(cells)]), 4)
        left, top = 16 + 48 * column, 24 + 48 * row
        if placement == "straddle":
            x = left + 8 - width // 2 + 8 * int(rng.integers(0, 3))
            y = top + int(rng.integers(0, 8 - height + 1))
        elif placement == "shared":
            if shared is None:
                shared = (left, top)
                x, y = shared[0], shared[1] + int(rng.integers(0, 8 - height + 1))
            else:
                x = shared[0] + 8 - width
                y = shared[1] + int(rng.integers(0, 8 - height + 1))
        else:
            x = left + int(rng.integers(0, 40 - width))
            y = top + int(rng.integers(0, 40 - height))
        sources.append(scene.Periodic(
            x=x, y=y, width=width, height=height, period=period,
            duty=float(rng.uniform(0.2, 0.8)), phase=float(rng.uniform(0, period)),
            spread=2.0 if ordered else 0.0, jitter=0.5 if ordered else TICK_US,
            fire=1.0 if ordered else RANDOM_FIRE))
    return sources


def flicker_scene(noise_hz, duration, seed, targets_per_ms=0.1, speed=(80.0, 1900.0),
                  layout=FLICKER_SOURCES, ordered=False):
    """Moving targets slow enough to give onsets in the detector's period
    range, and blinking sources of several periods, sizes and placements."""
    rng = np.random.default_rng(seed)
    count = max(1, int(round(targets_per_ms * duration / 1000.0)))
    targets = scene.random_targets(rng, count, duration, speed, 0.5)
    for value, length in EXTREME_TARGETS:
        heading = rng.uniform(0, 2 * np.pi)
        targets.append(scene.Target(
            x=float(rng.uniform(60, scene.WIDTH - 60)), y=float(rng.uniform(60, scene.HEIGHT - 60)),
            vx=value * np.cos(heading), vy=value * np.sin(heading), length=length,
            angle=float(np.degrees(heading)) + 90.0, start=0.0, stop=duration))
    sources = flicker_sources(rng, ordered, layout)
    parts = [scene.render_target(t, duration, i, rng) for i, t in enumerate(targets)]
    parts += [scene.render_periodic(s, duration, i, rng) for i, s in enumerate(sources)]
    if noise_hz > 0:
        parts.append(scene.render_noise(noise_hz, duration, rng))
    events = scene.Events.concat(parts)
    return events.select(np.flatnonzero(events.t < duration))


def arrival_rates(events, result, source, period):
    """Share of bursts in which each pixel's ON event passes the filter."""
    fates = dict(result.fates)
    bursts = max(1, int(round((events.t.max() - events.t.min()) / period)))
    index = np.flatnonzero((events.label == scene.PERIODIC) & (events.source == source)
                           & (events.p == 1))
    rates = {}
    for i in index.tolist():
        pixel = (int(events.x[i]), int(events.y[i]))
        rates[pixel] = rates.get(pixel, 0) + (fates.get(i, FATE_FILTER) != FATE_FILTER)
    return {pixel: count / bursts for pixel, count in sorted(rates.items())}
