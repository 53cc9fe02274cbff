from dataclasses import dataclass

from .fixed import wrap

ENTRY_LIMIT = (1 << 27) - 1
SIXTH = 10923


@dataclass
class Target:
    x: int            # s24.8
    y: int
    tangent_x: int    # 16 bits signed
    tangent_y: int
    record: int       # index of the record in the path
    s: int            # path length into the record, counts
    entry: bool       # first target of an arc entered with a leftover


@dataclass
class ArcEntry:
    """Interval in which the stepper computes an arc entry rotation and gives no target."""
    record: int
    s: int
    sine: int
    versine: int
    shift: int


# LINES

def line_target(record, s):
    x = wrap(((record.x0 << 22) + s * record.ux) >> 14, 32)
    y = wrap(((record.y0 << 22) + s * record.uy) >> 14, 32)
    return x, y


def line_tangent(record):
    return record.ux >> 8, record.uy >> 8


# ARC STEP

def rotate(dx, dy, sine, versine, shift, ccw):
    sdx = (dx * sine) >> (16 + shift)
    sdy = (dy * sine) >> (16 + shift)
    cdx = ((dx >> 8) * versine) >> (9 + 2 * shift)
    cdy = ((dy >> 8) * versine) >> (9 + 2 * shift)
    if ccw:
        return wrap(dx - cdx - sdy, 32), wrap(dy - cdy + sdx, 32)
    return wrap(dx - cdx + sdy, 32), wrap(dy - cdy - sdx, 32)


def arc_step(dx, dy, record):
    return rotate(dx, dy, record.sine, record.versine, record.shift, record.ccw)


def arc_start(record):
    dx = wrap((record.x0 - record.cx) & 0xFFFFFF, 24) << 8
    dy = wrap((record.y0 - record.cy) & 0xFFFFFF, 24) << 8
    return dx, dy


# ARC ENTRY

def entry_angle(s, record):
    product = s * record.curvature
    shift = 10 - record.curvature_shift
    phi = product << shift if shift >= 0 else product >> -shift
    return min(phi, ENTRY_LIMIT)


def entry_rotation(phi):
    """Sine and versine mantissas and shift of phi (units of 2^-30 rad)."""
    z = 12 if phi < 1 << 14 else min(12, 26 - (phi.bit_length() - 1))
    normalized = phi << z
    shift = z + 3
    s0 = normalized >> 11
    square = (normalized >> 4) * s0
    c0 = square >> 23
    phi_square = square >> (23 + 2 * z)
    sixth = (SIXTH * phi_square) >> 16
    sine = s0 - ((s0 * sixth) >> 22)
    versine = c0 - ((c0 * sixth) >> 23)
    return sine, versine, shift


# ARC TANGENT

def arc_tangent(dx, dy, ccw):
    tx, ty = (wrap(-dy, 32), dx) if ccw else (dy, wrap(-dx, 32))
    highest = -1
    for value in (tx, ty):
        differing = value ^ (value >> 31)
        highest = max(highest, differing.bit_length() - 1)
    n = 30 if highest < 0 else 30 - highest
    return wrap(tx << n, 32) >> 17, wrap(ty << n, 32) >> 17


# STEPPER

def step_path(records, pitch, entries=False):
    """Targets of a path in order, and with entries=True the arc entry intervals between them.

    Stops after the record marked last or at the end of the list."""
    s = 0
    for index, record in enumerate(records):
        first = True
        dx = dy = 0
        while s <= record.length:
            entry = False
            if not record.arc:
                x, y = line_target(record, s)
                tangent = line_tangent(record)
            else:
                if first:
                    dx, dy = arc_start(record)
                    if s != 0:
                        sine, versine, shift = entry_rotation(entry_angle(s, record))
                        if entries:
                            yield ArcEntry(index, s, sine, versine, shift)
                        dx, dy = rotate(dx, dy, sine, versine, shift, record.ccw)
                        entry = True
                else:
                    dx, dy = arc_step(dx, dy, record)
                x = wrap((record.cx << 8) + dx, 32)
                y = wrap((record.cy << 8) + dy, 32)
                tangent = arc_tangent(dx, dy, record.ccw)
            yield Target(x, y, tangent[0], tangent[1], index, s, entry)
            first = False
            s += pitch
        s -= record.length
        if record.last:
            return


def path_targets(records, pitch):
    return list(step_path(records, pitch))
