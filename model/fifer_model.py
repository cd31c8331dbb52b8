"""Bit-exact reference model of Fifer-ROS."""

from dataclasses import dataclass

import tables

POINTS = 64
ACCUMULATOR_WIDTH = 56
FIELD_WIDTH = 32

COHERE = tables.cohere_table()
RECOHERE = tables.recohere_table()
TWIDDLE = tables.twiddle_table()
BOUNDARY = tables.boundary_table()
ROOT2 = tables.ROOT2_CONSTANT


# Number formats

def round_shift(value, k):
    return (value + (1 << (k - 1))) >> k


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, width):
    half = 1 << (width - 1)
    return ((value + half) % (1 << width)) - half


def bitrev6(index):
    return int(f"{index & 63:06b}"[::-1], 2)


def bitrev3(index):
    return int(f"{index & 7:03b}"[::-1], 2)


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    return wrap(value, width)


@dataclass(frozen=True)
class Settings:
    control: int = 0x0007
    censor_threshold: int = 0xFFFF
    half_threshold: int = 0x0040

    @property
    def clutter_width(self):
        return (self.control >> 1) & 7

    @classmethod
    def from_fields(cls, clutter_width, censor_threshold=0xFFFF, half_threshold=0x0040):
        return cls(1 | (clutter_width << 1), censor_threshold, half_threshold)


class Accumulator:
    def __init__(self, width=ACCUMULATOR_WIDTH):
        self.width = width
        self.value = 0
        self.saturated = False

    def add(self, term):
        total = self.value + term
        self.value = saturate(total, self.width)
        if self.value != total:
            self.saturated = True


# Cohere and window

def cohere(samples, table=COHERE):
    cohered = []
    for n, (i, q) in enumerate(samples):
        cr, ci = table[n]
        xr = saturate(round_shift(i * cr - q * ci, 13), 18)
        xi = saturate(round_shift(i * ci + q * cr, 13), 18)
        cohered.append((xr, xi))
    return cohered


# Transform

def rotate_minus_j(a, b, inverse):
    return (-b, a) if inverse else (b, -a)


def rotate_w8(a, b, m, inverse):
    if m == 2:
        return rotate_minus_j(a, b, inverse)
    if inverse:
        re, im = round_shift((a - b) * ROOT2, 14), round_shift((a + b) * ROOT2, 14)
    else:
        re, im = round_shift((a + b) * ROOT2, 14), round_shift((b - a) * ROOT2, 14)
    if m == 3:
        re, im = rotate_minus_j(re, im, inverse)
    return re, im


def rotate_w64(a, b, e, inverse, twiddle):
    c, s = twiddle[e]
    if inverse:
        return round_shift(a * c - b * s, 14), round_shift(a * s + b * c, 14)
    return round_shift(a * c + b * s, 14), round_shift(b * c - a * s, 14)


def rotation(stage, p, a, b, inverse, twiddle):
    bit = [(p >> k) & 1 for k in range(6)]
    if stage == 1 and bit[5] and bit[4]:
        return rotate_minus_j(a, b, inverse)
    if stage == 2:
        m = bit[3] * (bit[5] + 2 * bit[4])
        if m:
            return rotate_w8(a, b, m, inverse)
    if stage == 3:
        return rotate_w64(a, b, (p & 7) * bitrev3(p >> 3), inverse, twiddle)
    if stage == 4 and bit[2] and bit[1]:
        return rotate_minus_j(a, b, inverse)
    if stage == 5:
        m = bit[0] * (bit[2] + 2 * bit[1])
        if m:
            return rotate_w8(a, b, m, inverse)
    return a, b


def transform_stages(values, inverse=False, twiddle=TWIDDLE):
    """Return the 64 positions after each of the six stages, as stored."""
    x = [tuple(v) for v in values]
    history = []
    for stage in range(1, 7):
        distance = POINTS >> stage
        width = 24 if inverse else 18 + stage

        for p in range(POINTS):
            if p & distance:
                continue
            (ar, ai), (br, bi) = x[p], x[p + distance]
            if inverse:
                x[p] = (round_shift(ar + br, 1), round_shift(ai + bi, 1))
                x[p + distance] = (round_shift(ar - br, 1), round_shift(ai - bi, 1))
            else:
                x[p] = (ar + br, ai + bi)
                x[p + distance] = (ar - br, ai - bi)

        for p in range(POINTS):
            re, im = rotation(stage, p, x[p][0], x[p][1], inverse, twiddle)
            x[p] = (wrap(re, width), wrap(im, width))
        history.append(list(x))
    return history


