import cmath
import math
import random
import sys

from .arith import (ATAN_TABLE, TWIDDLES, cmul3, rhe, rhe_div, rotate, rotate_unclipped, sat16,
                    vector_angle, wrap)
from .channel import Path, degrees, estimates
from .datapath import (CLUSTER_OVERFLOW, TRACK_OVERFLOW, Datapath, doppler_step, find_clusters,
                       narrow, transform)

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def angle_error(measured, expected):
    return abs((measured - expected + 32768) % 65536 - 32768)


# NARROWING

@check
def rounding_ties():
    cases = [((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4), ((6, 2), 2), ((10, 2), 2),
             ((-6, 2), -2), ((-10, 2), -2), ((11, 2), 3), ((-11, 2), -3), ((9, 2), 2),
             ((-9, 2), -2), ((12345, 0), 12345), ((1 << 39, 20), 1 << 19)]
    for (value, shift), expected in cases:
        assert rhe(value, shift) == expected, (value, shift, rhe(value, shift), expected)
    for (numerator, denominator), expected in [((3, 2), 2), ((5, 2), 2), ((-5, 2), -2),
                                               ((-3, 2), -2), ((7, 3), 2), ((8, 3), 3),
                                               ((-8, 3), -3), ((15, 6), 2), ((21, 6), 4)]:
        assert rhe_div(numerator, denominator) == expected, (numerator, denominator)
    assert sat16(40000) == 32767 and sat16(-40000) == -32768 and sat16(-32768) == -32768


@check
def step_division():
    assert doppler_step(-32768, 1) == -(1 << 31)
    assert doppler_step(32767, 0) == 32767 << 16
    for doppler in range(-32768, 32768, 97):
        for spacing in range(1, 16):
            exact = doppler * 65536 / spacing
            assert abs(doppler_step(doppler, spacing) - exact) <= 0.5


# TWIDDLES AND TRANSFORM

@check
def twiddle_table():
    for m, (c, d) in enumerate(TWIDDLES):
        assert c == round(2047 * math.cos(2 * math.pi * m / 512)), m
        assert d == round(-2047 * math.sin(2 * math.pi * m / 512)), m


@check
def three_multiplier_product():
    generator = random.Random(3)
    for _ in range(2000):
        a, b, c, d = (generator.randint(-32768, 32767) for _ in range(4))
        assert cmul3(a, b, c, d) == (a * c - b * d, a * d + b * c)


@check
def transform_against_dft():
    generator = random.Random(5)
    for lanes in (3, 4, 5, 6):
        samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                   for _ in range(512)]
        result = transform(samples, lanes)
        magnitude = sum(abs(complex(*x)) for x in samples)
        for k in range(64):
            exact_sum = [0, 0]
            for n, (a, b) in enumerate(samples):
                c, d = TWIDDLES[n * k % 512]
                exact_sum[0] += a * c - b * d
                exact_sum[1] += a * d + b * c
            assert result[k] == tuple(exact_sum), (lanes, k)
            ideal = sum(2047 * complex(a, b) * cmath.exp(-2j * math.pi * n * k / 512)
                        for n, (a, b) in enumerate(samples))
            # every twiddle is within half an LSB in each part
            assert abs(complex(*result[k]) - ideal) <= 0.71 * magnitude, (lanes, k)


@check
def tap_narrowing():
    taps, group = narrow([(3 << 19, -(5 << 19))] + [(1 << 40 - 2, 0)] * 63, 20, 4)
    assert taps[0] == (2, -2), taps[0]
    assert taps[1] == (32767, 0) and group == list(range(16))
    # -32768.5 rounds to -32768 and does not saturate
    taps, group = narrow([(0, 0)] * 10 + [(0, -(1 << 35) - (1 << 19))] + [(0, 0)] * 53, 20, 4)
    assert taps[10] == (0, -32768) and group == []
    taps, group = narrow([(0, 0)] * 10 + [(0, -(1 << 35) - (1 << 19) - 1)] + [(0, 0)] * 53, 20, 4)
    assert taps[10] == (0, -32768) and group == [2]


# CORDIC

@check
def vectoring_cordic():
    generator = random.Random(7)
    worst = 0
    for _ in range(5000):
        magnitude = 2 ** generator.uniform(20, 38.9)
        angle = generator.uniform(-math.pi, math.pi)
        x = int(magnitude * math.cos(angle))
        y = int(magnitude * math.sin(angle))
        expected = math.atan2(y, x) * 32768 / math.pi
        worst = max(worst, angle_error(vector_angle(x, y), expected))
    assert worst <= 4, worst
    assert vector_angle(1 << 38, 0) == 0
    assert vector_angle(-(1 << 38), 0) == -32768
    assert angle_error(vector_angle(0, 1 << 38), 16384) <= 1


