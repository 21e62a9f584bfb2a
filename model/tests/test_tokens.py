# ============================================================================
# test_tokens.py
# TIME range rule and the dropped-token counter
# ============================================================================

from espmodel import link
from espmodel.chain import COUNTER_NAMES, TIME_ADVANCE_LIMIT, run_head
from espmodel.regs import DEFAULT, with_fields
from espmodel.rx import EVENT, JOIN, LOST, TIME


def stream(*tokens):
    return [(kind, time, x, y, pol, index) for index, (kind, time, x, y, pol) in enumerate(tokens)]


def kinds_times(tokens):
    return [(token[0], token[1]) for token in tokens]


def test_limit_is_four_time_word_spacings():
    assert TIME_ADVANCE_LIMIT == 4 * 64


def test_far_time_rejected_and_counted():
    tokens = stream((JOIN, 1000, 0, 0, 0), (TIME, 1064, 0, 0, 0), (TIME, 1064 + 256, 0, 0, 0),
                    (TIME, 1128, 0, 0, 0), (TIME, 1128 + 255, 0, 0, 0))
    result = run_head(0, tokens)
    assert result.counters["DROP_TOKEN"] == 1
    assert kinds_times(result.filt_out) == [(JOIN, 1000), (TIME, 1064), (TIME, 1128), (TIME, 1383)]
    assert len(result.filt_in) == 5


def test_backward_time_rejected():
    tokens = stream((JOIN, 5000, 0, 0, 0), (TIME, 5040, 0, 0, 0), (TIME, 5039, 0, 0, 0),
                    (TIME, 5040, 0, 0, 0), (TIME, 5100, 0, 0, 0))
    result = run_head(0, tokens)
    assert result.counters["DROP_TOKEN"] == 1
    assert kinds_times(result.filt_out) == [(JOIN, 5000), (TIME, 5040), (TIME, 5040), (TIME, 5100)]


def test_range_wraps_with_sensor_time():
    tokens = stream((JOIN, (1 << 20) - 30, 0, 0, 0), (TIME, 20, 0, 0, 0), (TIME, 70, 0, 0, 0))
    result = run_head(0, tokens)
    assert result.counters["DROP_TOKEN"] == 0
    assert len(result.filt_out) == 3


def test_join_restarts_the_reference():
    # a head that rejoins with its time base moved backwards
    tokens = stream((JOIN, 90000, 0, 0, 0), (TIME, 90060, 0, 0, 0), (LOST, 90060, 0, 0, 0),
                    (JOIN, 300, 0, 0, 0), (TIME, 360, 0, 0, 0), (EVENT, 365, 10, 10, 1))
    result = run_head(0, tokens)
    assert result.counters["DROP_TOKEN"] == 0
    assert kinds_times(result.filt_out)[:5] == [(JOIN, 90000), (TIME, 90060), (LOST, 90060),
                                                (JOIN, 300), (TIME, 360)]


def test_events_are_not_range_checked():
    tokens = stream((JOIN, 0, 0, 0, 0), (TIME, 60, 0, 0, 0), (EVENT, 3000, 5, 5, 1))
    result = run_head(0, tokens)
    assert result.counters["DROP_TOKEN"] == 0
    assert result.counters["ACCEPTED"] == 1


def test_commit_moves_past_a_rejected_time_token():
    config = with_fields(DEFAULT, W=5)
    tokens = stream((JOIN, 0, 0, 0, 0), (TIME, 60, 0, 0, 0), (TIME, 4000, 0, 0, 0),
                    (TIME, 120, 0, 0, 0))
    result = run_head(0, tokens, commits={2: config})
    assert result.counters["DROP_TOKEN"] == 1
    assert [token[5] for token in result.filt_out] == [0, 0, 1]
    assert result.configs[-1] == config


def test_telemetry_carries_the_counter_last():
    assert COUNTER_NAMES[-1] == "DROP_TOKEN"
    assert link.HEAD_NAMES[-1] == "DROP_TOKEN"
    assert link.TELEMETRY_WORDS == 41
    heads = [{"DROP_TOKEN": 7}, {"DROP_TOKEN": 9}]
    body = link.telemetry_body({}, heads)
    assert len(body) == 164
    assert int.from_bytes(body[4 * 25:4 * 26], "big") == 7
    assert int.from_bytes(body[-4:], "big") == 9
