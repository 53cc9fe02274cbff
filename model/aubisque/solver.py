from dataclasses import dataclass

from .fixed import sat, wrap, TIME_MASK, time_reached

UNSCHEDULED = 0
SCHEDULED = 1
LATE = 2

FIRST_LIMIT = 18
TAU_LIMIT = 1 << 31


# DIVIDER

@dataclass
class Quotient:
    q: int
    exponent: int
    saturated: bool
    numerator: int      # Nw
    divisor: int        # Dw, the divisor mantissa
    divisor_bits: int   # bd
    integer: int        # g


def divide(dividend, divisor, limit):
    """Dividend / divisor as q * 2^(exponent - 16); both unsigned, at most 50 bits."""
    bn = dividend.bit_length()
    bd = divisor.bit_length()
    numerator = (dividend << (50 - bn)) >> 10
    mantissa = (divisor << (50 - bd)) >> 27
    nm = numerator >> 24
    dm = mantissa >> 7
    if dm == 0:
        return Quotient(0, bn - bd, True, numerator, mantissa, bd, 0)
    g = int(nm >= dm)
    q = ((nm << 16) // dm) >> g
    exponent = bn - bd + g
    return Quotient(q, exponent, exponent > limit, numerator, mantissa, bd, g)


def scale(value, shift):
    return value << shift if shift >= 0 else value >> -shift


# PROJECTIONS

@dataclass
class Estimate:
    p: int        # s24.8
    v: int        # s8.16
    a: int        # LSB 2^-36
    t: int        # stamp


@dataclass
class Solution:
    state: int
    time: int = 0
    fine: int = 0
    tau: int = 0          # 1/64 cycles from the X stamp
    reason: str = ""
    c0n: int = 0
    c1: int = 0
    c2: int = 0


def projections(target_x, target_y, tangent_x, tangent_y, x, y):
    delta = sat(wrap(y.t - x.t, 26), 9)
    ex = sat(target_x - x.p, 32)
    ey = sat(target_y - y.p, 32)
    w = wrap((tangent_y * delta) >> 8, 16)
    an = sat(-y.a, 24)
    c0n = tangent_x * ex + tangent_y * ey + y.v * w
    c1 = tangent_x * x.v + tangent_y * y.v + ((an * w) >> 12)
    c2 = tangent_x * x.a + tangent_y * y.a
    return c0n, c1, c2


# SOLVE

def solve(target_x, target_y, tangent_x, tangent_y, x, y, now):
    """Solve one target with the estimates x and y; now is the cycle the result reaches the queue."""
    if x is None or y is None:
        return Solution(UNSCHEDULED, reason="no estimate")
    c0n, c1, c2 = projections(target_x, target_y, tangent_x, tangent_y, x, y)
    result = Solution(UNSCHEDULED, c0n=c0n, c1=c1, c2=c2)
    if c0n <= 0:
        result.state = LATE
        result.reason = "past"
        return result
    if c1 <= 0:
        result.reason = "no forward speed"
        return result
    first = divide(c0n, c1, FIRST_LIMIT)
    if first.saturated:
        result.reason = "first quotient saturated"
        return result

    # NEWTON STEP
    q0 = first.q
    e1 = first.exponent
    c2s = sat(scale(c2, e1 - first.divisor_bits + 10), 24)
    p1 = first.divisor * q0
    p2 = c2s * q0
    p3 = (p2 >> 16) * q0
    f1f = first.divisor + (p2 >> 15)
    f0f = p1 + p3 - (first.numerator >> (1 + first.integer))
    if f1f <= 0:
        result.reason = "slope not positive"
        return result
    second = divide(abs(f0f), f1f, 34 - e1)
    if second.saturated:
        result.reason = "Newton quotient saturated"
        return result

    # TIME AND STATE
    tau0 = scale(q0, e1 - 2)
    correction = scale(second.q, e1 + second.exponent - 18)
    tau1 = tau0 - correction if f0f > 0 else tau0 + correction
    result.tau = tau1
    if tau1 < 0:
        result.state = LATE
        result.reason = "negative time"
        return result
    if tau1 >= TAU_LIMIT:
        result.reason = "too far"
        return result
    time = (x.t + (tau1 >> 6)) & TIME_MASK
    if time_reached(now + 1, time):
        result.state = LATE
        result.reason = "time passed"
        return result
    result.state = SCHEDULED
    result.time = time
    result.fine = tau1 & 63
    return result
