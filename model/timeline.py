from collections import namedtuple

from .datapath import profile_cycles


class ScheduleError(Exception):
    pass


class Span(namedtuple("Span", "lo hi")):
    """Earliest and latest cycle of an event whose RTL latency is not fixed."""

    def __add__(self, other):
        if isinstance(other, Span):
            return Span(self.lo + other.lo, self.hi + other.hi)
        return Span(self.lo + other, self.hi + other)

    def overlaps(self, other, margin=0):
        return self.lo - margin <= other.hi and other.lo <= self.hi + margin


def exact(time):
    return Span(time, time)


def later(*spans):
    return Span(max(span.lo for span in spans), max(span.hi for span in spans))


NEVER = Span(-10 ** 9, -10 ** 9)


# LATENCY BOUNDS

READY_AFTER_RESET = Span(1, 8)
READY_AFTER_RELEASE = Span(1, 4)
RELEASE_AFTER_END = Span(-2, 4)
START_AFTER_FULL = Span(1, 8)
START_AFTER_HOLD = Span(1, 4)
TRANSFORM_DRIFT = Span(0, 4)
WRITE_LATENCY = Span(1, 64)
POST_DURATION = Span(32, 1024)
ERROR_LATENCY = Span(1, 4)


# INGEST

class Beat(namedtuple("Beat", "time data user last")):
    pass


class Segment:
    """A run of beats that ingest treats as one block, good or rejected."""

    def __init__(self, first):
        self.first = first
        self.last = None
        self.good = False
        self.user = None
        self.reject_beat = None


def parse_ingest(beats):
    segments = []
    current = None
    discarding = False
    count = 0
    for index, beat in enumerate(beats):
        if current is None:
            current = Segment(index)
            current.user = beat.user
            count = 0
            discarding = False
        count += 1
        if discarding:
            if beat.last:
                current.last = index
                segments.append(current)
                current = None
            continue
        if beat.user != current.user:
            current.reject_beat = index
            if beat.last:
                current.last = index
                segments.append(current)
                current = None
            else:
                discarding = True
            continue
        if beat.last:
            current.last = index
            current.good = count == 256
            if not current.good:
                current.reject_beat = index
            segments.append(current)
            current = None
        elif count == 256:
            current.reject_beat = index
            discarding = True
    if current is not None:
        raise ScheduleError("the stimulus ends inside a block (beat %d)" % current.first)
    return segments


# TIMING

class Block:
    def __init__(self, segment, beats, lanes):
        self.segment = segment
        self.antenna = segment.user & 3
        self.symbol = segment.user >> 2
        self.estimates = []
        for beat in beats[segment.first:segment.last + 1]:
            for half in (beat.data & 0xFFFFFFFF, beat.data >> 32):
                i = (half >> 16) & 0xFFFF
                q = half & 0xFFFF
                self.estimates.append((i - 0x10000 if i & 0x8000 else i,
                                       q - 0x10000 if q & 0x8000 else q))
        self.lanes = lanes
        self.full = None
        self.start = None
        self.end = None
        self.dropped = False
        self.cut = None

    def first_write(self):
        return self.start + 512 + WRITE_LATENCY

    def group_write(self, group):
        return self.start + 512 * (group + 1) + WRITE_LATENCY

    def done(self):
        return self.end + WRITE_LATENCY

    def post(self):
        done = self.done()
        return Span(done.lo, done.hi + POST_DURATION.hi)

    def label(self):
        return "block a%d r%d" % (self.antenna, self.symbol)


class Reset(namedtuple("Reset", "time which length")):
    def span(self):
        return Span(self.time, self.time + self.length)


def schedule(beats, resets, lanes, input_stretch=0):
    """Place every segment and block in time.

    input_stretch is the largest number of idle cycles that the bench may put
    before each beat when its run asks for input back-pressure.
    """
    segments = parse_ingest(beats)
    duration = profile_cycles(lanes)
    data_resets = sorted((reset for reset in resets if reset.which & 1), key=lambda r: r.time)
    accepted = [None] * len(beats)
    blocks = []
    errors = []

    def cleared(after):
        return dict(free=[after, after], buffer=0, transform=after,
                    post=[after] * 4, last=after)

    state = cleared(NEVER)
    pending_resets = list(data_resets)

    def apply_reset(reset):
        release = exact(reset.time + reset.length) + READY_AFTER_RESET
        for block in blocks:
            if block.dropped:
                continue
            for name, span in (("start", block.start), ("first write", block.first_write()),
                               ("completion", block.done()), ("post-processing", block.post())):
                if span.lo <= reset.time <= span.hi:
                    raise ScheduleError("%s: %s may or may not precede the reset at %d"
                                        % (block.label(), name, reset.time))
            if block.done().hi >= reset.time:
                block.dropped = True
                block.cut = reset.time
        return cleared(release)

    for segment in segments:
        while pending_resets and pending_resets[0].time < beats[segment.first].time:
            reset = pending_resets.pop(0)
            if state["last"].hi >= reset.time:
                raise ScheduleError("beat %d may be accepted after the reset at %d"
                                    % (segment.first - 1, reset.time))
            state = apply_reset(reset)

        for index in range(segment.first, segment.last + 1):
            time = later(exact(beats[index].time), state["last"] + Span(1, 1 + input_stretch))
            if index == segment.first:
                time = later(time, state["free"][state["buffer"]])
            accepted[index] = time
            state["last"] = time
        for reset in pending_resets:
            if Span(accepted[segment.first].lo, accepted[segment.last].hi).overlaps(reset.span()):
                raise ScheduleError("beats %d to %d overlap the reset at %d"
                                    % (segment.first, segment.last, reset.time))

        if not segment.good:
            errors.append((segment, accepted[segment.reject_beat] + ERROR_LATENCY))
            continue

        block = Block(segment, beats, lanes)
        block.full = accepted[segment.last]
        start = later(block.full + START_AFTER_FULL,
                      state["transform"] + TRANSFORM_DRIFT,
                      state["post"][block.antenna] + START_AFTER_HOLD)
        block.start = start
        block.end = start + duration
        blocks.append(block)
        buffer = state["buffer"]
        state["free"][buffer] = block.end + RELEASE_AFTER_END + READY_AFTER_RELEASE
        state["buffer"] = buffer ^ 1
        state["transform"] = block.end
        state["post"][block.antenna] = block.done() + POST_DURATION

    for reset in pending_resets:
        if state["last"].hi >= reset.time:
            raise ScheduleError("the last beat may be accepted after the reset at %d" % reset.time)
        state = apply_reset(reset)

    return segments, accepted, blocks, errors
