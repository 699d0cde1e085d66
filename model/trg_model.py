"""Step-accurate reference model of Albertite-TRG."""

from dataclasses import dataclass, field, replace

CHANNELS = 4
RING = 256
MASK32 = 0xFFFFFFFF

OKAY = 0
SLVERR = 2

# REVISION field of ID by release: 0 up to 1.3, 1 for 1.4, 2 for 2.0, 3 for 2.1
REVISIONS = (0, 1, 2, 3)


def first_pair_edge(revision, reset_release, settings_release):
    """clk edge of the first pair that the sample port takes after a core reset.

    reset_release is R, the first edge that samples rst_n high; settings_release is S, the first
    edge at or after R that samples s_axi_aresetn high (R itself if it is high there). From
    REVISION 3 the port waits until S+2; earlier revisions take the pair at R+2.
    """
    if settings_release < reset_release:
        raise ModelError("S counts from R")
    if revision >= 3:
        return max(reset_release, settings_release) + 2
    return reset_release + 2


# Register addresses
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
COMMIT = 0x0010
COEF_BASE = 0x0040
CHANNEL_BASE = 0x0100
CHANNEL_STRIDE = 0x40
DESKEW = 0x00
RELEASE = 0x04
TRK_CTRL = 0x08
TRK_INIT = 0x0C
TRK_FRAC = 0x10
TRK_TIMEOUT = 0x14
WIDTH = 0x18
GAP = 0x1C
REC_PTR = 0x20
THRESH = 0x24
WINDOW_BASE = 0x2000
WINDOW_STRIDE = 0x800

# Reset value and writable bits of each channel register
CHANNEL_REGISTERS = {
    DESKEW: (0x00000000, 0x0000001F),
    RELEASE: (0x00000004, 0x0000000F),
    TRK_CTRL: (0x0000C400, 0x0000FF01),
    TRK_INIT: (0x04000040, 0x0FFF0FFF),
    TRK_FRAC: (0x00004080, 0x0000FFFF),
    TRK_TIMEOUT: (0x00001000, 0x0000FFFF),
    WIDTH: (0xFFFF0001, 0xFFFFFFFF),
    GAP: (0xFFFF0000, 0xFFFFFFFF),
}


def channel_address(channel, offset):
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + offset


def record_address(channel, slot):
    return WINDOW_BASE + WINDOW_STRIDE * channel + 8 * slot


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def floor_log2(value):
    return value.bit_length() - 1


# Channel datapath functions

def quadrature(total):
    return saturate(total >> 11, -1024, 1023)


def envelope(in_phase, quad):
    a = abs(in_phase)
    b = abs(quad)
    big = max(a, b)
    small = min(a, b)
    return (big + (small >> 2) + (small >> 3)) % 4096


def release_shift(programmed):
    return saturate(programmed, 2, 9)


def follower_step(state, envelope_max, shift):
    released = state - (state >> shift)
    return max(envelope_max * 512, released)


def crossing_quotient(a, b):
    assert a >= 0 and b >= 1
    return (128 * a) // (a + b)


def crossing_index(step, quotient):
    return (2 * (step - 1) + (quotient >> 6)) & MASK32


def thresholds(floor_average, peak_average, frac_high, frac_low):
    spread = max(peak_average - floor_average, 0)
    high = (floor_average + ((spread * frac_high) >> 8)) >> 8
    low = (floor_average + ((spread * frac_low) >> 8)) >> 8
    return high, min(low, high)


def bounded(pair, floor_average, tracking):
    """The tile's thresholds: while tracking, at least one above the floor average rounded up."""
    if not tracking:
        return pair
    bound = min(((floor_average + 255) >> 8) + 1, 4095)
    return max(pair[0], bound), max(pair[1], bound)


@dataclass
class Tracker:
    floor: int = 0
    peak: int = 0
    count: int = 65535
    interval: int = 65535


