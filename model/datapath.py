from .arith import TWIDDLES, cmul3, rhe, rhe_div, rotate, sat16, vector_angle, wrap


# REGISTER MAP

ID = 0x000
TAP_SHIFT = 0x004
THRESHOLD = 0x008
CLUSTER_CONFIG = 0x00C
SPACING = 0x010
STATUS = 0x014
OVERRUN_COUNT = 0x018
INGEST_ERRORS = 0x01C
TRACK_LIVE = 0x020
DOPPLER_VALID = 0x024
POSITION_VALID = 0x028
PROFILE_COUNT = 0x02C
DOPPLER_BASE = 0x040
STEP_BASE = 0x080

ID_VALUE = 0x44504531

OVERRUN = 1 << 0
INGEST_ERROR = 1 << 1
TAP_SATURATED = 1 << 2
CLUSTER_OVERFLOW = 1 << 3
TRACK_OVERFLOW = 1 << 4
STATUS_BITS = 0x1F

CONFIG_REGISTERS = (THRESHOLD, CLUSTER_CONFIG, SPACING)
REGISTER_ADDRESSES = tuple(
    [ID, TAP_SHIFT, THRESHOLD, CLUSTER_CONFIG, SPACING, STATUS, OVERRUN_COUNT,
     INGEST_ERRORS, TRACK_LIVE, DOPPLER_VALID, POSITION_VALID, PROFILE_COUNT]
    + [DOPPLER_BASE + 4 * i for i in range(16)]
    + [STEP_BASE + 4 * i for i in range(16)])

TAPS = 64
SAMPLES = 512


