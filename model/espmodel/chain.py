# ============================================================================
# chain.py
# Per-head chain from receiver tokens to packets
# ============================================================================

from dataclasses import dataclass, field

from . import regs
from .coder import Coder
from .filt import TickFilter
from .flick import Flicker
from .rate import Rate
from .rx import EVENT, JOIN, TIME

MASK = (1 << 20) - 1
EPOCH = 1 << 22

COUNTER_NAMES = ("ACCEPTED", "DROP_FILTER", "DROP_FLICKER", "DROP_BUDGET", "DROP_FULL",
                 "DROP_RESYNC", "DROP_RESET", "CODED", "BAD_WORDS", "SEC", "DED", "LOST",
                 "PACKETS", "DROP_TOKEN")

FATE_FILTER, FATE_FLICKER, FATE_BUDGET, FATE_CODED = 1, 2, 3, 4

# A TIME token that advances sensor time by this much or more past the last
# TIME or JOIN, or goes back, is rejected at the filter input and counted as
# DROP_TOKEN (Functional Specification, token integrity).
TIME_ADVANCE_LIMIT = 256


def time_in_range(reference, time):
    """True when a TIME token at time may follow the reference time."""
    return reference is None or ((time - reference) & MASK) < TIME_ADVANCE_LIMIT


@dataclass
class HeadResult:
    head: int
    filt_in: list = field(default_factory=list)
    filt_out: list = field(default_factory=list)
    flick_in: list = field(default_factory=list)     # filt_out with the fresh count
    flick_out: list = field(default_factory=list)
    rate_out: list = field(default_factory=list)
    configs: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    packet_events: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    fates: list = field(default_factory=list)      # (ref, fate) per accepted event

    def events(self):
        return [event for packet in self.packet_events for event in packet]


def run_head(head, tokens, commits=None, errors=(), rx_counts=None):
    """Run one head's filter, flicker, rate and coder on receiver tokens.

    tokens are (kind, time, x, y, pol, ref); commits maps a token index, which
    must be a TIME token, to the Config that commits there; errors are
    (token index, x, group) double-bit errors injected before that token.
    """
    commits = commits or {}
    config = regs.DEFAULT
    result = HeadResult(head=head, configs=[config])
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    if rx_counts:
        counters.update(rx_counts)
    store = TickFilter()
    flicker = Flicker()
    rate = Rate(config)
    coder = Coder(head)
    pending_errors = {}
    for index, x, group in errors:
        pending_errors.setdefault(index, []).append((x, group))
    full = 0
    reference = None
    carried = None

    for index, (kind, time, x, y, pol, ref) in enumerate(tokens):
        for x_word, group in pending_errors.get(index, ()):
            store.forget_word(x_word, group)
            counters["DED"] += 1

        # A commit staged at a rejected TIME token waits for the next one.
        commit = 0
        if index in commits:
            if kind != TIME:
                raise ValueError(f"commit at token {index}, which is not a TIME token")
            carried = commits[index]
        if kind == TIME and carried is not None and time_in_range(reference, time):
            commit = 1
        token = (kind, time, x, y, pol, commit)
        result.filt_in.append((kind, time, x, y, pol, int(index in commits)))

        # time range at the filter input
        if kind == TIME and not time_in_range(reference, time):
            counters["DROP_TOKEN"] += 1
            continue
        if kind in (TIME, JOIN):
            reference = time

        if kind == JOIN:
            full = full + EPOCH + ((time - full) & MASK)
        else:
            full = full + ((time - full) & MASK)
        tick = full >> 5
        new_config = carried if commit else None
        if commit:
            carried = None

        # correlation filter
        fresh = 0
        if kind == EVENT:
            counters["ACCEPTED"] += 1
            fresh = store.fresh(tick, x, y, config.W)
            if fresh < config.N:
                counters["DROP_FILTER"] += 1
                result.fates.append((ref, FATE_FILTER))
                continue
        elif kind == JOIN:
            store.clear()
        result.filt_out.append(token)
        result.flick_in.append(token + (fresh,))

        # flicker detector
        if kind == EVENT:
            if flicker.event(tick, x, y, pol, config, fresh):
                counters["DROP_FLICKER"] += 1
                result.fates.append((ref, FATE_FLICKER))
                continue
        elif kind == JOIN:
            flicker.clear(tick)
        result.flick_out.append(token)

        # rate controller
        if kind == JOIN:
            rate.join(time)
        else:
            rate.refill(time)
            if new_config is not None:
                rate.load(new_config)
            if kind == EVENT and not rate.take():
                counters["DROP_BUDGET"] += 1
                result.fates.append((ref, FATE_BUDGET))
                continue
        result.rate_out.append(token)

        # coder
        coder.token(kind, time, x, y, pol)
        if kind == EVENT:
            result.fates.append((ref, FATE_CODED))

        if new_config is not None:
            config = new_config
            result.configs.append(config)

    counters["CODED"] = coder.coded
    counters["PACKETS"] = len(coder.packets)
    result.packets = coder.packets
    result.packet_events = coder.packet_events
    result.counters = counters
    return result