def tracker_step(trk, y, burst, start, ended, peak, kmin, kmax, timeout):
    shift = min(max(floor_log2(max(trk.interval, 1)), kmin), kmax)
    target = 256 * y
    floor_average = trk.floor
    peak_average = trk.peak
    if not burst:
        rise = (target - trk.floor) >> shift
        if target > trk.floor:
            rise = max(rise, 1)
        floor_average += rise
    if ended:
        # The step before ended a burst whose peak the record holds
        peak_average += (256 * peak - trk.peak) >> shift
    elif not burst and timeout != 0 and trk.count >= timeout:
        peak_average += (target - trk.peak) >> shift
    if start:
        interval = min(trk.count + 1, 65535)
        count = 0
    else:
        interval = trk.interval
        count = min(trk.count + 1, 65535)
    return Tracker(floor_average, peak_average, count, interval)


@dataclass
class Output:
    """Tile output register and the tile's memory of the step before."""
    step: int = 0
    y: int = 0
    burst: int = 0
    start: int = 0
    end: int = 0
    quotient: int = 0
    above_high: int = 0
    above_low: int = 0


def hysteresis(prev, y, high, low, step):
    above_high = y - high
    above_low = y - low
    out = Output(step=step, y=y, burst=prev.burst,
                 above_high=above_high, above_low=above_low)
    if not prev.burst:
        if above_high > 0:
            out.start = 1
            out.burst = 1
            out.quotient = crossing_quotient(-prev.above_high, above_high)
    elif above_low < 0 or y == 0:
        # y = 0 ends a burst whose low threshold is 0; b is then 1
        out.end = 1
        out.burst = 0
        out.quotient = crossing_quotient(prev.above_low, max(-above_low, 1))
    return out


@dataclass
class Qualifier:
    width: int = 0
    gap: int = 65535
    burst_gap: int = 0
    start_index: int = 0
    start_fraction: int = 0
    peak: int = 0
    end: int = 0
    qualified: int = 0
    end_index: int = 0
    end_fraction: int = 0
    end_step: int = 0


@dataclass
class Channel:
    line: list = field(default_factory=lambda: [(0, 0)] * 16)
    window: list = field(default_factory=list)
    presub: tuple = None
    mac: list = field(default_factory=lambda: [None, None, None])
    magnitude: tuple = (0, 0, 0, 0)
    envelope: tuple = (0, 0)
    state: int = 0
    out: Output = field(default_factory=Output)
    tracker: Tracker = field(default_factory=Tracker)
    top_thresholds: tuple = (0, 0)
    tile_thresholds: tuple = (0, 0)
    qual: Qualifier = field(default_factory=Qualifier)


class ModelError(Exception):
    pass


