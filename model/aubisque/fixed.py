def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed_field(value, low, width):
    return wrap(field(value, low, width), width)


TIME_BITS = 26
TIME_MASK = (1 << TIME_BITS) - 1
HALF_TIME = 1 << (TIME_BITS - 1)


def time_reached(now, time):
    return (now - time) & TIME_MASK < HALF_TIME
