from dataclasses import dataclass

from .estimator import AxisUnit, RESET_GAIN_P, RESET_GAIN_V, RESET_GAIN_A
from .frames import FrameStream, sampled_trajectory, CLOCK_PERIOD_NS
from .receiver import FeedbackReceiver
from .records import Record, decode_record
from .scheduler import PulseScheduler
from .solver import solve
from .stepper import step_path, Target

INTERVAL = 26
SOLVE_CYCLES = 25
SAMPLE_CYCLE = 0
PLAN_CYCLE = 5
CHOICE_CYCLE = 25
RECORD_READ_CYCLES = 2       # read to corrected words: registered, then decoded

DONE = "done"
UNDERRUN = "underrun"
RECORD_ERROR = "record error"
ABORTED = "aborted"


@dataclass
class Timing:
    """Cycle offsets that the model takes as given."""
    slot_origin: int = 0          # cycle 0 of every solve interval is start_cycle + slot_origin + n * 26
    first_read: int = 1           # path start to the read of the first record
    prefetch_read: int = 1        # record becoming current to the read of the next one
    abort_delay: int = 2          # abort rising at the pin in cycle n flushes in n + abort_delay

    @property
    def first_record_cycles(self):
        return self.first_read + RECORD_READ_CYCLES + 1

    @property
    def decode_cycles(self):
        return self.prefetch_read + RECORD_READ_CYCLES


@dataclass
class HeadSettings:
    pitch: int = 1024
    spacing: int = 16
    gate_width: int = 4
    gain_p: int = RESET_GAIN_P
    gain_v: int = RESET_GAIN_V
    gain_a: int = RESET_GAIN_A
    multipliers: int = 3


@dataclass
class Solve:
    sample: int         # cycle 0 of the interval that solves it
    index: int          # target index for a new solve, -1 for a re-solve
    entry: object
    estimate_x: object = None
    estimate_y: object = None
    followed: bool = False  # a correction came after the estimate sample


@dataclass
class Seen:
    tag: int
    state: int
    time: int
    fresh: bool
    stale: bool
    resolving: bool     # the solve in flight re-solves this entry


@dataclass
class Choice:
    cycle: int
    rule: object        # "stale oldest", "stale second", "target", "oldest" or None
    queued: int
    oldest: object      # Seen, or None for an empty queue
    second: object      # Seen, or None when the queue holds fewer than two entries
    followed: bool      # a correction came after the sample of the solve in flight


@dataclass
class HeadResult:
    pulses: list        # scheduler.Pulse, in firing order
    log: list           # stored (32,26) words
    targets: list
    solves: list        # (estimate sample, result cycle, target index or -1, Solution)
    choices: list       # Choice at each choice of work
    frames: list        # (cycle, axis, "start" / "frame" / "error", stamp or position)
    estimates: list     # (cycle of update, axis, Estimate, from a frame)
    late_count: int
    held_count: int
    lost: int
    overflow: bool
    corrected_words: int
    ending: str
    end_cycle: object   # cycle busy falls, or the stop for an error or abort

    def gate_trace(self, first, last, gate_width):
        """(gate, fine) for each cycle from first to last."""
        width = max(gate_width, 1)
        stop = self.end_cycle + 1 if self.ending in (ABORTED, UNDERRUN, RECORD_ERROR) else None
        rises = sorted((p.cycle, p.fine) for p in self.pulses)
        latest = None
        index = 0
        trace = []
        for cycle in range(first, last + 1):
            while index < len(rises) and rises[index][0] <= cycle:
                latest = rises[index]
                index += 1
            gate = latest is not None and cycle < latest[0] + width and (stop is None or cycle < stop)
            trace.append((int(gate), latest[1] if latest else 0))
        return trace


def decode_records(records):
    """Records as the stepper sees them, up to the last record of the path or an uncorrectable word."""
    decoded = []
    corrected = 0
    for record in records:
        if isinstance(record, Record):
            decoded.append(record)
        elif isinstance(record, int):
            decoded.append(Record.unpack(record))
        else:
            bits, fixed, bad = decode_record(record)
            corrected += fixed
            if bad:
                return decoded, corrected, RECORD_ERROR
            decoded.append(Record.unpack(bits))
        if decoded[-1].last:
            return decoded, corrected, DONE
    return decoded, corrected, UNDERRUN


