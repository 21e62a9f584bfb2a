# ============================================================================
# test_flick_rate.py
# Flicker detector and rate controller rules
# ============================================================================

import numpy as np

from espmodel.chain import run_head
from espmodel.flick import Flicker
from espmodel.rate import Rate
from espmodel.regs import DEFAULT, with_fields
from espmodel.rx import EVENT, JOIN, TIME


def blink(unit, start, count, places, period=40, fresh=4, config=DEFAULT):
    """ON events of one burst per period, places in the given order."""
    dropped = []
    for k in range(count):
        tick = start + period * k
        for x, y in places(k):
            dropped.append(unit.event(tick, x, y, 1, config, fresh))
    return dropped


def test_blinking_place_locks_after_k_matches():
    unit = Flicker()
    unit.clear(0)
    dropped = []
    for k in range(10):
        tick = 1000 + 40 * k + (k % 2)
        dropped.append(unit.event(tick, 17, 9, 1, DEFAULT))
        dropped.append(unit.event(tick + 20, 18, 9, 0, DEFAULT))
    # founding, period measured, then three matches lock (K = 3)
    assert dropped[:8] == [False] * 8
    assert dropped[8:] == [True] * 12


def test_reference_found_anywhere_in_the_burst():
    unit = Flicker()
    unit.clear(0)
    # the reference (17, 9) has the most fresh neighbours and fires last
    # in the founding burst, then at a different position in every burst
    for k in range(12):
        tick = 1000 + 40 * k
        order = [(16, 9, 2), (17, 9, 8), (18, 9, 3)]
        order = order[k % 3:] + order[:k % 3]
        for x, y, fresh in order:
            locked = unit.event(tick, x, y, 1, DEFAULT, fresh)
    assert locked
    region = (9 >> 3) * 40 + (17 >> 3)
    assert unit.place[region] == (9 & 7) * 8 + (17 & 7)


def test_moving_onsets_never_lock():
    unit = Flicker()
    unit.clear(0)
    for k in range(40):
        assert not unit.event(1000 + 40 * k, 8 + k % 8, 16, 1, DEFAULT)


def test_lock_survives_five_misses_and_ends_at_the_sixth():
    unit = Flicker()
    unit.clear(0)
    assert blink(unit, 1000, 5, lambda k: [(3, 3)])[-1]
    # five bursts led by another place without the reference stay locked
    assert all(blink(unit, 1200, 5, lambda k: [(4, 3)]))
    # the sixth burst without it unlocks the region
    assert not unit.event(1400, 4, 3, 1, DEFAULT)


def test_reference_after_another_place_renews_the_lock():
    unit = Flicker()
    unit.clear(0)
    blink(unit, 1000, 5, lambda k: [(3, 3)])
    for k in range(20):
        tick = 1200 + 40 * k
        assert unit.event(tick, 4, 3, 1, DEFAULT)
        if k % 5 != 4:
            assert unit.event(tick + 1, 3, 3, 1, DEFAULT)


def test_unseen_burst_counts_two_misses():
    unit = Flicker()
    unit.clear(0)
    blink(unit, 1000, 5, lambda k: [(3, 3)])
    # nothing at 1200, another place at 1240: two misses
    assert unit.event(1240, 4, 3, 1, DEFAULT)
    assert unit.event(1280, 4, 3, 1, DEFAULT)
    assert unit.event(1320, 4, 3, 1, DEFAULT)
    # four misses, then one more unseen burst ends the lock
    assert not unit.event(1400, 4, 3, 1, DEFAULT)


def test_late_onset_ends_the_lock_and_region_ages_out():
    unit = Flicker()
    unit.clear(0)
    blink(unit, 1000, 5, lambda k: [(3, 3)])
    assert unit.event(1160 + 1, 4, 3, 0, DEFAULT)
    # an onset between the period and twice the period is ignored
    assert unit.event(1160 + 60, 5, 3, 1, DEFAULT)
    # one later than twice the period plus twice the tolerance restarts
    assert not unit.event(1160 + 85, 3, 3, 1, DEFAULT)
    unit.clear(0)
    blink(unit, 1000, 5, lambda k: [(3, 3)])
    assert unit.event(1160 + 600, 4, 3, 0, DEFAULT)
    # an OFF event 640 ticks after the last onset meets an aged region
    assert not unit.event(1160 + 640, 4, 3, 0, DEFAULT)


