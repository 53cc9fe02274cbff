import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from aubisque import (RECORD_CODE, LOG_CODE, FrameStream, FeedbackReceiver, AxisEstimator,
                      HeadModel, HeadSettings, Record, arc_record, arc_parameters,
                      circle_records, crc8_bits, crc8_bytes, crc8_position, crossing_times,
                      decode_record, divide, encode_record, frame_bits, ideal_targets,
                      line_record, path_targets, port_words, solve, split_words,
                      trajectory_streams, projections, Estimate, Timing, SCHEDULED, UNSCHEDULED,
                      LATE)
from aubisque.records import record_from_port, header_word
from aubisque.estimator import AxisUnit
from aubisque.head import INTERVAL
from aubisque.scheduler import PulseScheduler, log_data
from aubisque.solver import Solution
from aubisque.stepper import arc_start, arc_tangent, entry_angle, entry_rotation, rotate

CLOCK_NS = 8.51
# Frames that a test expects in full begin this late, after the receiver has seen the idle line for
# its 26 cycles. A whole number of cycles keeps every sampling phase of the test as it was.
IDLE_LEAD_NS = 30 * CLOCK_NS
KNOWN_MISSES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "known_misses.txt")

# Check bit equations of Implementing CANopen in hardware, Figure 5: data bits of EB(0) to EB(6).
FIGURE_5 = [
    [0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 23, 26, 30],
    [0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 22, 24, 27, 31],
    [0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 21, 22, 25, 28],
    [1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 23, 24, 25, 29],
    [4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 26, 27, 28, 29],
    [10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 30, 31],
    [20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31],
]


FIGURES = []


def report(name, value):
    FIGURES.append(f"{name}: {value}")
    print(f"  {name}: {value}")


# CRC AND FRAMES

def test_crc_known_values():
    assert crc8_bytes(b"123456789") == 0xF4
    assert crc8_bytes(b"\x01") == 0x07
    assert crc8_bytes(b"\x80") == 0x89
    assert crc8_position(0) == 0
    assert crc8_position(0x313233) == crc8_bytes(b"123")
    for value in (0x000001, 0x800000, 0xFFFFFF, 0x5A5A5A, 0x123456):
        crc = crc8_position(value)
        bits = [(value >> (23 - i)) & 1 for i in range(24)] + [(crc >> (7 - i)) & 1 for i in range(8)]
        assert crc8_bits(bits) == 0


def test_frame_bits_and_line_level():
    bits = frame_bits(0x800001)
    assert len(bits) == 34 and bits[0] == 0 and bits[33] == 1
    assert bits[1] == 1 and bits[24] == 1 and bits[2:24] == [0] * 22
    crc = crc8_position(0x800001)
    assert bits[25:33] == [(crc >> (7 - i)) & 1 for i in range(8)]

    stream = FrameStream(lambda n, t: 0x800001 + n, period_ns=2000.0, offset_ns=300.0)
    assert stream.level(299.9) == 1
    assert stream.level(300.0) == 0
    assert stream.level(349.9) == 0
    assert stream.level(350.0) == 1
    assert stream.level(300.0 + 33 * 50 + 1) == 1
    assert stream.level(300.0 + 1700 + 1) == 1
    assert stream.level(2300.0) == 0
    assert stream.level(2300.0 + 24 * 50 + 1) == 0
    assert stream.level(2300.0 + 25 * 50 - 1) == 0


def run_receiver(stream, cycles):
    receiver = FeedbackReceiver()
    events = []
    for now in range(cycles):
        for event in receiver.clock(stream.level(now * CLOCK_NS), now):
            events.append((now,) + event)
    return events


def test_receiver_frames_and_stamps():
    random.seed(11)
    positions = [random.randrange(1 << 24) for _ in range(6)]
    for phase in range(8):
        offset = IDLE_LEAD_NS + 40.0 + phase * CLOCK_NS / 8
        stream = FrameStream(lambda n, t: positions[n], 2000.0, offset_ns=offset, count=6)
        events = run_receiver(stream, int((offset + 12000) / CLOCK_NS) + 50)
        starts = [e for e in events if e[1] == "start"]
        frames = [e for e in events if e[1] in ("frame", "error")]
        assert len(starts) == 6 and len(frames) == 6
        for n, (start, frame) in enumerate(zip(starts, frames)):
            expected = positions[n] - ((positions[n] >> 23) << 24)
            assert frame[1:] == ("frame", expected)
            fall = stream.start_ns(n) / CLOCK_NS
            assert start[2] < fall <= start[2] + 1, (start, fall)
            assert start[0] == start[2] + 3
            stop_end = stream.stop_end_ns(n) / CLOCK_NS
            assert -1.94 <= frame[0] - stop_end <= 0.06, (frame[0], stop_end)


def test_receiver_rejects_bad_frames():
    def corrupt(n, bits):
        bits = list(bits)
        if n == 1:
            bits[10] ^= 1
        if n == 2:
            bits[33] = 0
        if n == 3:
            bits[28] ^= 1
        return bits

    stream = FrameStream(lambda n, t: 0x1234 * (n + 1), 2000.0, offset_ns=IDLE_LEAD_NS + 100.0,
                         count=5, corrupt=corrupt)
    kinds = [e[1] for e in run_receiver(stream, 1330) if e[1] != "start"]
    report("reports of five frames, the middle three bad", kinds)
    assert kinds == ["frame", "error", "error", "error", "frame"]


class LowThenFrames:
    def __init__(self, low_until_ns, frames):
        self.low_until_ns = low_until_ns
        self.frames = frames

    def level(self, time_ns):
        return 0 if time_ns < self.low_until_ns else self.frames.level(time_ns)


def test_receiver_low_through_reset():
    line = LowThenFrames(300.0, FrameStream(lambda n, t: 0x0F0F0F, 2000.0, offset_ns=600.0, count=2))
    events = run_receiver(line, 800)
    assert [e[1] for e in events] == ["start", "frame", "start", "frame"]
    assert events[0][2] == math.floor(600.0 / CLOCK_NS)


def test_receiver_recovers_after_waking_inside_frames():
    stuck = []
    for position in (0x123456, (-6000) & 0xFFFFFF, 0x0F0F0F):
        for wake in range(0, 2000, 100):
            stream = FrameStream(lambda n, t: position, 2000.0, offset_ns=-wake)
            kinds = [e[1] for e in run_receiver(stream, 235 * 12) if e[1] != "start"]
            if "frame" not in kinds[:4]:
                stuck.append((hex(position), wake))
    report("line woken inside a frame, cases with no good frame among the first 4",
           f"{len(stuck)} of 60 {stuck[:6]}")
    assert not stuck


def run_levels(levels, clears=()):
    receiver = FeedbackReceiver()
    events = []
    for now, level in enumerate(levels):
        for event in receiver.clock(level, now, now in clears):
            events.append((now,) + event)
    return events


def test_receiver_idle_before_start():
    # The synchronized line is high in cycles 1 to high, so the fall is seen in cycle high + 1.
    for high in (25, 26, 40):
        events = run_levels([1] * high + [0] * 8 + [1] * 300)
        expected = [(high + 2, "start", high - 1)] if high >= 26 else []
        assert [e for e in events if e[1] == "start"] == expected, (high, events)

    # A glitch starts a frame whose start bit reads 1, and its low cycle clears the count.
    for high in (25, 26):
        events = run_levels([1] * 40 + [0] + [1] * high + [0] * 8 + [1] * 300)
        starts = [e[0] for e in events if e[1] == "start"]
        assert starts == [42] + ([43 + high] if high >= 26 else []), events

    # A soft reset leaves the count running.
    events = run_levels([1] * 30 + [0] * 8 + [1] * 300, clears=set(range(5, 31)))
    assert [e for e in events if e[1] == "start"] == [(32, "start", 29)]
    events = run_levels([1] * 30 + [0] * 8 + [1] * 300, clears=set(range(5, 32)))
    assert not events

    # A frame that starts too soon after reset is missed, and 0x555555 has no run of five ones.
    stream = FrameStream(lambda n, t: 0x555555, 2000.0, offset_ns=40.0, count=3)
    events = run_receiver(stream, int(6100 / CLOCK_NS))
    assert [e[1] for e in events] == ["start", "frame", "start", "frame"]
    assert events[0][2] == math.floor(stream.start_ns(1) / CLOCK_NS)


class JoinedLines:
    def __init__(self, *lines):
        self.lines = lines

    def level(self, time_ns):
        return min(line.level(time_ns) for line in self.lines)


