# ============================================================================
# regs.py
# Head configuration, register writes and uplink frames
# ============================================================================

from dataclasses import dataclass, fields, replace

from .crc import crc16_ccitt

HEAD_BASE = (0x0100, 0x0200)
UPLINK_SYNC = 0xEB90
OP_WRITE, OP_READ, OP_RESET = 0x01, 0x02, 0x03

REGISTER_OFFSETS = {
    "FILT": 0x00,
    "FLICK": 0x04,
    "RATE_R": 0x08,
    "RATE_D": 0x0C,
    "RATE_P": 0x10,
    "RATE_DP": 0x14,
}

CLAMP_R = 1152
CLAMP_P = 1984
CLAMP_D = 600_000
CLAMP_DP = 1024


@dataclass(frozen=True)
class Config:
    W: int = 32
    N: int = 1
    fl_en: int = 1
    K: int = 3
    tol: int = 2
    tmin: int = 16
    pmax: int = 400
    R: int = 1152
    D: int = 65536
    P: int = 1984
    DP: int = 1024

    def line(self):
        return " ".join(str(getattr(self, f.name)) for f in fields(self))

    @classmethod
    def from_line(cls, text):
        values = [int(v) for v in text.split()]
        return cls(*values)

    def registers(self):
        return {
            "FILT": self.W | (self.N << 8),
            "FLICK": self.fl_en | (self.K << 1) | (self.tol << 4)
            | (self.tmin << 8) | (self.pmax << 18),
            "RATE_R": self.R,
            "RATE_D": self.D,
            "RATE_P": self.P,
            "RATE_DP": self.DP,
        }


DEFAULT = Config()


def stage(staged, name, value):
    """Raw register image after a write; fields are taken at commit."""
    staged = dict(staged)
    staged[name] = value & 0xFFFFFFFF
    return staged


def commit(staged):
    """Configuration committed from a staged register image, with clamps."""
    filt = staged["FILT"]
    flick = staged["FLICK"]
    width = filt & 0xFF
    count = (filt >> 8) & 0xF
    return Config(
        W=width if width else 1,
        N=count if count else 1,
        fl_en=flick & 1,
        K=(flick >> 1) & 7,
        tol=(flick >> 4) & 0xF,
        tmin=(flick >> 8) & 0x3FF,
        pmax=(flick >> 18) & 0x3FF,
        R=min(staged["RATE_R"] & 0xFFFF, CLAMP_R),
        D=min(staged["RATE_D"] & 0xFFFFF, CLAMP_D),
        P=min(staged["RATE_P"] & 0xFFFF, CLAMP_P),
        DP=min(staged["RATE_DP"] & 0x7FF, CLAMP_DP),
    )


def uplink_frame(sequence, operation, address, data, corrupt=False):
    body = bytes([sequence & 0xFF, operation & 0xFF,
                  (address >> 8) & 0xFF, address & 0xFF]) + (data & 0xFFFFFFFF).to_bytes(4, "big")
    check = crc16_ccitt(body)
    if corrupt:
        check ^= 0x0001
    return (UPLINK_SYNC << 80) | (int.from_bytes(body, "big") << 16) | check


def parse_uplink(frame):
    """Decoded frame as a dict, or None when the frame is dropped."""
    if frame >> 80 != UPLINK_SYNC:
        return None
    body = ((frame >> 16) & ((1 << 64) - 1)).to_bytes(8, "big")
    if crc16_ccitt(body) != frame & 0xFFFF:
        return None
    operation = body[1]
    if operation not in (OP_WRITE, OP_READ, OP_RESET):
        return None
    return {
        "sequence": body[0],
        "operation": operation,
        "address": (body[2] << 8) | body[3],
        "data": int.from_bytes(body[4:], "big"),
    }


def head_register(address):
    """(head, name) of a staged head register, or None."""
    for head, base in enumerate(HEAD_BASE):
        for name, offset in REGISTER_OFFSETS.items():
            if address == base + offset:
                return head, name
    return None


def with_fields(config, **changes):
    return replace(config, **changes)
