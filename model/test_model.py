"""Checks of the reference model against floating-point references."""

import math
import random
from pathlib import Path

import numpy as np
import pytest

import fifer_model as model
import tables

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def echo(amplitude, velocity, trip, phase=0.0):
    samples = []
    for n in range(64):
        code = tables.switching_phase(n) if trip == 1 else tables.switching_phase(n - 1) if n else 0
        angle = 2 * math.pi * velocity * n / 64 + math.pi / 8 * code + phase
        samples.append((amplitude * math.cos(angle), amplitude * math.sin(angle)))
    return samples


def mix(*signals):
    return [(round(sum(s[n][0] for s in signals)), round(sum(s[n][1] for s in signals))) for n in range(64)]


def as_complex(pairs):
    return np.array([complex(re, im) for re, im in pairs])


def in_bin_order(positions):
    return as_complex([positions[model.bitrev6(k)] for k in range(64)])


def forward_error(values, twiddle=model.TWIDDLE):
    """Largest error of the forward transform against numpy, and its tolerance."""
    got = in_bin_order(model.transform(values, False, twiddle))
    reference = np.fft.fft(as_complex(values))
    tolerance = 8 + 2.0 ** -12 * math.sqrt(64 * float(np.sum(np.abs(as_complex(values)) ** 2)))
    return float(np.max(np.abs(got - reference))), tolerance


def random_frames(count, magnitude, seed):
    rng = random.Random(seed)
    return [[(rng.randint(-magnitude, magnitude - 1), rng.randint(-magnitude, magnitude - 1)) for _ in range(64)]
            for _ in range(count)]


# Number formats

def test_number_formats():
    assert model.round_shift(3, 1) == 2
    assert model.round_shift(-3, 1) == -1
    assert model.round_shift(-5, 2) == -1
    assert model.saturate(1 << 20, 18) == (1 << 17) - 1
    assert model.wrap(1 << 17, 18) == -(1 << 17)
    assert [model.bitrev6(t) for t in (0, 1, 2, 32, 63)] == [0, 32, 16, 1, 63]


# Cohere

def test_cohere_scale():
    samples = [(1000, -500)] * 64
    for n, (xr, xi) in enumerate(model.cohere(samples)):
        expected = 4 * complex(1000, -500) * tables.window(n) * complex(
            math.cos(math.pi / 8 * tables.switching_phase(n)), -math.sin(math.pi / 8 * tables.switching_phase(n)))
        assert abs(complex(xr, xi) - expected) < 1.5


def test_cohere_saturation_corner():
    cohered = model.cohere([(-32768, -32768)] * 64)
    clipped = [n for n, (xr, xi) in enumerate(cohered) if (1 << 17) - 1 in (xr, xi) or -(1 << 17) in (xr, xi)]
    assert clipped
    for n in clipped:
        cr, ci = model.COHERE[n]
        assert max(abs(-32768 * (cr - ci)), abs(-32768 * (ci + cr))) >> 13 >= 1 << 17


# Transform

def test_forward_against_numpy():
    frames = random_frames(20, 1 << 17, 1)
    frames += [model.cohere(mix(echo(30000, velocity, 1))) for velocity in (0, 5.5, 17, 40.25)]
    for frame in frames:
        error, tolerance = forward_error(frame)
        assert error <= tolerance


def test_forward_check_rejects_bad_twiddle():
    bad = list(model.TWIDDLE)
    bad[5] = (bad[5][0], -bad[5][1])
    frame = random_frames(1, 1 << 17, 2)[0]
    error, tolerance = forward_error(frame, bad)
    assert error > 10 * tolerance
    error, tolerance = forward_error(frame)
    assert error <= tolerance


def test_forward_output_is_bit_reversed():
    tone = [(4096 * round(math.cos(2 * math.pi * 3 * n / 64) * 16), 4096 * round(math.sin(2 * math.pi * 3 * n / 64) * 16))
            for n in range(64)]
    spectrum = model.transform(tone)
    peak = max(range(64), key=lambda t: abs(complex(*spectrum[t])))
    assert peak == model.bitrev6(3)