def test_receiver_waits_after_repeated_bad_frames():
    def bad_crc(n, bits):
        bits = list(bits)
        bits[30] ^= 1
        return bits

    def bad_stop(n, bits):
        return bits[:33] + [0]

    def bad_first(n, bits):
        return bad_crc(n, bits) if n == 0 else bits

    def bad_all_but_1(n, bits):
        return bits if n == 1 else bad_stop(n, bits)

    # Frames ahead of the probe frame, the probe's fall seen this many cycles after the last stop
    # sample, and whether the probe is taken.
    cases = [
        (2, bad_crc, 55, False),
        (2, bad_crc, 56, True),
        (2, bad_stop, 55, False),
        (2, bad_stop, 56, True),
        (1, bad_crc, 30, True),
        (2, bad_first, 30, True),
        (3, bad_all_but_1, 30, True),
    ]
    position = 0x123456
    for count, corrupt, lead, taken in cases:
        ahead = FrameStream(lambda n, t: position, 2000.0, offset_ns=IDLE_LEAD_NS + 100.0,
                            count=count, corrupt=corrupt)
        reports = [e for e in run_receiver(ahead, 250 * count + 60) if e[1] != "start"]
        assert len(reports) == count
        stop_sample = reports[-1][0] - 1
        fall_ns = (stop_sample + lead - 1) * CLOCK_NS - 2.0
        probe = FrameStream(lambda n, t: position, 2000.0, offset_ns=fall_ns, count=1)
        events = run_receiver(JoinedLines(ahead, probe), stop_sample + lead + 260)
        late = [e[1:] for e in events if e[0] > stop_sample + 1]
        probe_start = ("start", stop_sample + lead - 2)
        assert (probe_start in late) == taken, (count, corrupt.__name__, lead, late)
        assert (late[:2] == [probe_start, ("frame", position)]) == taken

    # A soft reset between two bad frames ends the run of bad frames.
    ahead = FrameStream(lambda n, t: position, 2000.0, offset_ns=IDLE_LEAD_NS + 100.0, count=2,
                        corrupt=bad_crc)
    clear_cycle = int((IDLE_LEAD_NS + 2000.0) / CLOCK_NS)
    receiver = FeedbackReceiver()
    reports = []
    for now in range(560):
        for event in receiver.clock(ahead.level(now * CLOCK_NS), now, now == clear_cycle):
            if event[0] != "start":
                reports.append(now)
    assert len(reports) == 2 and receiver.wait == 0

    # Two bad frames on a receiver in step lose at least the next frame's start.
    lost = {}
    for position in LONG_RUNS:
        for period, rate in ((1900.0, 19.8e6), (2100.0, 20.2e6), (2000.0, 20e6)):
            stream = FrameStream(lambda n, t: position, period, rate,
                                 offset_ns=IDLE_LEAD_NS + 100.0,
                                 corrupt=lambda n, bits: bad_crc(n, bits) if n in (1, 2) else bits)
            events = run_receiver(stream, int(12 * period / CLOCK_NS))
            taken = [stream_frame(stream, e[2]) for e in events if e[1] == "start"]
            assert taken[:3] == [0, 1, 2]
            again = next(frame for frame in taken[3:] if frame is not None)
            lost[(hex(position), period, rate)] = again - 3
    worst = max(lost, key=lost.get)
    report("frames lost after two bad frames in a row, least and most (case)",
           f"{min(lost.values())}, {lost[worst]} {worst}")
    assert 1 <= min(lost.values()) and max(lost.values()) <= LOCK_FRAMES


def stream_frame(stream, stamp):
    """Index of the frame whose start edge the stamp belongs to, or None for a start inside a frame."""
    n = round((stamp * CLOCK_NS - stream.offset_ns) / stream.period_ns)
    fall = stream.start_ns(n) / CLOCK_NS
    return n if stamp < fall <= stamp + 1 else None


# Constant positions with long runs of ones. 0xFBEFBE has four qualifying edges, and 0x3EFEF and
# 0x7DFDF have their last on bits 32 and 31, where the wait comes closest to the next frame's start.
LONG_RUNS = [(-6000) & 0xFFFFFF, 0xFFFFFF, 0x0F0F0F, 0x1F1F1F, 0x123456, 0xFBEFBE, 0x3EFEF, 0x7DFDF,
             0x7FFFFF, 0x000000]

# The frame format allows 5 qualifying edges in a frame, each after five ones, so a woken receiver
# takes at most 6 starts inside frames before it takes a frame's own start.
LOCK_FRAMES = 7


def lock_after_wake(position, period_ns, rate, wake_ns):
    """Frame number, counted from 1 at the first frame that starts after wake, whose start is the
    first the receiver takes at a frame start, or ("good", n) for a start inside a frame that read
    as a good frame first."""
    stream = FrameStream(lambda n, t: position, period_ns, rate, offset_ns=-wake_ns)
    first = 0 if wake_ns <= 0 else 1
    expected = position - ((position >> 23) << 24)
    receiver = FeedbackReceiver()
    locked = None
    misplaced = 0
    for now in range(int((LOCK_FRAMES + 3) * period_ns / CLOCK_NS)):
        for event in receiver.clock(stream.level(now * CLOCK_NS), now):
            if event[0] == "start":
                frame = stream_frame(stream, event[1])
                if locked is None and frame is not None:
                    locked = frame
                elif locked is not None:
                    assert frame == locked + 1, (hex(position), wake_ns, event)
                    return locked - first + 1, misplaced
                elif frame is None:
                    misplaced += 1
            elif locked is None and event[0] == "frame":
                return ("good", misplaced), misplaced
            elif locked is not None:
                assert event == ("frame", expected), (hex(position), wake_ns, event)
    return None, misplaced


def test_receiver_locks_within_seven_frames():
    random.seed(23)
    positions = LONG_RUNS + [random.randrange(1 << 24) for _ in range(4)]
    step = 2.125 * CLOCK_NS
    worst = (0, None)
    misplaced_most = 0
    reading_good = []
    failures = []
    runs = 0
    for period in (1900.0, 2100.0):
        for rate in (19.8e6, 20.2e6):
            for position in positions:
                for index in range(int(period / step) + 1):
                    wake = index * step
                    runs += 1
                    lock, misplaced = lock_after_wake(position, period, rate, wake)
                    misplaced_most = max(misplaced_most, misplaced)
                    if isinstance(lock, tuple):
                        reading_good.append((hex(position), period, rate, round(wake, 1)))
                    elif lock is None or lock > LOCK_FRAMES:
                        failures.append((hex(position), period, rate, round(wake, 1), lock))
                    elif lock > worst[0]:
                        worst = (lock, (hex(position), period, rate, round(wake, 1)))
    report("woken receiver, latest frame whose start is taken first (frame, case)", worst)
    report("woken receiver, most starts taken inside frames before the first frame start",
           misplaced_most)
    report("woken receiver, a start inside a frame read as good first (runs, cases)",
           f"{len(reading_good)} of {runs} {reading_good[:4]}")
    report("woken receiver, no frame start taken by frame 7", f"{len(failures)} {failures[:4]}")
    assert not failures


def qualifying_edges(bits):
    return [k for k in range(6, 33) if bits[k] == 0 and all(bits[k - 5:k])]


def test_receiver_frame_holds_four_qualifying_edges():
    # Every string of the 32 position and CRC bits with five or more qualifying edges, built bit
    # by bit and cut off once the bits left cannot hold the edges still missing.
    def strings(bits, run, edges):
        left = 32 - len(bits)
        if edges + (left + min(run, 5)) // 6 < 5:
            return
        if not left:
            yield bits
            return
        yield from strings(bits + [1], run + 1, edges)
        yield from strings(bits + [0], 0, edges + (run >= 5))

    candidates = list(strings([], 0, 0))
    good = [s for s in candidates if crc8_bits(s) == 0]
    most = max(len(qualifying_edges(frame_bits(position)))
               for position in (0xFBEFBE, 0x3EFEF, 0x7DFDF, 0x123456))
    report("bit strings with five qualifying edges, of these with a good CRC",
           f"{len(candidates)}, {len(good)}")
    assert len(candidates) > 0 and not good and most == 4
    assert all(len(qualifying_edges([0] + s + [1])) >= 5 for s in candidates)


def start_reads_good(position, period_ns, rate, bit):
    """Whether a start taken at the falling edge into the given bit of a frame reads a good frame."""
    lead_ns = 40 * CLOCK_NS + 3.1
    stream = FrameStream(lambda n, t: position, period_ns, rate, offset_ns=lead_ns - bit * 1e9 / rate)
    receiver = FeedbackReceiver()
    for now in range(40 + 220):
        level = 1 if now * CLOCK_NS < lead_ns else stream.level(now * CLOCK_NS)
        for kind, value in receiver.clock(level, now):
            if kind != "start":
                return kind == "frame"
    return False


def test_receiver_starts_inside_frames_reading_good():
    random.seed(29)
    timings = [(1900.0, 19.8e6), (1900.0, 20.2e6), (2000.0, 20e6), (2100.0, 19.8e6), (2100.0, 20.2e6)]
    positions = [random.randrange(1 << 24) for _ in range(4000)]
    starts = good = 0
    exposed = set()
    for position in positions:
        for bit in qualifying_edges(frame_bits(position)):
            for period, rate in timings:
                starts += 1
                if start_reads_good(position, period, rate, bit):
                    good += 1
                    exposed.add(position)
    report("starts at qualifying edges that read as a good frame (good, starts)", f"{good} of {starts}")
    report("random positions with such a start at one of the timings",
           f"{len(exposed)} of {len(positions)}")
    assert starts > 5000 and good < starts / 64


