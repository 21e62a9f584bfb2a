# ============================================================================
# test_coder.py
# Coder and packet decoder round trips and closure rules
# ============================================================================

import numpy as np
import pytest

from espmodel import coder, decode
from espmodel.coder import Coder

EVENT, TIME, LOST, JOIN = 0, 1, 2, 3


def run(tokens, head=0):
    unit = Coder(head)
    for token in tokens:
        unit.token(*token)
    return unit


def decoded(unit):
    out = []
    for raw in unit.packets:
        packet = decode.parse_packet(raw)
        assert packet.crc_ok
        assert packet.length <= coder.BODY_LIMIT
        out.append(packet)
    return out


def flat(packets):
    return [e for p in packets for e in p.events()]


def test_random_round_trip_with_runs():
    rng = np.random.default_rng(3)
    tokens = [(JOIN, 100)]
    time = 100
    sent = []
    for _ in range(5000):
        time += int(rng.choice([0, 0, 0, 1, 2, 5, 17, 40]))
        if rng.uniform() < 0.3 and sent and sent[-1][0] == time and sent[-1][1] < 318:
            t, x, y, p = sent[-1]
            event = (t, x + 1, y, p)
        else:
            event = (time, int(rng.integers(320)), int(rng.integers(240)), int(rng.integers(2)))
        sent.append(event)
        tokens.append((EVENT,) + event)
        if rng.uniform() < 0.05:
            tokens.append((TIME, time))
    tokens.append((TIME, time + 60))
    unit = run(tokens)
    assert flat(decoded(unit)) == sent
    assert unit.coded == len(sent)


def test_long_run_spans_run_bytes():
    tokens = [(JOIN, 10)] + [(EVENT, 20, x, 7, 1) for x in range(10, 160)] + [(TIME, 100)]
    packets = decoded(run(tokens))
    assert len(packets) == 1
    body = packets[0].body
    # ABS, then runs of 64, 64 and 21 more events
    assert body[5:] == bytes([0x80 | 63, 0x80 | 63, 0x80 | 20])
    assert flat(packets) == [(20, x, 7, 1) for x in range(10, 160)]


@pytest.mark.parametrize("dt,dx,dy,size", [
    (15, 15, -16, 2), (16, 0, 0, 5), (0, 16, 0, 5), (0, -17, 0, 5),
    (0, 0, 15, 2), (0, -16, 16, 5), (3, 0, 1, 2)])
def test_short_and_abs_limits(dt, dx, dy, size):
    tokens = [(JOIN, 0), (EVENT, 1000, 100, 100, 1), (EVENT, 1000 + dt, 100 + dx, 100 + dy, 0),
              (TIME, 2000)]
    packets = decoded(run(tokens))
    assert len(packets[0].body) == 5 + size
    assert flat(packets)[1] == (1000 + dt, 100 + dx, 100 + dy, 0)


def test_size_limit_closes_before_overflow():
    tokens = [(JOIN, 0)]
    time = 10
    for i in range(200):
        tokens.append((EVENT, time, (i * 37) % 320, (i * 91) % 240, i & 1))
        time += 1 if i % 2 else 0
    tokens.append((TIME, time + 100))
    packets = decoded(run(tokens))
    assert all(p.length <= 240 for p in packets)
    for first, second in zip(packets, packets[1:]):
        assert first.flags & coder.FLAG_SIZE
        # the event that closed a packet could not have fitted
        assert first.length + 5 > 240
    assert packets[-1].flags & coder.FLAG_FLUSH


def test_flush_at_48_us_and_not_before():
    tokens = [(JOIN, 0), (EVENT, 1000, 5, 5, 1), (TIME, 1047)]
    unit = run(tokens)
    assert unit.packets == []
    unit.token(TIME, 1048)
    packets = decoded(unit)
    assert len(packets) == 1 and packets[0].flags == coder.FLAG_JOIN | coder.FLAG_FLUSH


def test_flushing_token_is_coded_in_next_packet():
    packets = decoded(run([(JOIN, 0), (EVENT, 1000, 5, 5, 1), (EVENT, 1048, 6, 5, 1), (LOST, 1048)]))
    assert [p.count for p in packets] == [1, 1]
    assert packets[0].flags & coder.FLAG_FLUSH and packets[1].flags == coder.FLAG_LOST
    assert packets[1].time == 1048


def test_lost_closes_and_join_flags_next():
    packets = decoded(run([(JOIN, 0), (EVENT, 10, 1, 1, 0), (LOST, 10), (JOIN, 5),
                           (EVENT, 6, 2, 2, 1), (TIME, 60)]))
    assert [p.flags for p in packets] == [coder.FLAG_JOIN | coder.FLAG_LOST,
                                          coder.FLAG_JOIN | coder.FLAG_FLUSH]
    assert [p.sequence for p in packets] == [0, 1]
    assert flat(packets) == [(10, 1, 1, 0), (6, 2, 2, 1)]


def test_one_lost_packet_costs_only_its_events():
    rng = np.random.default_rng(4)
    tokens = [(JOIN, 0)]
    time = 0
    for _ in range(3000):
        time += int(rng.integers(0, 4))
        tokens.append((EVENT, time, int(rng.integers(320)), int(rng.integers(240)), 1))
    tokens.append((TIME, time + 100))
    unit = run(tokens)
    packets = decoded(unit)
    assert len(packets) > 10
    lost = 5
    kept = packets[:lost] + packets[lost + 1:]
    expected = [e for i, events in enumerate(unit.packet_events) if i != lost for e in events]
    assert flat(kept) == expected
    sequences = [p.sequence for p in kept]
    gaps = [i for i in range(1, len(sequences)) if sequences[i] != sequences[i - 1] + 1]
    assert gaps == [lost]


def test_decoder_rejects_damage():
    raw = bytearray(run([(JOIN, 0), (EVENT, 1, 1, 1, 1), (TIME, 100)]).packets[0])
    raw[14] ^= 4
    assert not decode.parse_packet(bytes(raw)).crc_ok
    with pytest.raises(decode.DecodeError):
        decode.decode_body(bytes([0x80]), 0)
