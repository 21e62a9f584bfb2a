# ============================================================================
# test_filter.py
# Tick filter against the 9-bit store and the vector form
# ============================================================================

import numpy as np
import pytest

from espmodel import filt
from espmodel.chain import run_head
from espmodel.regs import DEFAULT, with_fields
from espmodel.rx import EVENT, JOIN, TIME


def dense_stream(seed, count=6000, span_ticks=2000, area=(12, 9)):
    rng = np.random.default_rng(seed)
    ticks = np.sort(rng.integers(0, span_ticks, count))
    return ticks, rng.integers(0, area[0], count), rng.integers(0, area[1], count)


@pytest.mark.parametrize("window,need", [(1, 1), (2, 1), (32, 1), (32, 2), (64, 2), (128, 1),
                                         (250, 2), (255, 8)])
def test_nine_bit_store_equals_tick_model(window, need):
    ticks, x, y = dense_stream(window * 7 + need, span_ticks=5000)
    model = filt.TickFilter()
    store = filt.NineBitStore()
    vector = filt.tick_pass(ticks, x, y, window, need)
    for k in range(len(ticks)):
        a = model.event(int(ticks[k]), int(x[k]), int(y[k]), window, need)
        b = store.event(int(ticks[k]), int(x[k]), int(y[k]), window, need)
        assert a == b == vector[k], f"event {k}"


def test_long_gaps_never_alias():
    # quiet spells of 300 to 900 ticks around the wrap of the 9-bit field
    model = filt.TickFilter()
    store = filt.NineBitStore()
    tick = 0
    rng = np.random.default_rng(9)
    for _ in range(400):
        tick += int(rng.choice([0, 1, 5, 255, 256, 300, 511, 512, 900]))
        x, y = int(rng.integers(3)), int(rng.integers(3))
        assert model.event(tick, x, y, 255, 1) == store.event(tick, x, y, 255, 1)


def test_frame_edges_count_only_inside_neighbours():
    model = filt.TickFilter()
    model.event(10, 1, 0, 32, 1)
    model.event(10, 0, 1, 32, 1)
    model.event(10, 1, 1, 32, 1)
    assert model.event(10, 0, 0, 32, 3)
    assert not model.event(10, 319, 239, 32, 1)


def test_join_clears_and_errors_forget_words():
    tokens = [(JOIN, 0, 0, 0, 0, -1), (EVENT, 100, 10, 10, 1, -1), (EVENT, 101, 11, 10, 1, -1),
              (EVENT, 102, 12, 10, 1, -1), (JOIN, 5000, 0, 0, 0, -1), (EVENT, 5001, 13, 10, 1, -1),
              (EVENT, 5002, 14, 10, 1, -1), (TIME, 5010, 0, 0, 0, -1), (EVENT, 5011, 14, 11, 1, -1)]
    result = run_head(0, tokens)
    passed = [t[1] for t in result.filt_out if t[0] == EVENT]
    assert passed == [101, 102, 5002, 5011]
    # a double-bit error on the word of (14, 9..11) before the last event
    result = run_head(0, tokens, errors=[(8, 14, 3)])
    passed = [t[1] for t in result.filt_out if t[0] == EVENT]
    assert passed == [101, 102, 5002, 5011]
    result = run_head(0, tokens, errors=[(8, 13, 3), (8, 14, 3)])
    assert [t[1] for t in result.filt_out if t[0] == EVENT] == [101, 102, 5002]


def test_window_switches_at_commit():
    tokens = [(JOIN, 0, 0, 0, 0, -1), (EVENT, 0, 5, 5, 1, -1), (TIME, 40, 0, 0, 0, -1),
              (EVENT, 40, 6, 5, 1, -1), (TIME, 80, 0, 0, 0, -1), (EVENT, 80, 7, 5, 1, -1)]
    narrow = with_fields(DEFAULT, W=1)
    result = run_head(0, tokens, commits={4: narrow})
    assert [t[1] for t in result.filt_out if t[0] == EVENT] == [40]
    assert result.configs == [DEFAULT, narrow]
    with pytest.raises(ValueError):
        run_head(0, tokens, commits={3: narrow})
