# ============================================================================
# test_rx.py
# Receiver checks, loss, slips and rejoin
# ============================================================================

import numpy as np
import pytest

from espmodel import rx, scene, sensor
from espmodel.rx import EVENT, JOIN, LOST, TIME


def scene_events(seed=1, duration=1500.0, noise=20.0):
    return scene.build([scene.Target(20, 30, 9000, 2000, length=10, angle=80)], [],
                       noise, duration, seed)


def stream_and_tokens(events, duration, faults=(), start=1000):
    stream = sensor.build(events, duration, start, faults, tail=100)
    return stream, rx.receive(stream.word, stream.directives)


def delivered(result, stream):
    return [stream.event[t[5]] for t in result.tokens if t[0] == EVENT]


def test_clean_stream_delivers_every_event_in_order():
    events = scene_events()
    stream, result = stream_and_tokens(events, 1500.0)
    assert result.bad_words == 0 and result.lost == 0 and result.joins == 1
    assert delivered(result, stream) == list(range(len(events)))
    times = [t[1] for t in result.tokens if t[0] == EVENT]
    assert times == (np.floor(events.t).astype(int) + 1000).tolist()
    stamps = [t[1] for t in result.tokens if t[0] in (TIME, JOIN)]
    assert stamps == sorted(set(stamps))


def test_isolated_bad_words_are_dropped_and_counted():
    events = scene_events()
    stream, result = stream_and_tokens(events, 1500.0, [sensor.Fault("bad", 400.0, count=3, spacing=6),
                                                        sensor.Fault("bad", 900.0, count=8, spacing=17)])
    assert result.bad_words == 11 and result.lost == 0
    corrupted = {e for e in stream.event[np.flatnonzero(
        (stream.word & 0x3F) != np.array([sensor.crc6(int(w)) for w in stream.word]) & 0x3F)]
        if e >= 0}
    got = delivered(result, stream)
    assert set(got).isdisjoint(corrupted)
    assert len(got) + len([e for e in corrupted]) <= len(events)


def test_four_bad_words_in_sixteen_lose_sync_and_rejoin():
    events = scene_events()
    stream, result = stream_and_tokens(events, 1500.0, [sensor.Fault("bad", 600.0, count=4, spacing=5)])
    kinds = [t[0] for t in result.tokens]
    assert result.lost == 1 and result.joins == 2 and result.bad_words == 4
    lost_at = kinds.index(LOST)
    assert kinds[lost_at + 1] == JOIN
    # nothing but the corrupted words and the confirmation gap is missing
    assert len(delivered(result, stream)) >= len(events) - 4 - result.resync


@pytest.mark.parametrize("bits", range(1, 8))
def test_slip_loses_sync_and_rejoins_without_garbage(bits):
    events = scene_events(seed=bits)
    stream, result = stream_and_tokens(events, 1500.0, [sensor.Fault("slip", 700.0, bits=bits)])
    assert result.lost == 1 and result.joins == 2
    assert result.bad_words >= 4
    for token in result.tokens:
        if token[0] == EVENT:
            assert token[5] >= 0, "event taken from a misaligned window"
    after = [t for t in result.tokens if t[0] == EVENT][-5:]
    assert [stream.event[t[5]] for t in after] == list(range(len(events) - 5, len(events)))


def test_clock_stop_gives_lost_then_join_at_new_time_base():
    events = scene_events(duration=3000.0, noise=5.0)
    stream, result = stream_and_tokens(
        events, 3000.0, [sensor.Fault("stop", 1000.0, duration=500.0, jump=-900)], start=5000)
    joins = [t for t in result.tokens if t[0] == JOIN]
    losts = [t for t in result.tokens if t[0] == LOST]
    assert len(joins) == 2 and len(losts) == 1
    assert losts[0][1] < 6000
    assert 5000 + 1500 - 900 <= joins[1][1] <= 5000 + 1500 - 900 + 2
    assert ("Z", 31250) == tuple(d[1:] for d in stream.directives if d[1] == "Z")[0]


