import heapq
from collections import namedtuple

from .datapath import (CONFIG_REGISTERS, INGEST_ERRORS, OVERRUN_COUNT, STATUS, TAP_SHIFT,
                       Datapath)
from .timeline import Reset, ScheduleError, Span, exact, schedule

# SCHEDULE RULES

STROBE_MARGIN = 2000
STROBE_SPACING = 1000
SWEEP_CYCLES = 400
APB_SPACING = 100
APB_WINDOW = Span(0, 90)
RESET_GUARD = 100
STROBE_EFFECT = Span(0, 8)
MINIMUM_RESET = 34


class Access(namedtuple("Access", "time write address data error")):
    """An APB access; error marks one that must end with apb_pslverr (unlisted
    address, or started while a reset is asserted)."""


class Stimulus:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.beats = []
        self.slots = []
        self.apb = []
        self.tready = []
        self.resets = []
        self.end = None
        self.figure = None
        self.input_stretch = 0

    def reset(self, time, which, length=MINIMUM_RESET):
        self.resets.append(Reset(time, which, length))


class Result:
    def __init__(self):
        self.expected = []
        self.reads = {}
        self.warnings = []
        self.blocks = []
        self.segments = []
        self.log = []
        self.profiles = 0


def run(stimulus, sweep_sees_slot_clear=False):
    """Replay a stimulus through the model and check its schedule."""
    lanes = stimulus.lanes
    segments, _, blocks, ingest_errors = schedule(
        stimulus.beats, stimulus.resets, lanes, stimulus.input_stretch)
    result = Result()
    result.blocks = blocks
    result.segments = segments

    # EVENT QUEUE

    queue = []
    sequence = [0]

    def push(span, rank, kind, payload):
        heapq.heappush(queue, (span.lo, rank, sequence[0], span, kind, payload))
        sequence[0] += 1

    for reset in stimulus.resets:
        push(reset.span(), 0, "reset", reset)
    for time, mode in stimulus.tready:
        push(exact(time), 1, "tready", mode)
    for time, value in stimulus.slots:
        push(exact(time) + STROBE_EFFECT, 2, "slot", value)
    for index, access in enumerate(stimulus.apb):
        push(exact(access.time) + APB_WINDOW, 3, "apb", index)
    for segment, span in ingest_errors:
        push(span, 4, "ingest_error", segment)
    for block in blocks:
        for kind, span in (("start", block.start), ("first", block.first_write()),
                           ("done", block.done()), ("post", block.post())):
            if block.dropped and span.hi >= block.cut:
                continue
            push(span, 4, kind, block)
    if stimulus.end is not None:
        push(exact(stimulus.end), 9, "end", None)

    # REPLAY

    datapath = Datapath(lanes, sweep_sees_slot_clear)
    snapshots = [(Span(-1, -1), datapath.image())]
    read_positions = {}
    effects = []
    sweeps = []
    taps = {}
    last_strobe = None
    last_rise = None
    stalled_since = None

    def emit(entered):
        for last, user, data in entered:
            result.expected.append(("out", last, user, data))

    while queue:
        lo, rank, _, span, kind, payload = heapq.heappop(queue)
        saved_counts = (datapath.overrun_count, datapath.ingest_errors)
        datapath.raised = 0
        changes = True

        if kind == "reset":
            if payload.length < MINIMUM_RESET:
                raise ScheduleError("reset at %d is shorter than %d cycles"
                                    % (payload.time, MINIMUM_RESET))
            if payload.which & 1:
                mode = datapath.tready_mode
                datapath.reset()
                datapath.tready_mode = mode
                saved_counts = (0, 0)
                result.expected.append(("flush",))
                stalled_since = None

        elif kind == "tready":
            if payload == 0:
                if datapath.buffered or datapath.pending:
                    raise ScheduleError("m_axis_tready falls at %d while beats are in flight" % lo)
                if last_strobe is not None and lo - last_strobe < STROBE_SPACING:
                    raise ScheduleError("m_axis_tready falls at %d within a sweep" % lo)
            elif datapath.tready_mode == 0:
                last_rise = lo
                if stalled_since is not None:
                    sweeps.append(Span(stalled_since, lo + SWEEP_CYCLES))
                    stalled_since = None
            emit(datapath.set_tready(payload))
            changes = False

        elif kind == "slot":
            time = span.lo
            if payload & 2 and (payload & 0x3D) != 1:
                raise ScheduleError("slot strobe at %d without the symbol strobe of symbol 0" % time)
            if payload & 1:
                if last_strobe is not None and time - last_strobe < STROBE_SPACING:
                    raise ScheduleError("symbol strobes at %d and %d are too close"
                                        % (last_strobe, time))
                if last_rise is not None and time - last_rise < STROBE_SPACING:
                    raise ScheduleError("symbol strobe at %d too soon after m_axis_tready rose" % time)
                last_strobe = time
            entered = datapath.slot_bus(payload, time)
            emit(entered)
            if payload & 1 and datapath.log[-1]["beats"]:
                if datapath.pending:
                    if stalled_since is None:
                        stalled_since = time
                else:
                    sweeps.append(Span(time, time + SWEEP_CYCLES))

        elif kind == "apb":
            access = stimulus.apb[payload]
            during_reset = any(reset.time + 16 <= access.time <= reset.time + reset.length - 12
                               for reset in stimulus.resets)
            if access.error and during_reset:
                if not access.write:
                    result.reads[payload] = (0, 0xFFFFFFFF)
                changes = False
            elif access.write:
                error = datapath.write(access.address, access.data)
                if error != access.error:
                    raise ScheduleError("APB write to 0x%03x at %d: error flag %d, model %d"
                                        % (access.address, access.time, access.error, error))
            else:
                value, error = datapath.read(access.address)
                if error != access.error:
                    raise ScheduleError("APB read of 0x%03x at %d: error flag %d, model %d"
                                        % (access.address, access.time, access.error, error))
                if error:
                    result.reads[payload] = (0, 0xFFFFFFFF)
                else:
                    read_positions[payload] = (len(snapshots) - 1, value)
                changes = False

        elif kind == "ingest_error":
            datapath.ingest_error()

        elif kind == "start":
            taps[id(payload)] = datapath.start_profile(payload.estimates)
            for group in taps[id(payload)][1]:
                write = payload.group_write(group)
                if payload.dropped and write.lo <= payload.cut <= write.hi:
                    raise ScheduleError("%s: a saturated group may or may not precede the "
                                        "reset at %d" % (payload.label(), payload.cut))
                if not (payload.dropped and write.lo > payload.cut):
                    push(write, 5, "saturated", payload)
            changes = False

        elif kind == "first":
            datapath.write_first_word(payload.antenna, payload.symbol, taps[id(payload)][0])

        elif kind == "saturated":
            datapath.tap_saturated()

        elif kind == "done":
            datapath.complete_profile(payload.antenna, payload.symbol)
            result.profiles += 1

        elif kind == "post":
            before = len(datapath.log)
            datapath.postprocess(payload.antenna, payload.symbol)
            for entry in datapath.log[before:]:
                entry["time"] = span

        elif kind == "end":
            if datapath.pending or (datapath.buffered and datapath.tready_mode == 0):
                raise ScheduleError("the run ends at %d with beats still held" % lo)
            changes = False

        set_bits = datapath.raised
        counted = (datapath.overrun_count != saved_counts[0] and kind == "slot",
                   datapath.ingest_errors != saved_counts[1] and kind == "ingest_error")
        if kind not in ("apb", "reset"):
            effects.append((span, kind, set_bits, counted))
        if changes:
            snapshots.append((span, datapath.image()))

    result.log = datapath.log
    check_schedule(stimulus, blocks, effects, sweeps)

    # READ MASKS

    for index, (position, value) in read_positions.items():
        access = stimulus.apb[index]
        window = exact(access.time) + APB_WINDOW
        ambiguous = [i for i in range(1, len(snapshots)) if snapshots[i][0].overlaps(window)]
        low = min(ambiguous + [position + 1]) - 1
        high = max(ambiguous + [position])
        mask = 0xFFFFFFFF
        for i in range(low, high + 1):
            mask &= ~(snapshots[i][1][access.address & 0xFFC] ^ value)
        mask &= 0xFFFFFFFF
        if mask != 0xFFFFFFFF:
            result.warnings.append("read of 0x%03x at %d checks mask 0x%08x"
                                   % (access.address, access.time, mask))
        result.reads[index] = (value, mask)
    return result


