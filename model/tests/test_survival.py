# ============================================================================
# test_survival.py
# Flicker-stage survival of targets and periodic sources
# ============================================================================

import pytest

from espmodel import analysis, scene

DURATION_US = 300_000.0


@pytest.fixture(scope="module")
def events():
    return analysis.flicker_scene(1.0, DURATION_US, 41)


@pytest.mark.parametrize("window,need", analysis.SHIPPED)
def test_flicker_stage_survival(events, window, need):
    table, result = analysis.survival(events, window, need)
    target = table[scene.SIGNAL]
    periodic = table[scene.PERIODIC]
    assert target[1] > 1000 and periodic[1] > 1000
    assert target[2] / target[1] >= 0.95
    assert 1 - periodic[2] / periodic[1] >= 0.90
    counters = result.counters
    assert counters["ACCEPTED"] == (counters["CODED"] + counters["DROP_FILTER"]
                                    + counters["DROP_FLICKER"] + counters["DROP_BUDGET"])


def test_targets_alone_never_lock():
    rng_scene = analysis.flicker_scene(0.0, 200_000.0, 43, periods=())
    table, _ = analysis.survival(rng_scene, 32, 1)
    assert table[scene.SIGNAL][1] > 1000
    assert table[scene.SIGNAL][2] == table[scene.SIGNAL][1]
