# ============================================================================
# filt.py
# Correlation filter: tick model, 9-bit store and float reference
# ============================================================================

import numpy as np

WIDTH = 320
HEIGHT = 240
NEVER = -(1 << 40)
OFFSETS = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))
SWEEP_TICKS = 128
WORDS = WIDTH * (HEIGHT // 3)


def _neighbour_table():
    table = []
    for y in range(HEIGHT):
        for x in range(WIDTH):
            table.append(tuple((y + dy) * WIDTH + x + dx for dx, dy in OFFSETS
                               if 0 <= x + dx < WIDTH and 0 <= y + dy < HEIGHT))
    return table


NEIGHBOURS = _neighbour_table()


class TickFilter:
    """Filter decision on full ticks, equal to the 9-bit store (section 5.1)."""

    def __init__(self):
        self.last = [NEVER] * (WIDTH * HEIGHT)

    def clear(self):
        self.last = [NEVER] * (WIDTH * HEIGHT)

    def forget_word(self, x, group):
        for row in range(3 * group, 3 * group + 3):
            self.last[row * WIDTH + x] = NEVER

    def fresh(self, tick, x, y, window):
        """Fresh neighbours of an event, which is then stored."""
        pixel = y * WIDTH + x
        last = self.last
        count = 0
        for other in NEIGHBOURS[pixel]:
            if tick - last[other] < window:
                count += 1
        last[pixel] = tick
        return count

    def event(self, tick, x, y, window, need):
        return self.fresh(tick, x, y, window) >= need


class NineBitStore:
    """Literal 9-bit store with re-aging on write and a steady sweep."""

    def __init__(self, tick=0):
        self.entries = np.zeros((WIDTH, HEIGHT // 3, 3), dtype=np.int64)
        self.tick = tick
        self.sweep_word = 0
        self.clear(tick)

    def clear(self, tick):
        self.entries[:] = (tick - 256) % 512
        self.tick = tick

    def _reage(self, block, tick):
        stale = ((tick - block) % 512) >= 256
        block[stale] = (tick - 256) % 512

    def advance(self, tick):
        # the sweep covers every word once per SWEEP_TICKS ticks
        steps = tick - self.tick
        flat = self.entries.reshape(-1, 3)
        per_tick = -(-WORDS // SWEEP_TICKS)
        for step in range(1, steps + 1):
            now = self.tick + step
            first = self.sweep_word
            index = (np.arange(first, first + per_tick)) % WORDS
            block = flat[index]
            self._reage(block, now % 512)
            flat[index] = block
            self.sweep_word = (first + per_tick) % WORDS
        self.tick = tick

    def forget_word(self, x, group):
        self.entries[x, group, :] = (self.tick - 256) % 512

    def event(self, tick, x, y, window, need):
        self.advance(tick)
        now = tick % 512
        fresh = 0
        for dx, dy in OFFSETS:
            nx, ny = x + dx, y + dy
            if 0 <= nx < WIDTH and 0 <= ny < HEIGHT:
                if (now - int(self.entries[nx, ny // 3, ny % 3])) % 512 < window:
                    fresh += 1
        word = self.entries[x, y // 3]
        self._reage(word, now)
        word[y % 3] = now
        return fresh >= need


def last_neighbour_times(times, x, y):
    """For each event, the time of the latest earlier event at each neighbour.

    Events are taken in the given order. Missing neighbours give NaN.
    """
    count = len(times)
    pixel = y.astype(np.int64) * WIDTH + x.astype(np.int64)
    order = np.lexsort((np.arange(count), pixel))
    keys = pixel[order] * (count + 1) + order
    result = np.full((count, 8), np.nan)
    for k, (dx, dy) in enumerate(OFFSETS):
        nx, ny = x + dx, y + dy
        inside = (nx >= 0) & (nx < WIDTH) & (ny >= 0) & (ny < HEIGHT)
        other = ny.astype(np.int64) * WIDTH + nx.astype(np.int64)
        query = other * (count + 1) + np.arange(count)
        found = np.searchsorted(keys, query, side="left") - 1
        valid = inside & (found >= 0)
        found = np.clip(found, 0, max(count - 1, 0))
        if count:
            match = valid & (pixel[order][found] == other)
            result[match, k] = times[order[found[match]]]
    return result


def tick_pass(ticks, x, y, window, need, neighbours=None):
    """Vectorised tick decision for a stream without clears."""
    if neighbours is None:
        neighbours = last_neighbour_times(ticks.astype(float), x, y)
    fresh = (ticks[:, None] - neighbours) < window
    return fresh.sum(axis=1) >= need


def float_pass(times_us, x, y, window, need, neighbours=None):
    """Floating-point reference: full timestamps, window of W * 32 us."""
    if neighbours is None:
        neighbours = last_neighbour_times(times_us, x, y)
    fresh = (times_us[:, None] - neighbours) < window * 32.0
    return fresh.sum(axis=1) >= need
