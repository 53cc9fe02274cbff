from dataclasses import dataclass, field as dataclass_field

from .fixed import TIME_MASK, time_reached, wrap
from .secded import LOG_CODE
from .solver import UNSCHEDULED, SCHEDULED, LATE

QUEUE_DEPTH = 8
LOG_DEPTH = 512
GUARD_LIMIT = (1 << 16) - 1
LOST_LIMIT = (1 << 12) - 1
STALE_HORIZON = 54

ON_TIME = "on time"
HELD = "held"
LATE_PULSE = "late"


@dataclass
class Entry:
    tag: int
    target: object
    state: int = UNSCHEDULED
    time: int = 0
    fine: int = 0
    solution: object = None
    compared_from: int = 0
    fresh: bool = True


@dataclass
class Pulse:
    cycle: int            # cycle of the gate rise
    fine: int
    kind: str             # on time, held or late
    target: object
    log_word: object      # stored (32,26) word, None when the log was full

    @property
    def late(self):
        return self.kind == LATE_PULSE

    @property
    def held(self):
        return self.kind == HELD


@dataclass
class PulseScheduler:
    spacing: int = 16
    gate_width: int = 4
    queue: list = dataclass_field(default_factory=list)
    guard: int = GUARD_LIMIT
    gate_low_from: int = 0
    held: bool = False
    waiting: bool = False         # oldest entry held until an update of it arrives
    new_oldest: object = None     # first cycle of a new oldest entry, until its hold is decided
    begun: int = -1
    log: list = dataclass_field(default_factory=list)
    pulses: list = dataclass_field(default_factory=list)
    late_count: int = 0
    held_count: int = 0
    lost: int = 0
    overflow: bool = False
    next_tag: int = 0
    flushed_at: object = None
    pending: object = None

    def room(self, reserved=0):
        return len(self.queue) + reserved < QUEUE_DEPTH

    def push(self, target, solution, now, fresh=True):
        """Push in cycle now; the entry is compared from the next cycle."""
        if not self.room():
            return None
        entry = Entry(self.next_tag, target, compared_from=now + 1)
        self.next_tag = (self.next_tag + 1) % QUEUE_DEPTH
        self.apply(entry, solution, fresh)
        if not self.queue:
            self.new_oldest = now + 1
        self.queue.append(entry)
        return entry

    def update(self, tag, target, solution, now, fresh=True):
        """Update given in cycle now for the oldest or second oldest entry, checked by tag and target."""
        self.pending = [now, tag, target, solution, fresh]

    def clear_fresh(self):
        """Correction in this cycle; it also clears the flag of a push or update written in it."""
        for entry in self.queue:
            entry.fresh = False
        if self.pending is not None:
            self.pending[4] = False

    def stale(self, now, position=0):
        """Whether the oldest (position 0) or second oldest entry is stale in cycle now, before its writes."""
        if position >= len(self.queue):
            return False
        entry = self.queue[position]
        if entry.fresh:
            return False
        if entry.state == UNSCHEDULED:
            return True
        if entry.state != SCHEDULED:
            return False
        ahead = wrap(entry.time - 1 - now, 26)
        return ahead >= STALE_HORIZON or ahead < 0

    def begin(self, now):
        """Writes of the last cycle seen in cycle now, and the hold of a new oldest entry."""
        if self.begun == now:
            return
        self.begun = now

        # Update given in a cycle that was not clocked
        if self.pending is not None and self.pending[0] < now:
            self.write_update(self.queue[:2], None)

        entry = self.oldest()
        if self.new_oldest is not None and self.new_oldest <= now and entry is not None:
            due = entry.state == SCHEDULED and time_reached(now + 1, entry.time)
            self.waiting = due and not entry.fresh
            self.new_oldest = None

    def write_update(self, candidates, fired):
        """Pending update into the oldest or second oldest entry of its cycle, unless that one fired."""
        _, tag, target, solution, fresh = self.pending
        self.pending = None
        for position, entry in enumerate(candidates):
            if entry.tag != tag or not same_target(entry.target, target):
                continue
            if entry is fired:
                return
            self.apply(entry, solution, fresh)
            if position == 0:
                self.held = False
                self.waiting = False
            return

    def apply(self, entry, solution, fresh):
        entry.fresh = fresh
        entry.state = solution.state
        entry.time = solution.time
        entry.fine = solution.fine
        entry.solution = solution

    def oldest(self):
        return self.queue[0] if self.queue else None

    def second(self):
        return self.queue[1] if len(self.queue) > 1 else None

    def flush(self, now):
        self.queue.clear()
        self.pending = None
        self.held = False
        self.waiting = False
        self.new_oldest = None
        self.gate_low_from = min(self.gate_low_from, now + 1)
        self.flushed_at = now

    def clock(self, now):
        """Compare in cycle now; a fired pulse raises the gate in cycle now + 1."""
        fired = None
        self.begin(now)
        candidates = self.queue[:2]
        entry = self.oldest()
        if entry is not None and entry.compared_from <= now and not self.waiting:
            due = entry.state == LATE or (entry.state == SCHEDULED and time_reached(now + 1, entry.time))
            blocked = self.guard < self.spacing or now < self.gate_low_from
            if due and blocked:
                self.held = True
            elif due:
                fired = self.fire(entry, now + 1)
        self.guard = 1 if fired else min(self.guard + 1, GUARD_LIMIT)

        # Update given in this cycle
        if self.pending is not None and self.pending[0] == now:
            self.write_update(candidates, entry if fired else None)
        return fired

    def fire(self, entry, rise):
        self.queue.pop(0)
        self.new_oldest = rise if self.queue else None
        if entry.state == LATE:
            kind = LATE_PULSE
        elif self.held:
            kind = HELD
        elif entry.time == rise & TIME_MASK:
            kind = ON_TIME
        else:
            kind = LATE_PULSE
        self.held = False
        fine = entry.fine if kind == ON_TIME else 0
        self.late_count += int(kind == LATE_PULSE)
        self.held_count += int(kind == HELD)
        self.gate_low_from = rise + max(self.gate_width, 1)
        word = None
        if len(self.log) < LOG_DEPTH:
            word = LOG_CODE.encode(rise & TIME_MASK)
            self.log.append(word)
        else:
            self.lost = min(self.lost + 1, LOST_LIMIT)
            self.overflow = True
        pulse = Pulse(rise, fine, kind, entry.target, word)
        self.pulses.append(pulse)
        return pulse


def same_target(first, second):
    fields = ("x", "y", "tangent_x", "tangent_y")
    if all(hasattr(first, name) and hasattr(second, name) for name in fields):
        return all(getattr(first, name) == getattr(second, name) for name in fields)
    return first == second


def log_data(word):
    """LOG_DATA read of a stored log word: (register value, corrected, uncorrectable)."""
    time, corrected, uncorrectable = LOG_CODE.decode(word)
    return time | (word >> 26) << 26, corrected, uncorrectable