def test_receiver_bit_rate_tolerance():
    failures = []
    for rate in (19.8e6, 20.2e6):
        for position in (0x000000, 0xFFFFFF, 0x7FFFFF, 0x800000, 0x0F0F0F):
            expected = position - ((position >> 23) << 24)
            for phase in range(24):
                offset = IDLE_LEAD_NS + 50.0 + phase * CLOCK_NS / 24
                stream = FrameStream(lambda n, t: position, 1900.0, rate, offset, count=3)
                events = run_receiver(stream, int((offset + 5700) / CLOCK_NS) + 40)
                frames = [e[1:] for e in events if e[1] != "start"]
                if frames != [("frame", expected)] * 3:
                    failures.append((rate, hex(position), round(offset, 2)))
    report("phases failing at 1% bit rate error", f"{len(failures)} of 240 {failures[:4]}")
    assert not failures


# SEC-DED

def test_secded_columns():
    for code, width in ((RECORD_CODE, 7), (LOG_CODE, 6)):
        columns = code.columns
        assert len(set(columns)) == len(columns)
        assert all(bin(c).count("1") % 2 == 1 and bin(c).count("1") >= 3 for c in columns)
        odd = [s for s in range(1, 1 << width) if bin(s).count("1") % 2]
        assert sorted(columns + [1 << i for i in range(width)]) == odd
        weights = [bin(c).count("1") for c in columns]
        assert weights == sorted(weights)
    assert len(RECORD_CODE.columns) == 57 and len(LOG_CODE.columns) == 26
    assert LOG_CODE.columns[:20] == RECORD_CODE.columns[:20]
    assert LOG_CODE.columns[20:] == [0b011111, 0b101111, 0b110111, 0b111011, 0b111101, 0b111110]
    assert RECORD_CODE.columns[35] == 0b0011111 and RECORD_CODE.columns[56] == 0b1111111


def test_secded_matches_figure_5():
    for bit in range(32):
        column = sum(1 << i for i in range(7) if bit in FIGURE_5[i])
        assert RECORD_CODE.columns[bit] == column, bit
    data = 0xDEADBEEF
    check = RECORD_CODE.check(data)
    for i in range(7):
        parity = 0
        for bit in FIGURE_5[i]:
            parity ^= (data >> bit) & 1
        assert (check >> i) & 1 == parity


def secded_words(code):
    random.seed(5)
    full = (1 << code.data_bits) - 1
    return [0, full, 0x5555555555555555 & full] + [random.getrandbits(code.data_bits) for _ in range(4)]


def test_secded_single_errors_corrected():
    for code in (RECORD_CODE, LOG_CODE):
        for data in secded_words(code):
            word = code.encode(data)
            assert code.decode(word) == (data, False, False)
            for bit in range(code.width):
                assert code.decode(word ^ (1 << bit)) == (data, True, False), (code.width, bit)


def test_secded_double_errors_flagged():
    for code in (RECORD_CODE, LOG_CODE):
        for data in secded_words(code)[:4]:
            word = code.encode(data)
            for first in range(code.width):
                for second in range(first + 1, code.width):
                    _, corrected, uncorrectable = code.decode(word ^ (1 << first) ^ (1 << second))
                    assert uncorrectable and not corrected


def test_secded_all_zero_and_all_one_words():
    for code in (RECORD_CODE, LOG_CODE):
        for word in (0, (1 << code.width) - 1):
            assert bin(code.syndrome(word)).count("1") == 2
            assert code.decode(word)[2]
    assert RECORD_CODE.encode(0) >> 57 == 0b11
    assert LOG_CODE.encode(0) >> 26 == 0b11


# RECORDS

def test_record_packing():
    line = Record(arc=False, last=True, x0=-5, y0=0x7FFFFF, length=0xFFFFF, ux=-(1 << 22), uy=12345)
    bits = line.pack()
    assert bits < 1 << 171
    assert bits & 7 == 0b010
    assert (bits >> 3) & 0xFFFFFF == 0xFFFFFB
    assert (bits >> 51) & 0xFFFFF == 0xFFFFF
    assert (bits >> 119) == 0
    assert Record.unpack(bits) == line

    arc = Record(arc=True, last=False, ccw=True, x0=100, y0=-200, length=5000, cx=-7, cy=9,
                 sine=0xABCD, versine=0x1234, shift=5, curvature=0xFED, curvature_shift=15)
    bits = arc.pack()
    assert bits & 7 == 0b101
    assert (bits >> 119) & 0xFFFF == 0xABCD
    assert (bits >> 135) & 0xFFFF == 0x1234
    assert (bits >> 151) & 0xF == 5
    assert (bits >> 155) & 0xFFF == 0xFED
    assert (bits >> 167) == 15
    assert Record.unpack(bits) == arc

    words = port_words(bits, pointer=0x2A5, head=1, restart=True)
    assert len(words) == 12 and words[0] == 0x2A5 | 1 << 14 | 1 << 15
    assert words[0] == header_word(0x2A5, 1, True)
    assert all(w < 1 << 16 for w in words) and words[11] < 1 << 11
    assert record_from_port(words) == bits

    stored = encode_record(bits)
    assert [w & ((1 << 57) - 1) for w in stored] == split_words(bits)
    assert decode_record(stored) == (bits, 0, False)
    stored[1] ^= 1 << 40
    stored[2] ^= 1 << 60
    assert decode_record(stored) == (bits, 2, False)
    stored[0] ^= 3
    assert decode_record(stored)[2]


def test_arc_parameters():
    random.seed(3)
    for _ in range(200):
        radius = math.exp(random.uniform(math.log(300), math.log(1 << 23)))
        pitch = random.uniform(1, radius / 8)
        pitch = max(1, int(pitch))
        sine, versine, k, curvature, e = arc_parameters(radius, pitch)
        theta = pitch / radius
        assert 0 < sine < 1 << 16 and 0 <= versine < 1 << 16 and 0 <= k <= 15
        assert 0 < curvature < 1 << 12 and 0 <= e <= 15
        assert abs(sine / 2 ** (16 + k) - math.sin(theta)) <= 2 ** -(17 + k) * 1.0001
        assert abs(versine / 2 ** (17 + 2 * k) - (1 - math.cos(theta))) <= 2 ** -(18 + 2 * k) * 1.0001
        assert abs(curvature / 2 ** (20 + e) * radius - 1) < 2 ** -11


# PATH STEPPER

def test_line_targets():
    records = [line_record(1000, -2000, 301000, 98000), line_record(301000, 98000, 1000, 400000, last=True)]
    pitch = 777
    targets = path_targets(records, pitch)
    ideal = ideal_targets(records, pitch)
    assert len(targets) == len(ideal)
    worst = max(math.hypot(t.x / 256 - i.x, t.y / 256 - i.y) for t, i in zip(targets, ideal))
    longest = max(r.length for r in records)
    report("line target error, counts", f"{worst:.4f}")
    assert worst < (longest * 2 ** -23 + 2 ** -8) * math.sqrt(2)
    first = records[0]
    assert targets[0].x == first.x0 << 8 and targets[0].y == first.y0 << 8
    assert (targets[0].tangent_x, targets[0].tangent_y) == (first.ux >> 8, first.uy >> 8)
    carried = [t for t in targets if t.record == 1][0]
    assert carried.s == (pitch - first.length % pitch) % pitch


def arc_end_errors(radius, pitch, ccw, start_angle=0.3):
    cx, cy = 1000, -2000
    x0 = round(cx + radius * math.cos(start_angle))
    y0 = round(cy + radius * math.sin(start_angle))
    record = arc_record(x0, y0, cx, cy, 256 * pitch, pitch, ccw, last=True)
    targets = path_targets([record], pitch)
    assert len(targets) == 257
    end = targets[-1]

    sine = record.sine / 2 ** (16 + record.shift)
    versine = record.versine / 2 ** (17 + 2 * record.shift)
    sign = 1 if ccw else -1
    dx, dy = float(x0 - cx), float(y0 - cy)
    for _ in range(256):
        dx, dy = dx - versine * dx - sign * sine * dy, dy - versine * dy + sign * sine * dx
    rounding = math.hypot(end.x / 256 - cx - dx, end.y / 256 - cy - dy)

    ideal = ideal_targets([record], pitch)[-1]
    true_arc = math.hypot(end.x / 256 - ideal.x, end.y / 256 - ideal.y)
    return rounding, true_arc


ARC_CASES = [(256, 32), (2048, 256), (8200, 1024), (33000, 4096), (100000, 1024),
             (1 << 20, 1024), (1 << 20, 4096), (3000000, 4000), (1 << 23, 1000), (1 << 23, 4095)]


def test_arc_256_steps_rounding_within_one_count():
    worst = (0, None)
    for radius, pitch in ARC_CASES:
        for ccw in (True, False):
            rounding, _ = arc_end_errors(radius, pitch, ccw)
            worst = max(worst, (rounding, (radius, pitch, ccw)))
    report("end point against exact rotation by the stored S and C, counts", f"{worst[0]:.3f} at {worst[1]}")
    assert worst[0] <= 1.0


def test_arc_256_steps_within_one_count_of_true_arc():
    worst = (0, None)
    for radius, pitch in ARC_CASES:
        for ccw in (True, False):
            _, true_arc = arc_end_errors(radius, pitch, ccw)
            worst = max(worst, (true_arc, (radius, pitch, ccw)))
    report("end point against the true arc, counts", f"{worst[0]:.3f} at {worst[1]}")
    assert worst[0] <= 1.0


