#!/usr/bin/env python3
"""Write the test vectors in tests/cases from the reference model."""

import math
import random
from pathlib import Path

import fifer_model as model
import tables

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

SETTINGS_A = model.Settings.from_fields(3, 0xFFFF, 0x0040)
SETTINGS_B = model.Settings.from_fields(7, 0x1000, 0x0080)


# Signal synthesis

def code_phase(n, trip):
    if trip == 2:
        return tables.switching_phase(n - 1) if n else 0
    return tables.switching_phase(n)


def echo(rng, amplitude, velocity, width, trip):
    """Echo with a Gaussian spectrum of the given width in bins and RMS amplitude."""
    if width <= 0:
        components = [(0.0, 1.0, rng.uniform(0, 2 * math.pi))]
    else:
        offsets = [step * 0.25 * width for step in range(-12, 13)]
        components = [(offset, math.exp(-offset * offset / (4 * width * width)) * rng.gauss(1, 0.3),
                       rng.uniform(0, 2 * math.pi)) for offset in offsets]
    scale = amplitude / math.sqrt(sum(weight * weight for _, weight, _ in components))

    samples = []
    for n in range(64):
        re = im = 0.0
        for offset, weight, phase in components:
            angle = 2 * math.pi * (velocity + offset) * n / 64 + phase + math.pi / 8 * code_phase(n, trip)
            re += weight * math.cos(angle)
            im += weight * math.sin(angle)
        samples.append((scale * re, scale * im))
    return samples


def noise(rng, sigma):
    return [(rng.gauss(0, sigma), rng.gauss(0, sigma)) for _ in range(64)]


def clamp(value):
    return max(-32768, min(32767, round(value)))


def combine(*signals):
    return [(clamp(sum(s[n][0] for s in signals)), clamp(sum(s[n][1] for s in signals))) for n in range(64)]


def tagged(tag, samples):
    return [(tag, i, q) for i, q in samples]


def weather_dwell(rng, trip1=0.0, trip2=0.0, clutter=0.0, sigma=2.0, width=None):
    signals = [noise(rng, sigma)]
    if trip1:
        signals.append(echo(rng, trip1, rng.uniform(0, 64), rng.uniform(0.5, 2.5) if width is None else width, 1))
    if trip2:
        signals.append(echo(rng, trip2, rng.uniform(0, 64), rng.uniform(0.5, 2.5) if width is None else width, 2))
    if clutter:
        signals.append(echo(rng, clutter, 0.0, rng.uniform(0.0, 0.15), 1))
    return combine(*signals)


# Cases

def case_mixed():
    rng = random.Random(1101)
    kinds = [
        dict(trip1=(8000, 20000), sigma=(1, 3)),
        dict(trip1=(3000, 10000), trip2=(3000, 10000)),
        dict(trip1=(8000, 20000), trip2=(300, 1500)),
        dict(trip2=(1000, 12000), sigma=(10, 100)),
        dict(sigma=(50, 2000)),
        dict(trip1=(2000, 8000), trip2=(1000, 6000), clutter=(5000, 20000)),
        dict(trip1=(10000, 16000), clutter=(10000, 25000), sigma=(1, 2)),
        dict(trip1=(5000, 15000), trip2=(1500, 4000), sigma=(20, 200)),
    ]
    stream = []
    for index in range(48):
        kind = kinds[index % len(kinds)]
        levels = {name: rng.uniform(*span) for name, span in kind.items()}
        stream += tagged(0x0100 + 5 * index, weather_dwell(rng, **levels))
    return stream


def case_tags():
    rng = random.Random(2202)
    plan = [
        (0x0300, 64), (0x0301, 1), (0x0302, 64), (0x0303, 63), (0x0304, 64),
        (0x0305, 32), (0x0306, 2), (0x0307, 64),
        # A repeated tag after a complete dwell opens a new dwell.
        (0x0307, 64), (0x0307, 17), (0x0308, 64), (0x0309, 31), (0x030A, 33), (0x030B, 62),
        (0x030C, 64), (0x030D, 3), (0x030C, 64), (0x030E, 7), (0x030F, 64), (0x0310, 64),
    ]
    stream = []
    for tag, length in plan:
        samples = weather_dwell(rng, trip1=rng.uniform(2000, 12000), trip2=rng.uniform(500, 8000),
                                sigma=rng.uniform(2, 40))
        stream += tagged(tag, samples[:length])
    return stream


def sign_full_scale(samples):
    return [(32767 if i >= 0 else -32768, 32767 if q >= 0 else -32768) for i, q in samples]


def full_scale_tone(velocity, phase, trip):
    angles = [2 * math.pi * velocity * n / 64 + phase + math.pi / 8 * code_phase(n, trip) for n in range(64)]
    return sign_full_scale([(math.cos(angle), math.sin(angle)) for angle in angles])


def case_saturation():
    rng = random.Random(3303)
    dwells = [
        [(-32768, -32768)] * 64,
        [(32767, 32767)] * 64,
        [(32767, -32768)] * 64,
        sign_full_scale(echo(rng, 1000, 10.0, 0, 1)),
        sign_full_scale(echo(rng, 1000, 21.0, 0, 2)),
        sign_full_scale(echo(rng, 1000, 0.0, 0, 1)),
        sign_full_scale(combine(echo(rng, 20000, 6.0, 1.0, 1), echo(rng, 20000, 40.0, 1.0, 2))),
        [((-32768, 32767)[n & 1], (32767, -32768)[n & 1]) for n in range(64)],
        [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(64)],
        # trip-1 R(1) beyond full scale in each direction
        full_scale_tone(62, 0.4, 1),
        full_scale_tone(32, 0.0, 1),
        full_scale_tone(16, 0.4, 1),
        full_scale_tone(48, 0.0, 1),
    ]
    stream = []
    for index, samples in enumerate(dwells):
        stream += tagged(0x0500 + index, samples)
    return stream


