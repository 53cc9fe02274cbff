import math

from .crc import crc8_position, position_bits

FRAME_BITS = 34
BIT_RATE = 20e6
CLOCK_PERIOD_NS = 8.51


def frame_bits(position, crc=None, stop=1):
    if crc is None:
        crc = crc8_position(position)
    crc_bits = [(crc >> (7 - i)) & 1 for i in range(8)]
    return [0] + position_bits(position) + crc_bits + [stop & 1]


class FrameStream:
    """Frames on one feedback line, idle high, frame n starting at offset_ns + n * period_ns.

    position(n, start_ns) gives the 24-bit position of frame n, sampled by the drive at the
    falling edge of its start bit.  corrupt(n, bits) may return altered bits.
    """

    def __init__(self, position, period_ns=2000.0, bit_rate=BIT_RATE, offset_ns=0.0,
                 count=None, corrupt=None):
        self.position = position
        self.period_ns = period_ns
        self.bit_ns = 1e9 / bit_rate
        self.offset_ns = offset_ns
        self.count = count
        self.corrupt = corrupt
        self.cache = {}
        if FRAME_BITS * self.bit_ns >= period_ns:
            raise ValueError("frame does not fit its period")

    def start_ns(self, n):
        return self.offset_ns + n * self.period_ns

    def bits(self, n):
        if n not in self.cache:
            value = self.position(n, self.start_ns(n)) & 0xFFFFFF
            bits = frame_bits(value)
            if self.corrupt is not None:
                bits = self.corrupt(n, bits)
            if len(self.cache) > 64:
                self.cache.clear()
            self.cache[n] = (value, bits)
        return self.cache[n][1]

    def sent_position(self, n):
        self.bits(n)
        return self.cache[n][0]

    def level(self, time_ns):
        if time_ns < self.offset_ns:
            return 1
        n = math.floor((time_ns - self.offset_ns) / self.period_ns)
        if self.count is not None and n >= self.count:
            return 1
        index = math.floor((time_ns - self.start_ns(n)) / self.bit_ns)
        if index >= FRAME_BITS:
            return 1
        return self.bits(n)[index]

    def stop_end_ns(self, n):
        return self.start_ns(n) + FRAME_BITS * self.bit_ns


def sampled_trajectory(function, clock_period_ns=CLOCK_PERIOD_NS):
    """Drive position for FrameStream from a trajectory given in clk cycles, rounded to counts."""

    def position(n, start_ns):
        return int(math.floor(function(start_ns / clock_period_ns) + 0.5))

    return position
