# ============================================================================
# flick.py
# Flicker-period detector over 8x8 regions
# ============================================================================

REGIONS = 1200
AGE_LIMIT = 640
MISSES = 5

# region phase codes
FOUNDING = 0      # 0..3, the candidate reference's rank
MATCHING = 4      # 4..9, matches so far plus 3
LOCKED = 10       # 10..15, missed bursts in a row plus 10


def rank(fresh):
    """Fresh-neighbour count of an event in steps of two (0..3)."""
    if fresh >= 7:
        return 3
    if fresh >= 5:
        return 2
    if fresh >= 3:
        return 1
    return 0


class Flicker:
    """Region state on full flicker ticks.

    A region whose age reaches 640 ticks is aged (T0 = t - 640, P = 0,
    founding) before the update for the event, which is what the scrub does
    to it sooner or later. Doing it in the update keeps the drop decision
    independent of when the scrub visits the region.
    """

    def __init__(self):
        self.clear(0)

    def clear(self, tick):
        self.onset = [tick - AGE_LIMIT] * REGIONS
        self.period = [0] * REGIONS
        self.place = [0] * REGIONS
        self.phase = [FOUNDING] * REGIONS

    def event(self, tick, x, y, pol, config, fresh=0):
        """True when the event is dropped."""
        region = (y >> 3) * 40 + (x >> 3)
        if tick - self.onset[region] >= AGE_LIMIT:
            self.onset[region] = tick - AGE_LIMIT
            self.period[region] = 0
            self.phase[region] = FOUNDING
        if pol:
            self._update(region, tick, (y & 7) * 8 + (x & 7), rank(fresh), config)
        return bool(config.fl_en and self.phase[region] >= LOCKED)

    def _update(self, region, tick, place, grade, config):
        interval = tick - self.onset[region]
        period = self.period[region]
        phase = self.phase[region]
        same = place == self.place[region]
        tol = config.tol
        near = period != 0 and abs(interval - period) <= tol
        skip = period != 0 and abs(interval - 2 * period) <= 2 * tol
        late = period == 0 or interval > 2 * period + 2 * tol
        keep = interval <= config.pmax and interval < 512

        if interval < config.tmin:
            # inside the burst
            if phase < MATCHING and period == 0:
                if grade > phase:
                    self.onset[region] = tick
                    self.place[region] = place
                    self.phase[region] = grade
            elif phase < MATCHING and same:
                # the reference after the onset that measured the period
                total = period + interval
                self.onset[region] = tick
                self.period[region] = total if total < 512 else 0
            elif phase > LOCKED and same:
                self.onset[region] = tick
                self.phase[region] = LOCKED
            elif MATCHING <= phase < LOCKED and same:
                self.onset[region] = tick
            return

        if phase < MATCHING and period == 0:
            # second burst of a new pattern measures the period
            if keep:
                self.onset[region] = tick
                self.period[region] = interval
            else:
                self._found(region, tick, place, grade)
        elif near and same:
            if phase >= LOCKED:
                self.phase[region] = LOCKED
            else:
                matches = 1 if phase < MATCHING else phase - MATCHING + 2
                self.phase[region] = LOCKED if matches >= config.K else MATCHING + matches - 1
            self.onset[region] = tick
            if keep:
                self.period[region] = interval
        elif near and phase >= LOCKED:
            # a locked burst led by another place
            if phase == LOCKED + MISSES:
                self._found(region, tick, place, grade)
            else:
                self.onset[region] = tick
                self.phase[region] = phase + 1
        elif skip:
            # one whole burst went by unseen, or the period is half the true one
            if same:
                self.onset[region] = tick
                if phase >= LOCKED:
                    self.phase[region] = LOCKED
                elif keep:
                    self.period[region] = interval
            elif phase >= LOCKED + MISSES - 1:
                self._found(region, tick, place, grade)
            elif phase >= LOCKED:
                self.onset[region] = tick
                self.phase[region] = phase + 2
        elif late:
            self._found(region, tick, place, grade)

    def _found(self, region, tick, place, grade):
        self.onset[region] = tick
        self.place[region] = place
        self.period[region] = 0
        self.phase[region] = FOUNDING + grade
