import math
from dataclasses import dataclass


@dataclass
class IdealTarget:
    x: float
    y: float
    tangent_x: float
    tangent_y: float
    record: int
    s: int


def ideal_targets(records, pitch):
    """Targets on the exact geometry of the records: straight lines and true circles."""
    targets = []
    s = 0
    for index, record in enumerate(records):
        if record.arc:
            rx = record.x0 - record.cx
            ry = record.y0 - record.cy
            radius = math.hypot(rx, ry)
            start_angle = math.atan2(ry, rx)
            sign = 1 if record.ccw else -1
        else:
            norm = math.hypot(record.ux, record.uy)
            ux = record.ux / norm
            uy = record.uy / norm
        while s <= record.length:
            if record.arc:
                angle = start_angle + sign * s / radius
                x = record.cx + radius * math.cos(angle)
                y = record.cy + radius * math.sin(angle)
                tangent = (-sign * math.sin(angle), sign * math.cos(angle))
            else:
                x = record.x0 + s * ux
                y = record.y0 + s * uy
                tangent = (ux, uy)
            targets.append(IdealTarget(x, y, tangent[0], tangent[1], index, s))
            s += pitch
        s -= record.length
        if record.last:
            break
    return targets


def crossing_time(x_function, y_function, target_x, target_y, tangent_x, tangent_y,
                  t_from, t_to, step=1.0):
    """First time after t_from at which the spot reaches the line through the target normal
    to the tangent, moving forward; None if that does not happen before t_to."""

    def distance(t):
        return tangent_x * (x_function(t) - target_x) + tangent_y * (y_function(t) - target_y)

    t = t_from
    value = distance(t)
    if value >= 0:
        return t_from
    while t < t_to:
        t_next = min(t + step, t_to)
        value_next = distance(t_next)
        if value_next >= 0:
            low, high = t, t_next
            for _ in range(60):
                middle = 0.5 * (low + high)
                if distance(middle) >= 0:
                    high = middle
                else:
                    low = middle
            return high
        t, value = t_next, value_next
    return None


def crossing_times(x_function, y_function, targets, t_from, t_to, step=1.0, scale=1.0):
    """Crossing time of each target in turn; targets may be IdealTarget or stepper Target
    (scale 1/256 for s24.8 coordinates)."""
    times = []
    t = t_from
    for target in targets:
        found = crossing_time(x_function, y_function, target.x * scale, target.y * scale,
                              target.tangent_x, target.tangent_y, t, t_to, step)
        times.append(found)
        if found is None:
            break
        t = found
    return times
