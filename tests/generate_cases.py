#!/usr/bin/env python3
"""Stimulus and expected pulses for the top-level testbench, from the reference model."""

import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import aubisque as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
PERIOD_PS = 8510
PERIOD_NS = PERIOD_PS / 1000.0
FRAME_BITS = 34
SOLVE_INTERVAL = 26
MULTIPLIERS = 2               # as CAPABILITY reports; the bench stops on any other count
START_TO_BUSY = 3             # the pin rises mid-cycle and passes two flops, so busy rises at the third edge
HEADER_WORDS = 64
FILE_MAGIC = 0x4155425153434531

# Pulse flags
LATE_ALL = 1
LATE_ANY = 2
HELD_ANY = 4
IDEAL_CHECK = 8
TIGHT_CHECK = 16
COARSE_CHECK = 32
IDEAL_LIMIT = 1.0             # cycles of estimate spread for the 2-cycle check against the crossing
COARSE_LIMIT = 12.0           # cycles of estimate spread for the 16-cycle check

# Frame flags
PROBE = 1
BAD_CRC = 2
BAD_STOP = 4
GLITCH = 8

WAKE_RELEASE = 600            # case cycle of the first receiver clock after rst_n rises
WAKE_FRAME_LIMIT = 7          # frames after the release by which a line gives a good frame

GLITCH_BIT_PS = 2500          # a glitch is a frame of 2.5 ns bits whose start bit alone is low
GLITCH_LEAD = 12              # cycles from a glitch to the frame after it


# FEEDBACK LINES

@dataclass
class Frame:
    start_ps: int
    bit_ps: int
    position: int
    flags: int = 0
    bits: list = field(default_factory=list)


class FrameLine:
    """One feedback line built from explicit frames; the level is read at whole picoseconds."""

    def __init__(self, frames, offset_ps=0):
        self.frames = frames
        self.index = 0
        self.offset_ps = offset_ps

    def level(self, time_ns):
        t = round(time_ns * 1000) + self.offset_ps
        frames = self.frames
        if not frames or t < frames[0].start_ps:
            return 1
        if t < frames[self.index].start_ps:
            self.index = 0
        while self.index + 1 < len(frames) and frames[self.index + 1].start_ps <= t:
            self.index += 1
        frame = frames[self.index]
        bit = (t - frame.start_ps) // frame.bit_ps
        if bit >= FRAME_BITS:
            return 1
        return frame.bits[bit]


def clear_of_clock(start_ps, bit_ps, margin=60):
    for j in range(1, FRAME_BITS + 1):
        phase = (start_ps + j * bit_ps) % PERIOD_PS
        if phase < margin or phase > PERIOD_PS - margin:
            return False
    return True


def frame_bits(position, flags):
    crc = model.crc8_position(position)
    if flags & BAD_CRC:
        crc ^= 0x21
    return model.frame_bits(position, crc, 0 if flags & BAD_STOP else 1)


def build_frames(rng, function, cycles, flags_of=None):
    """Frames starting at the middle of the given cycles, positions sampled at those cycles."""
    frames = []
    for n, cycle in enumerate(cycles):
        if n and (cycle - cycles[n - 1]) * PERIOD_NS < 1890:
            raise ValueError("frames closer than 1.9 us")
        start_ps = cycle * PERIOD_PS + PERIOD_PS // 2
        while True:
            bit_ps = rng.randint(49600, 50400)
            if clear_of_clock(start_ps, bit_ps):
                break
        position = int(math.floor(function(cycle) + 0.5))
        flags = flags_of(n) if flags_of else 0
        frame = Frame(start_ps, bit_ps, position, flags)
        frame.bits = frame_bits(position & 0xFFFFFF, flags)
        frames.append(frame)
    return frames