@check
def rotation_cordic():
    worst_angle = 0
    worst_amplitude = 0
    for theta in range(65536):
        x, y = rotate(theta)
        measured = math.atan2(y, x) * 32768 / math.pi
        worst_angle = max(worst_angle, angle_error(measured, theta))
        worst_amplitude = max(worst_amplitude, abs(math.hypot(x, y) - 32767))
    assert worst_angle <= 5 and worst_amplitude <= 12, (worst_angle, worst_amplitude)
    assert sum(1 for theta in range(65536)
               if max(map(abs, rotate_unclipped(theta))) > 32767) > 0
    assert rotate(16384) == (-3, 32767) and rotate(32768) == (-32768, -2)


@check
def arctangent_table():
    assert ATAN_TABLE == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


# POST-PROCESSING

def taps_with(active):
    return [(3000, 0) if k in active else (10, 0) for k in range(64)]


@check
def clustering():
    clusters, overflow = find_clusters(taps_with({3, 4, 7, 11}), 1 << 20, 2)
    assert [(c.first, c.last) for c in clusters] == [(3, 7), (11, 11)] and not overflow
    clusters, _ = find_clusters(taps_with({3, 4, 7, 11}), 1 << 20, 3)
    assert [(c.first, c.last) for c in clusters] == [(3, 11)]
    clusters, overflow = find_clusters(taps_with({0, 10, 20, 30, 40, 63}), 1 << 20, 2)
    assert len(clusters) == 4 and overflow
    taps = taps_with({20, 21, 22})
    taps[21] = (0, 3000)
    clusters, _ = find_clusters(taps, 1 << 20, 2)
    assert clusters[0].peak == 20
    clusters, _ = find_clusters([(-32768, -32768)] * 64, 0xFFFFFFFF, 2)
    assert clusters == []
    clusters, _ = find_clusters([(-32768, -32768)] * 64, 1 << 31, 2)
    assert [(c.first, c.last) for c in clusters] == [(0, 63)]


def profile(datapath, antenna, symbol, taps):
    datapath.write_first_word(antenna, symbol, taps)
    datapath.complete_profile(antenna, symbol)
    return datapath.postprocess(antenna, symbol)


@check
def association():
    datapath = Datapath()
    profile(datapath, 0, 0, taps_with({30}))
    _, assigned = profile(datapath, 0, 1, taps_with({10, 30}))
    assert [(t, c.peak, new) for t, c, new in assigned] == [(1, 10, True), (0, 30, False)]
    # the new track already rests on the pair of stored symbols
    assert datapath.tracks[0].doppler_valid and datapath.tracks[1].doppler_valid
    datapath.write(0x00C, 10 << 8 | 2)
    _, assigned = profile(datapath, 0, 2, taps_with({20, 30}))
    assert [(t, c.peak, new) for t, c, new in assigned] == [(0, 20, False), (2, 30, True)]
    datapath.write(0x00C, 3 << 8 | 2)
    _, assigned = profile(datapath, 0, 3, taps_with({0, 40, 50}))
    assert [(t, c.peak) for t, c, _ in assigned] == [(3, 0)] and datapath.status & TRACK_OVERFLOW
    profile(datapath, 0, 4, taps_with({0, 8, 16, 24, 32}))
    assert datapath.status & CLUSTER_OVERFLOW


@check
def slot_clearing():
    datapath = Datapath()
    profile(datapath, 1, 0, taps_with({30}))
    assert datapath.read(0x020)[0] == 1 << 4
    for slot in range(1, 4):
        datapath.slot_bus(slot << 6 | 3, 0)
        assert datapath.read(0x020)[0] == 1 << 4
    beats = datapath.slot_bus(4 << 6 | 3, 0)
    assert len(beats) == 1 and datapath.read(0x020)[0] == 0


@check
def physical_spacing():
    # one path turning 40 degrees per reference interval, a reference every
    # four OFDM symbols: the phasor must turn 10 degrees per symbol
    generator = random.Random(9)
    path = Path(7.0, 6000 * cmath.exp(0.7j), degrees(10))
    datapath = Datapath()
    for symbol in range(3):
        taps, _ = datapath.start_profile(estimates([path], 4 * symbol, 200, generator))
        profile(datapath, 0, symbol, taps)
    track = datapath.tracks[0]
    assert abs(track.doppler - 40 * 32768 / 180) <= 20, track.doppler
    previous = None
    for index in range(1, 6):
        data = datapath.slot_bus(index << 2 | 1, 0)[0][2]
        x = wrap(data & 0xFFFF, 16)
        y = wrap(data >> 16 & 0xFFFF, 16)
        if previous is not None:
            turn = math.degrees(math.remainder(math.atan2(y, x) - math.atan2(*previous), 2 * math.pi))
            assert abs(turn - 10) <= 0.2, turn
        previous = (y, x)


def main():
    failed = 0
    for function in CHECKS:
        try:
            function()
            print("pass  %s" % function.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s %s" % (function.__name__, error))
    print("%d passed, %d failed" % (len(CHECKS) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
