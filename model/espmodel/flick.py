# ============================================================================
# flick.py
# Flicker-period detector over 8x8 regions
# ============================================================================

REGIONS = 1200
AGE_LIMIT = 512


class Flicker:
    """Region state on full flicker ticks.

    A region whose age reaches 512 ticks is aged (T0 = t - 512, C = 0) before
    the update for the event, which is what the scrub does to it sooner or
    later. Doing it in the update keeps the drop decision independent of when
    the scrub visits the region.
    """

    def __init__(self):
        self.clear(0)

    def clear(self, tick):
        self.onset = [tick - AGE_LIMIT] * REGIONS
        self.period = [0] * REGIONS
        self.place = [0] * REGIONS
        self.count = [0] * REGIONS

    def event(self, tick, x, y, pol, config):
        """True when the event is dropped."""
        region = (y >> 3) * 40 + (x >> 3)
        if tick - self.onset[region] >= AGE_LIMIT:
            self.onset[region] = tick - AGE_LIMIT
            self.count[region] = 0
        if pol:
            interval = tick - self.onset[region]
            if interval >= config.tmin:
                place = (y & 7) * 8 + (x & 7)
                period = self.period[region]
                if place == self.place[region] and period and abs(interval - period) <= config.tol:
                    self.count[region] = min(self.count[region] + 1, 7)
                    self.onset[region] = tick
                    self.period[region] = interval
                elif period == 0 or interval > period + config.tol:
                    self.count[region] = 0
                    self.onset[region] = tick
                    self.place[region] = place
                    self.period[region] = interval if interval <= config.pmax else 0
        locked = self.count[region] >= config.K
        return bool(config.fl_en and locked)