class TrgModel:
    """Whole block, one call of advance() per step, operations between steps."""

    def __init__(self, ncoef=8, spacing=24, revision=0):
        if revision not in REVISIONS:
            raise ModelError(f"no release has REVISION {revision}")
        self.ncoef = ncoef
        self.spacing = spacing
        self.revision = revision
        self.records = []
        self.triggers = []
        self.sram = [dict() for _ in range(CHANNELS)]
        self.violations = []
        self.epoch = -1
        self.autoarm = 0
        self.latched_high = None
        self.reset_axi()
        self.reset_core()

    # AXI domain

    def reset_axi(self):
        self.ctrl = 0xF
        self.shadow = [0] * self.ncoef
        self.channel_regs = [
            {offset: reset for offset, (reset, _) in CHANNEL_REGISTERS.items()}
            for _ in range(CHANNELS)]
        self.refresh_init()

    def register_fields(self, channel):
        regs = self.channel_regs[channel]
        trk_ctrl = regs[TRK_CTRL]
        trk_init = regs[TRK_INIT]
        trk_frac = regs[TRK_FRAC]
        return {
            "deskew": min(regs[DESKEW] & 0x1F, 16),
            "release": release_shift(regs[RELEASE] & 0xF),
            "trk_en": trk_ctrl & 1,
            "kmin": (trk_ctrl >> 8) & 0xF,
            "kmax": (trk_ctrl >> 12) & 0xF,
            "floor_init": trk_init & 0xFFF,
            "peak_init": (trk_init >> 16) & 0xFFF,
            "frac_high": trk_frac & 0xFF,
            "frac_low": (trk_frac >> 8) & 0xFF,
            "timeout": regs[TRK_TIMEOUT] & 0xFFFF,
            "wmin": regs[WIDTH] & 0xFFFF,
            "wmax": regs[WIDTH] >> 16,
            "gmin": regs[GAP] & 0xFFFF,
            "gmax": regs[GAP] >> 16,
        }

    def core_config(self):
        return (self.ctrl, [dict(r) for r in self.channel_regs])

    def write(self, address, data, strb=0xF):
        """AXI write; returns the response."""
        address &= 0x3FFC
        mask = 0
        for byte in range(4):
            if strb >> byte & 1:
                mask |= 0xFF << (8 * byte)
        merge = lambda old, keep: ((old & ~mask) | (data & mask)) & keep

        if self.is_core(address) and self.core_in_reset:
            return SLVERR
        if address == CTRL:
            self.ctrl = merge(self.ctrl, 0xF)
        elif address == COMMIT:
            if strb & 1 and data & 1:
                self.commit()
        elif COEF_BASE <= address < COEF_BASE + 4 * self.ncoef:
            j = (address - COEF_BASE) // 4
            self.shadow[j] = merge(self.shadow[j], 0xFFF)
        elif CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE:
            channel = (address - CHANNEL_BASE) // CHANNEL_STRIDE
            offset = (address - CHANNEL_BASE) % CHANNEL_STRIDE
            if offset in CHANNEL_REGISTERS:
                keep = CHANNEL_REGISTERS[offset][1]
                regs = self.channel_regs[channel]
                regs[offset] = merge(regs[offset], keep)
        self.refresh_init()
        return OKAY

    def is_core(self, address):
        if address == COMMIT or address >= WINDOW_BASE:
            return True
        if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE:
            offset = (address - CHANNEL_BASE) % CHANNEL_STRIDE
            return offset in (REC_PTR, THRESH)
        return False

    def read(self, address):
        """AXI read; returns (data, response)."""
        address &= 0x3FFC
        if self.is_core(address) and self.core_in_reset:
            return 0, SLVERR
        if address == ID:
            return 0x54470000 + (self.revision << 4) + self.ncoef, OKAY
        if address == CTRL:
            return self.ctrl, OKAY
        if address == STATUS:
            if self.core_in_reset:
                return 1, OKAY
            triggered = int(self.triggered and self.revision >= 1)
            return int(self.armed) << 1 | triggered << 3, OKAY
        if COEF_BASE <= address < COEF_BASE + 4 * self.ncoef:
            return self.shadow[(address - COEF_BASE) // 4], OKAY
        if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE:
            channel = (address - CHANNEL_BASE) // CHANNEL_STRIDE
            offset = (address - CHANNEL_BASE) % CHANNEL_STRIDE
            if offset in CHANNEL_REGISTERS:
                return self.channel_regs[channel][offset], OKAY
            if offset == REC_PTR:
                return self.rec_ptr[channel] | self.wrapped[channel] << 8, OKAY
            if offset == THRESH:
                high, low = self.channels[channel].tile_thresholds
                return high | low << 16, OKAY
            return 0, OKAY
        if address >= WINDOW_BASE:
            channel = (address - WINDOW_BASE) // WINDOW_STRIDE
            slot = (address - WINDOW_BASE) % WINDOW_STRIDE // 8
            if address & 4:
                if self.latched_high is None:
                    raise ModelError("high word read before any low word")
                return self.latched_high, OKAY
            if slot not in self.sram[channel]:
                raise ModelError(f"read of unwritten slot {slot} of channel {channel}")
            record = self.sram[channel][slot]
            self.latched_high = record >> 32
            return record & MASK32, OKAY
        return 0, OKAY

    def commit(self):
        self.active = [signed(a, 12) for a in self.shadow]

    def refresh_init(self):
        # Tracking off holds the averages at their initial values in every cycle
        if not hasattr(self, "channels") or self.core_in_reset:
            return
        for c in range(CHANNELS):
            f = self.register_fields(c)
            if not f["trk_en"]:
                ch = self.channels[c]
                ch.tracker = replace(ch.tracker, floor=256 * f["floor_init"],
                                     peak=256 * f["peak_init"])

    # Core domain

    def reset_core(self):
        self.core_in_reset = False
        self.epoch += 1
        self.advances = 0
        self.active = [0] * self.ncoef
        self.channels = [Channel(window=[(0, 0)] * (2 * self.ncoef + 1))
                         for _ in range(CHANNELS)]
        for c in range(CHANNELS):
            f = self.register_fields(c)
            self.channels[c].tracker = Tracker(256 * f["floor_init"], 256 * f["peak_init"])
        self.rec_ptr = [0] * CHANNELS
        self.wrapped = [0] * CHANNELS
        self.armed = False
        self.triggered = False
        self.strobe_arm = None
        self.rearm_until = None
        self.last_combine = None
        self.events = []

    def enter_core_reset(self):
        self.core_in_reset = True
        self.armed = False
        self.triggered = False
        self.strobe_arm = None

    def leave_core_reset(self):
        self.reset_core()

    def arm(self):
        """Arm edge taken between steps, with the trigger idle or armed."""
        self.armed = True
        self.triggered = False

    def arm_with_next_strobe(self, place):
        """Arm edge placed on the next strobe: taken at its edge ("strobe") or during the wait ("wait")."""
        if place not in ("strobe", "wait"):
            raise ModelError(f"unknown place of an arm edge: {place}")
        if self.autoarm:
            raise ModelError("an arm edge at the strobe needs autoarm off")
        if not self.armed or self.strobe_arm is not None:
            raise ModelError("an arm edge at the strobe needs an armed trigger and no other such edge")
        self.strobe_arm = place

    def set_autoarm(self, mode):
        self.autoarm = mode

    def advance(self, pairs):
        """One step: pairs is a list of four (earlier, later) sample tuples."""
        if self.core_in_reset:
            raise ModelError("advance while the core is in reset")
        self.advances += 1
        n = self.advances
        k = self.ncoef
        fields = [self.register_fields(c) for c in range(CHANNELS)]
        old = [replace(ch) for ch in self.channels]

        for c in range(CHANNELS):
            f = fields[c]
            ch = self.channels[c]
            prev = old[c]

            # Threshold registers
            ch.tile_thresholds = bounded(prev.top_thresholds, prev.tracker.floor, f["trk_en"])
            ch.top_thresholds = thresholds(prev.tracker.floor, prev.tracker.peak,
                                           f["frac_high"], f["frac_low"])

            # Tracker
            out = prev.out
            if f["trk_en"]:
                ch.tracker = tracker_step(prev.tracker, out.y, out.burst, out.start,
                                          prev.qual.end, prev.qual.peak,
                                          f["kmin"], f["kmax"], f["timeout"])
            else:
                stepped = tracker_step(prev.tracker, out.y, out.burst, out.start,
                                       prev.qual.end, prev.qual.peak,
                                       f["kmin"], f["kmax"], f["timeout"])
                ch.tracker = Tracker(256 * f["floor_init"], 256 * f["peak_init"],
                                     stepped.count, stepped.interval)

            # Qualifier and records
            ch.qual = self.qualify(prev.qual, out, f)
            if ch.qual.end:
                self.write_record(c, ch.qual)

            # Hysteresis and tile output register
            y = prev.state >> 9
            high, low = prev.tile_thresholds
            ch.out = hysteresis(prev.out, y, high, low, n - k - 9)
            if ch.out.start or ch.out.end:
                self.events.append((n, c, ch.out.step, "start" if ch.out.start else "end"))

            # Follower
            ch.state = follower_step(prev.state, max(prev.envelope), f["release"])

            # Envelope and magnitudes
            q0, q1, i0, i1 = prev.magnitude
            ch.envelope = (envelope(i0, q0), envelope(i1, q1))
            sums = prev.mac[2]
            if sums is None:
                ch.magnitude = (0, 0, 0, 0)
            else:
                s0, s1, i0, i1 = sums
                ch.magnitude = (quadrature(s0), quadrature(s1), i0, i1)

            # Multiply-accumulate with the active set
            ch.mac = [self.products(prev.presub), prev.mac[0], prev.mac[1]]

            # Pre-subtraction
            ch.presub = self.presubtract(prev.window)

            # Window, tile input register and deskew line
            tap = pairs[c] if f["deskew"] == 0 else prev.line[f["deskew"] - 1]
            ch.window = [tap] + prev.window[:-1]
            ch.line = [pairs[c]] + prev.line[:-1]

        # Combine register loads from the qualifier registers of the step before
        mask = 0
        lowest = None
        for c in range(CHANNELS):
            q = old[c].qual
            if q.end and q.qualified and self.ctrl >> c & 1:
                mask |= 1 << c
                if lowest is None:
                    lowest = c
        if mask:
            self.fire(n, mask, lowest, old[lowest].qual, fields[lowest]["deskew"])

    def fire(self, n, mask, channel, qual, deskew):
        if self.rearm_until is not None and n < self.rearm_until:
            self.violations.append({"epoch": self.epoch, "advance": n, "mask": mask,
                                    "distance": n - self.last_combine})
        self.last_combine = n
        if not self.armed:
            return
        self.triggers.append({
            "epoch": self.epoch,
            "advance": n,
            "end_step": qual.end_step,
            "mask": mask,
            "channel": channel,
            "deskew": deskew,
            "index": qual.end_index,
            "fraction": qual.end_fraction,
            "arm": self.strobe_arm,
        })

        # The strobe sets TRIGGERED. An arm edge at the strobe's own edge leaves it set, one taken in
        # the wait or after the fraction (autoarm) clears it; both arm the trigger again.
        rearmed = self.autoarm != 0 or self.strobe_arm is not None
        self.armed = rearmed
        self.triggered = self.strobe_arm == "strobe" or not rearmed
        self.strobe_arm = None
        self.rearm_until = n + self.spacing if rearmed else None

    def presubtract(self, window):
        n = self.ncoef
        pair = lambda offset: window[n - offset]
        if all(p == (0, 0) for p in window):
            return None
        d0 = [pair(-j)[1] - pair(j - 1)[1] for j in range(1, n + 1)]
        d1 = [pair(-j + 1)[0] - pair(j)[0] for j in range(1, n + 1)]
        return (d0, d1, pair(0)[0], pair(0)[1])

    def products(self, presub):
        if presub is None:
            return None
        d0, d1, i0, i1 = presub
        s0 = sum(a * d for a, d in zip(self.active, d0))
        s1 = sum(a * d for a, d in zip(self.active, d1))
        return (s0, s1, i0, i1)

    def qualify(self, prev, out, f):
        q = replace(prev, end=0, qualified=0)
        q.width = 0 if out.start else min(prev.width + 1, 65535)
        q.gap = 0 if out.end else min(prev.gap + 1, 65535)
        if out.start:
            q.burst_gap = q.gap
            q.start_index = crossing_index(out.step, out.quotient)
            q.start_fraction = out.quotient % 64
            q.peak = out.y
        elif out.end:
            q.end = 1
            q.qualified = int(f["wmin"] <= q.width <= f["wmax"]
                              and f["gmin"] <= q.burst_gap <= f["gmax"])
            q.end_index = crossing_index(out.step, out.quotient)
            q.end_fraction = out.quotient % 64
            q.end_step = out.step
        elif out.burst:
            q.peak = max(prev.peak, out.y)
        return q

    def results(self):
        """Expected records per channel in ring order, triggers and REC_PTR values."""
        rings = []
        for c in range(CHANNELS):
            start = self.rec_ptr[c] if self.wrapped[c] else 0
            order = [(start + i) % RING for i in range(RING)]
            rings.append([(slot, self.sram[c][slot]) for slot in order if slot in self.sram[c]])
        return {
            "records": rings,
            "triggers": [dict(t) for t in self.triggers],
            "rec_ptr": [self.rec_ptr[c] | self.wrapped[c] << 8 for c in range(CHANNELS)],
        }

    def write_record(self, channel, q):
        record = (q.start_index
                  | q.start_fraction << 32
                  | q.peak << 38
                  | min(q.width, 8191) << 50
                  | q.qualified << 63)
        slot = self.rec_ptr[channel]
        self.sram[channel][slot] = record
        self.records.append({"epoch": self.epoch, "advance": self.advances,
                             "channel": channel, "slot": slot, "record": record})
        self.rec_ptr[channel] = (slot + 1) % RING
        if self.rec_ptr[channel] == 0:
            self.wrapped[channel] = 1


def decode_pair(word):
    """80-bit sample word to four (earlier, later) tuples."""
    return [(signed(word >> (20 * c), 10), signed(word >> (20 * c + 10), 10))
            for c in range(CHANNELS)]


def encode_pair(pairs):
    word = 0
    for c, (early, late) in enumerate(pairs):
        word |= (early & 0x3FF) << (20 * c) | (late & 0x3FF) << (20 * c + 10)
    return word
