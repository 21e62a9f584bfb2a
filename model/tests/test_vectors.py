# ============================================================================
# test_vectors.py
# Unit vectors are consistent with each other
# ============================================================================

import os

from espmodel import decode, vectors
from espmodel.regs import Config


def read_tokens(path):
    with open(path) as handle:
        return [tuple(int(v) for v in line.split()) for line in handle if not line.startswith("#")]


def test_vectors_chain_together(tmp_path):
    folder = str(tmp_path)
    result = vectors.write(folder, seed=3, events=2000)
    for unit in ("filt", "flick", "rate"):
        assert os.path.getsize(os.path.join(folder, f"{unit}_in_a.tok")) > 0
    coder_in = read_tokens(os.path.join(folder, "coder_in_a.tok"))
    with open(os.path.join(folder, "coder_out_a.packets")) as handle:
        packets = [decode.parse_packet(bytes.fromhex(line.strip())) for line in handle]
    assert all(p.crc_ok for p in packets)
    flags = {p.flags for p in packets}
    assert {2, 4, 8} <= {f & ~1 for f in flags}
    events = [e for p in packets for e in p.events()]
    assert events == [(t, x, y, p) for k, t, x, y, p, c in coder_in if k == 0]
    with open(os.path.join(folder, "cfg_a.txt")) as handle:
        configs = [Config.from_line(line) for line in handle]
    assert configs == result.configs and len(configs) == 6
    commits = [t for t in read_tokens(os.path.join(folder, "filt_in_a.tok")) if t[5]]
    assert len(commits) == 5 and all(t[0] == 1 for t in commits)
    assert result.counters["DROP_FLICKER"] > 0 and result.counters["DROP_BUDGET"] > 0
