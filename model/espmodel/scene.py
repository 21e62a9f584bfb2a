# ============================================================================
# scene.py
# Synthetic event scenes with labelled sources
# ============================================================================

"""Synthetic scenes for one 320 x 240 head.

Target footprint. A moving target is a point or a straight edge segment that
moves at constant velocity. Its footprint at time t is the set of pixels
(floor(x), floor(y)) holding at least one of its sample points, which lie
every half pixel along the segment (a point has one). A pixel that enters
the footprint gives an ON event and a pixel that leaves it gives an OFF
event, both labelled SIGNAL. These are the moving-target events of the
survival figures. Noise that happens to land on a footprint pixel keeps its
NOISE label, and nothing is emitted when a target appears or vanishes.

Periodic sources are rectangles that switch on and off with a fixed period.
At each switch-on every pixel of the rectangle gives an ON event, and at each
switch-off an OFF event, each with the firing probability of the source. A
pixel fires after its own fixed latency plus a random jitter. With no spread
and a jitter of one tick (32 us) the readout order is random in every burst,
and with a spread wider than the jitter it repeats. Their events are labelled
PERIODIC.

Background noise is a Bernoulli process of the given rate per pixel, each
event with a random polarity, labelled NOISE.

Cluster sequences are fixed streams of events at a steady spacing. The
clusters are visited in turn, and each steps through its square of pixels
in raster order, so with clusters far apart every event is coded ABS and,
after the first of each cluster, has a fresh neighbour. Their events are
labelled SIGNAL.
"""

import math
from dataclasses import dataclass

import numpy as np

WIDTH = 320
HEIGHT = 240

SIGNAL, NOISE, PERIODIC = 0, 1, 2
LABEL_NAMES = ("signal", "noise", "periodic")


@dataclass
class Events:
    t: np.ndarray       # scene time in us, float
    x: np.ndarray
    y: np.ndarray
    p: np.ndarray
    label: np.ndarray
    source: np.ndarray

    def __len__(self):
        return len(self.t)

    @classmethod
    def empty(cls):
        return cls(np.zeros(0), *(np.zeros(0, dtype=np.int64) for _ in range(5)))

    @classmethod
    def concat(cls, parts):
        parts = [part for part in parts if len(part)]
        if not parts:
            return cls.empty()
        merged = cls(*(np.concatenate([getattr(part, name) for part in parts])
                       for name in ("t", "x", "y", "p", "label", "source")))
        return merged.sorted()

    def sorted(self):
        order = np.argsort(self.t, kind="stable")
        return self.select(order)

    def select(self, index):
        return Events(self.t[index], self.x[index], self.y[index], self.p[index],
                      self.label[index], self.source[index])


@dataclass
class Target:
    x: float
    y: float
    vx: float                 # pixels per second
    vy: float
    length: float = 0.0       # 0 for a point
    angle: float = 90.0       # edge direction in degrees
    start: float = 0.0        # us
    stop: float = math.inf


@dataclass
class Periodic:
    x: int
    y: int
    width: int = 3
    height: int = 3
    period: float = 2000.0    # us
    duty: float = 0.5
    phase: float = 0.0
    start: float = 0.0
    stop: float = math.inf
    spread: float = 2.0       # latency step between pixels, us
    jitter: float = 0.5       # random latency added per event, us
    fire: float = 1.0         # probability that a pixel fires at an edge


def _samples(target):
    if target.length <= 0:
        return [(target.x, target.y)]
    count = max(2, int(round(target.length * 2)) + 1)
    direction = math.radians(target.angle)
    ux, uy = math.cos(direction), math.sin(direction)
    half = target.length / 2
    return [(target.x + (-half + target.length * i / (count - 1)) * ux,
             target.y + (-half + target.length * i / (count - 1)) * uy)
            for i in range(count)]


def _crossings(position, speed, start, stop):
    """Times in us at which floor(position + speed * (t - start)) changes."""
    if speed == 0 or stop <= start:
        return np.zeros(0)
    per_us = speed * 1e-6
    end = position + per_us * (stop - start)
    low, high = sorted((position, end))
    borders = np.arange(math.floor(low) + 1, math.ceil(high))
    if speed < 0:
        borders = borders[::-1]
    return start + (borders - position) / per_us


def render_target(target, duration, index, rng, jitter=1.0):
    stop = min(target.stop, duration)
    if stop <= target.start:
        return Events.empty()
    changes = []
    for sample, (x0, y0) in enumerate(_samples(target)):
        times = np.concatenate([_crossings(x0, target.vx, target.start, stop),
                                _crossings(y0, target.vy, target.start, stop)])
        for time in np.sort(times):
            changes.append((time, sample))
    changes.sort()

    def pixel(sample, time):
        x0, y0 = samples[sample]
        dt = (time - target.start) * 1e-6
        return (math.floor(x0 + target.vx * dt + 1e-9 * math.copysign(1, target.vx or 1)),
                math.floor(y0 + target.vy * dt + 1e-9 * math.copysign(1, target.vy or 1)))

    samples = _samples(target)
    occupancy = {}
    where = []
    for sample in range(len(samples)):
        position = pixel(sample, target.start)
        where.append(position)
        occupancy[position] = occupancy.get(position, 0) + 1

    out_t, out_x, out_y, out_p = [], [], [], []
    for time, sample in changes:
        old = where[sample]
        new = pixel(sample, time)
        if new == old:
            continue
        where[sample] = new
        occupancy[old] -= 1
        if occupancy[old] == 0:
            del occupancy[old]
            out_t.append(time)
            out_x.append(old[0])
            out_y.append(old[1])
            out_p.append(0)
        if new not in occupancy:
            out_t.append(time)
            out_x.append(new[0])
            out_y.append(new[1])
            out_p.append(1)
        occupancy[new] = occupancy.get(new, 0) + 1

    t = np.array(out_t) + rng.uniform(0, jitter, len(out_t))
    events = Events(t, np.array(out_x, dtype=np.int64), np.array(out_y, dtype=np.int64),
                    np.array(out_p, dtype=np.int64), np.full(len(out_t), SIGNAL),
                    np.full(len(out_t), index))
    return _inside(events)