class HeadModel:
    def __init__(self, records, settings=None, timing=None):
        self.records, self.corrected_words, self.ending = decode_records(records)
        self.settings = settings or HeadSettings()
        self.timing = timing or Timing()
        self.plans = list(step_path(self.records, self.settings.pitch, entries=True))
        self.targets = [plan for plan in self.plans if isinstance(plan, Target)]

    def run(self, x_stream, y_stream, start_cycle, end_cycle, clock_period_ns=CLOCK_PERIOD_NS,
            stop_when_done=True, abort_cycle=None, early_switch=False):
        settings = self.settings
        timing = self.timing
        result_delay = SOLVE_CYCLES if settings.multipliers >= 3 else SOLVE_CYCLES + 1
        receivers = [FeedbackReceiver(), FeedbackReceiver()]
        streams = [x_stream, y_stream]
        axes = [AxisUnit(settings.gain_p, settings.gain_v, settings.gain_a) for _ in range(2)]
        published = [None, None]
        scheduler = PulseScheduler(settings.spacing, settings.gate_width)
        solves = []
        choices = []
        frames = []
        estimates = []

        next_plan = 0
        next_target = 0
        unused_target = None
        chosen = None
        in_flight = None
        record_ready = start_cycle + timing.first_record_cycles
        ending = None
        stop_cycle = None
        record_stop = None
        last_correction = -1
        if self.ending == RECORD_ERROR and not self.records:
            record_stop = record_ready - 1

        for now in range(0, end_cycle):
            # FEEDBACK AND ESTIMATE
            for axis in range(2):
                level = streams[axis].level(now * clock_period_ns)
                start_stamp = None
                good_position = None
                for kind, value in receivers[axis].clock(level, now):
                    frames.append((now, axis, kind, value))
                    if kind == "start":
                        start_stamp = value
                    elif kind == "frame":
                        good_position = value
                estimate = axes[axis].clock(now, start_stamp, good_position)
                if estimate is not None:
                    published[axis] = estimate
                    estimates.append((now, axis, estimate, axes[axis].corrected))
                    if axes[axis].corrected:
                        last_correction = now

            if now < start_cycle:
                continue
            cycle = (now - start_cycle - timing.slot_origin) % INTERVAL

            # ABORT AND RECORD ERROR
            if abort_cycle is not None and now == abort_cycle + timing.abort_delay:
                scheduler.flush(now)
                ending, stop_cycle = ABORTED, now
                break
            if record_stop == now:
                scheduler.flush(now)
                ending, stop_cycle = RECORD_ERROR, now
                break

            # WORK FOR THE NEXT INTERVAL
            scheduler.begin(now)
            if cycle == CHOICE_CYCLE:
                reserved = int(in_flight is not None and in_flight.index >= 0)
                resolved = in_flight.entry if in_flight is not None and in_flight.index < 0 else None
                followed = in_flight is not None and in_flight.followed
                seen = [Seen(entry.tag, entry.state, entry.time, entry.fresh, scheduler.stale(now, position),
                             entry is resolved)
                        for position, entry in enumerate(scheduler.queue[:2])]
                seen += [None] * (2 - len(seen))
                wanted = [bool(view and view.stale and (followed or not view.resolving)) for view in seen]
                rule = None
                if wanted[0]:
                    chosen, rule = Solve(0, -1, scheduler.oldest()), "stale oldest"
                elif wanted[1]:
                    chosen, rule = Solve(0, -1, scheduler.second()), "stale second"
                elif unused_target is not None and scheduler.room(reserved):
                    chosen, rule = Solve(0, unused_target, None), "target"
                    unused_target = None
                elif seen[0]:
                    chosen, rule = Solve(0, -1, scheduler.oldest()), "oldest"
                choices.append(Choice(now, rule, len(scheduler.queue), seen[0], seen[1], followed))
                if chosen is not None:
                    chosen.sample = now + 1

            # SOLVE RESULT
            if in_flight is not None and in_flight.sample + result_delay == now:
                work = in_flight
                in_flight = None
                target = self.targets[work.index] if work.index >= 0 else work.entry.target
                solution = solve(target.x, target.y, target.tangent_x, target.tangent_y,
                                 work.estimate_x, work.estimate_y, now)
                solves.append((work.sample, now, work.index, solution))
                fresh = last_correction <= work.sample
                if work.index >= 0:
                    scheduler.push(target, solution, now, fresh)
                else:
                    scheduler.update(work.entry.tag, target, solution, now, fresh)

            # ESTIMATE SAMPLE
            if cycle == SAMPLE_CYCLE and chosen is not None:
                in_flight = chosen
                chosen = None
                if published[0] is not None and published[1] is not None:
                    in_flight.estimate_x, in_flight.estimate_y = published

            # STEPPER PLAN
            if cycle == PLAN_CYCLE and unused_target is None and now >= record_ready:
                if next_plan < len(self.plans):
                    plan = self.plans[next_plan]
                    next_plan += 1
                    if (self.ending == RECORD_ERROR and record_stop is None
                            and plan.record == len(self.records) - 1):
                        record_stop = now + timing.decode_cycles

                    # The record after this one may become current as soon as this plan passes its
                    # length, which is the earliest the bad record can be read.
                    if (early_switch and self.ending == RECORD_ERROR and record_stop is None
                            and len(self.records) >= 2 and plan.record == len(self.records) - 2
                            and next_plan < len(self.plans)
                            and self.plans[next_plan].record == len(self.records) - 1):
                        record_stop = now + timing.decode_cycles
                    if isinstance(plan, Target):
                        unused_target = next_target
                        next_target += 1
                elif self.ending != DONE:
                    scheduler.flush(now)
                    ending, stop_cycle = self.ending, now
                    break

            # COMPARE AND GATE
            scheduler.clock(now)
            if last_correction == now:
                scheduler.clear_fresh()

                # A correction in the sample cycle is part of the sample. One in cycle 25 is marked after
                # that cycle's choice, so only the next choice sees it.
                if in_flight is not None and in_flight.sample < now:
                    in_flight.followed = True

            if (next_plan == len(self.plans) and self.ending == DONE and unused_target is None
                    and chosen is None and in_flight is None and not scheduler.queue):
                ending, stop_cycle = DONE, now
                if stop_when_done:
                    break

        return HeadResult(scheduler.pulses, scheduler.log, self.targets, solves, choices, frames,
                          estimates,
                          scheduler.late_count, scheduler.held_count, scheduler.lost,
                          scheduler.overflow, self.corrected_words, ending, stop_cycle)


def trajectory_streams(x_function, y_function, period_ns=2000.0, x_offset_ns=0.0,
                       y_offset_ns=0.0, bit_rate=20e6, clock_period_ns=CLOCK_PERIOD_NS):
    x_stream = FrameStream(sampled_trajectory(x_function, clock_period_ns), period_ns,
                           bit_rate, x_offset_ns)
    y_stream = FrameStream(sampled_trajectory(y_function, clock_period_ns), period_ns,
                           bit_rate, y_offset_ns)
    return x_stream, y_stream