def profile_cycles(lanes):
    return SAMPLES * -(-TAPS // lanes)


# TRANSFORM AND NARROWING

def transform(estimates, lanes):
    taps = [None] * TAPS
    for group in range(-(-TAPS // lanes)):
        for lane in range(lanes):
            k = group * lanes + lane
            if k >= TAPS:
                continue
            real = imag = 0
            m = 0
            for a, b in estimates:
                c, d = TWIDDLES[m]
                product_real, product_imag = cmul3(a, b, c, d)
                real = wrap(real + product_real, 40)
                imag = wrap(imag + product_imag, 40)
                m = (m + k) & 511
            taps[k] = (real, imag)
    return taps


def narrow(accumulators, shift, lanes):
    """Return the 16-bit taps and the groups that hold a saturated tap."""
    taps = []
    saturated_groups = []
    for k, (real, imag) in enumerate(accumulators):
        wide = (rhe(real, shift), rhe(imag, shift))
        tap = (sat16(wide[0]), sat16(wide[1]))
        if tap != wide and k // lanes not in saturated_groups:
            saturated_groups.append(k // lanes)
        taps.append(tap)
    return taps, saturated_groups


# POST-PROCESSING

class Cluster:
    def __init__(self, tap, power):
        self.first = tap
        self.last = tap
        self.peak = tap
        self.peak_power = power

    def __repr__(self):
        return "Cluster(peak=%d, first=%d, last=%d)" % (self.peak, self.first, self.last)


def find_clusters(taps, threshold, gap):
    """Return the clusters in tap order and whether a fifth was refused."""
    clusters = []
    current = None
    inactive = 0
    for k, (i, q) in enumerate(taps):
        power = i * i + q * q
        active = power >= threshold
        if current is None:
            if not active:
                continue
            if len(clusters) == 4:
                return clusters, True
            current = Cluster(k, power)
            inactive = 0
        elif active:
            inactive = 0
            current.last = k
            if power > current.peak_power:
                current.peak = k
                current.peak_power = power
        else:
            inactive += 1
            if inactive > gap:
                clusters.append(current)
                current = None
    if current is not None:
        clusters.append(current)
    return clusters, False


def lag_sum(bank, valid, number, first, last):
    real = imag = 0
    pairs = 0
    for j in range(8):
        previous = (j - 1) % 8
        if not (valid[j] and valid[previous]):
            continue
        if number[j] != (number[previous] + 1) % 64:
            continue
        pairs += 1
        for k in range(first, last + 1):
            a, b = bank[j][k]
            c, d = bank[previous][k]
            product_real, product_imag = cmul3(a, b, c, -d)
            real = wrap(real + rhe(product_real, 1), 40)
            imag = wrap(imag + rhe(product_imag, 1), 40)
    return real, imag, pairs


def doppler_step(doppler, spacing):
    return wrap(rhe_div(doppler << 16, spacing or 1), 32)


class Track:
    def __init__(self):
        self.phase = 0
        self.doppler = 0
        self.step = 0
        self.doppler_valid = False


class Entry:
    def __init__(self, cluster, symbol):
        self.peak = cluster.peak
        self.first = cluster.first
        self.last = cluster.last
        self.symbol = symbol

    def word(self):
        return self.peak | self.first << 6 | self.last << 12 | self.symbol << 18


# DATA PATH AND REGISTERS

class Datapath:
    """Architectural state of one macro, changed one event at a time."""

    def __init__(self, lanes=4, sweep_sees_slot_clear=False):
        self.lanes = lanes
        self.sweep_sees_slot_clear = sweep_sees_slot_clear
        self.tready_mode = 1
        self.log = []
        self.reset()

    def reset(self):
        self.tap_shift = 20
        self.threshold = 0x00100000
        self.gap = 2
        self.window = 3
        self.spacing = 4
        self.status = 0
        self.raised = 0
        self.overrun_count = 0
        self.ingest_errors = 0
        self.profile_count = 0
        self.bank = [[[(0, 0)] * TAPS for _ in range(8)] for _ in range(4)]
        self.position_valid = [[False] * 8 for _ in range(4)]
        self.position_number = [[0] * 8 for _ in range(4)]
        self.history = [[[None] * 4 for _ in range(4)] for _ in range(4)]
        self.slot_number = 0
        self.tracks = [Track() for _ in range(16)]
        self.buffered = 0
        self.pending = []

    # registers

    def flag(self, bits):
        self.status |= bits
        self.raised |= bits

    def read(self, address):
        """Return (data, error) of an APB read."""
        address &= 0xFFC
        if address == ID:
            return ID_VALUE, False
        if address == TAP_SHIFT:
            return self.tap_shift, False
        if address == THRESHOLD:
            return self.threshold, False
        if address == CLUSTER_CONFIG:
            return self.gap | self.window << 8, False
        if address == SPACING:
            return self.spacing, False
        if address == STATUS:
            return self.status, False
        if address == OVERRUN_COUNT:
            return self.overrun_count, False
        if address == INGEST_ERRORS:
            return self.ingest_errors, False
        if address == TRACK_LIVE:
            return sum(1 << i for i in range(16) if self.track_live(i)), False
        if address == DOPPLER_VALID:
            return sum(1 << i for i in range(16) if self.tracks[i].doppler_valid), False
        if address == POSITION_VALID:
            return sum(1 << (8 * a + p) for a in range(4) for p in range(8)
                       if self.position_valid[a][p]), False
        if address == PROFILE_COUNT:
            return self.profile_count, False
        if DOPPLER_BASE <= address < DOPPLER_BASE + 64:
            return self.tracks[(address - DOPPLER_BASE) >> 2].doppler & 0xFFFFFFFF, False
        if STEP_BASE <= address < STEP_BASE + 64:
            return self.tracks[(address - STEP_BASE) >> 2].step & 0xFFFFFFFF, False
        return 0, True

    def write(self, address, data):
        """Apply an APB write and return its error flag."""
        address &= 0xFFC
        if address == TAP_SHIFT:
            self.tap_shift = data & 0x1F
        elif address == THRESHOLD:
            self.threshold = data & 0xFFFFFFFF
        elif address == CLUSTER_CONFIG:
            self.gap = data & 0x7
            self.window = (data >> 8) & 0x3F
        elif address == SPACING:
            self.spacing = data & 0xF
        elif address == STATUS:
            self.status &= ~data & STATUS_BITS
        elif address == OVERRUN_COUNT:
            self.overrun_count = 0
        elif address == INGEST_ERRORS:
            self.ingest_errors = 0
        elif address not in REGISTER_ADDRESSES:
            return True
        return False

    def image(self):
        return {address: self.read(address)[0] for address in REGISTER_ADDRESSES}

    # ingest and transform

    def ingest_error(self):
        self.flag(INGEST_ERROR)
        self.ingest_errors = min(self.ingest_errors + 1, 0xFFFF)

    def start_profile(self, estimates):
        accumulators = transform(estimates, self.lanes)
        return narrow(accumulators, self.tap_shift, self.lanes)

    def write_first_word(self, antenna, symbol, taps):
        position = symbol & 7
        self.position_valid[antenna][position] = False
        self.bank[antenna][position] = list(taps)

    def tap_saturated(self):
        self.flag(TAP_SATURATED)

    def complete_profile(self, antenna, symbol):
        position = symbol & 7
        self.position_valid[antenna][position] = True
        self.position_number[antenna][position] = symbol
        self.profile_count = (self.profile_count + 1) & 0xFFFF

    # post-processing

    def track_live(self, index):
        return any(entry is not None for entry in self.history[index >> 2][index & 3])

    def latest_entry(self, antenna, track, current):
        entries = self.history[antenna][track]
        ages = [((current - h) % 4, h) for h in range(4) if entries[h] is not None]
        return entries[min(ages)[1]] if ages else None

    def postprocess(self, antenna, symbol):
        position = symbol & 7
        taps = self.bank[antenna][position]
        clusters, overflow = find_clusters(taps, self.threshold, self.gap)
        if overflow:
            self.flag(CLUSTER_OVERFLOW)

        # association
        current = self.slot_number & 3
        live = [self.track_live(4 * antenna + t) for t in range(4)]
        latest = [self.latest_entry(antenna, t, current) for t in range(4)]
        used = set()
        assigned = []
        for cluster in clusters:
            match = None
            for t in range(4):
                if not live[t] or t in used:
                    continue
                distance = abs(latest[t].peak - cluster.peak)
                if distance <= self.window and (match is None or distance < match[0]):
                    match = (distance, t)
            if match is not None:
                track, new = match[1], False
            else:
                free = [t for t in range(4) if not live[t] and t not in used]
                if not free:
                    self.flag(TRACK_OVERFLOW)
                    continue
                track, new = free[0], True
            used.add(track)
            assigned.append((track, cluster, new))

        for track, cluster, new in assigned:
            self.history[antenna][track][current] = Entry(cluster, symbol)
            if new:
                state = self.tracks[4 * antenna + track]
                state.phase = 0
                state.doppler = 0

        # correlation in track order
        for track, cluster, new in sorted(assigned, key=lambda item: item[0]):
            state = self.tracks[4 * antenna + track]
            real, imag, pairs = lag_sum(self.bank[antenna], self.position_valid[antenna],
                                        self.position_number[antenna],
                                        cluster.first, cluster.last)
            if pairs:
                state.doppler = vector_angle(real, imag)
                state.doppler_valid = True
            else:
                state.doppler = 0
                state.doppler_valid = False
            state.step = doppler_step(state.doppler, self.spacing)
            self.log.append(dict(kind="track", antenna=antenna, track=track, new=new,
                                 symbol=symbol, peak=cluster.peak, first=cluster.first,
                                 last=cluster.last, pairs=pairs, z=(real, imag),
                                 doppler=state.doppler, step=state.step,
                                 doppler_valid=state.doppler_valid))
        return clusters, assigned

    # slot bus and rotation

    def slot_bus(self, value, time):
        """Apply one cycle of the slot bus; return the beats that entered axis_out."""
        symbol_strobe = value & 1
        slot_strobe = (value >> 1) & 1
        live_before = [self.track_live(i) for i in range(16)]
        if slot_strobe:
            self.slot_number = (value >> 6) & 0x3FF
            h = self.slot_number & 3
            for antenna in range(4):
                for track in range(4):
                    self.history[antenna][track][h] = None
        if not symbol_strobe:
            return []
        live = [self.track_live(i) for i in range(16)] if self.sweep_sees_slot_clear else live_before

        if self.pending:
            self.flag(OVERRUN)
            self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
            self.log.append(dict(kind="overrun", time=time, dropped=len(self.pending)))
            self.pending = []

        for track in self.tracks:
            track.phase = (track.phase + track.step) & 0xFFFFFFFF

        index = (value >> 2) & 0xF
        sweep = []
        for i in range(16):
            if not live[i]:
                continue
            track = self.tracks[i]
            x, y = rotate(track.phase >> 16)
            data = (track.doppler & 0xFFFF) << 32 | (y & 0xFFFF) << 16 | (x & 0xFFFF)
            user = (i & 3) << 6 | (i >> 2) << 4 | index
            sweep.append([0, user, data])
        if sweep:
            sweep[-1][0] = 1
        self.log.append(dict(kind="sweep", time=time, index=index,
                             beats=[tuple(beat) for beat in sweep]))
        self.pending = [tuple(beat) for beat in sweep]
        return self.advance_output()

    def advance_output(self):
        """Move pending beats into axis_out as far as m_axis_tready allows."""
        if self.tready_mode == 0:
            room = max(0, 2 - self.buffered)
            entered, self.pending = self.pending[:room], self.pending[room:]
            self.buffered += len(entered)
        else:
            entered, self.pending = self.pending, []
            self.buffered = 0
        return entered

    def set_tready(self, mode):
        self.tready_mode = mode
        return self.advance_output()