def render_periodic(source, duration, index, rng):
    stop = min(source.stop, duration)
    pixels = [(source.x + i, source.y + j)
              for j in range(source.height) for i in range(source.width)]
    latency = rng.permutation(len(pixels)) * source.spread
    out = []
    k = math.floor((source.start - source.phase) / source.period)
    while True:
        on = source.phase + k * source.period
        off = on + source.duty * source.period
        k += 1
        if on >= stop:
            break
        for edge, polarity in ((on, 1), (off, 0)):
            if source.start <= edge < stop:
                jitter = rng.uniform(0, source.jitter, len(pixels))
                fired = (rng.uniform(size=len(pixels)) < source.fire if source.fire < 1
                         else np.ones(len(pixels), dtype=bool))
                for (x, y), delay, extra, fires in zip(pixels, latency, jitter, fired):
                    if fires:
                        out.append((edge + delay + extra, x, y, polarity))
    if not out:
        return Events.empty()
    t, x, y, p = (np.array(column) for column in zip(*out))
    events = Events(t.astype(float), x.astype(np.int64), y.astype(np.int64),
                    p.astype(np.int64), np.full(len(t), PERIODIC), np.full(len(t), index))
    return _inside(events)


def render_noise(rate_hz, duration, rng, start=0.0):
    count = rng.poisson(rate_hz * WIDTH * HEIGHT * (duration - start) * 1e-6)
    return Events(rng.uniform(start, duration, count),
                  rng.integers(0, WIDTH, count), rng.integers(0, HEIGHT, count),
                  rng.integers(0, 2, count), np.full(count, NOISE), np.full(count, -1))


def _inside(events):
    keep = (events.x >= 0) & (events.x < WIDTH) & (events.y >= 0) & (events.y < HEIGHT)
    keep &= events.t >= 0
    return events.select(np.flatnonzero(keep))


def random_targets(rng, count, duration, speed=(500.0, 5000.0), edge_fraction=0.5,
                   length=(4.0, 16.0)):
    """Targets that cross the frame at random times, directions and speeds."""
    targets = []
    for _ in range(count):
        value = rng.uniform(*speed)
        heading = rng.uniform(0, 2 * math.pi)
        vx, vy = value * math.cos(heading), value * math.sin(heading)
        start = rng.uniform(-0.5, 1.0) * duration
        x, y = rng.uniform(20, WIDTH - 20), rng.uniform(20, HEIGHT - 20)
        edge = rng.uniform() < edge_fraction
        targets.append(Target(
            x=x, y=y, vx=vx, vy=vy,
            length=rng.uniform(*length) if edge else 0.0,
            angle=math.degrees(heading) + 90.0 + rng.uniform(-30, 30),
            start=max(start, 0.0), stop=max(start, 0.0) + 0.6 * duration))
    return targets


def build(targets=(), periodic=(), noise_hz=0.0, duration=1000.0, seed=0, jitter=1.0):
    rng = np.random.default_rng(seed)
    parts = [render_target(target, duration, i, rng, jitter) for i, target in enumerate(targets)]
    parts += [render_periodic(source, duration, i, rng) for i, source in enumerate(periodic)]
    if noise_hz > 0:
        parts.append(render_noise(noise_hz, duration, rng))
    events = Events.concat(parts)
    return events.select(np.flatnonzero(events.t < duration))


@dataclass
class Flash:
    x: int
    y: int
    width: int
    height: int
    time: float
    spread: float = 50.0     # us over which the pixels fire


def render_flash(flash, rng):
    xs, ys = np.meshgrid(np.arange(flash.x, flash.x + flash.width),
                         np.arange(flash.y, flash.y + flash.height))
    count = xs.size
    events = Events(flash.time + rng.uniform(0, flash.spread, count),
                    xs.ravel().astype(np.int64), ys.ravel().astype(np.int64),
                    np.ones(count, dtype=np.int64), np.full(count, SIGNAL), np.full(count, -2))
    return _inside(events)


@dataclass
class Clusters:
    places: list             # top-left pixel (x, y) of each cluster
    count: int
    start: float = 0.0       # us
    spacing: float = 0.112   # us between events, 7 word slots
    size: int = 3
    polarity: int = 1


def render_clusters(clusters, index):
    k = np.arange(clusters.count)
    places = np.array(clusters.places, dtype=np.int64).reshape(-1, 2)
    place = places[k % len(places)]
    pixel = (k // len(places)) % (clusters.size * clusters.size)
    events = Events(clusters.start + k * clusters.spacing,
                    place[:, 0] + pixel % clusters.size, place[:, 1] + pixel // clusters.size,
                    np.full(clusters.count, clusters.polarity, dtype=np.int64),
                    np.full(clusters.count, SIGNAL), np.full(clusters.count, index))
    return _inside(events)