def test_arc_tangent_format():
    random.seed(8)
    for _ in range(2000):
        size = random.randint(8, 31)
        dx = random.randint(-(1 << size), (1 << size) - 1)
        dy = random.randint(-(1 << size), (1 << size) - 1)
        for ccw in (True, False):
            tx, ty = arc_tangent(dx, dy, ccw)
            larger = max(abs(tx), abs(ty))
            assert (1 << 13) <= larger <= (1 << 14) and min(tx, ty) > -(1 << 15)
            expected = math.atan2(dx, -dy) if ccw else math.atan2(-dx, dy)
            error = (math.atan2(ty, tx) - expected + math.pi) % (2 * math.pi) - math.pi
            assert abs(error) < 2 ** -11 + 2 ** 8 / max(abs(dx), abs(dy), 1), (dx, dy, tx, ty)
    assert arc_tangent(0, 1 << 20, True) == (-(1 << 14), 0)
    assert arc_tangent(-(1 << 31), 0, True) == (0, -(1 << 14))


def test_entry_rotation_mantissas():
    worst = 0
    for i in range(1, 4001):
        phi = i * ((1 << 27) - 1) // 4000
        sine, versine, shift = entry_rotation(phi)
        angle = phi / 2 ** 30
        assert sine < 1 << 16 and versine < 1 << 16 and shift <= 15
        assert sine >= 1 << 14
        worst = max(worst, abs(sine / 2 ** (16 + shift) / math.sin(angle) - 1),
                    abs(versine / 2 ** (17 + 2 * shift) / (1 - math.cos(angle)) - 1))
    report("entry sine and versine relative error up to 1/8 rad", f"{worst:.2e} (2^-13 = {2 ** -13:.2e})")
    assert worst < 2 ** -13


def test_arc_entry_within_s_over_2_15():
    worst = (0, None)
    random.seed(9)
    for _ in range(400):
        radius = math.exp(random.uniform(math.log(300), math.log(1 << 23)))
        pitch = max(2, int(radius / 8 * random.uniform(0.05, 0.99)))
        s = random.randint(1, pitch - 1)
        ccw = random.random() < 0.5
        angle = random.uniform(-math.pi, math.pi)
        x0 = round(radius * math.cos(angle))
        y0 = round(radius * math.sin(angle))
        record = arc_record(x0, y0, 0, 0, 4 * pitch, pitch, ccw, last=True)
        dx, dy = rotate(*arc_start(record), *entry_rotation(entry_angle(s, record)), record.ccw)
        true_radius = math.hypot(x0, y0)
        true_angle = math.atan2(y0, x0) + (1 if ccw else -1) * s / true_radius
        true_x = true_radius * math.cos(true_angle)
        true_y = true_radius * math.sin(true_angle)
        error = math.hypot(dx / 256 - true_x, dy / 256 - true_y)
        rounding = 2 * 2 ** -8 * math.sqrt(2)
        case = (round(true_radius), pitch, s, round(error, 4))
        worst = max(worst, ((error - rounding) / s * 2 ** 15, case))
    report("first arc target after an entry, error less one step's rounding, in units of s / 2^15",
           f"{worst[0]:.2f} at (radius, pitch, s, error) {worst[1]}")
    assert worst[0] <= 1


def test_full_circle():
    radius, pitch = 60000, 700
    records = circle_records(-5000, 7000, radius, 1.0, pitch, ccw=False)
    assert len(records) == 3 and records[-1].last and not records[0].last
    targets = path_targets(records, pitch)
    ideal = ideal_targets(records, pitch)
    total = sum(r.length for r in records)
    assert len(targets) == total // pitch + 1 == len(ideal)
    assert [t.record for t in targets] == [i.record for i in ideal]
    worst = max(math.hypot(t.x / 256 - i.x, t.y / 256 - i.y) for t, i in zip(targets, ideal))
    spacing = [math.hypot((b.x - a.x) / 256, (b.y - a.y) / 256) for a, b in zip(targets, targets[1:])]
    chord = 2 * radius * math.sin(pitch / radius / 2)
    closing = math.hypot(targets[-1].x / 256 - records[0].x0, targets[-1].y / 256 - records[0].y0)
    report("circle targets against true circle, counts", f"{worst:.3f}")
    report("target spacing against chord, counts",
           f"{min(spacing) - chord:.3f} to {max(spacing) - chord:.3f}")
    bound = 1 + max(r.length for r in records) * 2 ** -16 + 1
    report("bound from rounding, sine mantissa and start point rounding, counts", f"{bound:.3f}")
    assert worst < bound
    assert max(abs(s - chord) for s in spacing) < 2 * bound
    assert closing < pitch
    assert sum(t.entry for t in targets) == 2


def test_line_to_arc_leftover():
    pitch, radius = 1000, 20000
    line_length = 10 * pitch + 377
    records = [line_record(-line_length, 0, 0, 0),
               arc_record(0, 0, 0, radius, 30000, pitch, ccw=True, last=True)]
    targets = path_targets(records, pitch)
    entry = [t for t in targets if t.record == 1][0]
    assert entry.entry and entry.s == pitch - 377
    angle = (pitch - 377) / radius
    expected = (radius * math.sin(angle), radius - radius * math.cos(angle))
    error = math.hypot(entry.x / 256 - expected[0], entry.y / 256 - expected[1])
    report("first arc target after a leftover of 623 counts, error in counts", f"{error:.4f}")
    assert error < 0.1
    ideal = ideal_targets(records, pitch)
    worst = max(math.hypot(t.x / 256 - i.x, t.y / 256 - i.y) for t, i in zip(targets, ideal))
    report("line and arc targets against true path, counts", f"{worst:.4f}")
    assert worst < 0.5
    assert len(targets) == len(ideal) == (line_length + 30000) // pitch + 1


# DIVIDER AND SOLVER

def test_divider():
    random.seed(4)
    worst = 0
    for _ in range(20000):
        dividend = random.getrandbits(random.randint(1, 50))
        divisor = random.getrandbits(random.randint(1, 50)) or 1
        quotient = divide(dividend, divisor, 18)
        assert quotient.q < 1 << 16 and (quotient.q >= 1 << 15 or dividend == 0)
        assert quotient.saturated == (quotient.exponent > 18)
        if dividend:
            assert 2 ** (quotient.exponent - 2) <= dividend / divisor < 2 ** quotient.exponent
        if dividend:
            value = quotient.q * 2.0 ** (quotient.exponent - 16)
            worst = max(worst, abs(value / (dividend / divisor) - 1))
    report("divider relative error", f"{worst:.3e} (2^-14 = {2 ** -14:.3e})")
    assert worst < 2 ** -14
    assert divide(5, 0, 18).saturated
    assert divide(0, 7, 18).q == 0 and not divide(0, 7, 18).saturated
    assert divide(1 << 40, 1, 18).saturated and not divide(1 << 17, 1, 18).saturated


def exact_root(x, y, target, tangent, drop_offset_square=False):
    """First root of u . (P(tau) - T) with each axis's polynomial about its own stamp."""
    offset = y.t - x.t
    square = 0 if drop_offset_square else offset * offset

    def distance(tau):
        px = x.p / 256 + x.v / 65536 * tau + x.a * 2 ** -36 * tau * tau / 2
        py = (y.p / 256 + y.v / 65536 * (tau - offset)
              + y.a * 2 ** -36 * (tau * tau - 2 * tau * offset + square) / 2)
        return tangent[0] * (px - target[0] / 256) + tangent[1] * (py - target[1] / 256)

    low, high = 0.0, 1.0
    while distance(high) < 0:
        low, high = high, high * 2
        if high > 1e9:
            return None
    for _ in range(100):
        middle = (low + high) / 2
        if distance(middle) < 0:
            low = middle
        else:
            high = middle
    return high


def solver_errors(acceleration, speeds, count=2000, horizon=1000, stamp_offset=0, seed=2,
                  drop_offset_square=False, in_counts=False):
    random.seed(seed)
    errors = []
    for _ in range(count):
        speed = math.exp(random.uniform(math.log(speeds[0]), math.log(speeds[1])))
        angle = random.uniform(0, 2 * math.pi)
        ux, uy = math.cos(angle), math.sin(angle)
        ahead = random.uniform(1, horizon)
        a = acceleration * random.choice((-1, 1)) * random.uniform(0.5, 1)
        if speed + a * ahead < 0.02:
            continue
        distance = speed * ahead + a * ahead * ahead / 2
        stamp = 50000
        target = (1000 * 256, -500 * 256)
        x = Estimate(round((1000 - ux * distance) * 256), round(ux * speed * 65536),
                     round(ux * a * 2 ** 36), stamp)
        y_distance = distance - speed * stamp_offset - a * stamp_offset ** 2 / 2
        y_speed = speed + a * stamp_offset
        y = Estimate(round((-500 - uy * y_distance) * 256), round(uy * y_speed * 65536),
                     round(uy * a * 2 ** 36), stamp + stamp_offset)
        tangent = (round(ux * 32767), round(uy * 32767))
        solution = solve(target[0], target[1], tangent[0], tangent[1], x, y, stamp - 1000)
        root = exact_root(x, y, target, tangent, drop_offset_square)
        assert solution.state == SCHEDULED and root is not None, (solution, speed, a, ahead)
        error = (solution.tau / 64 - root) * 64
        errors.append(error / 64 * (speed + a * root) if in_counts else error)
    return errors


