# ============================================================================
# crc.py
# Word, frame and packet check codes
# ============================================================================

import zlib

import numpy as np


def _crc_bits(value, nbits, poly, width, init=0):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    reg = init
    for i in range(nbits - 1, -1, -1):
        feedback = ((reg & top) != 0) ^ ((value >> i) & 1)
        reg = (reg << 1) & mask
        if feedback:
            reg ^= poly
    return reg


def _table(poly, width):
    table = []
    for byte in range(256):
        table.append(_crc_bits(byte, 8, poly, width) if width >= 8 else 0)
    return table


_TABLE8 = _table(0x07, 8)
_TABLE8_NP = np.array(_TABLE8, dtype=np.uint32)

# CRC-6 goes through a 64-entry table on 6-bit chunks of the 26 message bits
_TABLE6 = [_crc_bits(chunk, 6, 0x03, 6) for chunk in range(64)]
_TABLE6_NP = np.array(_TABLE6, dtype=np.uint32)


def crc6(word):
    """Check field of an event word, over bits 31:6."""
    message = (word >> 6) & 0x3FFFFFF
    reg = _crc_bits(message >> 24, 2, 0x03, 6)
    for shift in (18, 12, 6, 0):
        reg = _TABLE6[reg ^ ((message >> shift) & 0x3F)]
    return reg


def crc8(word):
    """Check field of a time word, over bits 31:8."""
    reg = 0
    for shift in (24, 16, 8):
        reg = _TABLE8[reg ^ ((word >> shift) & 0xFF)]
    return reg


def crc6_array(words):
    words = np.asarray(words, dtype=np.uint32)
    message = (words >> 6) & 0x3FFFFFF
    reg = np.zeros(words.shape, dtype=np.uint32)
    for i in (25, 24):
        feedback = ((reg >> 5) & 1) ^ ((message >> i) & 1)
        reg = ((reg << 1) & 0x3F) ^ (feedback * 0x03)
    for shift in (18, 12, 6, 0):
        reg = _TABLE6_NP[reg ^ ((message >> shift) & 0x3F)]
    return reg


def crc8_array(words):
    words = np.asarray(words, dtype=np.uint32)
    reg = np.zeros(words.shape, dtype=np.uint32)
    for shift in (24, 16, 8):
        reg = _TABLE8_NP[reg ^ ((words >> shift) & 0xFF)]
    return reg


def crc16_ccitt(data):
    """Uplink frame check, polynomial 0x1021, initial 0xFFFF, no inversion."""
    reg = 0xFFFF
    for byte in data:
        reg = _crc_bits(byte, 8, 0x1021, 16, reg)
    return reg


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF
