# ============================================================================
# coder.py
# Delta and run-length coder with packet framing
# ============================================================================

from .crc import crc32

MASK = (1 << 20) - 1
BODY_LIMIT = 240
FLUSH_US = 48
RUN_LIMIT = 64
KIND_EVENT = 1

FLAG_JOIN = 1
FLAG_LOST = 2
FLAG_SIZE = 4
FLAG_FLUSH = 8


def short_code(pol, dt, dx, dy):
    value = (pol & 1) << 14 | (dt & 0xF) << 10 | (dx & 0x1F) << 5 | (dy & 0x1F)
    return value.to_bytes(2, "big")


def abs_code(pol, x, y, dt):
    value = 0b110 << 37 | (pol & 1) << 36 | (x & 0x1FF) << 27 | (y & 0xFF) << 19 | (dt & 0x7FFFF)
    return value.to_bytes(5, "big")


def header(head, sequence, body_length, events, flags, time):
    return bytes([KIND_EVENT << 4 | head, sequence & 0xFF]) + body_length.to_bytes(2, "big") \
        + events.to_bytes(2, "big") + flags.to_bytes(2, "big") + (time & MASK).to_bytes(4, "big")


def seal(packet):
    return bytes(packet) + crc32(packet).to_bytes(4, "big")


class Coder:
    def __init__(self, head):
        self.head = head
        self.sequence = 0
        self.packets = []          # sealed packets, oldest first
        self.packet_events = []    # events (t, x, y, p) of each packet
        self.coded = 0
        self.after_join = False
        self.body = None

    # packet boundaries
    def _open(self, time, x, y, pol):
        self.body = bytearray(abs_code(pol, x, y, 0))
        self.base = time
        self.flags = FLAG_JOIN if self.after_join else 0
        self.after_join = False
        self.events = [(time, x, y, pol)]
        self.previous = (time, x, y, pol)
        self.run = None

    def _close(self, flag):
        body = bytes(self.body)
        packet = header(self.head, self.sequence, len(body), len(self.events),
                        self.flags | flag, self.base) + body
        self.packets.append(seal(packet))
        self.packet_events.append(self.events)
        self.sequence = (self.sequence + 1) & 0xFF
        self.body = None

    def token(self, kind, time, x=0, y=0, pol=0):
        if self.body is not None and ((time - self.base) & MASK) >= FLUSH_US:
            self._close(FLAG_FLUSH)
        if kind == 0:
            self._event(time, x, y, pol)
        elif kind == 2:
            if self.body is not None:
                self._close(FLAG_LOST)
        elif kind == 3:
            self.after_join = True

    def _event(self, time, x, y, pol):
        self.coded += 1
        if self.body is None:
            self._open(time, x, y, pol)
            return
        last_time, last_x, last_y, last_pol = self.previous
        extends = time == last_time and y == last_y and pol == last_pol and x == last_x + 1
        if extends and self.run is not None and self.run[1] < RUN_LIMIT:
            self.run[1] += 1
            self.body[self.run[0]] = 0x80 | (self.run[1] - 1)
        else:
            if extends:
                code = bytes([0x80])
            else:
                dt = (time - last_time) & MASK
                dx, dy = x - last_x, y - last_y
                if dt <= 15 and -16 <= dx <= 15 and -16 <= dy <= 15:
                    code = short_code(pol, dt, dx, dy)
                else:
                    code = abs_code(pol, x, y, dt)
            if len(self.body) + len(code) > BODY_LIMIT:
                self._close(FLAG_SIZE)
                self._open(time, x, y, pol)
                return
            self.run = [len(self.body), 1] if extends else None
            self.body += code
        self.events.append((time, x, y, pol))
        self.previous = (time, x, y, pol)
