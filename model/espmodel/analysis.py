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


FLICKER_PERIODS = (600.0, 1000.0, 2000.0, 5000.0, 9000.0)


def flicker_scene(noise_hz, duration, seed, targets_per_ms=0.1, speed=(80.0, 1900.0),
                  periods=FLICKER_PERIODS, ordered=True):
    """Moving targets slow enough to give onsets in the detector's period
    range, and blinking sources of several periods and sizes."""
    rng = np.random.default_rng(seed)
    count = max(1, int(round(targets_per_ms * duration / 1000.0)))
    targets = scene.random_targets(rng, count, duration, speed, 0.5)
    sources = []
    for i, period in enumerate(periods):
        size = 1 + i % 4
        sources.append(scene.Periodic(x=int(rng.integers(10, scene.WIDTH - 20)),
                                      y=int(rng.integers(10, scene.HEIGHT - 20)),
                                      width=size, height=size, period=period,
                                      duty=float(rng.uniform(0.2, 0.8)),
                                      phase=float(rng.uniform(0, period)),
                                      spread=2.0 if ordered else 0.0,
                                      jitter=0.5 if ordered else 5.0))
    parts = [scene.render_target(t, duration, i, rng) for i, t in enumerate(targets)]
    parts += [scene.render_periodic(s, duration, i, rng) for i, s in enumerate(sources)]
    if noise_hz > 0:
        parts.append(scene.render_noise(noise_hz, duration, rng))
    events = scene.Events.concat(parts)
    return events.select(np.flatnonzero(events.t < duration))
