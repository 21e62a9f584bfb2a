# ============================================================================
# rate.py
# Sustained and peak token buckets in sensor time
# ============================================================================

MASK = (1 << 20) - 1
REFILL_CAP = 127
ONE = 256


class Rate:
    def __init__(self, config):
        self.config = config
        self.sustained = config.D * ONE
        self.peak = config.DP * ONE
        self.reference = 0

    def join(self, time):
        self.reference = time

    def refill(self, time):
        step = min((time - self.reference) & MASK, REFILL_CAP)
        self.reference = time
        config = self.config
        self.sustained = min(self.sustained + config.R * step, config.D * ONE)
        self.peak = min(self.peak + config.P * step, config.DP * ONE)

    def load(self, config):
        self.config = config
        self.sustained = min(self.sustained, config.D * ONE)
        self.peak = min(self.peak, config.DP * ONE)

    def take(self):
        if self.sustained >= ONE and self.peak >= ONE:
            self.sustained -= ONE
            self.peak -= ONE
            return True
        return False