def test_solver_constant_velocity():
    errors = solver_errors(0.0, (0.03, 10))
    report("constant velocity, error in 1/64 cycle",
           f"mean {sum(errors) / len(errors):.3f}, range {min(errors):.3f} to {max(errors):.3f}")
    assert all(abs(e) <= 1 for e in errors)


def test_solver_constant_acceleration_fast():
    errors = solver_errors(1.2e-4, (4, 16))
    report("largest acceleration, 4 to 16 counts a cycle, error in 1/64 cycle",
           f"mean {sum(errors) / len(errors):.3f}, range {min(errors):.3f} to {max(errors):.3f}")
    assert all(abs(e) <= 1 for e in errors)


def test_solver_constant_acceleration_1000_cycles_ahead():
    worst = {}
    for speed in (0.25, 0.5, 1, 2, 4, 8):
        errors = solver_errors(1.2e-4, (speed, speed), count=300)
        worst[speed] = max(abs(e) for e in errors)
    report("largest acceleration, worst error by speed, 1/64 cycle",
           ", ".join(f"{s}: {w:.1f}" for s, w in worst.items()))
    assert all(w <= 1 for w in worst.values())


def test_solver_y_stamp_alignment():
    worst = 0
    for offset in (-256, -100, -3, 50, 200, 255):
        errors = solver_errors(3e-5, (0.3, 8), count=300, stamp_offset=offset, seed=offset + 1000,
                               horizon=100, drop_offset_square=True)
        worst = max(worst, max(abs(e) for e in errors))
    report("Y stamp offsets up to 256 cycles, against the root without the offset square, "
           "worst error in 1/64 cycle", f"{worst:.2f}")
    assert worst <= 3


def test_solver_offset_square_below_0_4_counts():
    worst = 0
    for offset in (-235, 235):
        errors = solver_errors(1.2e-4, (1, 8), count=300, stamp_offset=offset, seed=7, horizon=100,
                               in_counts=True)
        worst = max(worst, max(abs(e) for e in errors))
    report("largest acceleration, Y stamp one frame period from X, worst error in counts", f"{worst:.3f}")
    assert worst <= 0.4 + 8 / 64


def test_projections():
    x = Estimate(p=-1000, v=300, a=-7, t=1000)
    y = Estimate(p=5000, v=-200, a=-(1 << 23), t=1000 - 40)
    c0n, c1, c2 = projections(2000, -3000, 12000, -9000, x, y)
    w = (-9000 * -40) >> 8
    assert c0n == 12000 * 3000 + (-9000) * (-8000) + (-200) * w
    assert c1 == 12000 * 300 + (-9000) * (-200) + ((((1 << 23) - 1) * w) >> 12)
    assert c2 == 12000 * (-7) + (-9000) * (-(1 << 23))
    late_y = Estimate(p=5000, v=-200, a=0, t=(1000 - 300) % (1 << 26))
    c0n = projections(2000, -3000, 12000, -9000, x, late_y)[0]
    assert c0n == 12000 * 3000 + 72000000 + (-200) * ((-9000 * -256) >> 8)


def test_solver_states():
    here = Estimate(1000 * 256, 0, 0, 100)
    moving = Estimate(900 * 256, 65536, 0, 100)
    still = Estimate(0, 0, 0, 100)
    assert solve(1000 * 256, 0, 32767, 0, here, still, 120).state == LATE
    assert solve(1000 * 256, 0, 32767, 0, Estimate(999 * 256, 0, 0, 100), still, 120).state == UNSCHEDULED
    assert solve(1000 * 256, 0, -32767, 0, moving, still, 120).state == LATE
    assert solve(1000 * 256, 0, 32767, 0, Estimate(1100 * 256, -65536, 0, 100), still, 120).state == LATE
    assert solve(1000 * 256, 0, 32767, 0, Estimate(1100 * 256, 65536, 0, 100), still, 120).state == LATE
    result = solve(1000 * 256, 0, 32767, 0, moving, still, 120)
    assert result.state == SCHEDULED and abs(result.time * 64 + result.fine - 200 * 64) <= 2
    assert solve(1000 * 256, 0, 32767, 0, moving, still, result.time - 2).state == SCHEDULED
    assert solve(1000 * 256, 0, 32767, 0, moving, still, result.time - 1).state == LATE
    assert solve(1000 * 256, 0, 32767, 0, moving, None, 120).state == UNSCHEDULED
    slow = Estimate(-(1 << 23) * 256, 1, 0, 100)
    assert solve((1 << 23) - 1 << 8, 0, 32767, 0, slow, still, 120).state == UNSCHEDULED


# ESTIMATOR

def test_estimator_arithmetic():
    axis = AxisEstimator()
    axis.predict(1000)
    axis.correct(5000)
    assert axis.valid and axis.t == 1000 and axis.p == 5000 << 16 and axis.v == 0
    axis.p, axis.v, axis.a = 5000 << 16, 3 << 23, 1 << 20
    axis.predict(1235)
    d = 235
    p = (5000 << 16) + ((3 << 23) * d >> 8) + ((1 << 20) * d * d >> 29)
    assert axis.p == p and axis.v == (3 << 23) + ((1 << 20) * d >> 20) and axis.t == 1235
    axis.correct(5300)
    r = (5300 << 8) - (p >> 8)
    assert axis.p == p + (r * 0x8000 >> 8)
    assert axis.a == (1 << 20) + r * 0xC15D
    estimate = axis.estimate()
    assert estimate.p == axis.p >> 8 and estimate.t == 1235

    axis.predict(1235 + 100000)
    assert axis.t == 1235 + 100000

    saturated = AxisEstimator(valid=True)
    saturated.predict(10)
    saturated.correct(-(1 << 23))
    assert saturated.p == -(1 << 30)
    assert saturated.v == (-(1 << 23) * 0x37B4) >> 8
    assert saturated.a == -(1 << 31)
    assert saturated.estimate().a == -(1 << 23)


def test_estimator_converges():
    speed = 0.37
    stream = FrameStream(lambda n, t: round(-5000 + speed * t / CLOCK_NS), 2000.0, offset_ns=30.0)
    receiver = FeedbackReceiver()
    axis = AxisEstimator()
    errors = []
    for now in range(20000):
        for kind, value in receiver.clock(stream.level(now * CLOCK_NS), now):
            if kind == "start":
                axis.predict(value)
            elif kind == "frame":
                axis.correct(value)
                estimate = axis.estimate()
                errors.append((estimate.p / 256 - (-5000 + speed * estimate.t), estimate.v / 65536 - speed))
    late = errors[-20:]
    report("constant velocity, last 20 frames: position error counts, velocity error",
           f"{max(abs(e[0]) for e in late):.3f}, {max(abs(e[1]) for e in late):.2e}")
    assert max(abs(e[0]) for e in late) < 1.0
    assert max(abs(e[1]) for e in late) < 3e-3


def test_estimator_timing():
    stream = FrameStream(lambda n, t: 1000 + 50 * n, 2000.0, offset_ns=IDLE_LEAD_NS + 100.0, count=5,
                         corrupt=lambda n, bits: bits[:33] + [0] if n == 2 else bits)
    receiver = FeedbackReceiver()
    axis = AxisUnit()
    updates = []
    expected = []
    for now in range(1330):
        start_stamp = good = None
        for kind, value in receiver.clock(stream.level(now * CLOCK_NS), now):
            if kind == "start":
                start_stamp = value
                if axis.state.valid:
                    expected.append((now + 24, value))
            elif kind == "frame":
                good = value
                expected.append((now + (11 if axis.state.valid else 1), axis.state.t))
        estimate = axis.clock(now, start_stamp, good)
        if estimate is not None:
            updates.append((now, estimate.t))
            assert estimate == axis.state.estimate()
    assert len(updates) == 8 and updates == sorted(expected)

    busy = AxisUnit()
    busy.clock(0, good_position=10)
    busy.clock(5, start_stamp=3)
    assert busy.state.t == 3
    busy.clock(7, start_stamp=5)
    busy.clock(8, start_stamp=7)
    for now in range(9, 29):
        assert busy.clock(now) is None
    assert busy.clock(29).t == 3
    assert busy.state.t == 7 and busy.held_stamp is None
    for now in range(30, 53):
        assert busy.clock(now) is None
    assert busy.clock(53).t == 7

    invalid = AxisUnit()
    assert invalid.clock(0, start_stamp=44) is None and invalid.state.t == 44


# PULSE SCHEDULER

def scheduled(time, fine=0):
    return Solution(SCHEDULED, time=time, fine=fine)


def test_scheduler_spacing_and_late():
    scheduler = PulseScheduler(spacing=16, gate_width=4)
    scheduler.push("a", scheduled(105, 17), 0)
    scheduler.push("b", scheduled(110, 40), 0)
    scheduler.push("c", Solution(LATE), 0)
    scheduler.push("d", scheduled(200, 63), 0)
    for now in range(300):
        scheduler.clock(now)
    pulses = scheduler.pulses
    assert [p.cycle for p in pulses] == [105, 121, 137, 200]
    assert [p.fine for p in pulses] == [17, 0, 0, 63]
    assert [p.kind for p in pulses] == ["on time", "held", "late", "on time"]
    assert scheduler.late_count == 1 and scheduler.held_count == 1
    for pulse in pulses:
        assert LOG_CODE.decode(pulse.log_word) == (pulse.cycle, False, False)


