from dataclasses import dataclass

from .fixed import sat, TIME_MASK
from .solver import Estimate

MAX_INTERVAL = 4095
RESET_GAIN_P = 0x8000
RESET_GAIN_V = 0x37B4
RESET_GAIN_A = 0xC15D

PREDICT_CYCLES = 24
CORRECT_CYCLES = 11
INITIAL_CYCLES = 1


@dataclass
class AxisEstimator:
    gain_p: int = RESET_GAIN_P
    gain_v: int = RESET_GAIN_V
    gain_a: int = RESET_GAIN_A
    valid: bool = False
    p: int = 0            # s24.16
    v: int = 0            # s8.24
    a: int = 0            # LSB 2^-44
    t: int = 0
    p_pred: int = 0

    def predict(self, stamp):
        if self.valid:
            d = min((stamp - self.t) & TIME_MASK, MAX_INTERVAL)
            hv = self.v * d
            ha = self.a * d
            hh = ha * d
            self.p = sat(self.p + (hv >> 8) + (hh >> 29), 40)
            self.v = sat(self.v + (ha >> 20), 32)
        self.t = stamp
        self.p_pred = self.p

    def correct(self, position):
        if not self.valid:
            self.p = position << 16
            self.v = 0
            self.a = 0
            self.valid = True
            return
        r = sat((position << 8) - (self.p_pred >> 8), 24)
        self.p = sat(self.p + ((r * self.gain_p) >> 8), 40)
        self.v = sat(self.v + ((r * self.gain_v) >> 8), 32)
        self.a = sat(self.a + r * self.gain_a, 32)

    def estimate(self):
        return Estimate(self.p >> 8, self.v >> 8, self.a >> 8, self.t)


class AxisUnit:
    """One axis of the estimator with its busy time, a held start pulse and the published estimate."""

    def __init__(self, gain_p=RESET_GAIN_P, gain_v=RESET_GAIN_V, gain_a=RESET_GAIN_A):
        self.state = AxisEstimator(gain_p, gain_v, gain_a)
        self.free_from = 0
        self.held_stamp = None
        self.publishing = []
        self.published = None
        self.corrected = False    # the last published estimate came from a frame

    def clock(self, now, start_stamp=None, good_position=None):
        """Pulses from the receiver in cycle now. Returns the estimate if it updates in this cycle."""
        if good_position is not None:
            first = not self.state.valid
            self.state.correct(good_position)
            delay = INITIAL_CYCLES if first else CORRECT_CYCLES
            self.free_from = now + delay
            self.publishing.append((now + delay, self.state.estimate(), True))
        if start_stamp is not None and not self.state.valid:
            self.state.predict(start_stamp)
        elif start_stamp is not None:
            self.held_stamp = start_stamp
        if self.held_stamp is not None and now >= self.free_from:
            self.state.predict(self.held_stamp)
            self.held_stamp = None
            self.free_from = now + PREDICT_CYCLES
            self.publishing.append((now + PREDICT_CYCLES, self.state.estimate(), False))

        due = [item for item in self.publishing if item[0] == now]
        self.publishing = [item for item in self.publishing if item[0] > now]
        if not due:
            return None
        _, self.published, self.corrected = due[-1]
        return self.published