def test_states_fit_the_region_word():
    rng = np.random.default_rng(3)
    unit = Flicker()
    unit.clear(0)
    tick = 1000
    for _ in range(20000):
        tick += int(rng.choice([0, 0, 1, 17, 40, 41]))
        x = int(rng.integers(0, 16))
        unit.event(tick, x, int(rng.integers(0, 8)), int(rng.integers(2)), DEFAULT,
                   int(rng.integers(0, 9)))
        region = x >> 3
        assert 0 <= unit.period[region] < 512
        assert 0 <= unit.phase[region] < 16
        assert 0 <= tick - unit.onset[region] <= 640


def test_disabled_detector_drops_nothing():
    unit = Flicker()
    off = with_fields(DEFAULT, fl_en=0)
    assert not any(unit.event(1000 + 40 * k, 3, 3, 1, off) for k in range(12))


def test_budget_never_exceeded():
    config = with_fields(DEFAULT, R=64, D=50, P=512, DP=8)
    rng = np.random.default_rng(5)
    tokens = [(JOIN, 0, 0, 0, 0, -1), (TIME, 1, 0, 0, 0, -1)]
    time = 1
    for _ in range(20000):
        time += int(rng.choice([0, 0, 0, 1, 3, 50]))
        tokens.append((EVENT, time, int(rng.integers(320)), int(rng.integers(240)), 1, -1))
    result = run_head(0, tokens, commits={1: with_fields(config, W=255, N=1, fl_en=0)})
    passed = np.array([t[1] for t in result.rate_out if t[0] == EVENT])
    # any window of length L passes at most D + R * L / 256 and DP + P * L / 256 events
    for length in (1, 10, 100, 1000, 5000):
        for start in range(0, int(time), 997):
            inside = ((passed >= start) & (passed < start + length)).sum()
            assert inside <= 50 + 64 * (length + 1) / 256 + 1
            assert inside <= 8 + 512 * (length + 1) / 256 + 1
    counters = result.counters
    assert counters["ACCEPTED"] == (counters["CODED"] + counters["DROP_FILTER"]
                                    + counters["DROP_FLICKER"] + counters["DROP_BUDGET"])


def test_commit_clamps_levels_and_join_keeps_them():
    unit = Rate(DEFAULT)
    unit.join(0)
    unit.load(with_fields(DEFAULT, D=3, DP=1024))
    assert unit.sustained == 3 * 256
    assert [unit.take() for _ in range(4)] == [True, True, True, False]
    unit.refill(127 + 500)
    assert unit.sustained == 3 * 256
    unit.sustained = 0
    unit.join(10)
    unit.refill(11)
    assert unit.sustained == min(DEFAULT.R, 3 * 256)
    unit.refill(11 + 1000)
    assert unit.sustained == 3 * 256


def test_lost_mark_refills_nothing_extra():
    unit = Rate(with_fields(DEFAULT, D=600000))
    unit.sustained = 0
    unit.join(100)
    unit.refill(100)
    assert unit.sustained == 0


def test_refill_is_capped_at_127_us():
    unit = Rate(with_fields(DEFAULT, D=600000))
    unit.sustained = 0
    unit.peak = 0
    unit.join(100)
    unit.refill(600)
    assert unit.sustained == DEFAULT.R * 127
    assert unit.peak == min(DEFAULT.P * 127, DEFAULT.DP * 256)
    unit.refill(600 + 3)
    assert unit.sustained == DEFAULT.R * 130
    # the reference wraps with the 20-bit time
    unit.refill(5)
    assert unit.sustained == DEFAULT.R * (130 + 127)