def transform(values, inverse=False, twiddle=TWIDDLE):
    """Engine output by position t: bin bitrev6(t) forward, time sample bitrev6(t) inverse."""
    result = transform_stages(values, inverse, twiddle)[-1]
    if inverse:
        return [(saturate(round_shift(re, 2), 16), saturate(round_shift(im, 2), 16)) for re, im in result]
    return result


def forward_wrapped(values, twiddle=TWIDDLE):
    """True when some forward stage result left its 18 + s bit range (never expected)."""
    x = [tuple(v) for v in values]
    for stage in range(1, 7):
        distance = POINTS >> stage
        limit = 1 << (17 + stage)
        for p in range(POINTS):
            if not p & distance:
                (ar, ai), (br, bi) = x[p], x[p + distance]
                x[p], x[p + distance] = (ar + br, ai + bi), (ar - br, ai - bi)
        for p in range(POINTS):
            x[p] = rotation(stage, p, x[p][0], x[p][1], False, twiddle)
            if any(not -limit <= part < limit for part in x[p]):
                return True
    return False


# Spectral stage

def clutter_bins(width):
    return {k for k in range(POINTS) if (k + width // 2) % POINTS < width}


def power(re, im):
    return round_shift(re * re + im * im, 14)


def velocity_bin(r1_re, r1_im, boundary=BOUNDARY):
    shift = 0
    while not (-(1 << 23) <= r1_re >> shift < (1 << 23) and -(1 << 23) <= r1_im >> shift < (1 << 23)):
        shift += 1
    vr, vi = r1_re >> shift, r1_im >> shift

    half = 1 if vi < 0 or (vi == 0 and vr < 0) else 0
    if half:
        vr, vi = -vr, -vi

    count = 0
    for step in (32, 16, 8, 4, 2, 1):
        if count + step <= 32:
            bc, bs = boundary[count + step - 1]
            if vi * bc - vr * bs >= 0:
                count += step
    return (count + 32 * half) % POINTS


def kept_bins(velocity, span):
    opposite = (velocity + 32) % POINTS
    return {(opposite + offset) % POINTS for offset in range(-span // 2, span // 2)}


CENSOR, HALF, THREE_QUARTER = "censor", "half", "three-quarter"


def notch_decision(r0, k2, k3, censor_threshold, half_threshold):
    shift = 0
    while r0 >> shift >= 1 << 24:
        shift += 1
    scaled, a2, a3 = r0 >> shift, k2 >> shift, k3 >> shift
    if 16 * scaled > censor_threshold * a3:
        return CENSOR
    if 16 * scaled <= half_threshold * a2:
        return HALF
    return THREE_QUARTER


def spectral(spectrum, settings, twiddle=TWIDDLE, boundary=BOUNDARY):
    """Spectral stage on forward output by position; returns a dict including the inverse feed."""
    notched = clutter_bins(settings.clutter_width)
    bank = [(0, 0)] * POINTS
    r0 = Accumulator()
    r1_re = Accumulator()
    r1_im = Accumulator()

    # Bank write and trip-1 sums
    for t, (re, im) in enumerate(spectrum):
        k = bitrev6(t)
        if k in notched:
            re, im = 0, 0
        bank[k] = (re, im)
        p = power(re, im)
        c, s = twiddle[k]
        r0.add(p)
        r1_re.add(p * c)
        r1_im.add(p * s)

    velocity = velocity_bin(r1_re.value, r1_im.value, boundary)

    # Notch pass over the 32 bins about the opposite bin
    powers = [power(re, im) for re, im in bank]
    half_bins = kept_bins(velocity, 32)
    quarter_bins = kept_bins(velocity, 16)
    k2 = sum(powers[k] for k in half_bins)
    k3 = sum(powers[k] for k in quarter_bins)
    decision = notch_decision(r0.value, k2, k3, settings.censor_threshold, settings.half_threshold)

    # Inverse feed in bin order
    if decision == CENSOR:
        keep = set()
    elif decision == HALF:
        keep = half_bins
    else:
        keep = quarter_bins
    feed = [bank[k] if k in keep else (0, 0) for k in range(POINTS)]

    return {
        "bank": bank,
        "power": powers,
        "r0_1": r0,
        "r1_1_re": r1_re,
        "r1_1_im": r1_im,
        "velocity": velocity,
        "k2": k2,
        "k3": k3,
        "decision": decision,
        "feed": feed,
    }


# Trip-2 path

def trip2(inverse_output, table=RECOHERE):
    """Recohere inverse output (by position) in time order and accumulate R0_2 and R1_2."""
    time_order = [None] * POINTS
    for t, value in enumerate(inverse_output):
        time_order[bitrev6(t)] = value

    recohered = []
    for n, (zr, zi) in enumerate(time_order):
        rr, ri = table[n]
        yr = saturate(round_shift(zr * rr - zi * ri, 15), 16)
        yi = saturate(round_shift(zr * ri + zi * rr, 15), 16)
        recohered.append((yr, yi))

    r0 = Accumulator()
    r1_re = Accumulator()
    r1_im = Accumulator()
    for n, (yr, yi) in enumerate(recohered):
        r0.add(yr * yr + yi * yi)
        if n < POINTS - 1:
            nr, ni = recohered[n + 1]
            r1_re.add(nr * yr + ni * yi)
            r1_im.add(ni * yr - nr * yi)

    return {"time_order": time_order, "recohered": recohered, "r0_2": r0, "r1_2_re": r1_re, "r1_2_im": r1_im}


# Fields and beats

def field(accumulator, shift):
    value = accumulator.value if shift == 0 else round_shift(accumulator.value, shift)
    clamped = saturate(value, FIELD_WIDTH)
    return clamped, clamped != value


def result_beats(tag, settings, velocity, decision, fields):
    """fields: six (value, saturated) pairs in flag order, trip-1 R0, R1 re, R1 im, trip-2 R0, R1 re, R1 im."""
    values = [to_unsigned(value, 32) for value, _ in fields]
    flags = velocity
    flags |= settings.clutter_width << 6
    flags |= (decision == HALF) << 9
    flags |= (decision == CENSOR) << 10
    for index, (_, saturated) in enumerate(fields):
        flags |= int(saturated) << (11 + index)
    return [
        (flags << 32) | (tag & 0xFFFF),
        (values[3] << 32) | values[0],
        (values[2] << 32) | values[1],
        (values[5] << 32) | values[4],
    ]


def dwell_result(samples, settings=Settings(), tag=0, twiddle=TWIDDLE):
    """Four result beats and the intermediate values of one dwell of 64 (i, q) samples."""
    assert len(samples) == POINTS
    cohered = cohere(samples)
    spectrum = transform(cohered, False, twiddle)
    stage = spectral(spectrum, settings, twiddle)
    inverse_output = transform(stage["feed"], True, twiddle)
    path = trip2(inverse_output)

    fields = [
        field(stage["r0_1"], 0),
        field(stage["r1_1_re"], 14),
        field(stage["r1_1_im"], 14),
        field(path["r0_2"], 4),
        field(path["r1_2_re"], 4),
        field(path["r1_2_im"], 4),
    ]
    beats = result_beats(tag, settings, stage["velocity"], stage["decision"], fields)

    details = {
        "tag": tag,
        "settings": settings,
        "cohered": cohered,
        "spectrum": spectrum,
        "inverse_output": inverse_output,
        "fields": fields,
    }
    details.update(stage)
    details.update(path)
    return beats, details


# Stream framing

def frame_dwells(stream):
    """Split (tag, i, q) samples into complete dwells; returns [(tag, samples)] and the dropped count."""
    dwells = []
    dropped = 0
    open_tag = None
    current = []
    for tag, i, q in stream:
        if current and tag != open_tag:
            dropped += 1
            current = []
        if not current:
            open_tag = tag
        current.append((i, q))
        if len(current) == POINTS:
            dwells.append((open_tag, current))
            current = []
    return dwells, dropped


def process_stream(stream, settings=Settings()):
    """Results of a sample stream in output order.

    settings is one Settings for every dwell, or a list or callable giving the
    settings of each complete dwell by its index.
    """
    dwells, dropped = frame_dwells(stream)
    results = []
    for index, (tag, samples) in enumerate(dwells):
        if isinstance(settings, Settings):
            chosen = settings
        elif callable(settings):
            chosen = settings(index)
        else:
            chosen = settings[index]
        results.append(dwell_result(samples, chosen, tag))
    return results, dropped
