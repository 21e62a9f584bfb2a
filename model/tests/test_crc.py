# ============================================================================
# test_crc.py
# Check codes against reference values
# ============================================================================

import numpy as np

from espmodel import crc
from espmodel.sensor import event_word, time_word


def test_reference_values():
    assert crc.crc32(b"123456789") == 0xCBF43926
    assert crc.crc16_ccitt(b"123456789") == 0x29B1
    assert crc._crc_bits(int.from_bytes(b"123456789", "big"), 72, 0x07, 8) == 0xF4


def test_word_checks_leave_zero_remainder():
    rng = np.random.default_rng(1)
    for _ in range(200):
        event = event_word(int(rng.integers(320)), int(rng.integers(240)),
                           int(rng.integers(2)), int(rng.integers(1 << 20)))
        assert crc._crc_bits(event, 32, 0x03, 6) == 0
        stamp = time_word(int(rng.integers(1 << 20)))
        assert crc._crc_bits(stamp, 32, 0x07, 8) == 0


def test_array_forms_match():
    rng = np.random.default_rng(2)
    words = rng.integers(0, 1 << 32, 500, dtype=np.uint64).astype(np.uint32)
    assert crc.crc6_array(words).tolist() == [crc.crc6(int(w)) for w in words]
    assert crc.crc8_array(words).tolist() == [crc.crc8(int(w)) for w in words]


def test_single_bit_flips_fail():
    word = event_word(100, 50, 1, 77)
    for bit in range(32):
        flipped = word ^ (1 << bit)
        assert crc.crc6(flipped) != flipped & 0x3F