def test_scheduler_gate_width():
    scheduler = PulseScheduler(spacing=1, gate_width=5)
    for tag in range(3):
        scheduler.push(tag, Solution(LATE), 10)
    scheduler.push(3, scheduled(40, 9), 10)
    for now in range(100):
        scheduler.clock(now)
    assert [p.cycle for p in scheduler.pulses] == [12, 18, 24, 40]
    assert [p.kind for p in scheduler.pulses] == ["late", "late", "late", "on time"]
    assert scheduler.push("full", Solution(LATE), 100) is not None
    for tag in range(7):
        scheduler.push(tag, Solution(UNSCHEDULED), 100)
    assert scheduler.push("dropped", Solution(LATE), 100) is None and len(scheduler.queue) == 8


def test_scheduler_waits_on_unscheduled_oldest():
    scheduler = PulseScheduler(spacing=1, gate_width=1)
    first = scheduler.push("a", Solution(UNSCHEDULED), 0)
    scheduler.push("b", Solution(LATE), 0)
    for now in range(50):
        scheduler.clock(now)
    assert not scheduler.pulses
    scheduler.update(first.tag, first.target, scheduled(60, 5), 50)
    for now in range(50, 100):
        scheduler.clock(now)
    assert [(p.cycle, p.fine, p.kind) for p in scheduler.pulses] == [(60, 5, "on time"), (62, 0, "late")]


def test_scheduler_update_clears_held_mark():
    scheduler = PulseScheduler(spacing=30, gate_width=1)
    scheduler.push("a", Solution(LATE), 0)
    second = scheduler.push("b", scheduled(10, 3), 0)
    for now in range(20):
        scheduler.clock(now)
    assert scheduler.held
    scheduler.update(second.tag, second.target, scheduled(40, 7), 20)
    for now in range(20, 60):
        scheduler.clock(now)
    assert [(p.cycle, p.fine, p.kind) for p in scheduler.pulses] == [(2, 0, "late"), (40, 7, "on time")]


def test_scheduler_update_checks_slot_and_target():
    scheduler = PulseScheduler(spacing=1, gate_width=1)
    first = scheduler.push("a", Solution(LATE), 0)
    for tag in range(1, 8):
        scheduler.push(tag, Solution(UNSCHEDULED), 0)
    scheduler.clock(1)
    assert len(scheduler.pulses) == 1
    reused = scheduler.push("b", Solution(UNSCHEDULED), 2)
    assert reused.tag == first.tag
    scheduler.update(first.tag, "a", scheduled(50, 1), 3)
    scheduler.update(first.tag, "a", scheduled(50, 1), 3)
    for now in range(3, 60):
        scheduler.clock(now)
    assert len(scheduler.pulses) == 1
    oldest = scheduler.oldest()
    scheduler.update(oldest.tag, "wrong", scheduled(70, 1), 60)
    scheduler.clock(61)
    scheduler.update(oldest.tag + 1, oldest.target, scheduled(70, 1), 62)
    scheduler.clock(63)
    assert oldest.state == UNSCHEDULED
    scheduler.update(oldest.tag, oldest.target, scheduled(70, 1), 64)
    for now in range(65, 80):
        scheduler.clock(now)
    assert [(p.cycle, p.fine, p.kind) for p in scheduler.pulses[1:]] == [(70, 1, "on time")]


def test_scheduler_stale_oldest():
    scheduler = PulseScheduler()
    entry = scheduler.push("a", scheduled(200), 0)
    assert not scheduler.stale(100)
    scheduler.clear_fresh()
    assert [scheduler.stale(now) for now in (100, 145, 146, 199, 200, 300)] == [
        True, True, False, False, True, True]
    entry.state = UNSCHEDULED
    assert scheduler.stale(199)
    entry.state = LATE
    assert not scheduler.stale(300)
    entry.state, entry.time = SCHEDULED, 10
    assert scheduler.stale((1 << 26) - 50) and not scheduler.stale((1 << 26) - 40)
    assert not PulseScheduler().stale(0)

    # Same rule for the second oldest entry
    entry.state, entry.time = SCHEDULED, 200
    second = scheduler.push("b", scheduled(300), 0)
    assert not scheduler.stale(100, 1)
    scheduler.clear_fresh()
    assert [scheduler.stale(now, 1) for now in (245, 246, 299, 300)] == [True, False, False, True]
    second.state = LATE
    assert not scheduler.stale(100, 1)


def test_scheduler_holds_new_oldest_on_stale_solve():
    def run(fresh, spacing=30):
        scheduler = PulseScheduler(spacing=spacing, gate_width=1)
        scheduler.push("a", Solution(LATE), 0)
        second = scheduler.push("b", scheduled(3, 9), 0)
        for now in range(50):
            scheduler.clock(now)
            if now == 1 and not fresh:
                scheduler.clear_fresh()
        return scheduler, second

    scheduler, second = run(fresh=True)
    assert [(p.cycle, p.kind) for p in scheduler.pulses] == [(2, "late"), (32, "held")]

    scheduler, second = run(fresh=False)
    assert [p.cycle for p in scheduler.pulses] == [2] and scheduler.waiting
    assert not scheduler.stale(2) and scheduler.stale(3)
    scheduler.update("b", second.target, scheduled(3, 9), 50)
    scheduler.update(second.tag, second.target, Solution(LATE), 50)
    for now in range(50, 60):
        scheduler.clock(now)
    assert [(p.cycle, p.kind) for p in scheduler.pulses] == [(2, "late"), (52, "late")]

    scheduler, second = run(fresh=False, spacing=1)
    assert [p.cycle for p in scheduler.pulses] == [2] and scheduler.waiting


def test_scheduler_updates_second_oldest():
    scheduler = PulseScheduler(spacing=1, gate_width=1)
    first = scheduler.push("a", scheduled(40, 1), 0)
    second = scheduler.push("b", scheduled(45, 2), 0)
    third = scheduler.push("c", scheduled(90, 3), 0)
    fourth = scheduler.push("d", scheduled(95, 4), 0)
    scheduler.update(third.tag, "c", scheduled(50, 3), 5)
    for now in range(5, 10):
        scheduler.clock(now)
    assert third.time == 90
    scheduler.update(second.tag, "b", scheduled(70, 7), 10)
    for now in range(10, 39):
        scheduler.clock(now)
    assert (first.time, second.time, second.fine) == (40, 70, 7)

    # In the cycle the oldest fires, an update of it is dropped and one of the third entry too
    scheduler.update(first.tag, "a", scheduled(60, 9), 39)
    for now in range(39, 69):
        scheduler.clock(now)
    assert (first.time, first.fine) == (40, 1)
    scheduler.update(fourth.tag, "d", scheduled(75, 5), 69)
    for now in range(69, 89):
        scheduler.clock(now)
    assert fourth.time == 95

    # An update of the second oldest in that cycle lands in the new oldest
    scheduler.update(fourth.tag, "d", scheduled(100, 8), 89)
    for now in range(89, 120):
        scheduler.clock(now)
    assert [(p.cycle, p.fine, p.kind) for p in scheduler.pulses] == [
        (40, 1, "on time"), (70, 7, "on time"), (90, 3, "on time"), (100, 8, "on time")]


def test_scheduler_second_oldest_update_on_pop_holds():
    def run(fresh):
        scheduler = PulseScheduler(spacing=1, gate_width=1)
        scheduler.push("a", scheduled(20, 1), 0)
        second = scheduler.push("b", scheduled(100, 2), 0)
        for now in range(19):
            scheduler.clock(now)
        scheduler.update(second.tag, "b", scheduled(21, 4), 19, fresh=fresh)
        for now in range(19, 40):
            scheduler.clock(now)
        return scheduler, second

    # Due in its first cycle as the oldest: the new values and flag decide the hold
    scheduler, second = run(fresh=True)
    assert [(p.cycle, p.kind) for p in scheduler.pulses] == [(20, "on time"), (22, "held")]
    scheduler, second = run(fresh=False)
    assert [p.cycle for p in scheduler.pulses] == [20] and scheduler.waiting
    scheduler.update(second.tag, "b", scheduled(45, 6), 40)
    for now in range(40, 60):
        scheduler.clock(now)
    assert [(p.cycle, p.fine, p.kind) for p in scheduler.pulses] == [(20, 1, "on time"), (45, 6, "on time")]


