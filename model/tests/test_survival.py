# ============================================================================
# test_survival.py
# Flicker-stage survival of targets and periodic sources
# ============================================================================

import pytest

from espmodel import analysis, flick, scene

DURATION_US = 1_000_000.0


def stage(table):
    target = table[scene.SIGNAL]
    periodic = table[scene.PERIODIC]
    assert target[1] > 1000 and periodic[1] > 1000
    return target[2] / target[1], 1 - periodic[2] / periodic[1]


@pytest.fixture(scope="module")
def events():
    return analysis.flicker_scene(1.0, DURATION_US, 41)


@pytest.mark.parametrize("window,need", analysis.SHIPPED)
def test_flicker_stage_survival(events, window, need):
    table, result = analysis.survival(events, window, need)
    survival, loss = stage(table)
    assert survival >= 0.95
    assert loss >= 0.90
    counters = result.counters
    assert counters["ACCEPTED"] == (counters["CODED"] + counters["DROP_FILTER"]
                                    + counters["DROP_FLICKER"] + counters["DROP_BUDGET"])


def test_fixed_order_sources():
    events = analysis.flicker_scene(1.0, DURATION_US, 42, ordered=True)
    survival, loss = stage(analysis.survival(events, 32, 1)[0])
    assert survival >= 0.95
    assert loss >= 0.90


def test_targets_alone_never_lock():
    rng_scene = analysis.flicker_scene(0.0, 200_000.0, 43, layout=())
    table, _ = analysis.survival(rng_scene, 32, 1)
    assert table[scene.SIGNAL][1] > 1000
    assert table[scene.SIGNAL][2] == table[scene.SIGNAL][1]


def test_loss_check_fails_on_a_first_miss_unlock(events, monkeypatch):
    # the survival check must see a detector that unlocks at the first miss
    monkeypatch.setattr(flick, "MISSES", 0)
    _, loss = stage(analysis.survival(events, 32, 2)[0])
    assert loss < 0.90
