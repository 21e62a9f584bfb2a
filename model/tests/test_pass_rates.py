# ============================================================================
# test_pass_rates.py
# 9-bit filter against the floating-point reference
# ============================================================================

import numpy as np
import pytest

from espmodel import analysis, report
from espmodel.chain import run_head
from espmodel.filt import TickFilter


@pytest.fixture(scope="module")
def table():
    return report.pass_rate_table()


@pytest.mark.parametrize("window,need", analysis.SHIPPED)
def test_pass_rates_within_one_point(table, window, need):
    rows = [r for r in table if r["W"] == window and r["N"] == need]
    assert sorted(r["noise_hz"] for r in rows) == sorted(analysis.NOISE_RATES)
    for r in rows:
        assert r["signal_events"] > 1000 and r["noise_events"] > 100
        assert abs(r["signal_fixed"] - r["signal_float"]) <= 0.01, r
        assert abs(r["noise_fixed"] - r["noise_float"]) <= 0.01, r


def test_vector_decision_is_the_chain_filter():
    events = analysis.moving_scene(2.0, 30_000.0, 5)
    ticks = np.floor(events.t).astype(np.int64) >> 5
    for window, need in ((32, 1), (250, 2)):
        expected = analysis.pass_rates(events, [(window, need)])[0]
        unit = TickFilter()
        decisions = np.array([unit.event(int(t), int(x), int(y), window, need)
                              for t, x, y in zip(ticks, events.x, events.y)])
        signal = events.label == 0
        assert decisions[signal].mean() == expected["signal_fixed"]
    tokens = analysis.direct_tokens(events)
    result = run_head(0, tokens)
    assert result.counters["ACCEPTED"] == len(events)