def test_scheduler_fresh_flag_timing():
    scheduler = PulseScheduler(spacing=1, gate_width=1)
    scheduler.push("a", scheduled(7, 5), 5)
    scheduler.clock(5)
    scheduler.clear_fresh()
    for now in range(6, 20):
        scheduler.clock(now)
    assert not scheduler.pulses and scheduler.waiting

    scheduler = PulseScheduler(spacing=1, gate_width=1)
    scheduler.push("a", scheduled(7, 5), 5)
    scheduler.clock(5)
    scheduler.clock(6)
    scheduler.clear_fresh()
    assert [(p.cycle, p.fine, p.kind) for p in scheduler.pulses] == [(7, 5, "on time")]

    scheduler = PulseScheduler(spacing=1, gate_width=1)
    entry = scheduler.push("a", Solution(UNSCHEDULED), 0)
    scheduler.update(entry.tag, "a", scheduled(500), 10)
    scheduler.clock(10)
    scheduler.clear_fresh()
    scheduler.clock(11)
    assert entry.state == SCHEDULED and not entry.fresh and scheduler.stale(11)
    scheduler.update(entry.tag, "a", scheduled(500), 20)
    scheduler.clock(21)
    scheduler.clear_fresh()
    assert entry.fresh is False
    scheduler.update(entry.tag, "a", scheduled(500), 30)
    scheduler.clock(31)
    assert entry.fresh and not scheduler.stale(31)


def test_scheduler_log_overflow():
    scheduler = PulseScheduler(spacing=1, gate_width=1)
    for now in range(1400):
        if not scheduler.queue:
            scheduler.push(now, Solution(LATE), now)
        scheduler.clock(now)
    assert len(scheduler.pulses) > 520
    assert len(scheduler.log) == 512 and scheduler.lost == len(scheduler.pulses) - 512 and scheduler.overflow
    assert scheduler.pulses[600].log_word is None
    word = scheduler.log[100]
    assert log_data(word) == (word, False, False) and word & 0x3FFFFFF == scheduler.pulses[100].cycle
    assert log_data(word ^ 1 << 3) == (word, True, False)
    assert log_data(word ^ 1 << 30) == (word ^ 1 << 30, True, False)
    assert log_data(word ^ 3 << 7)[2]


# HEAD

def head_errors(x_function, y_function, records, pitch, start_cycle, end_cycle, offsets=(100.0, 900.0)):
    x_stream, y_stream = trajectory_streams(x_function, y_function, x_offset_ns=offsets[0],
                                            y_offset_ns=offsets[1])
    model = HeadModel(records, HeadSettings(pitch=pitch))
    result = model.run(x_stream, y_stream, start_cycle, end_cycle)
    truth = crossing_times(x_function, y_function, result.targets, 0, end_cycle + 20000, step=2,
                           scale=1 / 256)
    errors = [p.cycle + p.fine / 64 - t for p, t in zip(result.pulses, truth) if t is not None]
    return result, errors


def describe(errors, speeds):
    counts = [e * s for e, s in zip(errors, speeds)]
    return (f"{len(errors)} pulses, mean {sum(errors) / len(errors):+.3f}, "
            f"range {min(errors):+.3f} to {max(errors):+.3f} cycles, "
            f"{min(counts):+.3f} to {max(counts):+.3f} counts along the path")


def path_speed(x_function, y_function, t):
    return math.hypot(x_function(t + 0.5) - x_function(t - 0.5), y_function(t + 0.5) - y_function(t - 0.5))


def check_head(name, x_function, y_function, records, pitch, start_cycle, end_cycle, limit_counts):
    result, errors = head_errors(x_function, y_function, records, pitch, start_cycle, end_cycle)
    speeds = [path_speed(x_function, y_function, p.cycle) for p in result.pulses]
    report(name, describe(errors, speeds) + f", {result.late_count} late")
    assert len(result.pulses) == len(result.targets) == len(errors)
    assert all(abs(e * s) <= limit_counts for e, s in zip(errors, speeds))


def test_head_constant_velocity():
    angle = 0.4
    speed = 0.9

    def x_function(t):
        return (speed * (t - 12000)) * math.cos(angle)

    def y_function(t):
        return 500 + (speed * (t - 12000)) * math.sin(angle)

    records = [line_record(0, 500, round(60000 * math.cos(angle)), round(500 + 60000 * math.sin(angle)),
                           last=True)]
    check_head("line at constant velocity, pulse time against true crossing", x_function, y_function,
               records, 611, 10000, 90000, 2.0)


def test_head_constant_acceleration():
    speed, acceleration = 0.25, 1.5e-5

    def x_function(t):
        u = t - 12000
        return speed * u + acceleration * u * u / 2

    check_head("line at constant acceleration, pulse time against true crossing", x_function,
               lambda t: 0.0, [line_record(0, 0, 40000, 0, last=True)], 500, 10000, 90000, 2.0)


def test_head_circle():
    radius, pitch, speed = 30000, 400, 0.6
    omega = speed / radius

    def x_function(t):
        return radius * math.cos(omega * (t - 12000))

    def y_function(t):
        return radius * math.sin(omega * (t - 12000))

    records = [arc_record(radius, 0, 0, 0, 60000, pitch, ccw=True, last=True)]
    check_head("arc at constant speed, pulse time against true crossing", x_function, y_function,
               records, pitch, 10000, 120000, 2.0)


def test_head_speed_ramp():
    def x_function(t):
        v1, v2, t1, t2 = 0.2, 0.8, 12000.0, 32000.0
        if t < t1:
            return v1 * (t - t1)
        span = t2 - t1
        if t < t2:
            u = t - t1
            return v1 * u + (v2 - v1) * (u / 2 - span / (2 * math.pi) * math.sin(math.pi * u / span))
        return v1 * span + (v2 - v1) * span / 2 + v2 * (t - t2)

    check_head("speed ramp 0.2 to 0.8 counts a cycle, pitch 2000", x_function, lambda t: 0.0,
               [line_record(0, 0, 40000, 0, last=True)], 2000, 10000, 90000, 8.0)


def test_head_solve_interval():
    records = [line_record(0, 0, 5000, 0, last=True)]
    model = HeadModel(records, HeadSettings(pitch=1, spacing=1, gate_width=1))
    x_stream, y_stream = trajectory_streams(lambda t: 2.0 * (t - 3000), lambda t: 0.0,
                                            x_offset_ns=100.0, y_offset_ns=900.0)
    start = 4000
    result = model.run(x_stream, y_stream, start, 12000)
    rises = [p.cycle for p in result.pulses]
    intervals = [b - a for a, b in zip(rises[8:], rises[9:])]
    report("solve_cycles", f"{sum(intervals) / len(intervals):.2f} over {len(intervals)} pulses")
    assert len(intervals) >= 64 and set(intervals) == {INTERVAL}
    assert all(p.late and p.fine == 0 for p in result.pulses)
    assert {(p.cycle - start) % INTERVAL for p in result.pulses} == {1}

    # Schedule phase counts from the start cycle, whatever that is modulo the interval
    for start in (4001, 4013):
        result = model.run(x_stream, y_stream, start, 6000)
        assert result.pulses and {(p.cycle - start) % INTERVAL for p in result.pulses} == {1}

    model = HeadModel(records, HeadSettings(pitch=1, spacing=1, gate_width=1, multipliers=2),
                      Timing(slot_origin=5))
    result = model.run(x_stream, y_stream, 4000, 6000)
    assert result.pulses and {(p.cycle - 4000) % INTERVAL for p in result.pulses} == {(5 + 2) % INTERVAL}


def feedback_latencies(multipliers):
    latencies = []
    for step in range(16):
        offset = 40.0 + step * 2000.0 / 16 + step * CLOCK_NS / 16
        jump_frame = 20

        def x_function(t, offset=offset):
            return -10.0 if t * CLOCK_NS < offset + jump_frame * 2000.0 - 100 else 100.0

        x_stream, y_stream = trajectory_streams(x_function, lambda t: 0.0, x_offset_ns=offset,
                                                y_offset_ns=offset + 700.0)
        model = HeadModel([line_record(0, 0, 5000, 0, last=True)],
                          HeadSettings(pitch=1000, multipliers=multipliers))
        result = model.run(x_stream, y_stream, 2000, 9000, stop_when_done=False)
        stop_end = x_stream.stop_end_ns(jump_frame) / CLOCK_NS
        assert result.pulses and result.pulses[0].late
        latencies.append(result.pulses[0].cycle - stop_end)
    return latencies


def test_head_feedback_latency():
    for multipliers, limit in ((3, 64), (2, 65)):
        latencies = feedback_latencies(multipliers)
        report(f"feedback_latency_cycles at {multipliers} multipliers",
               f"{max(latencies):.2f} (least {min(latencies):.2f})")
        assert max(latencies) <= limit