def case_settings():
    rng = random.Random(4404)
    stream = []
    for index in range(24):
        trip1 = rng.uniform(4000, 16000)
        if index % 3 == 0:
            trip2 = trip1 / rng.uniform(8, 32)
        elif index % 3 == 1:
            trip2 = trip1 / rng.uniform(1.0, 1.8)
        else:
            trip2 = trip1 / rng.uniform(2, 8)
        samples = weather_dwell(rng, trip1=trip1, trip2=trip2, clutter=rng.choice((0, 8000)),
                                sigma=rng.uniform(1, 5))
        stream += tagged(0x0700 + 3 * index, samples)
    return stream


def case_weak():
    rng = random.Random(5505)
    levels = [
        dict(trip2=300),
        dict(trip2=3),
        dict(trip1=300, trip2=300),
        dict(trip1=3, trip2=3),
        dict(trip1=300, trip2=30),
        dict(trip1=10, trip2=3),
        dict(trip1=3),
        dict(trip1=300),
        dict(trip2=300, width=0),
        dict(trip2=30, width=0),
    ]
    stream = []
    for index, level in enumerate(levels):
        stream += tagged(0x0900 + index, weather_dwell(rng, sigma=0.0, **level))
    return stream


def case_zero():
    return tagged(0x0000, [(0, 0)] * 64)


CASES = [
    ("mixed", case_mixed, None),
    ("tags", case_tags, None),
    ("saturation", case_saturation, None),
    ("settings", case_settings, SETTINGS_B),
    ("weak", case_weak, None),
    ("zero", case_zero, None),
]


# Files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_settings(path, settings):
    write_lines(path, [f"{value:04x}" for value in (settings.control, settings.censor_threshold,
                                                   settings.half_threshold)])


def write_results(path, results):
    write_lines(path, [f"{beat:016x}" for beats, _ in results for beat in beats])


def decision_counts(results):
    decisions = [details["decision"] for _, details in results]
    return [decisions.count(name) for name in (model.CENSOR, model.HALF, model.THREE_QUARTER)]


def check_case(name, results, alternate):
    decisions = {details["decision"] for _, details in results}
    if name == "mixed":
        assert decisions == {model.CENSOR, model.HALF, model.THREE_QUARTER}, decisions
    if name == "saturation":
        assert any((1 << 17) - 1 in x or -(1 << 17) in x for x in results[0][1]["cohered"])
        assert not any(model.forward_wrapped(details["cohered"]) for _, details in results)
        limits = [(1 << 31) - 1, -(1 << 31), (1 << 31) - 1, -(1 << 31)]
        for (_, details), index, limit in zip(results[-4:], (1, 1, 2, 2), limits):
            assert details["fields"][index] == (limit, True), details["tag"]
            assert details["decision"] != model.CENSOR, details["tag"]
    if name == "weak":
        for _, details in results:
            if details["decision"] != model.CENSOR:
                assert details["fields"][3][0] > 0, details["tag"]
    if name == "zero":
        assert results[0][1]["velocity"] == 32
    if alternate:
        moved = sum(a[1]["decision"] != b[1]["decision"] for a, b in zip(results, alternate))
        assert moved >= 6, moved
        assert all(a[0][0] != b[0][0] for a, b in zip(results, alternate))


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    rows = []
    for name, build, alternate_settings in CASES:
        stream = build()
        results, dropped = model.process_stream(stream, SETTINGS_A)
        alternate = None
        if alternate_settings:
            alternate, _ = model.process_stream(stream, alternate_settings)
        check_case(name, results, alternate)

        write_lines(OUTPUT / f"{name}.samples.hex",
                    [f"{tag:04x}{i & 0xFFFF:04x}{q & 0xFFFF:04x}" for tag, i, q in stream])
        write_settings(OUTPUT / f"{name}.settings.hex", SETTINGS_A)
        write_results(OUTPUT / f"{name}.results.hex", results)
        largest = max(abs(value) for _, details in results for value, _ in details["fields"])
        saturated = sum(any(flag for _, flag in details["fields"]) for _, details in results)
        rows.append((name, len(stream), len(results), dropped, *decision_counts(results), largest, saturated))

        if alternate:
            write_settings(OUTPUT / f"{name}.settings_alt.hex", alternate_settings)
            write_results(OUTPUT / f"{name}.results_alt.hex", alternate)
            largest = max(abs(value) for _, details in alternate for value, _ in details["fields"])
            saturated = sum(any(flag for _, flag in details["fields"]) for _, details in alternate)
            rows.append((name + " alt", len(stream), len(alternate), dropped, *decision_counts(alternate),
                         largest, saturated))

    header = ("case", "samples", "dwells", "dropped", "censor", "half", "3/4", "largest field", "saturated")
    print(f"{header[0]:<16}" + "".join(f"{title:>14}" for title in header[1:]))
    for row in rows:
        print(f"{row[0]:<16}" + "".join(f"{value:>14}" for value in row[1:]))


if __name__ == "__main__":
    main()
