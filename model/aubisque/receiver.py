from .crc import crc8_bits
from .fixed import TIME_MASK

BIT_SIXTEENTHS = 94
EDGE_COUNT = 47
FRAME_SAMPLES = 34
STAMP_OFFSET = 2
IDLE_CYCLES = 26
REPEAT_WAIT = 55


class FeedbackReceiver:
    """Cycle model of one feedback line.

    clock(level, now, clear) takes the pin level captured at the clock edge that starts cycle now
    and returns the pulses given in that cycle: ("start", stamp), ("frame", position) or
    ("error", position).  clear is the head's soft reset, high in cycle now.
    """

    def __init__(self):
        self.sync = [0, 0]
        self.previous = 0
        self.idle = 0
        self.wait = 0
        self.last_bad = False
        self.in_frame = False
        self.count = 0
        self.bits = []
        self.pulses = []

    def clock(self, level, now, clear=False):
        given = self.pulses
        self.pulses = []
        self.previous = self.sync[1]
        self.sync = [level & 1, self.sync[0]]
        line = self.sync[1]
        edge = line != self.previous

        # The idle count and the wait are the values held in cycle now.
        idle = self.idle
        wait = self.wait
        self.idle = min(idle + 1, IDLE_CYCLES) if line else 0
        self.wait = max(wait - 1, 0)

        if clear:
            self.in_frame = False
            self.last_bad = False
            self.wait = 0
            return given

        if not self.in_frame:
            if edge and line == 0 and idle >= IDLE_CYCLES and wait == 0:
                self.in_frame = True
                self.count = EDGE_COUNT + 16
                self.bits = []
                self.pulses.append(("start", (now - STAMP_OFFSET) & TIME_MASK))
            return given

        self.count = (EDGE_COUNT if edge else self.count) + 16
        if self.count < BIT_SIXTEENTHS:
            return given
        self.count -= BIT_SIXTEENTHS
        self.bits.append(line)

        if len(self.bits) == 1 and line != 0:
            self.in_frame = False
        elif len(self.bits) == FRAME_SAMPLES:
            self.in_frame = False
            position = 0
            for bit in self.bits[1:25]:
                position = position << 1 | bit
            position -= (position >> 23) << 24
            good = crc8_bits(self.bits[1:33]) == 0 and self.bits[33] == 1
            self.pulses.append(("frame" if good else "error", position))
            if not good and self.last_bad:
                self.wait = REPEAT_WAIT
            self.last_bad = not good
        return given
