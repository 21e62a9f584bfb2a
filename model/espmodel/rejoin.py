# ============================================================================
# rejoin.py
# Model runs of a head cut by a domain reset
# ============================================================================

import bisect
import os
from dataclasses import dataclass

import numpy as np

from .chain import FATE_CODED, run_head
from .crc import crc8_array
from .rx import EVENT, JOIN, LOST, receive
from .run import (HEADS, CaseError, head_writes, plan_commits, read_commits, read_errors,
                  read_resets, read_uplink, word_slots)
from .sensor import SLOT_NS, read_words

MASK = (1 << 20) - 1
HALF = 1 << 19
FLUSH_US = 48
DOMAINS = ("rx_a", "rx_b", "core", "hram", "link", "up")

# Resets are placed on the word stream from their time in ns. The head
# clocks drift by up to a few hundred ppm, so the search for the join
# starts this far ahead of the nominal word.
DRIFT = 5e-4
EARLY_SLOTS = 640


@dataclass
class Head:
    head: int
    name: str
    words: np.ndarray
    slots: np.ndarray
    tokens: list
    refs: list                 # word index of each token, carried over LOST tokens
    time_words: np.ndarray     # word index of every valid time word
    writes: list
    commit_times: list
    errors: list
    rx_counts: dict
    result: object             # run of the unreset stream

    def run(self, tokens):
        """Model run of an edited token list, or None if its commits do not fit."""
        commits = {}
        if self.writes:
            try:
                commits = plan_commits(tokens, self.slots, self.writes, self.head,
                                       self.commit_times)
            except CaseError:
                return None
        result = run_head(self.head, tokens, commits, self.errors, self.rx_counts)
        if tokens is not self.tokens:
            result.counters["LOST"] = sum(1 for token in tokens if token[0] == LOST)
        return result

    def word_at(self, time_ns):
        """First word index that may lie after a reset at time_ns."""
        slot = time_ns * (1 - DRIFT) / SLOT_NS - EARLY_SLOTS
        return int(np.searchsorted(self.slots, slot))

    def first_token_after(self, word):
        return bisect.bisect_right(self.refs, word)


def carried_refs(tokens):
    refs = []
    last = -1
    for token in tokens:
        if token[5] >= 0:
            last = token[5]
        refs.append(last)
    return refs


def read_resets_checked(folder):
    resets = sorted(read_resets(folder))
    for time_ns, domain in resets:
        if domain not in DOMAINS:
            raise CaseError(f"resets.cmds: unknown domain '{domain}'")
    return resets


def load(folder, commits_file=None):
    """Every head's input and its run without resets."""
    resets = read_resets_checked(folder)
    writes = head_writes(read_uplink(folder))
    errors = read_errors(folder)
    commit_rows = read_commits(commits_file) if commits_file else None
    if writes and any(domain == "core" for _, domain in resets):
        raise CaseError("register writes together with a core reset are not modelled")
    heads = {}
    for head, name in enumerate(HEADS):
        path = os.path.join(folder, f"head_{name}.words")
        if not os.path.exists(path):
            raise CaseError(f"missing {path}")
        words, directives = read_words(path)
        received = receive(words, directives)
        head_errors = [(index, x, group) for h, x, group, index in errors if h == head]
        if head_errors and any(d in (f"rx_{name}", "core") for _, d in resets):
            raise CaseError(f"injected errors on head {name} with a reset of its path "
                            "are not modelled")
        times = None if commit_rows is None else [t for h, t in commit_rows if h == head]
        words = np.asarray(words, dtype=np.uint32)
        is_time = ((words >> 28) == 0xA) & (crc8_array(words) == (words & 0xFF))
        rx_counts = {"BAD_WORDS": received.bad_words, "DROP_RESYNC": received.resync,
                     "LOST": received.lost}
        item = Head(head, name, words, word_slots(len(words), directives), received.tokens,
                    carried_refs(received.tokens), np.flatnonzero(is_time), writes, times,
                    head_errors, rx_counts, None)
        item.result = item.run(item.tokens)
        if item.result is None:
            raise CaseError(f"head {name}: the commit times do not fit the token stream")
        heads[name] = item
    return resets, heads


def coded_token_index(tokens, result, number):
    """Token index of coded event `number` (from 0) of a run, or None."""
    coded = 0
    events = 0
    for index, token in enumerate(tokens):
        if token[0] != EVENT:
            continue
        if result.fates[events][1] == FATE_CODED:
            if coded == number:
                return index
            coded += 1
        events += 1
    return None


def candidates(head, first_word, last_word):
    """(join time, join word, first token after it) for every time word between."""
    low = int(np.searchsorted(head.time_words, first_word))
    high = int(np.searchsorted(head.time_words, last_word, side="right"))
    seen = set()
    found = []
    for word in head.time_words[low:high].tolist():
        time = (int(head.words[word]) >> 8) & MASK
        after = head.first_token_after(word)
        if (time, after) not in seen:
            seen.add((time, after))
            found.append((time, word, after))
    return found


def close_index(tokens, start, base):
    """Index after the token that closes a packet opened at base."""
    for index in range(start, len(tokens)):
        step = (tokens[index][1] - base) & MASK
        if FLUSH_US <= step < HALF:
            return index + 1
    return len(tokens)


def edited(head, kind, previous, cut, join):
    """Token list of a head reset at `cut` of `previous` and joined at `join`."""
    time, word, after = join
    tail = [(JOIN, time, 0, 0, 0, word)] + head.tokens[after:]
    if kind == "core":
        return tail
    last = previous[cut - 1][1] if cut else 0
    return previous[:cut] + [(LOST, last, 0, 0, 0, -1)] + tail