def test_forward_never_wraps_at_full_scale():
    worst = [[(-32768, -32768)] * 64, [(32767, 32767)] * 64]
    worst.append(mix(echo(32767 * math.sqrt(2), 0, 1, math.pi / 4)))
    worst.append(mix(echo(32767 * math.sqrt(2), 32, 1, math.pi / 4)))
    rng = random.Random(3)
    worst += [[(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(64)] for _ in range(20)]
    for samples in worst:
        samples = [(max(-32768, min(32767, i)), max(-32768, min(32767, q))) for i, q in samples]
        assert not model.forward_wrapped(model.cohere(samples))


def test_inverse_against_numpy():
    compared = 0
    for frame in random_frames(10, 1 << 22, 4) + random_frames(10, 1 << 18, 8):
        stages = model.transform_stages(frame, inverse=True)
        wide = in_bin_order(stages[-1])
        reference = np.fft.ifft(as_complex(frame))
        assert np.max(np.abs(wide - reference)) <= 4 + 2.0 ** -12 * np.max(np.abs(reference))

        # Only frames that stay within 16 bits at the output are compared after the final rounding.
        if np.max(np.abs(reference)) < 4 * 32000:
            output = in_bin_order(model.transform(frame, inverse=True))
            assert np.max(np.abs(output - reference / 4)) <= 2 + 2.0 ** -14 * np.max(np.abs(reference))
            compared += 1
    assert compared >= 10


def test_round_trip_returns_input_scale():
    samples = mix(echo(12000, 9, 1), echo(5000, 50, 1))
    cohered = model.cohere(samples)
    spectrum = model.transform(cohered)
    back = model.transform([spectrum[model.bitrev6(k)] for k in range(64)], inverse=True)
    for n in range(64):
        xr, xi = cohered[n]
        zr, zi = back[model.bitrev6(n)]
        assert abs(zr - xr / 4) <= 2 and abs(zi - xi / 4) <= 2


# Trip-1 moments

def test_trip1_moments_against_time_domain():
    settings = model.Settings.from_fields(0)
    rng = random.Random(5)
    for velocity in (0, 7.3, 21, 44.6):
        samples = mix(echo(20000, velocity, 1), echo(3000, velocity + 20, 2),
                      [(rng.gauss(0, 300), rng.gauss(0, 300)) for _ in range(64)])
        _, details = model.dwell_result(samples, settings)
        x = as_complex(details["cohered"])
        r0 = float(np.sum(np.abs(x) ** 2)) / 256
        r1 = complex(np.sum(np.roll(x, -1) * np.conj(x))) / 256
        fields = [value for value, _ in details["fields"]]
        tolerance = 64 + 1e-4 * r0
        assert abs(fields[0] - r0) <= tolerance
        assert abs(complex(fields[1], fields[2]) - r1) <= tolerance


def test_trip1_and_trip2_share_one_scale():
    amplitude = 10000
    expected = amplitude ** 2 * 24 / 16
    _, trip1 = model.dwell_result(mix(echo(amplitude, 12, 1)), model.Settings.from_fields(0))
    assert abs(trip1["fields"][0][0] / expected - 1) < 0.002

    # A pure trip-2 echo spreads into eight equal replicas, and the half notch keeps four of them.
    _, trip2 = model.dwell_result(mix(echo(amplitude, 12, 2)), model.Settings.from_fields(0))
    assert trip2["decision"] == model.HALF
    assert abs(trip2["fields"][0][0] / expected - 1) < 0.002
    assert abs(trip2["fields"][3][0] / (expected / 2) - 1) < 0.002


# Velocity bin

def test_velocity_bin_against_angle():
    rng = random.Random(6)
    checked = 0
    for _ in range(3000):
        magnitude = 1 << rng.randint(4, 54)
        re = rng.randint(-magnitude, magnitude)
        im = rng.randint(-magnitude, magnitude)
        if re == 0 and im == 0:
            continue
        angle = math.atan2(im, re) % (2 * math.pi)
        position = angle * 64 / (2 * math.pi)
        if abs(position - math.floor(position) - 0.5) < 1e-3 or min(abs(re), abs(im)) < 1 << 8:
            continue
        assert model.velocity_bin(re, im) == math.floor(position + 0.5) % 64
        checked += 1
    assert checked > 2500
    assert model.velocity_bin(0, 0) == 32
    assert model.velocity_bin(-5, 0) == 32
    assert model.velocity_bin(5, 0) == 0


def test_velocity_bin_of_echo():
    for velocity in (1, 5, 13, 31, 32, 47, 60):
        _, details = model.dwell_result(mix(echo(15000, velocity, 1)), model.Settings.from_fields(0))
        assert details["velocity"] == velocity


# Notch and trip 2

def test_trip2_echo_recovered_under_trip1():
    rng = random.Random(7)
    for trip1_velocity, trip2_velocity in ((5, 20), (50, 10), (3, 40)):
        noise = [(rng.gauss(0, 50), rng.gauss(0, 50)) for _ in range(64)]
        samples = mix(echo(12000, trip1_velocity, 1), echo(6000, trip2_velocity, 2), noise)
        _, details = model.dwell_result(samples, model.Settings())
        assert details["velocity"] == trip1_velocity
        assert details["decision"] != model.CENSOR
        re, im = details["fields"][4][0], details["fields"][5][0]
        recovered = math.atan2(im, re) * 64 / (2 * math.pi)
        assert abs((recovered - trip2_velocity + 32) % 64 - 32) < 0.5


def test_censor_case():
    beats, details = model.dwell_result(mix(echo(20000, 9, 1)), model.Settings(), tag=0x1234)
    assert details["decision"] == model.CENSOR
    assert all(value == 0 for value, _ in details["fields"][3:])
    assert beats[0] >> 42 & 1 == 1
    assert beats[0] >> 41 & 1 == 0
    assert beats[1] >> 32 == 0 and beats[3] == 0


def test_zero_dwell():
    beats, details = model.dwell_result([(0, 0)] * 64, model.Settings(), tag=7)
    assert details["velocity"] == 32
    assert beats == [(32 | 3 << 6 | 1 << 9) << 32 | 7, 0, 0, 0]


def test_clutter_notch_bins():
    assert model.clutter_bins(0) == set()
    assert model.clutter_bins(1) == {0}
    assert model.clutter_bins(3) == {63, 0, 1}
    assert model.clutter_bins(4) == {62, 63, 0, 1}
    assert model.clutter_bins(7) == {61, 62, 63, 0, 1, 2, 3}


# Fields and framing

def test_field_saturation_flags():
    accumulator = model.Accumulator()
    accumulator.add(1 << 40)
    assert model.field(accumulator, 0) == ((1 << 31) - 1, True)
    assert model.field(accumulator, 14) == (1 << 26, False)
    accumulator.add(-(1 << 60))
    assert accumulator.saturated and accumulator.value == -(1 << 55)
    assert model.field(accumulator, 6) == (-(1 << 31), True)


def test_framing():
    stream = [(1, 0, 0)] * 10 + [(2, 0, 0)] * 64 + [(2, 0, 0)] * 64 + [(3, 0, 0)] * 5 + [(4, 0, 0)] * 64
    dwells, dropped = model.frame_dwells(stream)
    assert [tag for tag, _ in dwells] == [2, 2, 4]
    assert dropped == 2


# Generated vectors

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def expected_results(case, settings_name):
    stream = [((word >> 32) & 0xFFFF, model.to_signed(word >> 16, 16), model.to_signed(word, 16))
              for word in read_hex(CASES / f"{case}.samples.hex")]
    control, censor, half = read_hex(CASES / f"{case}.{settings_name}.hex")
    results, _ = model.process_stream(stream, model.Settings(control, censor, half))
    return [beat for beats, _ in results for beat in beats]


@pytest.mark.parametrize("case", ["mixed", "tags", "saturation", "settings", "weak", "zero"])
def test_generated_cases_match_model(case):
    assert (CASES / f"{case}.samples.hex").is_file(), "run model/generate_cases.py"
    assert read_hex(CASES / f"{case}.results.hex") == expected_results(case, "settings")
    if case == "settings":
        assert read_hex(CASES / f"{case}.results_alt.hex") == expected_results(case, "settings_alt")