def move_followers(frames, function, indices):
    """Starts the frame after each listed frame in the first mid-cycle after the listed frame's stop bit.

    A listed frame's CRC ends in four ones, so the line is high for 29 cycles before the moved start bit,
    which therefore starts a frame while the axis is still busy with the listed frame's correction.
    """
    for n in indices:
        frame = frames[n]
        if frame.bits[FRAME_BITS - 5:] != [1] * 5:
            raise ValueError("frame %d does not end in five ones" % n)
        follower = frames[n + 1]
        cycle = (frame.start_ps + FRAME_BITS * frame.bit_ps) // PERIOD_PS
        while not clear_of_clock(cycle * PERIOD_PS + PERIOD_PS // 2, follower.bit_ps):
            cycle += 1
        follower.start_ps = cycle * PERIOD_PS + PERIOD_PS // 2
        follower.position = int(math.floor(function(cycle) + 0.5))
        follower.bits = frame_bits(follower.position & 0xFFFFFF, follower.flags)
    return frames


def add_glitches(frames, indices):
    """A low pulse of 2.5 ns across a clock edge GLITCH_LEAD cycles before each listed frame.

    The pulse starts a frame whose start bit then reads 1, and the frame after it starts while the axis
    is still predicting to the glitch's stamp.
    """
    lined = []
    for n, frame in enumerate(frames):
        if n in indices:
            edge = (frame.start_ps // PERIOD_PS - GLITCH_LEAD) * PERIOD_PS
            glitch = Frame(edge - 1000, GLITCH_BIT_PS, 0, GLITCH)
            glitch.bits = [0] + [1] * (FRAME_BITS - 1)
            lined.append(glitch)
        lined.append(frame)
    return lined


def frame_schedule(rng, first_cycle, last_cycle):
    """Start cycles of the X and Y frames, each line's period 1.9 to 2.1 us, Y 0.3 to 1 us after X."""
    x_cycles = []
    y_cycles = []
    x_ns = first_cycle * PERIOD_NS
    offset = rng.uniform(300, 1000)
    y_ns = x_ns + offset
    while x_ns < last_cycle * PERIOD_NS:
        x_cycles.append(round(x_ns / PERIOD_NS))
        y_cycles.append(round(y_ns / PERIOD_NS))
        x_ns += rng.uniform(1900, 2100)
        offset = min(1000, max(300, offset + rng.uniform(-100, 100)))
        y_ns = min(y_ns + 2100, max(y_ns + 1900, x_ns + offset))
    return x_cycles, y_cycles


# PATH GEOMETRY

class Geometry:
    """Exact shape of a record list, walked by path length, extended straight at both ends."""

    def __init__(self, records):
        self.parts = []
        for record in records:
            if record.arc:
                rx = record.x0 - record.cx
                ry = record.y0 - record.cy
                radius = math.hypot(rx, ry)
                self.parts.append(("arc", record, radius, math.atan2(ry, rx),
                                   1 if record.ccw else -1))
            else:
                norm = math.hypot(record.ux, record.uy)
                self.parts.append(("line", record, record.ux / norm, record.uy / norm))
            if record.last:
                break

    def local(self, part, s):
        if part[0] == "line":
            record = part[1]
            return (record.x0 + s * part[2], record.y0 + s * part[3]), (part[2], part[3])
        _, record, radius, angle0, sign = part
        angle = angle0 + sign * s / radius
        point = (record.cx + radius * math.cos(angle), record.cy + radius * math.sin(angle))
        return point, (-sign * math.sin(angle), sign * math.cos(angle))

    def point(self, s):
        if s < 0:
            (x, y), (tx, ty) = self.local(self.parts[0], 0)
            return x + s * tx, y + s * ty
        for part in self.parts:
            length = part[1].length
            if s <= length:
                return self.local(part, s)[0]
            s -= length
        part = self.parts[-1]
        (x, y), (tx, ty) = self.local(part, part[1].length)
        return x + s * tx, y + s * ty


def smooth_profile(knots):
    """Path length through the knots with a cosine blend between them, so speed changes are smooth."""

    def s_of(t):
        if t <= knots[0][0]:
            return knots[0][1]
        for (t0, s0), (t1, s1) in zip(knots, knots[1:]):
            if t <= t1:
                u = (t - t0) / (t1 - t0)
                return s0 + (s1 - s0) * (1 - math.cos(math.pi * u)) / 2
        return knots[-1][1]

    return s_of


def ramp_profile(s0, t0, speed):
    return lambda t: s0 + speed * (t - t0)


def speed_profile(s0, knots):
    """Path length from a piecewise-linear speed; knots are (cycle, counts a cycle) pairs."""
    pieces = []
    s = s0
    for (t0, v0), (t1, v1) in zip(knots, knots[1:]):
        pieces.append((t0, t1, v0, v1, s))
        s += (v0 + v1) * (t1 - t0) / 2
    end_t, end_v = knots[-1]

    def s_of(t):
        if t <= knots[0][0]:
            return s0 + knots[0][1] * (t - knots[0][0])
        for t0, t1, v0, v1, base in pieces:
            if t <= t1:
                u = t - t0
                return base + v0 * u + (v1 - v0) * u * u / (2 * (t1 - t0))
        return s + end_v * (t - end_t)

    return s_of


# SCENARIOS

@dataclass
class Scenario:
    name: str
    head: int
    records: list
    pitch: int
    s_of: object = None
    spacing: int = 16
    gate_width: int = 4
    start_cycle: int = 2000
    end_cycle: int = 20000
    first_frame: int = 40
    frame_flags: object = None
    probes: set = field(default_factory=set)
    ideal: bool = True
    tight: bool = False
    marks: list = field(default_factory=list)
    stream_from: int = 0          # records below this index are loaded before the start
    record_restart: int = 0       # ring pointer of the first record
    seed: int = 1
    x_of: object = None
    y_of: object = None
    damage: dict = field(default_factory=dict)   # record index: (memory, first bit, second bit or None)
    gain_p: int = model.HeadSettings().gain_p
    gain_v: int = model.HeadSettings().gain_v
    gain_a: int = model.HeadSettings().gain_a
    glitches: tuple = ((), ())    # indices of the X and Y frames that follow a glitch
    followers: tuple = ((), ())   # indices of the X and Y frames whose next frame follows at once
    queued_at_push: int = 0       # entries the case must hold when one fires and one is pushed
    frames: tuple = None          # X and Y frames fixed by the case itself
    release: int = 0              # rst_n release: frames are timed from this many cycles before cycle 0


def line_path(x0, y0, dx, dy, lengths, last=True):
    """Collinear line records along (dx, dy); each length must land on whole counts."""
    norm = math.hypot(dx, dy)
    records = []
    x, y = x0, y0
    for i, length in enumerate(lengths):
        x1 = x + length * dx / norm
        y1 = y + length * dy / norm
        if abs(x1 - round(x1)) > 1e-9 or abs(y1 - round(y1)) > 1e-9:
            raise ValueError("line record does not end on whole counts")
        record = model.line_record(x, y, round(x1), round(y1), last=last and i == len(lengths) - 1)
        records.append(record)
        x, y = round(x1), round(y1)
    return records


def arc_end(x0, y0, cx, cy, length, ccw):
    radius = math.hypot(x0 - cx, y0 - cy)
    angle = math.atan2(y0 - cy, x0 - cx) + (1 if ccw else -1) * length / radius
    return cx + radius * math.cos(angle), cy + radius * math.sin(angle), angle


def arc_then(x0, y0, heading, radius, length, pitch, ccw, last=False):
    """Arc leaving (x0, y0) along heading; returns the record and the rounded end with its heading."""
    normal = heading + (math.pi / 2 if ccw else -math.pi / 2)
    cx = round(x0 + radius * math.cos(normal))
    cy = round(y0 + radius * math.sin(normal))
    record = model.arc_record(x0, y0, cx, cy, length, pitch, ccw=ccw, last=last)
    ex, ey, angle = arc_end(x0, y0, cx, cy, length, ccw)
    heading_out = angle + (math.pi / 2 if ccw else -math.pi / 2)
    return record, round(ex), round(ey), heading_out


def short_lines(x0, y0, heading, lengths, last=False):
    """Lines along a heading whose ends are rounded to whole counts; each record keeps its own direction."""
    records = []
    x, y = x0, y0
    for i, length in enumerate(lengths):
        x1 = round(x + length * math.cos(heading))
        y1 = round(y + length * math.sin(heading))
        records.append(model.line_record(x, y, x1, y1, last=last and i == len(lengths) - 1))
        x, y = x1, y1
    return records, x, y


def scenario_functions(scenario):
    if scenario.x_of is not None:
        return scenario.x_of, scenario.y_of
    geometry = Geometry(scenario.records)
    return (lambda t: geometry.point(scenario.s_of(t))[0],
            lambda t: geometry.point(scenario.s_of(t))[1])


def estimates_agree(result, target, crossing, window=300, limit=1.0):
    """True when every estimate published in the window before the crossing predicts it within limit cycles.

    Such a crossing is one the chip must meet whatever estimate it solved with, so the pulse is held to
    the crossing itself.
    """
    x = y = None
    predictions = []
    for cycle, axis, estimate, _ in result.estimates:
        if cycle > crossing:
            break
        if axis == 0:
            x = estimate
        else:
            y = estimate
        if cycle < crossing - window or x is None or y is None:
            continue
        solution = model.solve(target.x, target.y, target.tangent_x, target.tangent_y, x, y, cycle)
        if solution.state != model.SCHEDULED:
            return False
        predictions.append((x.t * 64 + solution.tau) / 64)
    return bool(predictions) and all(abs(p - crossing) <= limit for p in predictions)


# ECC_TEST requests
def ecc_request(damage):
    memory, first, second = damage
    value = 1 << 31 | memory << 16 | first
    if second is not None:
        value |= 1 << 14 | second << 8
    return value


def stored_words(record, damage):
    """The three stored words of a record with the request's bits flipped in one of them."""
    words = model.encode_record(record.pack())
    memory, first, second = damage
    words[memory] ^= 1 << first
    if second is not None:
        words[memory] ^= 1 << second
    return words


def run_model(scenario, x_frames, y_frames, early_switch=False):
    settings = model.HeadSettings(pitch=scenario.pitch, spacing=scenario.spacing,
                                  gate_width=scenario.gate_width, gain_p=scenario.gain_p,
                                  gain_v=scenario.gain_v, gain_a=scenario.gain_a, multipliers=MULTIPLIERS)
    records = [stored_words(record, scenario.damage[i]) if i in scenario.damage else record
               for i, record in enumerate(scenario.records)]
    head = model.HeadModel(records, settings, model.Timing())
    offset_ps = scenario.release * PERIOD_PS
    return head.run(FrameLine(x_frames, offset_ps), FrameLine(y_frames, offset_ps),
                    scenario.start_cycle + START_TO_BUSY, scenario.end_cycle, clock_period_ns=PERIOD_NS,
                    early_switch=early_switch)


def case_frames(scenario):
    if scenario.frames is not None:
        return scenario.frames
    rng = random.Random(scenario.seed)
    x_of, y_of = scenario_functions(scenario)
    x_cycles, y_cycles = frame_schedule(rng, scenario.first_frame, scenario.release + scenario.end_cycle - 300)

    def x_flags(n):
        flags = PROBE if n in scenario.probes else 0
        if scenario.frame_flags:
            flags |= scenario.frame_flags(0, n)
        return flags

    def y_flags(n):
        return scenario.frame_flags(1, n) if scenario.frame_flags else 0

    x_frames = move_followers(build_frames(rng, x_of, x_cycles, x_flags), x_of, scenario.followers[0])
    y_frames = move_followers(build_frames(rng, y_of, y_cycles, y_flags), y_of, scenario.followers[1])
    x_frames = add_glitches(x_frames, scenario.glitches[0])
    y_frames = add_glitches(y_frames, scenario.glitches[1])
    return x_frames, y_frames


def build(scenario):
    x_of, y_of = scenario_functions(scenario)
    x_frames, y_frames = case_frames(scenario)
    results = [run_model(scenario, x_frames, y_frames)]

    # The stop for a bad record lies between the earliest and the latest load of the record before it
    if scenario.damage:
        results.append(run_model(scenario, x_frames, y_frames, early_switch=True))
    counts = [len(result.pulses) for result in results]

    ideal = []
    settled = []
    if scenario.ideal:
        targets = results[0].targets
        ideal = model.crossing_times(x_of, y_of, targets, scenario.start_cycle, scenario.end_cycle,
                                     step=2.0, scale=1 / 256)
        settled = [t is not None and estimates_agree(results[0], target, t, limit=IDEAL_LIMIT)
                   for target, t in zip(targets, ideal)]
        coarse = [t is not None and estimates_agree(results[0], target, t, limit=COARSE_LIMIT)
                  for target, t in zip(targets, ideal)]

    pulses = []
    for k in range(max(counts)):
        present = [result.pulses[k] for result in results if k < len(result.pulses)]
        fires = [p.cycle * 64 + p.fine for p in present]
        flags = 0
        if all(p.late for p in present) and len(present) == len(results):
            flags |= LATE_ALL
        if any(p.late for p in present):
            flags |= LATE_ANY
        if any(p.held for p in present):
            flags |= HELD_ANY
        ideal64 = 0
        if k < len(ideal) and ideal[k] is not None:
            ideal64 = round(ideal[k] * 64)
            if settled[k]:
                flags |= IDEAL_CHECK
            if coarse[k]:
                flags |= COARSE_CHECK
        if scenario.tight and not flags & (LATE_ANY | HELD_ANY) and max(fires) - min(fires) <= 16:
            flags |= TIGHT_CHECK
        pulses.append((min(fires), max(fires), ideal64, flags))

    # A change of the schedule can move the fire and push of a queue case apart
    if scenario.queued_at_push and scenario.queued_at_push not in queued_at_pushes(results[0]):
        raise ValueError("%s: no pulse fires with %d entries queued as a result is pushed"
                         % (scenario.name, scenario.queued_at_push))

    done = [r.end_cycle for r in results if r.end_cycle is not None]
    summary = {
        "pulses_min": min(counts), "pulses_max": max(counts),
        "late_min": min(r.late_count for r in results), "late_max": max(r.late_count for r in results),
        "held_min": min(r.held_count for r in results), "held_max": max(r.held_count for r in results),
        "done_min": min(done) if done else 0, "done_max": max(done) if done else 0,
        "bad_x": sum(1 for f in results[0].frames if f[1] == 0 and f[2] == "error"),
        "bad_y": sum(1 for f in results[0].frames if f[1] == 1 and f[2] == "error"),
        "targets": len(results[0].targets),
        "corrected": results[0].corrected_words,
    }
    return x_frames, y_frames, pulses, summary, results


def record_words(scenario):
    words = []
    for i, record in enumerate(scenario.records):
        pointer = (scenario.record_restart + i) & 0x3FF
        port = model.port_words(record.pack(), pointer, scenario.head, restart=(i == 0))

        # The bench writes the upper half of a header line to ECC_TEST before the transfer
        if i in scenario.damage:
            port[0] |= ecc_request(scenario.damage[i]) << 32
        words += port
    return words


def write_case(scenario):
    x_frames, y_frames, pulses, summary, results = build(scenario)
    records = record_words(scenario)
    frames = sorted([(f, 0) for f in x_frames] + [(f, 1) for f in y_frames],
                    key=lambda item: item[0].start_ps)

    header = [0] * HEADER_WORDS
    values = [FILE_MAGIC, scenario.head, len(scenario.records), len(frames), len(pulses),
              scenario.pitch, scenario.spacing, scenario.gate_width,
              scenario.gain_p, scenario.gain_v, scenario.gain_a,
              scenario.start_cycle, scenario.end_cycle,
              summary["late_min"], summary["late_max"], summary["held_min"], summary["held_max"],
              summary["done_min"], summary["done_max"], summary["pulses_min"], summary["pulses_max"],
              summary["bad_x"], summary["bad_y"], scenario.stream_from, scenario.record_restart,
              summary["targets"], MULTIPLIERS, summary["corrected"], scenario.release]
    header[:len(values)] = values
    for i, mark in enumerate(scenario.marks[:16]):
        header[32 + i] = mark & ((1 << 64) - 1)

    lines = ["// generated by tests/generate_cases.py from the reference model; do not edit",
             "// case %s: head %d, %d records, %d frames, %d pulses (%d to %d), late %d to %d, held %d to %d"
             % (scenario.name, scenario.head, len(scenario.records), len(frames), len(pulses),
                summary["pulses_min"], summary["pulses_max"], summary["late_min"], summary["late_max"],
                summary["held_min"], summary["held_max"])]
    lines += ["%016x" % word for word in header]
    lines.append("// records, one port word a line")
    lines += ["%016x" % word for word in records]
    lines.append("// frames: start ps, axis and flags / bit ps and the 34 line bits")
    for frame, axis in frames:
        bits = 0
        for bit in frame.bits:
            bits = bits << 1 | bit
        lines.append("%016x" % (frame.start_ps | axis << 56 | frame.flags << 58))
        lines.append("%016x" % (frame.bit_ps << 40 | bits))
    lines.append("// pulses: earliest and latest fire time in 1/64 cycle / ideal crossing and flags")
    for low, high, ideal64, flags in pulses:
        lines.append("%016x" % ((low & 0xFFFFFFFF) << 32 | (high & 0xFFFFFFFF)))
        lines.append("%016x" % ((ideal64 & 0xFFFFFFFF) << 32 | flags))
    (CASES / (scenario.name + ".hex")).write_text("\n".join(lines) + "\n")
    return pulses, summary, results


# CASE DEFINITIONS

def peak_case(name, head, dx, dy, length, count, seed):
    """Spot running ahead of a long line of short records, so every target is already passed."""
    pitch = 16
    records = line_path(0, 0, dx, dy, [length] * count)
    geometry_speed = 2.0
    start = 1400
    return Scenario(name, head, records, pitch, s_of=ramp_profile(3000, 0, geometry_speed),
                    spacing=1, gate_width=1, start_cycle=start,
                    end_cycle=start + SOLVE_INTERVAL * 220, stream_from=4, ideal=False, seed=seed,
                    marks=[8])


def latency_case(name, head, direction, steps, seed, pitch=2000, jump=1000, short=400, creep=8,
                 rest=3):
    """Spot held short of each target, then one X frame puts it past; it then creeps to the next hold point.

    The path has no more targets than the queue holds, so every entry is first solved with the spot at rest
    and stays unscheduled until it is the oldest and solved again.
    """
    knots = [(0, -short)]
    probes = set()
    x_cycles, _ = frame_schedule(random.Random(seed), 40, 10 ** 7)
    n = 3
    for k in range(steps):
        hold = k * pitch - short
        knots.append((x_cycles[n] - 1, hold))
        knots.append((x_cycles[n], hold + jump))
        probes.add(n)
        knots.append((x_cycles[n + 2], hold + jump))
        knots.append((x_cycles[n + 2 + creep], (k + 1) * pitch - short))
        n += 2 + creep + rest
    end = x_cycles[n] + 400
    records = line_path(0, 0, direction, 0, [(steps - 1) * pitch])
    return Scenario(name, head, records, pitch, s_of=smooth_profile(knots), start_cycle=300,
                    end_cycle=end, probes=probes, ideal=False, seed=seed)


def slow_case(name, head, dx, dy, seed):
    """Pulses every few hundred cycles; the speed falls and rises, so queued pulses must be solved again.

    Speed changes stay below 8e-5 counts a cycle squared, inside the estimator's acceleration range.
    """
    pitch = 200
    records = line_path(0, 0, dx, dy, [9100])
    s_of = speed_profile(-1000, [(0, 0), (600, 0), (6600, 0.48), (13000, 0.48), (15500, 0.28),
                                 (30000, 0.28)])
    return Scenario(name, head, records, pitch, s_of=s_of, start_cycle=400, end_cycle=36000,
                    seed=seed)


def arcs_case(seed):
    """Line, arc entered with a leftover, lines and an arc shorter than a pitch, then a long clockwise arc."""
    pitch = 100
    heading = 0.3
    records = []
    x, y = 0, 0
    lines, x, y = short_lines(x, y, heading, [530])
    records += lines
    arc, x, y, heading = arc_then(x, y, heading, 3000, 1570, pitch, ccw=True)
    records.append(arc)
    lines, x, y = short_lines(x, y, heading, [45, 35, 75, 20])
    records += lines
    arc, x, y, heading = arc_then(x, y, heading, 2100, 65, pitch, ccw=False)
    records.append(arc)
    arc, x, y, heading = arc_then(x, y, heading, 2200, 1330, pitch, ccw=False)
    records.append(arc)
    lines, x, y = short_lines(x, y, heading, [500], last=True)
    records += lines
    total = sum(r.length for r in records)
    speed = 0.4
    s_of = ramp_profile(-speed * 5000, 0, speed)
    end = 5000 + int(total / speed) + 800
    return Scenario("arcs_h0", 0, records, pitch, s_of=s_of, start_cycle=4000, end_cycle=end,
                    tight=True, seed=seed)


def wide_arc_case(seed):
    """Line into an arc of radius 1.5 million counts entered with a leftover; its curvature shift is 12."""
    pitch = 100
    heading = -0.2
    records, x, y = short_lines(0, 0, heading, [530])
    arc, x, y, heading = arc_then(x, y, heading, 1500000, 1200, pitch, ccw=True)
    records.append(arc)
    lines, x, y = short_lines(x, y, heading, [300], last=True)
    records += lines
    total = sum(r.length for r in records)
    speed = 0.4
    s_of = ramp_profile(-speed * 5000, 0, speed)
    end = 5000 + int(total / speed) + 800
    return Scenario("wide_arc_h0", 0, records, pitch, s_of=s_of, start_cycle=4000, end_cycle=end,
                    tight=True, seed=seed)


def circle_case(seed):
    """One arc record of 256 steps, most of a circle, followed by a short closing arc."""
    pitch = 12
    radius = 500
    first = model.arc_record(radius, 0, 0, 0, 256 * pitch, pitch, ccw=True)
    ex, ey, _ = arc_end(radius, 0, 0, 0, 256 * pitch, True)
    second = model.arc_record(round(ex), round(ey), 0, 0, 60, pitch, ccw=True, last=True)
    records = [first, second]
    speed = 0.18
    s_of = ramp_profile(-speed * 5000, 0, speed)
    total = first.length + second.length
    end = 5000 + int(total / speed) + 800
    return Scenario("arcs_h1", 1, records, pitch, s_of=s_of, start_cycle=4000, end_cycle=end,
                    tight=True, seed=seed)


def cruise_case(name, head, dx, dy, pitch, speed, length, seed, start_cycle=4000, spacing=16, gate_width=4,
                lead=None, end_extra=1500, first_frame=40):
    """Spot already at speed from the first frame, reaching the path start after lead cycles."""
    if lead is None:
        lead = start_cycle + 500
    records = line_path(0, 0, dx, dy, [length])
    s_of = ramp_profile(-speed * lead, 0, speed)
    end = lead + int(length / speed) + end_extra
    return Scenario(name, head, records, pitch, s_of=s_of, spacing=spacing, gate_width=gate_width,
                    start_cycle=start_cycle, end_cycle=end, ideal=False, seed=seed, first_frame=first_frame)


def errors_case(seed):
    """Cruising path with bad CRCs and bad stop bits on both lines; the estimator coasts through them."""
    scenario = cruise_case("errors_h0", 0, 3, -4, 150, 0.5, 4000, seed)

    def flags(axis, n):
        if axis == 0 and n in (5, 9, 22, 23, 31):
            return BAD_CRC
        if axis == 0 and n in (14, 27):
            return BAD_STOP
        if axis == 1 and n in (7, 18, 19, 30):
            return BAD_CRC
        if axis == 1 and n == 25:
            return BAD_STOP
        return 0

    scenario.frame_flags = flags
    return scenario


def underrun_case(seed):
    """Three records with no last one and the spot at rest short of the start, so the stepper runs dry."""
    records = line_path(0, 0, 3, 4, [1000, 1000, 1000], last=False)
    return Scenario("errors_underrun_h1", 1, records, 500, s_of=lambda t: -300, start_cycle=1500,
                    end_cycle=4000, ideal=False, seed=seed)


def late_rest_case(seed):
    """Start with four targets already passed, then rest, a move backwards, and a run forwards."""
    pitch = 100
    records = line_path(0, 0, 4, 3, [1500])
    s_of = speed_profile(350, [(0, 0), (3000, 0), (4500, -0.1), (6000, 0), (7000, 0), (10000, 0.24),
                               (30000, 0.24)])
    return Scenario("timing_h0", 0, records, pitch, s_of=s_of, start_cycle=800, end_cycle=16000,
                    ideal=False, seed=seed, marks=[2000])


def creep_case(seed):
    """Spot slowing from 0.01 to 0.0003 counts a cycle over targets one count apart, with lower gains.

    The slow approach gives speed projections whose 50-bit divider operand has up to 35 leading zeros.
    """
    records = line_path(0, 0, 5, 12, [39])
    s_of = speed_profile(-10, [(0, 0.01), (1500, 0.01), (5000, 0.001), (30000, 0.0003)])
    return Scenario("creep_h0", 0, records, 1, s_of=s_of, start_cycle=1500, end_cycle=31000, ideal=False,
                    seed=seed, gain_p=0x6000, gain_v=0x2000, gain_a=0x6000)


def glitch_case(seed):
    """Cruising path with glitches on both lines, and frames that start while the axis is busy.

    A glitch starts a frame whose start bit reads 1, and the frame GLITCH_LEAD cycles after it finds too
    short an idle line, so the receiver misses it and searches for the frames again. A frame sent straight
    after one whose CRC ends in four ones starts while that frame's correction is running, and its start
    is held until the axis is free.
    """
    scenario = cruise_case("glitch_h1", 1, -5, 12, 130, 0.6, 130 * 24, seed)
    scenario.glitches = ((18, 23, 28, 33), (19, 24, 29, 34))
    scenario.followers = ((20, 36), (39,))
    return scenario


def queue_case(name, head, lead, queued, seed):
    """Pulses 75 cycles apart from the path start, the first in the cycle that a result is pushed.

    With a lead of 4055 cycles the queue holds one entry when it fires and the second result is pushed in
    the same cycle. With 4109 it holds two when the third result is pushed, and the pushed entry then
    stays second for 81 cycles, long enough for a re-solve to land.
    """
    scenario = cruise_case(name, head, 4, -3, 60, 0.8, 60 * 12, seed, lead=lead, gate_width=0)
    scenario.queued_at_push = queued
    return scenario


def queued_at_pushes(result):
    """Entries queued in each cycle where a pulse fires and a new result is pushed."""
    pushes = sorted(cycle for _, cycle, index, _ in result.solves if index >= 0)
    fires = sorted(pulse.cycle - 1 for pulse in result.pulses)
    return [sum(1 for push in pushes if push < cycle) - sum(1 for fire in fires if fire < cycle)
            for cycle in fires if cycle in pushes]


def far_case(seed):
    """Spot 8.4 million counts from the path on both axes, so the target differences saturate.

    The Y position also steps back 300 counts just before the path starts, which drives the Y acceleration
    to its negative limit, and later steps 40000 counts forward, beyond the residual's range.
    """
    records = line_path(4195000, -4195000, 3, 4, [500])

    def y_of(t):
        if t < 1300:
            return 4195000
        if t < 2400:
            return 4194700
        return 4234700

    return Scenario("far_h1", 1, records, 50, start_cycle=1500, end_cycle=4000, ideal=False, seed=seed,
                    x_of=lambda t: -4195000, y_of=y_of)


def ecc_single_case(seed):
    """Short collinear lines, each stored with one flipped bit, every bit of the three words in turn."""
    pitch = 30
    speed = 0.5
    records = line_path(0, 0, 3, 4, [60] * 192)
    damage = {i: (i // 64, i % 64, None) for i in range(192)}
    lead = 2500
    end = lead + int(sum(r.length for r in records) / speed) + 1500
    return Scenario("ecc_single_h0", 0, records, pitch, s_of=ramp_profile(-speed * lead, 0, speed),
                    start_cycle=2000, end_cycle=end, ideal=False, seed=seed, damage=damage)


def ecc_double_case(seed):
    """Five lines whose third record has two flipped bits in its second word, so the head stops early."""
    pitch = 60
    speed = 0.5
    records = line_path(0, 0, -4, 3, [600] * 5)
    lead = 2500
    end = lead + int(3000 / speed) + 1500
    return Scenario("ecc_double_h1", 1, records, pitch, s_of=ramp_profile(-speed * lead, 0, speed),
                    start_cycle=2000, end_cycle=end, ideal=False, seed=seed, damage={2: (1, 5, 50)})


def ecc_word_case(name, record, damage, seed):
    """One record whose damaged word is stored as all zeros or all ones; the spot rests short of it."""
    words = stored_words(record, damage)
    if words[damage[0]] not in (0, (1 << 64) - 1):
        raise ValueError("damaged word is neither all zeros nor all ones")
    return Scenario(name, 1, [record], 100, start_cycle=1500, end_cycle=4000, ideal=False, seed=seed,
                    x_of=lambda t: -300, y_of=lambda t: -300, damage={0: damage})


def frozen_estimates(scenario, x_frames, y_frames, end_cycle):
    """Estimates published by the model for the given frames, with no path started."""
    quiet = Scenario(scenario.name, scenario.head, [model.line_record(0, 0, 100, 0, last=True)], 100,
                     start_cycle=end_cycle + 1, end_cycle=end_cycle, gain_p=scenario.gain_p,
                     gain_v=scenario.gain_v, gain_a=scenario.gain_a)
    return run_model(quiet, x_frames, y_frames).estimates


def lost_feedback_case(seed):
    """X steps up one count; both lines go idle once the X estimate creeps at 1 LSB a cycle.

    The estimate then stays frozen, and every target is solved once, at its push, with that estimate.
    Each target lies 1 to 31 LSB (1/256 count) ahead of the frozen X position on a tangent of (1, 16384),
    with Y on the target's own line, so the first division's dividend c0n is below 32 and its divisor
    c1 is the X velocity of 1 LSB. One Newton step leaves these crossings sensitive to every quotient bit.
    """
    level_x, level_y = 1000, -2000
    step = 3000
    pitch = 16500
    frames_end = 20000
    scenario = Scenario("lost_feedback_h0", 0, [], pitch, start_cycle=0, end_cycle=frames_end, ideal=False,
                        seed=seed, x_of=lambda t: level_x if t < step else level_x + 1,
                        y_of=lambda t: level_y, gain_p=0x6000, gain_v=0x2000, gain_a=0x6000)
    x_frames, y_frames = case_frames(scenario)

    # Cut both lines after the first X correction that leaves a creep of 1 LSB with little acceleration
    chosen = None
    for cycle, axis, estimate, corrected in frozen_estimates(scenario, x_frames, y_frames, frames_end):
        if axis == 0 and corrected and cycle > step and estimate.v == 1 and 0 < estimate.a < 2048:
            chosen = estimate
            break
    if chosen is None:
        raise ValueError("lost_feedback_h0: the X estimate never creeps at 1 LSB with little acceleration")
    last_start = max(f.start_ps for f in x_frames if f.start_ps < (chosen.t + 3) * PERIOD_PS)
    x_frames = [f for f in x_frames if f.start_ps <= last_start]
    y_frames = [f for f in y_frames if f.start_ps <= last_start]
    estimates = frozen_estimates(scenario, x_frames, y_frames, frames_end)
    frozen = [estimate for _, axis, estimate, _ in estimates if axis == 0][-1]
    if frozen != chosen:
        raise ValueError("lost_feedback_h0: the X estimate moved after its lines went idle")

    # A late target behind the spot, then one record a target, each at (x, level_y)
    targets = [frozen.p + ahead for ahead in range(1, 32)]
    leftovers = [64 * (x & 255) + 32 for x in targets]
    records = [model.Record(arc=False, last=False, x0=(targets[0] >> 8) - 4, y0=level_y,
                            length=pitch - leftovers[0], ux=256, uy=1 << 22)]
    for k, (x, s) in enumerate(zip(targets, leftovers)):
        following = leftovers[k + 1] if k + 1 < len(leftovers) else None
        records.append(model.Record(arc=False, last=following is None, x0=x >> 8, y0=level_y - s,
                                    length=s + pitch - following if following is not None else s,
                                    ux=256, uy=1 << 22))
    scenario.records = records
    scenario.frames = (x_frames, y_frames)
    scenario.start_cycle = max(cycle for cycle, _, _, _ in estimates) + 30
    scenario.end_cycle = scenario.start_cycle + 6000
    return scenario


def wake_case(name, head, x_position, y_position, offset, start_cycle, seed):
    """rst_n rises offset cycles into an X frame, with both positions constant.

    The three targets lie behind the spot, so each pulse fires late from the first solve that has a good
    frame on both lines, and the pulses show when the receivers have found the frames again.
    """
    records = line_path(x_position - 3000, y_position, 1, 0, [2048])
    scenario = Scenario(name, head, records, 1024, start_cycle=start_cycle, end_cycle=4000, ideal=False,
                        seed=seed, first_frame=WAKE_RELEASE - offset, x_of=lambda t: x_position,
                        y_of=lambda t: y_position, release=WAKE_RELEASE)

    # Each line must have a good frame by the frame count the specification allows
    x_frames, y_frames = case_frames(scenario)
    result = run_model(scenario, x_frames, y_frames)
    release_ps = WAKE_RELEASE * PERIOD_PS
    for axis, frames in enumerate((x_frames, y_frames)):
        good = [cycle for cycle, line, kind, _ in result.frames if line == axis and kind == "frame"]
        if not good:
            raise ValueError("%s: no good frame on axis %d" % (name, axis))
        found_ps = release_ps + good[0] * PERIOD_PS
        taken = sum(1 for f in frames if f.start_ps >= release_ps and f.start_ps < found_ps)
        if taken > WAKE_FRAME_LIMIT:
            raise ValueError("%s: axis %d has its first good frame in frame %d after the release"
                             % (name, axis, taken))
    return scenario


def time_load_case(seed):
    """Line at a steady 0.5 counts a cycle, one pulse each 500 cycles, held to its crossings.

    The bench loads TIME while this path runs, so each pulse shows whether the head kept its own count.
    """
    scenario = cruise_case("time_load_h0", 0, 4, 3, 250, 0.5, 8000, seed, start_cycle=2000, spacing=6, lead=8000)
    scenario.ideal = True
    return scenario


def case_list():
    cases = []
    cases.append(peak_case("workload_peak_h0", 0, 3, 4, 50, 60, 11))
    cases.append(peak_case("workload_peak_h1", 1, -12, 5, 52, 58, 12))
    cases.append(latency_case("workload_latency_h0", 0, 1, 8, 13))
    cases.append(latency_case("workload_latency_h1", 1, -1, 8, 14))
    cases.append(slow_case("slow_pulses_h0", 0, 5, 12, 21))
    cases.append(latency_case("slow_pulses_h1", 1, -1, 8, 22))
    cases.append(arcs_case(31))
    cases.append(circle_case(32))
    cases.append(cruise_case("resets_h0", 0, 3, 4, 60, 0.3, 5500, 41))
    cases.append(cruise_case("resets_h1", 1, -4, 3, 60, 0.3, 5500, 42))
    cases.append(errors_case(51))
    cases.append(underrun_case(52))
    cases.append(cruise_case("log_h0", 0, 1, 0, 16, 4.0, 16 * 545, 61, start_cycle=1500, lead=0,
                             end_extra=14000))
    cases.append(cruise_case("log_h1", 1, 0, 1, 320, 0.5, 320 * 60, 62, start_cycle=3000, lead=440))
    cases.append(late_rest_case(71))
    cases.append(cruise_case("timing_h1", 1, 5, -12, 26, 0.9, 26 * 24, 72, spacing=50))
    cases.append(cruise_case("abort_h0", 0, 1, 0, 400, 1.0, 4000, 73, gate_width=200))
    cases.append(cruise_case("wrap_h1", 1, 0, -1, 160, 0.8, 160 * 30, 74))
    cases.append(time_load_case(75))
    cases.append(cruise_case("ecc_log_h1", 1, 3, -4, 400, 0.5, 400 * 12, 85))
    cases.append(cruise_case("ecc_log_bits_h1", 1, -3, -4, 320, 0.5, 320 * 64, 86))
    cases.append(creep_case(93))
    cases.append(queue_case("queue_one_h0", 0, 4055, 1, 90))
    cases.append(queue_case("queue_one_h1", 1, 4055, 1, 90))
    cases.append(queue_case("queue_two_h0", 0, 4109, 2, 90))
    cases.append(queue_case("queue_two_h1", 1, 4109, 2, 90))
    cases.append(glitch_case(94))
    cases.append(wide_arc_case(33))
    cases.append(far_case(95))
    cases.append(lost_feedback_case(99))
    cases.append(wake_case("wake_one_h0", 0, -6000, -6000, 65, 560, 1))
    cases.append(wake_case("wake_one_h1", 1, 1000, -1, 55, 1060, 1))
    cases.append(wake_case("wake_two_h0", 0, -6000, -6000, 40, 1060, 3))
    cases.append(wake_case("wake_two_h1", 1, -6000, -6000, 10, 560, 2))
    cases.append(ecc_single_case(81))
    cases.append(ecc_double_case(82))
    cases.append(ecc_word_case("ecc_zero_h1", model.line_record(0, 0, 1000, 0, last=True), (2, 57, 58), 83))
    ones = model.Record(arc=True, last=True, ccw=True, x0=-1, y0=-1, length=1023, cx=4000, cy=-1,
                        sine=0xFFFF, versine=0xFFFF, shift=15, curvature=0xFFF, curvature_shift=15)
    cases.append(ecc_word_case("ecc_ones_h1", ones, (0, 57, 58), 84))
    return cases


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    only = set(sys.argv[1:])
    for scenario in case_list():
        if only and scenario.name not in only:
            continue
        pulses, summary, results = write_case(scenario)
        print("%-22s pulses %3d-%3d late %3d-%3d held %3d-%3d ideal-checked %3d targets %d corrected %d, %s in %d to %d"
              % (scenario.name, summary["pulses_min"], summary["pulses_max"], summary["late_min"],
                 summary["late_max"], summary["held_min"], summary["held_max"],
                 sum(1 for p in pulses if p[3] & IDEAL_CHECK), summary["targets"], summary["corrected"],
                 results[0].ending, summary["done_min"], summary["done_max"]))


if __name__ == "__main__":
    main()