def test_clock_loss_takes_the_words_of_its_last_32_bit_times():
    words = [sensor.time_word(500)] * 20
    words += [sensor.event_word(10 * k, 7, 1, 500) for k in range(1, 9)]
    after = [sensor.time_word(600)] * 20 + [sensor.event_word(3, 4, 0, 600)]
    result = rx.receive(words + after, [(len(words), "Z", 100)])
    kept = [t[2] for t in result.tokens if t[0] == EVENT]
    assert kept == [10, 20, 30, 40, 3]
    assert [t[0] for t in result.tokens] == [JOIN, 0, 0, 0, 0, LOST, JOIN, 0]
    assert result.tokens[5][1] == 500 and result.bad_words == 0


def stop_inside_a_word(extra, corrupt=None):
    """Eight events, extra bit times and a clock loss. Event k (1 to 8) ends
    8 * (8 - k) + extra bit times before the clock stops."""
    words = [sensor.time_word(500)] * 20
    words += [sensor.event_word(10 * k, 7, 1, 500) for k in range(1, 9)]
    if corrupt is not None:
        words[19 + corrupt] ^= 1
    after = [sensor.time_word(600)] * 20 + [sensor.event_word(3, 4, 0, 600)]
    directives = [(28, "K", extra)] if extra else []
    return words + after, directives + [(28, "Z", 100)]


@pytest.mark.parametrize("phase", range(4))
@pytest.mark.parametrize("extra", range(8))
def test_clock_loss_writes_a_word_from_28_bit_times_plus_the_phase(extra, phase):
    words, directives = stop_inside_a_word(extra)
    result = rx.receive(words, directives, phase)
    kept = [t[2] for t in result.tokens if t[0] == EVENT]
    assert kept == [10 * k for k in range(1, 9) if 8 * (8 - k) + extra >= 28 + phase] + [3]
    assert [t[0] for t in result.tokens].count(LOST) == 1


@pytest.mark.parametrize("phase", range(4))
@pytest.mark.parametrize("extra", range(8))
def test_clock_loss_counts_a_bad_word_from_24_bit_times_plus_the_phase(extra, phase):
    words, directives = stop_inside_a_word(extra, corrupt=5)
    result = rx.receive(words, directives, [phase])
    assert result.bad_words == (24 + extra >= 24 + phase)
    assert 50 not in [t[2] for t in result.tokens if t[0] == EVENT]


def test_clock_loss_outcome_without_the_phase():
    # 31 bit times write a word and 27 count a bad one at every phase
    words, directives = stop_inside_a_word(7)
    assert [t[2] for t in rx.receive(words, directives).tokens if t[0] == EVENT] == [
        10, 20, 30, 40, 50, 3]
    words, directives = stop_inside_a_word(3, corrupt=5)
    assert rx.receive(words, directives).bad_words == 1

    # a stop at a word boundary decides every word
    words, directives = stop_inside_a_word(0)
    assert len({tuple(rx.receive(words, directives, phase).tokens) for phase in range(4)}) == 1

    # 28 to 30 bit times leave a word's write to the phase
    for extra in (4, 5, 6):
        words, directives = stop_inside_a_word(extra)
        with pytest.raises(rx.PhaseError):
            rx.receive(words, directives)


def test_short_pause_is_not_a_loss():
    events = scene_events()
    stream, result = stream_and_tokens(events, 1500.0, [sensor.Fault("stop", 500.0, duration=0.4)])
    assert result.lost == 0 and len(delivered(result, stream)) == len(events)


def test_time_checks():
    words = [sensor.time_word(t) for t in (100, 100, 101)]
    words += [sensor.event_word(5, 5, 1, 101 + 65)]               # beyond last time + 64
    words += [sensor.time_word(101 + 65)]                          # time jump above 64
    words += [sensor.event_word(5, 6, 1, 130)]                     # valid
    words += [sensor.event_word(5, 7, 1, 120)]                     # earlier than the previous event
    words += [sensor.event_word(319, 239, 1, 131)]                 # valid corner
    words += [sensor.event_word(320, 5, 1, 131) & ~0x3F | 0]       # x out of range, bad check
    words += [sensor.time_word(165), sensor.time_word(165), sensor.time_word(164)]
    result = rx.receive(np.array(words, dtype=np.uint32))
    kinds = [(t[0], t[1]) for t in result.tokens]
    # the fourth invalid word in sixteen loses sync, the next two time words rejoin
    assert kinds == [(JOIN, 100), (TIME, 101), (EVENT, 130), (EVENT, 131), (LOST, 131), (JOIN, 165)]
    assert result.bad_words == 5 and result.lost == 1
