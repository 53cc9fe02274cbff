import math
from dataclasses import dataclass

from .fixed import field, signed_field
from .secded import RECORD_CODE

RECORD_BITS = 171
WORD_DATA_BITS = 57


@dataclass
class Record:
    arc: bool
    last: bool
    x0: int
    y0: int
    length: int
    ux: int = 0          # line direction, value / 2^22
    uy: int = 0
    ccw: bool = False
    cx: int = 0          # arc centre
    cy: int = 0
    sine: int = 0        # S
    versine: int = 0     # C
    shift: int = 0       # k
    curvature: int = 0   # K
    curvature_shift: int = 0  # e

    def pack(self):
        bits = int(self.arc) | int(self.last) << 1
        bits |= (self.x0 & 0xFFFFFF) << 3
        bits |= (self.y0 & 0xFFFFFF) << 27
        bits |= (self.length & 0xFFFFF) << 51
        if not self.arc:
            bits |= (self.ux & 0xFFFFFF) << 71
            bits |= (self.uy & 0xFFFFFF) << 95
            return bits
        bits |= int(self.ccw) << 2
        bits |= (self.cx & 0xFFFFFF) << 71
        bits |= (self.cy & 0xFFFFFF) << 95
        bits |= (self.sine & 0xFFFF) << 119
        bits |= (self.versine & 0xFFFF) << 135
        bits |= (self.shift & 0xF) << 151
        bits |= (self.curvature & 0xFFF) << 155
        bits |= (self.curvature_shift & 0xF) << 167
        return bits

    @classmethod
    def unpack(cls, bits):
        arc = bool(bits & 1)
        record = cls(arc=arc, last=bool(bits >> 1 & 1),
                     x0=signed_field(bits, 3, 24), y0=signed_field(bits, 27, 24),
                     length=field(bits, 51, 20))
        if not arc:
            record.ux = signed_field(bits, 71, 24)
            record.uy = signed_field(bits, 95, 24)
            return record
        record.ccw = bool(bits >> 2 & 1)
        record.cx = signed_field(bits, 71, 24)
        record.cy = signed_field(bits, 95, 24)
        record.sine = field(bits, 119, 16)
        record.versine = field(bits, 135, 16)
        record.shift = field(bits, 151, 4)
        record.curvature = field(bits, 155, 12)
        record.curvature_shift = field(bits, 167, 4)
        return record


# SRAM WORDS

def split_words(bits):
    return [field(bits, 0, 57), field(bits, 57, 57), field(bits, 114, 57)]


def join_words(words):
    return words[0] | words[1] << 57 | words[2] << 114


def encode_record(bits):
    return [RECORD_CODE.encode(word) for word in split_words(bits)]


def decode_record(stored):
    """Returns (record bits, corrected word count, uncorrectable)."""
    words = []
    corrected = 0
    uncorrectable = False
    for word in stored:
        data, fixed, bad = RECORD_CODE.decode(word)
        words.append(data)
        corrected += int(fixed)
        uncorrectable |= bad
    return join_words(words), corrected, uncorrectable


# SEGMENT PORT

def header_word(pointer, head=0, restart=False):
    return (pointer & 0x3FF) | int(restart) << 14 | (head & 1) << 15


def port_words(bits, pointer, head=0, restart=False):
    words = [header_word(pointer, head, restart)]
    for i in range(11):
        words.append(field(bits, 16 * i, 16))
    words[11] &= 0x7FF
    return words


def record_from_port(words):
    bits = 0
    for i, word in enumerate(words[1:12]):
        bits |= (word & 0xFFFF) << (16 * i)
    return bits & ((1 << RECORD_BITS) - 1)


# RECORD BUILDERS

def line_record(x0, y0, x1, y1, last=False):
    """Line from (x0, y0) towards (x1, y1); the length is rounded to whole counts."""
    dx = x1 - x0
    dy = y1 - y0
    length = math.hypot(dx, dy)
    ux = round(dx / length * (1 << 22))
    uy = round(dy / length * (1 << 22))
    return Record(arc=False, last=last, x0=x0, y0=y0, length=round(length), ux=ux, uy=uy)


def arc_parameters(radius, pitch):
    """S, C, k, K and e for the step angle pitch / radius, each mantissa rounded to nearest."""
    theta = pitch / radius
    if theta > 0.125 or not 256 <= radius <= 1 << 23:
        raise ValueError("arc out of range")
    sine = math.sin(theta)
    versine = 1 - math.cos(theta)
    shift = 0
    while shift < 15 and sine * 2 ** (17 + shift) < 1 << 16:
        shift += 1

    # C is close to S^2 / 2^16, so it overflows when S is within 0.1% of 2^16
    while round(sine * 2 ** (16 + shift)) > 0xFFFF or round(versine * 2 ** (17 + 2 * shift)) > 0xFFFF:
        shift -= 1
    sine_mantissa = round(sine * 2 ** (16 + shift))
    versine_mantissa = round(versine * 2 ** (17 + 2 * shift))

    curvature = 1 / radius
    curvature_shift = 0
    while curvature_shift < 15 and curvature * 2 ** (21 + curvature_shift) < 1 << 12:
        curvature_shift += 1
    if round(curvature * 2 ** (20 + curvature_shift)) > 0xFFF and curvature_shift > 0:
        curvature_shift -= 1
    curvature_mantissa = min(round(curvature * 2 ** (20 + curvature_shift)), 0xFFF)
    return sine_mantissa, versine_mantissa, shift, curvature_mantissa, curvature_shift


def arc_record(x0, y0, cx, cy, length, pitch, ccw=True, last=False, radius=None):
    if radius is None:
        radius = math.hypot(x0 - cx, y0 - cy)
    sine, versine, shift, curvature, curvature_shift = arc_parameters(radius, pitch)
    if length > 256 * pitch:
        raise ValueError("arc record longer than 256 pitches")
    return Record(arc=True, last=last, ccw=ccw, x0=x0, y0=y0, length=length, cx=cx, cy=cy,
                  sine=sine, versine=versine, shift=shift, curvature=curvature,
                  curvature_shift=curvature_shift)


def circle_records(cx, cy, radius, start_angle, pitch, ccw=True, last=True, max_steps=256):
    """A full circle split into arc records of at most max_steps pitches, start points rounded."""
    circumference = 2 * math.pi * radius
    step_length = max_steps * pitch
    count = math.ceil(circumference / step_length)
    sign = 1 if ccw else -1
    records = []
    position = 0.0
    for i in range(count):
        end = min(position + step_length, circumference)
        angle = start_angle + sign * position / radius
        x0 = round(cx + radius * math.cos(angle))
        y0 = round(cy + radius * math.sin(angle))
        records.append(arc_record(x0, y0, cx, cy, round(end) - round(position), pitch, ccw,
                                  last=last and i == count - 1, radius=radius))
        position = end
    return records