def check_schedule(stimulus, blocks, effects, sweeps):
    posts = [block.post() for block in blocks if not block.dropped]
    starts = [block.start for block in blocks if not block.dropped]

    # strobes
    for time, value in stimulus.slots:
        if not value & 3:
            continue
        for block, post in zip([b for b in blocks if not b.dropped], posts):
            if post.overlaps(exact(time), STROBE_MARGIN):
                raise ScheduleError("strobe at %d is within %d cycles of the post-processing "
                                    "of %s (%d to %d)" % (time, STROBE_MARGIN, block.label(),
                                                          post.lo, post.hi))
        for reset in stimulus.resets:
            if reset.which & 1 and reset.span().overlaps(exact(time), 16):
                raise ScheduleError("strobe at %d meets the reset at %d" % (time, reset.time))
    for sweep in sweeps:
        for post in posts:
            if post.overlaps(sweep):
                raise ScheduleError("sweep %d to %d meets post-processing %d to %d"
                                    % (sweep.lo, sweep.hi, post.lo, post.hi))

    # register accesses
    times = sorted(access.time for access in stimulus.apb)
    for first, second in zip(times, times[1:]):
        if second - first < APB_SPACING:
            raise ScheduleError("APB accesses at %d and %d are too close" % (first, second))
    for access in stimulus.apb:
        window = exact(access.time) + APB_WINDOW
        for reset in stimulus.resets:
            inside = reset.time + 16 <= access.time <= reset.time + reset.length - 12
            near = reset.span().overlaps(window, RESET_GUARD)
            if near and not (access.error and inside):
                raise ScheduleError("APB access at %d is too close to the reset at %d"
                                    % (access.time, reset.time))
        if not access.write:
            continue
        address = access.address & 0xFFC
        if address in CONFIG_REGISTERS:
            for post in posts:
                if post.overlaps(window):
                    raise ScheduleError("write of 0x%03x at %d meets post-processing %d to %d"
                                        % (address, access.time, post.lo, post.hi))
        if address == TAP_SHIFT:
            for start in starts:
                if start.overlaps(window):
                    raise ScheduleError("TAP_SHIFT write at %d meets a transform start" % access.time)
        for span, kind, set_bits, counted in effects:
            if not span.overlaps(window):
                continue
            if address == STATUS and set_bits & access.data:
                raise ScheduleError("STATUS write at %d meets %s setting 0x%x"
                                    % (access.time, kind, set_bits))
            if (address == OVERRUN_COUNT and counted[0]) or (address == INGEST_ERRORS and counted[1]):
                raise ScheduleError("counter write at %d meets an increment (%s)"
                                    % (access.time, kind))

    # measurement and end
    if stimulus.figure is not None:
        done = [block.done() for block in blocks if not block.dropped]
        if len(done) < stimulus.figure:
            raise ScheduleError("FIGURE waits for %d profiles, only %d complete"
                                % (stimulus.figure, len(done)))
        first_beat = stimulus.beats[0].time
        measured = done[stimulus.figure - 1].hi + 2 * APB_SPACING
        for access in stimulus.apb:
            if first_beat <= access.time <= measured:
                raise ScheduleError("APB access at %d would meet the PROFILE_COUNT polls"
                                    % access.time)
    if stimulus.end is None:
        raise ScheduleError("no END record")
    latest = max([post.hi for post in posts] + [sweep.hi for sweep in sweeps]
                 + [access.time + 2 * APB_SPACING for access in stimulus.apb]
                 + [time + SWEEP_CYCLES for time, _ in stimulus.slots] + [0])
    if stimulus.end < latest:
        raise ScheduleError("END at %d comes before %d" % (stimulus.end, latest))
