import argparse
import cmath
import math
import os
import random
import sys

# run as a script from any folder
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.arith import wrap
from model.caseio import write_case
from model.channel import Path, block_beats, degrees, estimates, impulse
from model.datapath import (CLUSTER_CONFIG, DOPPLER_BASE, DOPPLER_VALID, ID,
                            INGEST_ERRORS, OVERRUN_COUNT, POSITION_VALID, PROFILE_COUNT,
                            REGISTER_ADDRESSES, SPACING, STATUS, STEP_BASE, TAP_SHIFT,
                            THRESHOLD, TRACK_LIVE)
from model.run import APB_SPACING, STROBE_MARGIN, STROBE_SPACING, Access, Stimulus, run
from model.timeline import Span, schedule

COMMAND = "python3 model/make_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# CASE BUILDER

# The design's default of LANES, which sets the transform's timing
DESIGN_LANES = 6


class Builder:
    def __init__(self, seed, lanes=DESIGN_LANES, first_slot=5):
        self.stimulus = Stimulus(lanes)
        self.random = random.Random(seed)
        self.ofdm_symbol = -1
        self.first_slot = first_slot
        self.masked = set()
        self.notes = []

    # stimulus

    def channel(self, paths, symbol, spacing, noise=300.0):
        return estimates(paths, symbol * (spacing or 1), noise, self.random)

    def block(self, time, antenna, symbol, values, short=None, long=None, user_at=None):
        beats = block_beats(values, antenna, symbol, time)
        if short is not None:
            beats = beats[:short]
            beats[-1] = beats[-1]._replace(last=1)
        if long is not None:
            beats[-1] = beats[-1]._replace(last=0)
            beats += [beats[m]._replace(time=time + 256 + m) for m in range(long)]
            beats[-1] = beats[-1]._replace(last=1)
        if user_at is not None:
            changed = beats[user_at].user ^ 1
            beats[user_at:] = [beat._replace(user=changed) for beat in beats[user_at:]]
        if self.stimulus.beats:
            require(beats[0].time >= self.stimulus.beats[-1].time, "beats out of order")
        self.stimulus.beats += beats
        return beats[-1].time + 1

    def tready(self, time, mode):
        self.stimulus.tready.append((time, mode))

    def reset(self, time, which):
        self.stimulus.reset(time, which)

    def strobe(self, time, next_slot=False):
        if next_slot:
            self.ofdm_symbol += 14 - self.ofdm_symbol % 14
        else:
            self.ofdm_symbol += 1
        index = self.ofdm_symbol % 14
        slot = self.first_slot + self.ofdm_symbol // 14
        value = 1 | (index == 0) << 1 | index << 2 | (slot & 0x3FF) << 6 | (slot // 20 & 0xFF) << 16
        self.stimulus.slots.append((time, value))
        return time

    def write(self, time, address, data, error=False):
        self.stimulus.apb.append(Access(time, True, address, data & 0xFFFFFFFF, error))
        return time + APB_SPACING

    def read(self, time, address, error=False):
        self.stimulus.apb.append(Access(time, False, address, 0, error))
        return time + APB_SPACING

    def reads(self, time, addresses):
        for address in addresses:
            time = self.read(time, address)
        return time

    # timing

    def blocks(self):
        _, _, blocks, _ = schedule(self.stimulus.beats, self.stimulus.resets,
                                   self.stimulus.lanes, self.stimulus.input_stretch)
        return [block for block in blocks if not block.dropped]

    def quiet(self, time, length=0):
        """First time from which a strobe window of this length keeps the margin."""
        posts = [block.post() for block in self.blocks()]
        moved = True
        while moved:
            moved = False
            for post in posts:
                if post.overlaps(Span(time, time + length), STROBE_MARGIN):
                    time = post.hi + STROBE_MARGIN + 1
                    moved = True
        return time

    def strobes_in_gaps(self, start, stop, per_gap=1, slot_every=None):
        """Place symbol strobes in every gap between post-processing windows."""
        posts = sorted(block.post() for block in self.blocks())
        edges = [Span(-10 ** 9, start - STROBE_MARGIN - 1)] + posts + \
                [Span(stop + STROBE_MARGIN + 1, 10 ** 9)]
        times = []
        for before, after in zip(edges, edges[1:]):
            first = max(before.hi + STROBE_MARGIN + 1, start)
            last = min(after.lo - STROBE_MARGIN - 1, stop)
            room = (last - first) // STROBE_SPACING + 1 if last >= first else 0
            for n in range(min(per_gap, room)):
                times.append(first + n * STROBE_SPACING + (last - first - (min(per_gap, room) - 1)
                                                           * STROBE_SPACING) // 2)
        for time in times:
            self.strobe(time)
        return times

    def finish(self, end, figure=None):
        self.stimulus.end = end
        self.stimulus.figure = figure
        result = run(self.stimulus)
        for warning in result.warnings:
            address = int(warning.split()[2], 16)
            require(address in self.masked, warning)
        return result


# PHYSICAL CHECKS

def phase_difference(first, second):
    return math.remainder(math.atan2(second[1], second[0]) - math.atan2(first[1], first[0]),
                          2 * math.pi)


def beat_fields(beat):
    last, user, data = beat
    signed = [wrap((data >> shift) & 0xFFFF, 16) for shift in (0, 16, 32)]
    return dict(last=last, index=user & 15, antenna=(user >> 4) & 3, track=user >> 6,
                x=signed[0], y=signed[1], doppler=signed[2])


def check_dopplers(result, paths, spacing, tolerance_degrees):
    """Compare every valid Doppler with the angle of the path under its peak.

    Side lobes of the other paths pull a single pair by up to about two
    degrees, so the tolerance is loose and the worst error over four or more
    pairs is returned as well.
    """
    worst = [0.0, 0.0]
    count = 0
    for entry in result.log:
        if entry["kind"] != "track" or not entry["doppler_valid"]:
            continue
        path = min(paths[entry["antenna"]], key=lambda p: abs(p.delay - entry["peak"]))
        error = abs(wrap(entry["doppler"] - round(path.reference_angle(spacing)), 16)) * 180 / 32768
        worst[0] = max(worst[0], error)
        if entry["pairs"] >= 4:
            worst[1] = max(worst[1], error)
        count += 1
    require(count > 0, "no valid Doppler to compare")
    require(worst[0] <= tolerance_degrees, "Doppler error %.3f degrees" % worst[0])
    return count, worst[0], worst[1]


def check_rotation(result, antenna, track, degrees_per_symbol, tolerance_degrees):
    """Follow one track's phasor from sweep to sweep while its Doppler is valid."""
    previous = None
    worst = 0.0
    count = 0
    for entry in result.log:
        if entry["kind"] != "sweep":
            continue
        beats = [beat_fields(beat) for beat in entry["beats"]]
        mine = [beat for beat in beats if beat["antenna"] == antenna and beat["track"] == track]
        if not mine:
            previous = None
            continue
        beat = mine[0]
        if previous is not None and previous["doppler"] and beat["doppler"]:
            turn = math.degrees(phase_difference((previous["x"], previous["y"]),
                                                 (beat["x"], beat["y"])))
            worst = max(worst, abs(turn - degrees_per_symbol))
            count += 1
        previous = beat
    require(count >= 3, "only %d phasor steps to compare" % count)
    require(worst <= tolerance_degrees, "phasor step off by %.3f degrees" % worst)
    return count, worst


def random_gain(generator, low=3000, high=7000):
    return generator.uniform(low, high) * cmath.exp(1j * generator.uniform(-math.pi, math.pi))


def end_after(builder, time):
    return max(time, max(block.post().hi for block in builder.blocks()) + 2000)


# CASES

def workload():
    builder = Builder(seed=11)
    spacing = 4
    generator = builder.random
    paths = {}
    for antenna in range(4):
        paths[antenna] = [Path(5.0, random_gain(generator), degrees(10))]
        if antenna < 2:
            paths[antenna].append(Path(19.4, random_gain(generator), degrees(-6)))
        paths[antenna].append(Path(41.7, random_gain(generator), degrees(17)))

    builder.read(0, ID)
    time = 200
    for symbol in range(8):
        for antenna in range(4):
            time = builder.block(time, antenna, symbol, builder.channel(paths[antenna], symbol, spacing))

    blocks = builder.blocks()
    last = blocks[-1].post().hi
    builder.strobes_in_gaps(200, last)
    time = last + STROBE_MARGIN + 1
    for _ in range(3):
        builder.strobe(time)
        time += STROBE_SPACING

    measured = blocks[-1].done().hi + 2 * APB_SPACING
    time = builder.reads(max(measured, last + 100),
                         [PROFILE_COUNT, POSITION_VALID, TRACK_LIVE, DOPPLER_VALID, STATUS]
                         + [DOPPLER_BASE + 4 * i for i in range(16)]
                         + [STEP_BASE + 4 * i for i in range(16)])
    result = builder.finish(end_after(builder, time + 1000), figure=32)

    count, worst, settled = check_dopplers(result, paths, spacing, 2.5)
    steps, step_error = check_rotation(result, 0, 0, 10.0, 0.5)
    builder.notes.append("%d Dopplers within %.2f degrees of the paths (%.2f from four pairs)"
                         % (count, worst, settled))
    builder.notes.append("antenna 0 track 0 turns 10 degrees per symbol within %.3f over %d steps"
                         % (step_error, steps))
    return builder, result


def backpressure():
    builder = Builder(seed=12)
    builder.stimulus.input_stretch = 3
    spacing = 4
    generator = builder.random
    paths = {antenna: [Path(9.0, random_gain(generator), degrees(7)),
                       Path(23.6, random_gain(generator), degrees(-12)),
                       Path(50.2, random_gain(generator), degrees(3))]
             for antenna in range(2)}

    builder.tready(0, 2)
    time = 200
    for symbol in range(3):
        for antenna in range(2):
            time = builder.block(time, antenna, symbol, builder.channel(paths[antenna], symbol, spacing))
    last = builder.blocks()[-1].post().hi
    builder.strobes_in_gaps(200, last, per_gap=2)

    # three strobes against a stopped east stream
    time = last + STROBE_MARGIN + 1
    builder.tready(time, 0)
    for _ in range(3):
        time += STROBE_SPACING
        builder.strobe(time)
    time += 500
    builder.tready(time, 2)
    for _ in range(2):
        time += STROBE_SPACING
        builder.strobe(time)

    time = builder.reads(time + 500, [OVERRUN_COUNT, STATUS, TRACK_LIVE, DOPPLER_VALID])
    time = builder.write(time, OVERRUN_COUNT, 0)
    time = builder.write(time, STATUS, 0x1)
    time = builder.reads(time, [OVERRUN_COUNT, STATUS])
    result = builder.finish(end_after(builder, time + 1000))

    overruns = [entry for entry in result.log if entry["kind"] == "overrun"]
    require(len(overruns) == 2, "%d overruns" % len(overruns))
    check_dopplers(result, paths, spacing, 2.5)
    builder.notes.append("overruns drop %s beats" % [entry["dropped"] for entry in overruns])
    return builder, result


def registers():
    builder = Builder(seed=13)
    time = 100
    time = builder.reads(time, REGISTER_ADDRESSES)

    patterns = {TAP_SHIFT: (0xFFFFFFFF, 0xFFFFFFE0, 0x0000000A),
                THRESHOLD: (0xFFFFFFFF, 0x00000000, 0x5A5AA5A5),
                CLUSTER_CONFIG: (0xFFFFFFFF, 0xFFFFC0F8, 0x00001505),
                SPACING: (0xFFFFFFFF, 0xFFFFFFF0, 0x0000000B)}
    for address, values in patterns.items():
        for value in values:
            time = builder.write(time, address, value)
            time = builder.read(time, address)

    # every other register ignores the write or clears
    for address in REGISTER_ADDRESSES:
        if address not in patterns:
            time = builder.write(time, address, 0xFFFFFFFF)
            time = builder.read(time, address)

    # byte address bits 1:0 are ignored
    time = builder.write(time, TAP_SHIFT | 3, 0x13)
    time = builder.read(time, TAP_SHIFT)
    time = builder.read(time, SPACING | 2)

    # unmapped addresses, including aliases of mapped ones
    time = builder.write(time, 0x030, 0xFFFFFFFF, error=True)
    time = builder.read(time, 0x034, error=True)
    time = builder.read(time, 0x03C, error=True)
    time = builder.write(time, 0x0C0, 0x1, error=True)
    time = builder.write(time, 0x404, 0x1F, error=True)
    time = builder.write(time, 0x108, 0x0, error=True)
    time = builder.read(time, 0xFFC, error=True)
    time = builder.reads(time, [TAP_SHIFT, THRESHOLD])

    # configuration for the blocks: saturating taps, only saturated taps active
    time = builder.write(time, TAP_SHIFT, 11)
    time = builder.write(time, THRESHOLD, 0x40000000)
    time = builder.write(time, CLUSTER_CONFIG, 3 << 8 | 2)
    time = builder.write(time, SPACING, 4)

    generator = builder.random
    first = [Path(float(delay), random_gain(generator, 5000, 6000), degrees(5 * n))
             for n, delay in enumerate((4, 12, 20, 28, 36))]
    second = [first[0]._replace(doppler=degrees(20))] + \
        [Path(float(delay), random_gain(generator, 5000, 6000), 0.0) for delay in (8, 16, 24)]
    time += 200
    time = builder.block(time, 1, 0, builder.channel(first, 0, 4, noise=0), short=10)
    time = builder.block(time, 0, 0, builder.channel(first, 0, 4, noise=0))
    time = builder.block(time, 2, 1, builder.channel(first, 0, 4, noise=0), user_at=77)
    time = builder.block(time, 0, 1, builder.channel(second, 1, 4, noise=0))
    blocks = builder.blocks()

    # one overrun, then drain
    time = builder.quiet(blocks[-1].post().hi)
    builder.tready(time, 0)
    builder.strobe(time + 100)
    builder.strobe(time + 100 + STROBE_SPACING)
    time += 100 + STROBE_SPACING + 500
    builder.tready(time, 1)

    time = builder.reads(time + 200, [STATUS, OVERRUN_COUNT, INGEST_ERRORS, TRACK_LIVE,
                                      DOPPLER_VALID, POSITION_VALID, PROFILE_COUNT]
                         + [DOPPLER_BASE + 4 * i for i in range(4)]
                         + [STEP_BASE + 4 * i for i in range(4)])
    time = builder.write(time, STATUS, 0x05)
    time = builder.read(time, STATUS)
    time = builder.write(time, STATUS, 0xFFFFFFFF)
    time = builder.read(time, STATUS)
    time = builder.write(time, INGEST_ERRORS, 0)
    time = builder.write(time, OVERRUN_COUNT, 0x1234)
    time = builder.reads(time, [INGEST_ERRORS, OVERRUN_COUNT, STATUS])
    for address in (TRACK_LIVE, DOPPLER_VALID, POSITION_VALID, PROFILE_COUNT, DOPPLER_BASE,
                    STEP_BASE):
        time = builder.write(time, address, 0)
        time = builder.read(time, address)
    result = builder.finish(end_after(builder, time + 500))

    final = result.reads
    status_reads = [final[i][0] for i, access in enumerate(builder.stimulus.apb)
                    if access.address == STATUS and not access.write]
    require(0x1F in status_reads, "STATUS never shows all five bits: %s" % status_reads)
    return builder, result


def startup():
    builder = Builder(seed=14)
    spacing = 2
    generator = builder.random
    paths = {0: [Path(12.0, random_gain(generator), degrees(15))],
             1: [Path(33.0, random_gain(generator), degrees(-20))]}
    sequence = [(0, 0), (1, 5), (0, 1), (1, 6), (0, 2), (1, 13), (0, 3), (0, 4), (0, 5), (0, 6),
                (0, 7)]
    watched = [DOPPLER_VALID, TRACK_LIVE, POSITION_VALID, PROFILE_COUNT, DOPPLER_BASE,
               STEP_BASE, DOPPLER_BASE + 16, STEP_BASE + 16]

    time = builder.write(100, SPACING, spacing)
    time = 400
    for antenna, symbol in sequence:
        values = builder.channel(paths[antenna], symbol, spacing)
        if (antenna, symbol) == (0, 3):
            time = builder.block(time, antenna, symbol, values, short=200)
            continue
        blocks = builder.blocks()
        if blocks and blocks[-1].antenna == antenna == 0 and symbol > 3:
            # one antenna alone: wait for the reads after the last post-processing
            time = max(time, blocks[-1].post().hi + 20 + len(watched) * APB_SPACING)
        time = builder.block(time, antenna, symbol, values)

    blocks = builder.blocks()
    for block in blocks:
        builder.reads(block.post().hi + 20, watched)
    last = blocks[-1].post().hi
    builder.strobes_in_gaps(400, last)
    time = last + STROBE_MARGIN + 1
    for _ in range(3):
        builder.strobe(time)
        time += STROBE_SPACING
    result = builder.finish(end_after(builder, time + 500))

    valid = [(entry["antenna"], entry["symbol"], entry["doppler_valid"])
             for entry in result.log if entry["kind"] == "track"]
    expected = [(0, 0, False), (1, 5, False), (0, 1, True), (1, 6, True), (0, 2, True),
                (1, 13, False), (0, 4, True), (0, 5, True), (0, 6, True), (0, 7, True)]
    require(valid == expected, "DOPPLER_VALID sequence %s" % valid)
    pairs = [entry["pairs"] for entry in result.log if entry["kind"] == "track"]
    require(pairs == [0, 0, 1, 1, 2, 0, 2, 3, 4, 5], "pair counts %s" % pairs)
    check_dopplers(result, paths, spacing, 2.5)
    return builder, result


def fullscale():
    builder = Builder(seed=15)
    time = builder.write(100, TAP_SHIFT, 8)
    time = builder.write(time, CLUSTER_CONFIG, 3 << 8 | 7)
    time = builder.write(time, SPACING, 1)

    def turning(symbol):
        value = complex(32767, 32767) * 1j ** symbol
        return impulse(int(value.real), int(value.imag))

    time = 500
    sequence = [(1, 0), (0, 0), (1, 1)] + [(0, symbol) for symbol in range(1, 8)]
    for antenna, symbol in sequence:
        blocks = builder.blocks()
        if blocks and blocks[-1].antenna == antenna == 0:
            time = max(time, blocks[-1].post().hi - 200)
        values = impulse(-32768, -32768) if antenna == 0 else turning(symbol)
        time = builder.block(time, antenna, symbol, values)

    blocks = builder.blocks()
    last = blocks[-1].post().hi
    builder.strobes_in_gaps(500, last)
    time = last + STROBE_MARGIN + 1
    for _ in range(5):
        builder.strobe(time)
        time += STROBE_SPACING
    time = builder.reads(time, [STATUS, DOPPLER_VALID, TRACK_LIVE, DOPPLER_BASE, STEP_BASE,
                                DOPPLER_BASE + 16, STEP_BASE + 16])
    result = builder.finish(end_after(builder, time + 500))

    final = [entry for entry in result.log if entry["kind"] == "track" and entry["antenna"] == 0][-1]
    require(final["pairs"] == 7 and final["first"] == 0 and final["last"] == 63, "a0 cluster %s" % final)
    require(final["z"] == (448 << 30, 0), "largest lag sum %s" % (final["z"],))
    clipped = [beat for entry in result.log if entry["kind"] == "sweep"
               for beat in map(beat_fields, entry["beats"])
               if 32767 in (beat["x"], beat["y"]) or -32768 in (beat["x"], beat["y"])]
    require(clipped, "no phasor reaches the rails")
    builder.notes.append("lag sum of antenna 0 is %d (448 * 2^30)" % final["z"][0])
    return builder, result


def clusters():
    builder = Builder(seed=16)
    generator = builder.random

    def strong(delay, turn):
        return Path(float(delay), random_gain(generator, 5000, 6000), degrees(turn))

    spacing = 4
    profiles = [
        (0, 0, [Path(20.0, 600, 0.0)]),
        (1, 0, [strong(30, 5)]),
        (0, 1, [strong(delay, 3) for delay in (2, 14, 26, 38, 50)]),
        (1, 1, [strong(30, 5), strong(10, -8)]),
        (0, 2, [strong(delay, 3) for delay in (3, 14, 27, 45)]),
        (1, 2, [strong(20, 5), strong(30, 5)]),
    ]
    time = 300
    for antenna, symbol, paths in profiles:
        time = builder.block(time, antenna, symbol, builder.channel(paths, symbol, spacing, noise=200))
    blocks = builder.blocks()
    posts = [block.post() for block in blocks]

    # nothing is live before the second profile
    builder.strobe(posts[0].hi + STROBE_MARGIN + 1)
    time = builder.reads(posts[0].hi + 20, [TRACK_LIVE, STATUS])
    builder.strobe(posts[1].hi + STROBE_MARGIN + 1)
    builder.strobe(posts[2].hi + STROBE_MARGIN + 1)
    builder.reads(posts[2].hi + 20, [TRACK_LIVE, STATUS])
    builder.strobe(posts[3].hi + STROBE_MARGIN + 1, next_slot=True)
    builder.reads(posts[4].hi + 20, [TRACK_LIVE, STATUS])

    # a wide window for the sixth profile makes two tracks equally near
    builder.write(posts[4].hi + 300, CLUSTER_CONFIG, 10 << 8 | 2)
    builder.write(posts[5].hi + 20, CLUSTER_CONFIG, 3 << 8 | 2)
    builder.reads(posts[5].hi + 120, [TRACK_LIVE, DOPPLER_VALID])

    # tracks die four slots after their last entry
    time = posts[5].hi + STROBE_MARGIN + 1
    for _ in range(5):
        builder.strobe(time, next_slot=True)
        builder.reads(time + 300, [TRACK_LIVE])
        time += STROBE_SPACING
    builder.strobe(time)
    result = builder.finish(end_after(builder, time + 1000))

    live_reads = [result.reads[i][0] for i, access in enumerate(builder.stimulus.apb)
                  if access.address == TRACK_LIVE and not access.write]
    require(live_reads[0] == 0, "a track is live before any cluster")
    tracks = [(entry["antenna"], entry["track"], entry["peak"], entry["new"])
              for entry in result.log if entry["kind"] == "track"]
    require((1, 0, 30, False) in tracks and (1, 1, 10, True) in tracks,
            "the new path below the old one moved it: %s" % tracks)
    builder.notes.append("TRACK_LIVE reads %s" % ["%04x" % value for value in live_reads])
    return builder, result


def ingest_errors():
    builder = Builder(seed=17)
    spacing = 4
    generator = builder.random
    paths = {antenna: [Path(8.0 + 10 * antenna, random_gain(generator), degrees(4 + 3 * antenna))]
             for antenna in range(4)}

    def values(antenna, symbol):
        return builder.channel(paths[antenna], symbol, spacing)

    time = 200
    time = builder.block(time, 0, 0, values(0, 0), short=100)
    time = builder.block(time, 0, 0, values(0, 0))
    time = builder.block(time, 1, 0, values(1, 0), long=44)
    time = builder.block(time, 1, 0, values(1, 0))
    time = builder.block(time, 2, 0, values(2, 0), user_at=50)
    time = builder.block(time, 3, 0, values(3, 0), user_at=255)
    for symbol in range(3):
        time = builder.block(time, 2, symbol, values(2, symbol))

    blocks = builder.blocks()
    last = blocks[-1].post().hi
    time = builder.reads(last + 20, [INGEST_ERRORS, STATUS, PROFILE_COUNT, POSITION_VALID,
                                     TRACK_LIVE, DOPPLER_VALID, DOPPLER_BASE + 32, STEP_BASE + 32])
    time = last + STROBE_MARGIN + 1
    for _ in range(2):
        builder.strobe(time)
        time += STROBE_SPACING
    result = builder.finish(end_after(builder, time + 500))

    require(len(result.segments) == 9 and sum(s.good for s in result.segments) == 5,
            "segments %s" % [(s.first, s.last, s.good) for s in result.segments])
    gaps = [later.start.lo - earlier.end.lo for earlier, later in zip(blocks, blocks[1:])]
    builder.notes.append("transform gaps between blocks (lower bound) %s" % gaps)
    return builder, result


def resets():
    builder = Builder(seed=18)
    spacing = 3
    generator = builder.random
    paths = {antenna: [Path(6.0, random_gain(generator), degrees(9)),
                       Path(27.0, random_gain(generator), degrees(-14))]
             for antenna in range(2)}

    def configure(time):
        time = builder.write(time, TAP_SHIFT, 19)
        time = builder.write(time, SPACING, spacing)
        return builder.write(time, THRESHOLD, 0x00200000)

    def values(antenna, symbol):
        return builder.channel(paths[antenna], symbol, spacing)

    time = configure(100)
    time = 500
    for antenna, symbol in ((0, 0), (1, 0), (0, 1), (1, 1)):
        time = builder.block(time, antenna, symbol, values(antenna, symbol))
    blocks = builder.blocks()

    # presetn alone while the third block is in transform
    preset_time = blocks[2].start.hi + 3000
    builder.strobe(blocks[1].post().hi + STROBE_MARGIN + 1)
    builder.reset(preset_time, 2)
    builder.write(preset_time + 17, TAP_SHIFT, 5, error=True)
    builder.reads(blocks[2].post().hi + 20, [TAP_SHIFT, SPACING, THRESHOLD, PROFILE_COUNT,
                                             TRACK_LIVE])

    # rst_n alone with two beats held in axis_out and the fourth block in transform
    strobe_time = blocks[2].post().hi + STROBE_MARGIN + 1
    builder.tready(strobe_time - 200, 0)
    builder.strobe(strobe_time)
    reset_time = strobe_time + 600
    builder.reset(reset_time, 1)
    builder.read(reset_time + 20, ID, error=True)
    builder.tready(reset_time + 100, 1)
    time = builder.reads(reset_time + 200, [TAP_SHIFT, SPACING, TRACK_LIVE, POSITION_VALID,
                                            PROFILE_COUNT, STATUS, DOPPLER_BASE, STEP_BASE])
    builder.strobe(reset_time + 1200)
    time = configure(time)
    time += 100
    for antenna in (0, 1):
        time = builder.block(time, antenna, 2, values(antenna, 2))
    blocks = builder.blocks()
    time = builder.quiet(blocks[-1].post().hi)
    builder.strobe(time)
    builder.strobe(time + STROBE_SPACING)

    # both resets together while idle
    reset_time = time + 2 * STROBE_SPACING
    builder.reset(reset_time, 3)
    builder.write(reset_time + 17, SPACING, 7, error=True)
    time = builder.reads(reset_time + 200, [SPACING, TRACK_LIVE, PROFILE_COUNT])
    time = configure(time)
    time = builder.block(time + 100, 0, 3, values(0, 3))
    blocks = builder.blocks()
    time = builder.quiet(blocks[-1].post().hi)
    builder.strobe(time)
    builder.strobe(time + STROBE_SPACING)
    time = builder.reads(time + STROBE_SPACING + 300, [TRACK_LIVE, DOPPLER_VALID, PROFILE_COUNT])
    result = builder.finish(end_after(builder, time + 500))

    flushes = [n for n, item in enumerate(result.expected) if item[0] == "flush"]
    require(len(flushes) == 2, "flushes %s" % flushes)
    return builder, result


def low_bits():
    builder = Builder(seed=19)
    generator = builder.random
    shift = 6
    watched = [DOPPLER_BASE, STEP_BASE, DOPPLER_VALID, POSITION_VALID]

    # Estimates of a few LSB give taps near 20,000 at a shift of 6, so the
    # low accumulator bits reach the taps. THRESHOLD 0 puts every tap in one
    # cluster, so that each lane's taps enter the Doppler.
    time = builder.write(100, TAP_SHIFT, shift)
    time = builder.write(time, THRESHOLD, 0)
    time = builder.write(time, CLUSTER_CONFIG, 63 << 8 | 2)
    builder.write(time, SPACING, 0)
    paths = [Path(19.0, random_gain(generator, 1.2, 1.5), degrees(12)),
             Path(45.0, random_gain(generator, 1.0, 1.3), degrees(-31)),
             Path(32.4, random_gain(generator, 0.8, 1.1), degrees(47))]

    # Sixteen symbols of antenna 0 fill the ring twice, so the correlator
    # starts from every position with seven valid pairs. Each block fills
    # after the last post-processing has surely ended, which keeps the
    # schedule exact without a second antenna.
    time = 400
    for symbol in range(16):
        blocks = builder.blocks()
        if blocks:
            time = max(time, blocks[-1].post().hi + 1 - 255)
        time = builder.block(time, 0, symbol, builder.channel(paths, symbol, 0, noise=0.5))
        if symbol == 5:
            # TAP_SHIFT 0 in the middle of a transform must not reach it
            start = builder.blocks()[-1].start
            builder.write(start.hi + 1000, TAP_SHIFT, 0)
            builder.write(start.hi + 3000, TAP_SHIFT, shift)

    # Four tracks of antenna 1 at peaks 10, 14, 18 and 22, then one cluster
    # at 16 that is within WINDOW of all four and nearest to tracks 1 and 2.
    last = builder.blocks()[-1].post().hi
    time = builder.write(last + 20 + len(watched) * APB_SPACING, THRESHOLD, 1 << 24)
    time = builder.write(time, CLUSTER_CONFIG, 6 << 8 | 2)
    four = [Path(float(delay), random_gain(generator, 1.3, 1.6), degrees(9 * n))
            for n, delay in enumerate((10, 14, 18, 22))]
    one = [Path(16.0, random_gain(generator, 1.3, 1.6), degrees(-20))]
    time = builder.block(time, 1, 0, builder.channel(four, 0, 0, noise=0))
    time = max(time, builder.blocks()[-1].post().hi + 1 - 255)
    builder.block(time, 1, 1, builder.channel(one, 1, 0, noise=0))

    blocks = builder.blocks()
    for block in blocks:
        builder.reads(block.post().hi + 20, watched)
    last = blocks[-1].post().hi
    builder.strobes_in_gaps(400, last)
    time = last + STROBE_MARGIN + 1
    for _ in range(2):
        builder.strobe(time)
        time += STROBE_SPACING
    time = builder.reads(time, [STATUS, TRACK_LIVE, DOPPLER_VALID, PROFILE_COUNT]
                         + [DOPPLER_BASE + 4 * i for i in range(4, 8)]
                         + [STEP_BASE + 4 * i for i in range(4, 8)])
    result = builder.finish(end_after(builder, time + 500))

    tracks = [entry for entry in result.log if entry["kind"] == "track"]
    ring = [entry["pairs"] for entry in tracks if entry["antenna"] == 0 and entry["symbol"] >= 7]
    require(ring == [7] * 9, "pairs of the full rings %s" % ring)
    require(all(entry["track"] == 0 and entry["first"] == 0 and entry["last"] == 63
                for entry in tracks if entry["antenna"] == 0), "antenna 0 left its one cluster")
    matched = [(entry["track"], entry["new"]) for entry in tracks if entry["antenna"] == 1]
    require(matched == [(0, True), (1, True), (2, True), (3, True), (1, False)],
            "antenna 1 tracks %s" % matched)
    status = [result.reads[i][0] for i, access in enumerate(builder.stimulus.apb)
              if access.address == STATUS and not access.write]
    require(status == [0], "STATUS reads %s" % status)
    builder.notes.append("antenna 0 Dopplers %s" % [entry["doppler"] for entry in tracks
                                                     if entry["antenna"] == 0][-4:])
    return builder, result


def trace(builder, result):
    """Print the case as one timeline, for debugging a mismatch."""
    lines = []
    for block in result.blocks:
        state = " dropped by the reset at %d" % block.cut if block.dropped else ""
        lines.append((block.full.lo, "%s full %s start %s done %s post-processing %s%s"
                      % (block.label(), tuple(block.full), tuple(block.start),
                         tuple(block.done()), tuple(block.post()), state)))
    for segment in result.segments:
        if not segment.good:
            lines.append((builder.stimulus.beats[segment.reject_beat].time,
                          "beats %d to %d rejected at beat %d" % (segment.first, segment.last,
                                                                 segment.reject_beat)))
    for entry in result.log:
        if entry["kind"] == "track":
            lines.append((entry["time"].lo, "  a%d t%d %s r%d peak %d taps %d-%d pairs %d "
                          "Doppler %d step %d"
                          % (entry["antenna"], entry["track"], "new" if entry["new"] else "matched",
                             entry["symbol"], entry["peak"], entry["first"], entry["last"],
                             entry["pairs"], entry["doppler"], entry["step"])))
        elif entry["kind"] == "sweep":
            beats = ["a%(antenna)d t%(track)d (%(x)d, %(y)d) %(doppler)d%(mark)s"
                     % dict(beat_fields(beat), mark=" last" if beat[0] else "")
                     for beat in entry["beats"]]
            lines.append((entry["time"], "symbol %d sweep: %s" % (entry["index"],
                                                                  ", ".join(beats) or "nothing")))
        elif entry["kind"] == "overrun":
            lines.append((entry["time"], "overrun drops %d beats" % entry["dropped"]))
    for index, access in enumerate(builder.stimulus.apb):
        if access.write:
            text = "write 0x%03x = 0x%08x" % (access.address, access.data)
        else:
            value, mask = result.reads[index]
            text = "read 0x%03x = 0x%08x mask 0x%08x" % (access.address, value, mask)
        lines.append((access.time, text + (" (error)" if access.error else "")))
    for time, value in builder.stimulus.slots:
        lines.append((time, "slot bus 0x%06x" % value))
    for time, mode in builder.stimulus.tready:
        lines.append((time, "m_axis_tready %s" % ("low", "high", "random")[mode]))
    for reset in builder.stimulus.resets:
        lines.append((reset.time, "reset %s for %d cycles"
                      % (("", "rst_n", "presetn", "both")[reset.which], reset.length)))
    lines.append((builder.stimulus.end, "end"))
    for time, text in sorted(lines, key=lambda line: line[0]):
        print("%8d  %s" % (time, text))


CASE_BUILDERS = [("workload", workload), ("backpressure", backpressure), ("registers", registers),
                 ("startup", startup), ("fullscale", fullscale), ("clusters", clusters),
                 ("ingest_errors", ingest_errors), ("resets", resets), ("low_bits", low_bits)]


def main():
    parser = argparse.ArgumentParser(description="Regenerate the test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--out", default=CASES, help="folder of the case folders")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    parser.add_argument("--trace", action="store_true",
                        help="print the timeline of each case instead of writing it")
    arguments = parser.parse_args()

    failed = 0
    total = 0
    for name, function in CASE_BUILDERS:
        if arguments.names and name not in arguments.names:
            continue
        try:
            builder, result = function()
        except Exception as error:
            failed += 1
            print("FAIL  %-14s %s: %s" % (name, type(error).__name__, error))
            continue
        folder = os.path.join(arguments.out, name)
        if arguments.trace:
            trace(builder, result)
            continue
        if arguments.check:
            scratch = os.path.join(ROOT, "build", "model", "check", name)
            write_case(scratch, COMMAND, builder.stimulus, result)
            same = all(open(os.path.join(scratch, file)).read()
                       == open(os.path.join(folder, file)).read()
                       for file in ("stimulus.hex", "expected.hex")
                       if os.path.exists(os.path.join(folder, file)))
            if not same or not os.path.exists(os.path.join(folder, "expected.hex")):
                failed += 1
                print("FAIL  %-14s differs from %s" % (name, folder))
                continue
        else:
            write_case(folder, COMMAND, builder.stimulus, result)
        total += builder.stimulus.end
        outs = sum(1 for item in result.expected if item[0] == "out")
        print("ok    %-14s %7d cycles %4d beats %3d profiles %3d reads  %s"
              % (name, builder.stimulus.end, outs, result.profiles, len(result.reads),
                 "; ".join(builder.notes)))
    print("total %d cycles" % total)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