def test_head_resolves_after_each_correction():
    checked = {"stale oldest": 0, "stale second": 0, None: 0}
    in_flight = {True: 0, False: 0}
    for pitch, multipliers in ((100, 3), (100, 2), (27, 3), (20, 3), (200, 3)):
        x_stream, y_stream = trajectory_streams(lambda t: 0.5 * (t - 12000), lambda t: 0.0,
                                                x_offset_ns=100.0, y_offset_ns=900.0)
        model = HeadModel([line_record(0, 0, 20000, 0, last=True)],
                          HeadSettings(pitch=pitch, multipliers=multipliers))
        start = 10000
        result = model.run(x_stream, y_stream, start, 40000)
        corrections = [cycle for cycle, _, _, corrected in result.estimates if corrected]
        choices = {choice.cycle: choice for choice in result.choices}
        assert all((cycle - start) % INTERVAL == INTERVAL - 1 for cycle in choices)
        first_choices = {correction + 1 + (INTERVAL - 2 - (correction - start)) % INTERVAL
                         for correction in corrections if correction > 12000}
        for choice in result.choices:
            if choice.cycle <= 12000 or not choice.queued:
                continue

            # Solve in flight, chosen one interval earlier and sampled in cycle 0
            previous = choices[choice.cycle - INTERVAL]
            resolved = {"stale oldest": previous.oldest, "oldest": previous.oldest,
                        "stale second": previous.second}.get(previous.rule)
            followed = any(choice.cycle - 24 <= cycle <= choice.cycle - 1 for cycle in corrections)
            assert choice.followed == followed, choice

            first = choice.cycle in first_choices
            expected = None
            for rule, seen in (("stale oldest", choice.oldest), ("stale second", choice.second)):
                if seen is None:
                    continue
                assert not (first and seen.fresh), choice
                ahead = (seen.time - 1 - choice.cycle + (1 << 25)) % (1 << 26) - (1 << 25)
                stale = not seen.fresh and (seen.state == UNSCHEDULED
                                            or (seen.state == SCHEDULED and not 0 <= ahead < 54))
                resolving = resolved is not None and seen.tag == resolved.tag
                assert seen.stale == stale and seen.resolving == resolving, choice
                if first and stale and resolving:
                    in_flight[followed] += 1
                if expected is None and stale and (followed or not resolving):
                    expected = rule
            assert choice.rule == expected or (expected is None and choice.rule in ("target", "oldest")), (
                choice)
            if first:
                checked[expected] += 1
    report("first choices after a correction by stale rule (oldest, second, none)",
           f"{checked['stale oldest']}, {checked['stale second']}, {checked[None]}")
    report("of these, stale entries with a re-solve in flight, correction after its sample (yes, no)",
           f"{in_flight[True]}, {in_flight[False]}")
    assert checked["stale oldest"] > 100 and checked["stale second"] > 20 and checked[None] > 20
    assert in_flight[True] > 20 and in_flight[False] > 20


def test_head_on_time_at_solve_rate():
    result = moving_head([line_record(0, 0, 20000, 0, last=True)], pitch=13, end_cycle=60000)
    report("late pulses at 26 cycles between pulses (late, pulses)", (result.late_count, len(result.pulses)))
    assert result.late_count == 0


def test_head_on_time_below_solve_rate():
    late = {}
    for pitch in (15, 20, 30):
        result = moving_head([line_record(0, 0, 20000, 0, last=True)], pitch=pitch, end_cycle=60000)
        late[2 * pitch] = (result.late_count, len(result.pulses))
    report("late pulses by cycles between pulses (late, pulses)", late)
    assert all(count == 0 for count, _ in late.values())


def extrapolation_error(estimates, x_function, y_function, direction, first, last, horizon, step=4):
    """Largest error along the direction of the estimate extrapolated from each publication up to horizon
    cycles after it, over publications from first to last."""
    def position(estimate, t):
        d = t - estimate.t
        return estimate.p / 256 + estimate.v / 65536 * d + estimate.a / 2 ** 36 * d * d / 2

    latest = [None, None]
    worst = 0.0
    for cycle, axis, estimate, _ in estimates:
        latest[axis] = estimate
        if None in latest or not first <= cycle <= last:
            continue
        for t in range(cycle, cycle + horizon + 1, step):
            error = (direction[0] * (position(latest[0], t) - x_function(t))
                     + direction[1] * (position(latest[1], t) - y_function(t)))
            worst = max(worst, abs(error))
    return worst


def test_head_slow_pulses_fire_on_recent_estimates():
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests"))
    import generate_cases

    scenario = next(case for case in generate_cases.case_list() if case.name == "slow_pulses_h0")
    x_function, y_function = generate_cases.scenario_functions(scenario)
    result = generate_cases.run_model(scenario, *generate_cases.case_frames(scenario))
    truth = crossing_times(x_function, y_function, result.targets, scenario.start_cycle, scenario.end_cycle,
                           step=2.0, scale=1 / 256)
    assert len(result.pulses) == len(result.targets) == len(truth) and None not in truth

    # A pulse fires on an estimate published at most one frame period (247 cycles), the stale horizon
    # and two solve intervals before it. It is held to the estimator's own extrapolation error over
    # that horizon, and one count more for the solver's arithmetic.
    horizon = 247 + 54 + 2 * INTERVAL
    record = scenario.records[0]
    norm = math.hypot(record.ux, record.uy)
    direction = (record.ux / norm, record.uy / norm)
    bound = 1.0 + extrapolation_error(result.estimates, x_function, y_function, direction,
                                      truth[0] - horizon, truth[-1], horizon)
    errors = [(p.cycle + p.fine / 64 - t) * path_speed(x_function, y_function, t)
              for p, t in zip(result.pulses, truth)]
    worst = max(range(len(errors)), key=lambda k: abs(errors[k]))
    report("slow_pulses_h0, worst pulse against its crossing (pulse, counts)",
           f"{worst}, {errors[worst]:+.2f}")
    report(f"bound from the estimator over {horizon} cycles, counts", f"{bound:.2f}")
    assert all(abs(error) <= bound for error in errors)


def moving_head(records, pitch=500, abort_cycle=None, end_cycle=60000):
    x_stream, y_stream = trajectory_streams(lambda t: 0.5 * (t - 12000), lambda t: 0.0,
                                            x_offset_ns=100.0, y_offset_ns=900.0)
    model = HeadModel(records, HeadSettings(pitch=pitch))
    return model.run(x_stream, y_stream, 10000, end_cycle, abort_cycle=abort_cycle)


def test_head_path_endings():
    first = line_record(0, 0, 4000, 0)
    second = line_record(4000, 0, 8000, 0, last=True)
    result = moving_head([first, second])
    assert result.ending == "done" and len(result.pulses) == len(result.targets) == 17
    assert [LOG_CODE.decode(word)[0] for word in result.log] == [p.cycle for p in result.pulses]

    result = moving_head([first, line_record(4000, 0, 8000, 0)])
    assert result.ending == "underrun" and len(result.pulses) < len(result.targets)
    assert result.end_cycle < 12000 + 16000

    stored_first = encode_record(first.pack())
    stored_first[2] ^= 1 << 9
    stored_second = encode_record(second.pack())
    stored_second[0] ^= 0b101 << 20
    result = moving_head([stored_first, stored_second])
    assert result.ending == "record error" and result.corrected_words == 1
    first_plan = 10004 + (5 - 4) % INTERVAL
    assert len(result.targets) == 9 and not result.pulses and result.end_cycle == first_plan + 3

    stored_first[1] ^= 0b11
    result = moving_head([stored_first, stored_second])
    assert result.ending == "record error" and result.end_cycle == 10000 + 4 - 1


def test_head_abort():
    records = [line_record(0, 0, 8000, 0, last=True)]
    result = moving_head(records, abort_cycle=17003)
    assert result.ending == "aborted" and result.end_cycle == 17005
    full = moving_head(records)
    assert [p.cycle for p in result.pulses] == [p.cycle for p in full.pulses if p.cycle <= 17005]
    trace = result.gate_trace(16990, 17010, 4)
    assert all(gate == 0 for gate, _ in trace[16:])
    result = moving_head(records)
    trace = result.gate_trace(11000, 17010, 4)
    rises = [11000 + i for i in range(1, len(trace)) if trace[i][0] and not trace[i - 1][0]]
    assert rises == [p.cycle for p in result.pulses if p.cycle <= 17010]
    assert all(trace[p.cycle - 11000][1] == p.fine for p in result.pulses if p.cycle <= 17010)


def read_known_misses(path):
    """Test name and reason of each listed miss; a line that does not parse is a problem."""
    misses = {}
    problems = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            name, tab, reason = line.partition("\t")
            if not tab or not name.startswith("test_") or " " in name or not reason.strip():
                problems.append(f"run fails, {os.path.basename(path)} line {number} does not parse: {line!r}")
            elif name in misses:
                problems.append(f"{name} is listed twice")
            else:
                misses[name] = reason.strip()
    return misses, problems


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    try:
        misses, problems = read_known_misses(KNOWN_MISSES)
    except OSError as error:
        misses, problems = {}, [f"run fails, list of known misses not read: {error}"]
    problems += [f"{name} is listed but no such test exists" for name in misses
                 if name not in dict(tests)]

    passed = []
    failed = []
    for name, function in tests:
        print(name)
        FIGURES.clear()
        try:
            function()
            passed.append(name)
        except Exception as error:
            failed.append((name, list(FIGURES)))
            print(f"  FAIL {type(error).__name__} {error}")

    known = [(name, figures) for name, figures in failed if name in misses]
    unlisted = [name for name, _ in failed if name not in misses]
    stale = [name for name in passed if name in misses]
    print()
    print(f"{len(known)} known misses")
    for name, figures in known:
        print(f"  {name}: {misses[name]}")
        for figure in figures or ["no figure reported"]:
            print(f"    {figure}")
    for name in unlisted:
        print(f"  failed, not listed: {name}")
    for name in stale:
        print(f"  passed but listed as a known miss: {name}")
    for problem in problems:
        print(f"  {problem}")
    bad = len(unlisted) + len(stale)
    print(f"{len(passed) - len(stale)} passed, {bad} failed")
    return 1 if bad or problems else 0


if __name__ == "__main__":
    sys.exit(main())
