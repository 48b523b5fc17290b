#!/usr/bin/env python3
import heapq
import math
import operator
import os
import random
import sys

# SIZES
TAPS = 88
PHASES = 128
BINS = 4
CHANNELS = 4
WINDOW = TAPS + PHASES - 1
SEG_RAW = 4 * TAPS
# Raw-sample offset late in a segment, after the reports of the last one and before the next completes
LATE = SEG_RAW - 20
E_MAX = (1 << 32) - 1
SUM_MIN = -32768
SUM_MAX = 32767

# GLOBAL REGISTERS
ID = 0x0
CONTROL = 0x1
STATUS = 0x2
SEG_COUNT = 0x3
SWEEP_LEN = 0x4
BIST_MAP = 0x5
SMP_THRESH = 0x6
DET_LO = 0x8
DET_HI = 0x9

SOFT_RESET = 1 << 0
BIST_START = 1 << 1
CLEAR_STICKY = 1 << 2

BIST_BUSY = 1 << 0
BIST_DONE = 1 << 1
BIST_FAIL = 1 << 2
BIST_REFUSED = 1 << 3
CODE_REFUSED = 1 << 4
ARM_REFUSED = 1 << 5
SMP_ACTIVE = 1 << 6
CFG_REFUSED = 1 << 7
STICKY_BITS = BIST_DONE | BIST_FAIL | BIST_REFUSED | CODE_REFUSED | ARM_REFUSED | CFG_REFUSED
REFUSED_BITS = BIST_REFUSED | CODE_REFUSED | ARM_REFUSED | CFG_REFUSED

# CHANNEL REGISTERS
CONFIG = 0x0
START_SEG = 0x1
CODE_PHASE = 0x2
PERIOD_SEGS = 0x3
DWELL_PERIODS = 0x4
DOPPLER = 0x5
BIN_STEP = 0x6
SEC_PHASE = 0x7
SEC_LEN = 0x8
CH_STATUS = 0x9

ARM = 1 << 0
STOP = 1 << 1

FIELD_MASK = {START_SEG: 0xFFFF, CODE_PHASE: 0xFFFF, PERIOD_SEGS: 0x1FF, DWELL_PERIODS: 0xFF,
              DOPPLER: 0xFFFF, BIN_STEP: 0xFFFF, SEC_PHASE: 0x7FF, SEC_LEN: 0x7FF}
FIELD_RESET = {START_SEG: 0, CODE_PHASE: 0, PERIOD_SEGS: 2, DWELL_PERIODS: 1,
               DOPPLER: 0, BIN_STEP: 0, SEC_PHASE: 0, SEC_LEN: 1}

# CODE MEMORY
CODE_BASE = 0x4000
CODE_END = 0x6000
PILOT_WORD = 0
DATA_WORD = 192
SEC_WORD = 384

# BENCH TIMING (picoseconds)
CORE = 8510
SMP_HALF = 30545
SMP = 2 * SMP_HALF
SPI_HALF = 25000
SPI_BIT = 2 * SPI_HALF
FRAME_GAP = 75000
RELEASE_DELAY = 20000
POLL_GAP = 5000000

# CHIP LATENCY BOUNDS
# A host action whose outcome would depend on where the chip acts inside these bounds is refused
# by the model, so every expected value holds for any design that meets the interface note.
WRITE_LAT = 40 * CORE
SEG_LAT = 400000
REPORT_LAT = 2300 * CORE
STOP_TIMEOUT = 64 * CORE
STOP_SLACK = 400000
# Channel c's report cannot leave before its window of the sweep has passed
SWEEP_WINDOW = BINS * PHASES * CORE
# March C- makes ten passes over 512 words, so a run shorter than 2,000 cycles is not expected
BIST_MIN = 2000 * CORE
BIST_MAX = 25000 * CORE
ARM_MARGIN = 1000000
READ_GUARD = 100000

# BENCH COMMANDS
# A command line of cmd.hex is op (8 bits), a (24), b (32), c (32) and d (32), in hex.
OP_SETUP = 0x01        # b watchdog ns, c report count, d bit 0 prints the figures
OP_RESET = 0x10        # a resets (bit 8 forks, bit 9 exact), b delay, c low (ns, or ps if exact), d sample base
OP_RESET_LOW = 0x11    # a resets, d sample base
OP_RESET_HIGH = 0x12   # a resets, released 20 ns after a clk_smp edge
OP_WRITE = 0x20        # a address, b words, c bit 0 late spi_csn, d clk_spi edges
OP_DATA = 0x21         # d word of the write above
OP_READ = 0x22         # a address, b mask and value, c poll, sweep, 8 more edges (bits 0 to 2), d tries
OP_WAIT_PTR = 0x30     # b raw samples taken
OP_WAIT_NS = 0x31      # b ns
OP_WAIT_REPORT = 0x32  # a report, b its last raw sample, c ps from the lag of report d (signed)
OP_SMP_CLOCK = 0x40    # a clk_smp runs
OP_END = 0x7F          # b ns for the last reports, c reports a soft reset must cut short

RST_N = 1
SMP_RST_N = 2
FORK = 1 << 8
EXACT = 1 << 9

# A write frame's last bit follows its start by this much
WRITE_LEAD = SPI_HALF + 31 * SPI_BIT
# Both clocks come back to their phase of time zero after this many clk_smp periods
PHASE_PERIOD = 851 * SMP
# Shortest reset pulse, and least distance of a short one from a rising clk_smp edge
PULSE_MIN = 5000
PULSE_CLEAR = 12000

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class ModelError(Exception):
    pass


def ch_addr(channel, offset):
    return 0x10 + 0x10 * channel + offset


def code_addr(channel, word, part=0):
    return CODE_BASE + 0x800 * channel + 4 * word + part


# ARITHMETIC
def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


TRIG = [(round_half_away(64 * math.cos(2 * math.pi * e / 64)),
         round_half_away(64 * math.sin(2 * math.pi * e / 64))) for e in range(64)]


def scale_round(value, shift):
    bits = 6 + shift
    half = 1 << (bits - 1)
    if value >= 0:
        return (value + half) >> bits
    return -((-value + half) >> bits)


def scale_floor(value, shift):
    return value >> (6 + shift)


RAW_VALUE = (1, 3, -1, -3)


def decimate(codes, threshold):
    total = sum(RAW_VALUE[code] for code in codes)
    value = 3 if abs(total) >= threshold else 1
    return -value if total < 0 else value


def correlate(samples, replica):
    return [sum(map(operator.mul, samples, replica[p:p + TAPS])) for p in range(PHASES)]


def chips_to_words(chips, count):
    words = []
    for w in range((count + 63) // 64):
        word = 0
        for b in range(64):
            index = 64 * w + b
            if index < count and chips[index % len(chips)] < 0:
                word |= 1 << b
        words.append(word)
    return words


# DWELL
class Dwell:
    """One channel's dwell at report level, from the working registers and the code memory."""

    def __init__(self, channel, work, shift, memory, rounding=scale_round):
        self.channel = channel
        self.start_seg = work[START_SEG]
        self.code_phase = work[CODE_PHASE]
        self.period = work[PERIOD_SEGS]
        self.periods = work[DWELL_PERIODS]
        self.doppler = work[DOPPLER]
        self.bin_step = work[BIN_STEP]
        self.sec_phase = work[SEC_PHASE]
        self.sec_len = work[SEC_LEN]
        self.shift = shift
        self.rounding = rounding
        if not 2 <= self.period <= 511 or not 1 <= self.periods <= 255 or not 1 <= self.sec_len <= 2047:
            raise ModelError("channel %d armed with registers out of range" % channel)
        self.samples = self.period * TAPS
        if self.code_phase >= self.samples:
            raise ModelError("channel %d CODE_PHASE not below PERIOD_SEGS * TAPS" % channel)
        self.length = self.period * self.periods
        chips = self.samples // 4
        self.pilot = [self.chip(memory, PILOT_WORD, m) for m in range(chips)]
        self.data = [self.chip(memory, DATA_WORD, m) for m in range(chips)]
        self.secondary = [self.chip(memory, SEC_WORD, i) for i in range(self.sec_len)]
        self.t = 0
        size = BINS * PHASES
        self.spi = [0] * size
        self.spq = [0] * size
        self.sdi = [0] * size
        self.sdq = [0] * size
        self.stored = [0] * size
        self.folded = False
        self.saturated = False
        self.energies = None
        self.phase_offsets = [0] * BINS

    def chip(self, memory, base, index):
        word = memory[base + index // 64]
        if word is None:
            raise ModelError("channel %d reads code word %d that was never written" % (self.channel, base + index // 64))
        return -1 if (word >> (index % 64)) & 1 else 1

    def replicas(self, q, k):
        base = (self.code_phase + k * TAPS) % self.samples
        chips = self.samples // 4
        pilot = []
        data = []
        for j in range(WINDOW):
            u = base + j
            m = (u >> 2) % chips
            sub = 1 if (u & 3) < 2 else -1
            wrap = 1 if u >= self.samples else 0
            data.append(self.data[m] * sub)
            pilot.append(self.pilot[m] * sub * self.secondary[(self.sec_phase + q + wrap) % self.sec_len])
        return pilot, data

    def clamp16(self, value):
        if value > SUM_MAX:
            self.saturated = True
            return SUM_MAX
        if value < SUM_MIN:
            self.saturated = True
            return SUM_MIN
        return value

    def clamp32(self, value):
        if value > E_MAX:
            self.saturated = True
            return E_MAX
        return value

    def segment(self, xi, xq):
        t = self.t
        q, k = divmod(t, self.period)
        pilot, data = self.replicas(q, k)
        pi = correlate(xi, pilot)
        pq = correlate(xq, pilot)
        di = correlate(xi, data)
        dq = correlate(xq, data)
        last = t == self.length - 1
        fold = k == self.period - 1 and not last
        scale = self.rounding
        shift = self.shift
        energies = []
        for b in range(BINS):
            phase = (t * (self.doppler + b * self.bin_step) + self.phase_offsets[b]) % 65536
            cos_value, sin_value = TRIG[phase >> 10]
            for p in range(PHASES):
                index = b * PHASES + p
                vpi = scale(pi[p] * cos_value + pq[p] * sin_value, shift)
                vpq = scale(pq[p] * cos_value - pi[p] * sin_value, shift)
                vdi = scale(di[p] * cos_value + dq[p] * sin_value, shift)
                vdq = scale(dq[p] * cos_value - di[p] * sin_value, shift)
                if t == 0:
                    spi = self.clamp16(vpi)
                    spq = self.clamp16(vpq)
                else:
                    spi = self.clamp16(self.spi[index] + vpi)
                    spq = self.clamp16(self.spq[index] + vpq)
                if k == 0:
                    sdi = self.clamp16(vdi)
                    sdq = self.clamp16(vdq)
                else:
                    sdi = self.clamp16(self.sdi[index] + vdi)
                    sdq = self.clamp16(self.sdq[index] + vdq)
                self.spi[index] = spi
                self.spq[index] = spq
                self.sdi[index] = sdi
                self.sdq[index] = sdq
                if fold:
                    data_energy = sdi * sdi + sdq * sdq
                    if self.folded:
                        self.stored[index] = self.clamp32(self.stored[index] + data_energy)
                    else:
                        self.stored[index] = data_energy
                if last:
                    stored = self.stored[index] if self.folded else 0
                    energies.append(self.clamp32(spi * spi + spq * spq + stored + sdi * sdi + sdq * sdq))
        if fold:
            self.folded = True
        self.t += 1
        if last:
            self.energies = energies
        return last

    def decide(self, threshold):
        energies = self.energies
        best = None
        for b in range(BINS):
            for p in range(PHASES):
                energy = energies[b * PHASES + p]
                left = energies[b * PHASES + p - 2] if p >= 2 else 0
                right = energies[b * PHASES + p + 2] if p + 2 < PHASES else 0
                if energy >= left and energy >= right and (best is None or energy > best[0]):
                    best = (energy, b, p)
        energy, b, p = best
        detected = 1 if energy >= threshold else 0
        word0 = (detected << 15) | (int(self.saturated) << 14) | (self.channel << 11) | (b << 9) | p
        return [word0, self.start_seg & 0xFFFF, energy >> 16, energy & 0xFFFF], (b, p, energy)


def abort_words(channel, start_seg):
    return [(1 << 13) | (channel << 11), start_seg & 0xFFFF, 0, 0]


# CHIP
class Chip:
    """The chip as seen at its pins: registers, channel states, code memories, front end and reports."""

    def __init__(self, run):
        self.run = run
        self.memory = [[None] * 512 for _ in range(CHANNELS)]
        self.reports = []
        self.log = []
        self.seg_times = {}
        self.completions = []
        self.stops = []
        self.placed_stops = []
        self.resets = []
        self.stop_writes = []
        self.det_writes = []
        self.soft_resets = []
        self.bist_windows = []
        self.bist_planted = []
        self.expect = {}
        self.clear_state()
        self.stopped = True
        self.active = False
        self.group = []
        self.group_first = None
        self.last_decimated = None
        self.snapshot = self.visible()

    def clear_state(self):
        self.glob = {SMP_THRESH: 4, DET_LO: 0, DET_HI: 0x0010}
        self.regs = [dict(FIELD_RESET) for _ in range(CHANNELS)]
        for registers in self.regs:
            registers[CONFIG] = 0
        self.armed = [False] * CHANNELS
        self.running = [False] * CHANNELS
        self.aborted = [False] * CHANNELS
        self.done = [False] * CHANNELS
        self.dwells = [None] * CHANNELS
        self.arm_times = [None] * CHANNELS
        self.sticky = 0
        self.bist_busy = False
        self.bist_map = 0
        self.seg_count = 0
        self.staging = None
        self.unknown = {}
        self.assembly = []
        self.assembly_first = None
        self.align_known = True

    # VISIBLE REGISTERS
    def visible(self):
        status = self.sticky | (BIST_BUSY if self.bist_busy else 0) | (SMP_ACTIVE if self.active else 0)
        for c in range(CHANNELS):
            status |= (int(self.running[c]) << (8 + c)) | (int(self.armed[c]) << (12 + c))
        view = {ID: 0xDA1C, CONTROL: 0, STATUS: status, SEG_COUNT: self.seg_count, SWEEP_LEN: 0, BIST_MAP: self.bist_map,
                SMP_THRESH: self.glob[SMP_THRESH], DET_LO: self.glob[DET_LO], DET_HI: self.glob[DET_HI]}
        for c in range(CHANNELS):
            base = ch_addr(c, 0)
            view[base + CONFIG] = int(self.armed[c]) | (self.regs[c][CONFIG] << 4)
            for offset in FIELD_MASK:
                view[base + offset] = self.regs[c][offset]
            view[base + CH_STATUS] = (int(self.armed[c]) | (int(self.running[c]) << 1) |
                                      (int(self.aborted[c]) << 2) | (int(self.done[c]) << 3))
        return view

    def commit(self, t_lo, t_hi):
        view = self.visible()
        for addr, value in view.items():
            changed = value ^ self.snapshot.get(addr, 0)
            if changed:
                self.log.append((t_lo, t_hi, addr, changed))
        self.snapshot = view

    def forget(self, addr, mask):
        self.unknown[addr] = self.unknown.get(addr, 0) | mask

    def learn(self, addr, mask):
        self.unknown[addr] = self.unknown.get(addr, 0) & ~mask

    def det(self):
        return (self.glob[DET_HI] << 16) | self.glob[DET_LO]

    # HOST WRITES
    def write(self, t, addr, data):
        if CODE_BASE <= addr < CODE_END:
            self.code_write(t, addr, data)
        elif addr == CONTROL:
            self.control(t, data)
        elif addr == SMP_THRESH:
            if not self.stopped:
                raise ModelError("SMP_THRESH written while samples are used")
            self.glob[SMP_THRESH] = data & 0xF
        elif addr in (DET_LO, DET_HI):
            self.glob[addr] = data & 0xFFFF
            self.det_writes.append(t)
        elif 0x10 <= addr < 0x50:
            self.channel_write(t, (addr - 0x10) >> 4, addr & 0xF, data)
        self.commit(t, t + WRITE_LAT)

    def control(self, t, data):
        actions = data & 0x7
        if actions & (actions - 1):
            raise ModelError("more than one CONTROL action in one write")
        if actions == SOFT_RESET:
            self.soft_reset(t)
        elif actions == BIST_START:
            self.bist_check(t)
            if self.bist_busy or any(self.armed) or any(self.running):
                self.sticky |= BIST_REFUSED
            else:
                self.bist_busy = True
                self.bist_map = 0
                self.sticky &= ~(BIST_DONE | BIST_FAIL)
                self.bist_windows.append((t + BIST_MIN, t + BIST_MAX))
                self.run.schedule(t + BIST_MAX, self.bist_finish)
        elif actions == CLEAR_STICKY:
            self.sticky = 0
            self.aborted = [False] * CHANNELS
            self.done = [False] * CHANNELS
            self.learn(STATUS, STICKY_BITS)
            for c in range(CHANNELS):
                self.learn(ch_addr(c, CH_STATUS), 0xC)

    # A soft reset placed against a report acts somewhere in t to t_hi and may cut that report
    def soft_reset(self, t, t_hi=None, placed=None):
        t_hi = t if t_hi is None else t_hi
        if self.bist_busy:
            raise ModelError("soft reset during BIST leaves the SRAM contents open")
        self.soft_resets.append((t, t_hi, placed))
        self.armed = [False] * CHANNELS
        self.running = [False] * CHANNELS
        self.dwells = [None] * CHANNELS
        self.aborted = [False] * CHANNELS
        self.done = [False] * CHANNELS
        for c in range(CHANNELS):
            self.forget(ch_addr(c, CH_STATUS), 0xC)
        self.sticky &= ~(BIST_DONE | BIST_FAIL)
        self.bist_map = 0
        self.forget(STATUS, REFUSED_BITS)
        self.seg_count = 0
        self.seg_times = {}
        self.unknown.pop(SWEEP_LEN, None)
        self.assembly = []
        self.assembly_first = None
        self.align_known = False
        self.log.append((t, t_hi + WRITE_LAT + SEG_LAT, STATUS, SMP_ACTIVE))

    def bist_check(self, t):
        for lo, hi in self.bist_windows:
            if lo - WRITE_LAT <= t <= hi:
                raise ModelError("access at %.3f us may or may not meet the BIST run" % (t / 1e6))

    # A fault planted for a run shows in that run's BIST_MAP only
    def bist_finish(self, t):
        self.bist_busy = False
        self.bist_map = self.bist_planted.pop(0) if self.bist_planted else 0
        self.sticky |= BIST_DONE | (BIST_FAIL if self.bist_map else 0)
        for c in range(CHANNELS):
            self.memory[c] = [0] * 512
        lo = t - BIST_MAX + BIST_MIN
        view = self.visible()
        for addr, value in view.items():
            changed = value ^ self.snapshot.get(addr, 0)
            if changed:
                self.log.append((lo, t, addr, changed))
        self.snapshot = view

    def channel_write(self, t, c, offset, data):
        if offset == CONFIG:
            arm = data & ARM
            stop = data & STOP
            shift = (data >> 4) & 0xF
            if arm and stop:
                raise ModelError("ARM and STOP in one write")
            if arm:
                self.bist_check(t)
            if arm and self.bist_busy:
                self.sticky |= ARM_REFUSED
                if shift != self.regs[c][CONFIG]:
                    raise ModelError("refused ARM with a new SHIFT leaves SHIFT open")
                return
            if not arm and not stop and self.armed[c]:
                raise ModelError("CONFIG with ARM = 0 while armed is left open by the interface note")
            self.regs[c][CONFIG] = shift
            if stop:
                self.stop_writes.append((t, c))
                if self.running[c]:
                    self.running[c] = False
                    self.dwells[c] = None
                self.armed[c] = False
            if arm:
                self.armed[c] = True
                self.aborted[c] = False
                self.done[c] = False
                self.learn(ch_addr(c, CH_STATUS), 0xC)
                self.arm_times[c] = t
        elif offset in FIELD_MASK:
            if self.armed[c]:
                self.sticky |= CFG_REFUSED
            else:
                self.regs[c][offset] = data & FIELD_MASK[offset]
        elif self.armed[c]:
            raise ModelError("write to a read-only channel address of an armed channel")

    def code_target(self, addr):
        offset = addr - CODE_BASE
        return offset >> 11, (offset & 0x7FF) >> 2, offset & 3

    def code_refused(self, t, c):
        self.bist_check(t)
        for lo, hi, _ in self.soft_resets:
            if lo - WRITE_LAT <= t <= hi + WRITE_LAT + 8 * CORE:
                raise ModelError("code access near a soft reset")
        return self.armed[c] or self.running[c] or self.bist_busy

    def code_write(self, t, addr, data):
        c, word, part = self.code_target(addr)
        if self.code_refused(t, c):
            self.sticky |= CODE_REFUSED
            return
        if part < 3:
            if self.staging is None:
                self.staging = [None, None, None]
            self.staging[part] = data & 0xFFFF
            return
        if self.staging is None or None in self.staging:
            raise ModelError("code part 3 written with open parts 0 to 2")
        self.memory[c][word] = (self.staging[0] | (self.staging[1] << 16) | (self.staging[2] << 32) |
                                ((data & 0xFFFF) << 48))

    # HOST READS
    def read(self, t, addr):
        if CODE_BASE <= addr < CODE_END:
            c, word, part = self.code_target(addr)
            if self.code_refused(t, c):
                self.sticky |= CODE_REFUSED
                self.commit(t, t + SEG_LAT)
                return 0
            value = self.memory[c][word]
            if value is None:
                raise ModelError("read of code word %d of channel %d that was never written" % (word, c))
            return (value >> (16 * part)) & 0xFFFF
        return self.visible().get(addr, 0)

    # FRONT END
    def raw(self, t, index, code):
        if not self.group:
            self.group_first = index
        self.group.append(code)
        if len(self.group) < 4:
            return
        threshold = self.glob[SMP_THRESH]
        i = decimate([c >> 2 for c in self.group], threshold)
        q = decimate([c & 3 for c in self.group], threshold)
        first = self.group_first
        self.group = []
        self.decimated(t, i, q, first, index)

    def decimated(self, t, i, q, first, last):
        if self.last_decimated is not None and not self.stopped:
            gap = t - self.last_decimated
            if STOP_TIMEOUT - 200000 < gap < STOP_TIMEOUT + STOP_SLACK:
                raise ModelError("sample gap of %.0f ns is too close to the front-end stop limit" % (gap / 1000))
        if self.stopped:
            self.stopped = False
            self.active = True
            self.commit(t, t + SEG_LAT)
        self.last_decimated = t
        if not self.assembly:
            self.assembly_first = first
        self.assembly.append((i, q))
        if len(self.assembly) == TAPS:
            self.complete(t, last)
            self.assembly = []
            self.assembly_first = None

    def check_timeout(self, t):
        if self.stopped or self.last_decimated is None:
            return
        limit = self.last_decimated + STOP_TIMEOUT
        if t > limit:
            self.front_stop(limit, limit + STOP_SLACK)

    def front_stop(self, t_lo, t_hi):
        self.stopped = True
        self.active = False
        self.assembly = []
        self.assembly_first = None
        self.align_known = True
        aborts = []
        for c in range(CHANNELS):
            if self.running[c]:
                self.running[c] = False
                self.aborted[c] = True
                aborts.append(c)
                self.reports.append(dict(words=abort_words(c, self.dwells[c].start_seg), index=None, t=t_lo))
                self.dwells[c] = None
        self.stops.append((t_lo, bool(aborts)))
        self.commit(t_lo, t_hi)

    def smp_reset(self, t):
        self.group = []
        self.group_first = None
        if not self.stopped:
            self.front_stop(t, t + SEG_LAT)
        else:
            self.assembly = []
            self.assembly_first = None
            self.align_known = True

    def rst(self, t):
        self.resets.append(t)
        self.clear_state()
        self.seg_times = {}
        self.stopped = True
        self.active = False
        self.group = []
        self.group_first = None
        self.last_decimated = None
        self.commit(t, t + SEG_LAT)

    def predict_first(self, seg):
        if not self.align_known:
            raise ModelError("segment alignment is open after a soft reset")
        if self.assembly:
            first = self.assembly_first
        elif self.group:
            first = self.group_first
        else:
            first = self.run.ptr
        return first + SEG_RAW * ((seg - self.seg_count) & 0xFFFF)

    # SEGMENTS
    def complete(self, t, last):
        if not self.align_known:
            raise ModelError("segment completes with an open alignment after a soft reset")
        seg = self.seg_count
        first = self.assembly_first
        xi = [s[0] for s in self.assembly]
        xq = [s[1] for s in self.assembly]
        self.seg_count = (seg + 1) & 0xFFFF
        for c in range(CHANNELS):
            if self.running[c] or not self.armed[c] or self.regs[c][START_SEG] != seg:
                continue
            previous = self.seg_times.get((seg - 1) & 0xFFFF)
            if previous is None or self.arm_times[c] + WRITE_LAT + ARM_MARGIN > previous:
                raise ModelError("channel %d armed too late for START_SEG %d" % (c, seg))
            expected = self.expect.pop(c, None)
            if expected is not None and expected.get("first", first) != first:
                raise ModelError("channel %d dwell at segment %d starts at raw sample %d, planned %d"
                                 % (c, seg, first, expected["first"]))
            self.armed[c] = False
            self.running[c] = True
            self.dwells[c] = Dwell(c, self.regs[c], self.regs[c][CONFIG], self.memory[c])
            self.dwells[c].expected = expected
            self.dwells[c].shadows = []
            if expected is not None and expected.get("phase_lsb"):
                self.dwells[c].shadows.append(self.phase_variant(c, expected["bin"]))
            if self.run.floor_shadow:
                self.dwells[c].shadows.append(("floor rounding", Dwell(
                    c, self.regs[c], self.regs[c][CONFIG], self.memory[c], scale_floor)))
            if expected is not None and expected.get("secondary"):
                self.dwells[c].shadows += self.secondary_variants(c)
        self.commit(t, t + SEG_LAT)
        reported = False
        for c in range(CHANNELS):
            dwell = self.dwells[c]
            if not self.running[c] or dwell is None:
                continue
            for _, shadow in dwell.shadows:
                shadow.segment(xi, xq)
            if dwell.segment(xi, xq):
                words, best = dwell.decide(self.det())
                for label, shadow in dwell.shadows:
                    shadow_words, shadow_best = shadow.decide(self.det())
                    if shadow_words == words:
                        raise ModelError("%s gives the same report on channel %d" % (label, c))
                    self.run.notes.append("ch%d seg %d with %s: bin %d phase %d E %d" % (
                        (c, dwell.start_seg, label) + shadow_best))
                self.check_expected(dwell, best, words)
                self.reports.append(dict(words=words, index=last, t=t))
                self.running[c] = False
                self.done[c] = True
                self.dwells[c] = None
                reported = True
        self.forget(SWEEP_LEN, 0xFFFF)
        self.commit(t, t + REPORT_LAT)
        self.seg_times[seg] = t
        self.completions.append((t, seg, reported))

    # Every other channel's SEC_LEN and SEC_PHASE, and their neighbours, must give another report.
    # Code words that were never written are taken as 0 here.
    def secondary_variants(self, c):
        work = self.regs[c]
        memory = [0 if word is None else word for word in self.memory[c]]
        length = work[SEC_LEN]
        phase = work[SEC_PHASE]
        lengths = {self.regs[d][SEC_LEN] for d in range(CHANNELS)} | {length - 1, length + 1, 1}
        phases = {self.regs[d][SEC_PHASE] for d in range(CHANNELS)}
        phases |= {(phase + 1) % length, (phase - 1) % length}
        variants = []
        for value in sorted(lengths - {length, 0}):
            variants.append(("SEC_LEN %d" % value, {**work, SEC_LEN: value}))
        for value in sorted(phases - {phase}):
            variants.append(("SEC_PHASE %d" % value, {**work, SEC_PHASE: value}))
        return [(label, Dwell(c, registers, work[CONFIG], memory)) for label, registers in variants]

    # The planned bin with its phase one LSB (2^-16 cycle) high must give another report
    def phase_variant(self, c, b):
        dwell = Dwell(c, self.regs[c], self.regs[c][CONFIG], self.memory[c])
        step = dwell.doppler + b * dwell.bin_step
        edges = [t for t in range(dwell.length) if t * step % 1024 == 1023]
        if not edges:
            raise ModelError("channel %d bin %d phase never ends in ten ones in its dwell" % (c, b))
        self.run.notes.append("ch%d seg %d: bin %d phase ends in ten ones at t = %s" % (
            c, dwell.start_seg, b, ", ".join(map(str, edges))))
        dwell.phase_offsets[b] = 1
        return "bin %d phase one LSB high" % b, dwell

    def check_expected(self, dwell, best, words):
        expected = dwell.expected
        if expected is None:
            return
        b, p, energy = best
        strict = expected.get("strict", True)
        if "phase" in expected and (b, p) != (expected["bin"], expected["phase"]):
            self.run.notes.append("ch%d seg %d: true phase missed, its E %d" % (
                dwell.channel, dwell.start_seg, dwell.energies[expected["bin"] * PHASES + expected["phase"]]))
            if strict:
                raise ModelError("channel %d dwell at %d peaks at bin %d phase %d, planned bin %d phase %d"
                                 % (dwell.channel, dwell.start_seg, b, p, expected["bin"], expected["phase"]))
        if strict and "detected" in expected and bool(words[0] >> 15) != expected["detected"]:
            raise ModelError("channel %d dwell at %d detection %d, planned %d (E %d, threshold %d)"
                             % (dwell.channel, dwell.start_seg, words[0] >> 15, expected["detected"],
                                energy, self.det()))
        if "saturated" in expected and bool((words[0] >> 14) & 1) != expected["saturated"]:
            raise ModelError("channel %d dwell at %d saturation flag differs from plan" % (dwell.channel, dwell.start_seg))
        self.run.notes.append("ch%d seg %d: bin %d phase %d E %d%s%s" % (
            dwell.channel, dwell.start_seg, b, p, energy, " detected" if words[0] >> 15 else "",
            " saturated" if (words[0] >> 14) & 1 else ""))


# SIGNAL
class Satellite:
    """A synthetic BOC(1,1) signal with random primary codes, a secondary code and data bits."""

    def __init__(self, rng, period_segs, sec_len=1, amplitude=1.0, doppler=0, offset=0,
                 pilot=1.0, data=1.0, phase=0.0, plain=False):
        self.period_segs = period_segs
        self.samples = period_segs * TAPS
        self.chips = self.samples // 4
        if plain:
            self.pilot_code = [1] * self.chips
            self.data_code = [1] * self.chips
            self.secondary = [1] * sec_len
            self.data_bits = [1]
        else:
            self.pilot_code = [rng.choice((1, -1)) for _ in range(self.chips)]
            self.data_code = [rng.choice((1, -1)) for _ in range(self.chips)]
            self.secondary = [rng.choice((1, -1)) for _ in range(sec_len)]
            self.data_bits = [rng.choice((1, -1)) for _ in range(64)]
        self.sec_offset = rng.randrange(sec_len)
        self.amplitude = amplitude
        self.doppler = doppler % 65536
        self.offset = offset
        self.pilot = pilot
        self.data = data
        self.phase = phase
        signed = self.doppler - 65536 if self.doppler >= 32768 else self.doppler
        self.step = signed / 65536.0 / SEG_RAW

    def value(self, index):
        pos = index + self.offset
        chip = pos // 16
        period = chip // self.chips
        m = chip % self.chips
        sub = 1 if pos % 16 < 8 else -1
        pilot = self.pilot_code[m] * self.secondary[(self.sec_offset + period) % len(self.secondary)]
        data = self.data_code[m] * self.data_bits[period % len(self.data_bits)]
        a = self.amplitude * sub * (self.pilot * pilot + self.data * data)
        angle = 2 * math.pi * (self.phase + self.step * index)
        return a * math.cos(angle), a * math.sin(angle)

    def memory_image(self):
        count = self.chips + 128
        return (chips_to_words(self.pilot_code, count), chips_to_words(self.data_code, count),
                chips_to_words(self.secondary, len(self.secondary)))


class Signal:
    """Sum of satellites plus noise, quantized to 2-bit sign-magnitude raw samples."""

    def __init__(self, seed, noise=1.0, threshold=1.0):
        self.rng = random.Random(seed)
        self.noise = noise
        self.threshold = threshold
        self.satellites = []
        self.codes = []

    def add(self, satellite):
        if self.codes:
            raise ModelError("satellite added after samples were made")
        self.satellites.append(satellite)
        return satellite

    def quantize(self, x):
        return ((1 if x < 0 else 0) << 1) | (1 if abs(x) >= self.threshold else 0)

    def code(self, index):
        while len(self.codes) <= index:
            n = len(self.codes)
            i = 0.0
            q = 0.0
            for satellite in self.satellites:
                vi, vq = satellite.value(n)
                i += vi
                q += vq
            if self.noise:
                i += self.rng.gauss(0.0, self.noise)
                q += self.rng.gauss(0.0, self.noise)
            self.codes.append((self.quantize(i) << 2) | self.quantize(q))
        return self.codes[index]


# RUN
class Run:
    """One bench run: the host's commands on an exact timeline, with the chip model following them."""

    def __init__(self, name, seed, noise=0.6, threshold=0.6):
        self.name = name
        self.rng = random.Random(seed)
        self.signal = Signal(seed + 1000, noise, threshold)
        self.chip = Chip(self)
        self.commands = []
        self.reads = []
        self.notes = []
        self.t = 0
        self.t_open = None
        self.rst_n = False
        self.smp_rst_n = False
        self.smp_run = True
        self.edges = 0
        self.ptr = 0
        self.next_edge = SMP_HALF
        self.pending = []
        self.order = 0
        self.capture = {}
        self.in_frame = False
        self.spi_blocked = True
        self.woke_on_edge = False
        self.write_windows = []
        self.figures = False
        self.floor_shadow = False
        self.t_end = 0
        self.emit(OP_SETUP)

    # TIMELINE
    def schedule(self, t, action):
        self.order += 1
        heapq.heappush(self.pending, (t, self.order, action))

    def advance(self, t):
        while True:
            event = self.pending[0][0] if self.pending else None
            edge = self.next_edge
            if event is not None and event <= edge and event <= t:
                time, _, action = heapq.heappop(self.pending)
                self.chip.check_timeout(time)
                action(time)
            elif edge <= t:
                self.next_edge += SMP
                self.chip.check_timeout(edge)
                if self.smp_run:
                    self.edge(edge)
            else:
                break
        self.chip.check_timeout(t)

    def edge(self, t):
        if self.rst_n and self.smp_rst_n:
            if self.edges < 3:
                self.edges += 1
            if self.edges == 3:
                index = self.ptr
                self.ptr += 1
                self.capture[index] = t
                self.chip.raw(t, index, self.signal.code(index))
        else:
            self.edges = 0

    def grid_clear(self, t):
        offset = (t - SMP_HALF) % SMP
        if offset < 1000 or offset > SMP - 1000:
            raise ModelError("pin change at %.3f ns meets a clk_smp edge" % (t / 1000))

    def release_time(self, t):
        if not self.smp_run:
            return t
        self.grid_clear(t)
        k = (t - SMP_HALF) // SMP + 1
        return SMP_HALF + k * SMP + RELEASE_DELAY

    def assert_reset(self, t, mask, base):
        fell = False
        if mask & RST_N and self.rst_n:
            self.rst_n = False
            fell = True
            self.spi_blocked = True
            self.chip.rst(t)
        if mask & SMP_RST_N and self.smp_rst_n:
            self.smp_rst_n = False
            fell = True
            if self.rst_n:
                self.chip.smp_reset(t)
        if fell:
            if base < self.ptr:
                raise ModelError("sample base moves backwards")
            self.edges = 0
            self.ptr = base

    def release_reset(self, t, mask):
        if mask & RST_N:
            self.rst_n = True
            self.spi_blocked = self.in_frame
        if mask & SMP_RST_N:
            self.smp_rst_n = True

    def emit(self, op, a=0, b=0, c=0, d=0):
        self.commands.append([op, a, b, c, d])
        return len(self.commands) - 1

    def known_time(self):
        if self.t_open is not None:
            raise ModelError("command after a poll needs a sample wait first")

    # PIN COMMANDS
    def reset(self, mask, low_ns=200, base=None, delay_ns=0, fork=False):
        self.known_time()
        base = self.ptr if base is None else base
        self.emit(OP_RESET, mask | (FORK if fork else 0), delay_ns, low_ns, base)
        t_assert = self.t + delay_ns * 1000
        t_low_end = t_assert + low_ns * 1000
        self.grid_clear(t_assert)
        t_release = self.release_time(t_low_end)
        self.schedule(t_assert, lambda time: self.assert_reset(time, mask, base))
        self.schedule(t_release, lambda time: self.release_reset(time, mask))
        if not fork:
            self.t = t_release
            self.advance(self.t)
        return t_release

    # The pulse falls fall_ps after the first rising clk_core edge at which it keeps PULSE_CLEAR
    # from every rising clk_smp edge, and rises low_ps later without waiting for clk_smp
    def short_reset(self, mask, fall_ps, low_ps, base=None):
        self.known_time()
        base = self.ptr if base is None else base
        if low_ps < PULSE_MIN:
            raise ModelError("reset pulse shorter than %d ps" % PULSE_MIN)
        if fall_ps + low_ps >= CORE:
            raise ModelError("reset pulse runs past the next rising clk_core edge")
        edge = CORE // 2 + (self.t - CORE // 2) // CORE * CORE + CORE
        while True:
            t_assert = edge + fall_ps
            t_release = t_assert + low_ps
            k = (t_assert - SMP_HALF) // SMP
            before = SMP_HALF + k * SMP
            if t_assert - before >= PULSE_CLEAR and before + SMP - t_release >= PULSE_CLEAR:
                break
            edge += CORE
        self.emit(OP_RESET, mask | EXACT, t_assert - self.t, low_ps, base)
        self.schedule(t_assert, lambda time: self.assert_reset(time, mask, base))
        self.schedule(t_release, lambda time: self.release_reset(time, mask))
        self.t = t_release
        self.advance(self.t)
        return t_assert

    def reset_low(self, mask, base=None):
        self.known_time()
        base = self.ptr if base is None else base
        self.emit(OP_RESET_LOW, mask, 0, 0, base)
        self.advance(self.t)
        self.grid_clear(self.t)
        self.assert_reset(self.t, mask, base)

    def reset_high(self, mask):
        self.known_time()
        self.emit(OP_RESET_HIGH, mask)
        self.t = self.release_time(self.t)
        self.advance(self.t)
        self.release_reset(self.t, mask)

    def smp_clock(self, run):
        self.known_time()
        self.emit(OP_SMP_CLOCK, 1 if run else 0)
        self.advance(self.t)
        if run or not self.woke_on_edge:
            self.grid_clear(self.t)
        self.smp_run = run

    def wait_ns(self, ns):
        self.known_time()
        self.emit(OP_WAIT_NS, 0, ns)
        self.t += ns * 1000
        self.advance(self.t)
        self.woke_on_edge = False

    def wait_ptr(self, count):
        self.emit(OP_WAIT_PTR, 0, count)
        if self.t_open is None:
            self.advance(self.t)
            if self.ptr >= count:
                self.woke_on_edge = False
                return
        guard = 0
        while self.ptr < count:
            guard += 1
            if guard > 2000000:
                raise ModelError("sample wait never ends")
            self.advance(self.next_edge)
        woke = self.capture[count - 1]
        if self.t_open is not None:
            if woke <= self.t_open:
                raise ModelError("sample wait after a poll may already be over at %.3f us" % (woke / 1e6))
            self.t_open = None
        self.t = max(self.t, woke)
        self.woke_on_edge = True

    def at(self, seg, offset):
        self.wait_ptr(self.chip.predict_first(seg) + offset)

    def wait_edge(self, t):
        """Waits for the raw sample taken at the rising clk_smp edge at t, with samples running."""
        edges, rest = divmod(t - self.capture[self.ptr - 1], SMP)
        if rest or edges < 1:
            raise ModelError("%.3f us is no later clk_smp edge" % (t / 1e6))
        self.wait_ptr(self.ptr + edges)

    # SPI
    def frame_start(self):
        self.known_time()
        self.woke_on_edge = False
        if not self.rst_n:
            raise ModelError("SPI frame while rst_n is low")
        self.in_frame = True

    def frame_end(self, t_csn):
        self.advance(t_csn)
        self.in_frame = False
        if self.rst_n:
            self.spi_blocked = False
        self.t = t_csn + FRAME_GAP
        self.advance(self.t)

    def write(self, addr, words, late=False, cut=None):
        if isinstance(words, int):
            words = [words]
        self.frame_start()
        t0 = self.t
        edges = 16 + 16 * len(words) if cut is None else cut
        flags = (1 if late else 0) | (0 if cut is None else 2)
        self.emit(OP_WRITE, addr, len(words), flags, edges)
        for word in words:
            self.emit(OP_DATA, 0, 0, 0, word & 0xFFFF)
        for index, word in enumerate(words):
            last_edge = 32 + 16 * index
            if last_edge > edges:
                break
            t_bit = t0 + SPI_HALF + (last_edge - 1) * SPI_BIT
            self.advance(t_bit)
            if self.rst_n and not self.spi_blocked:
                self.chip.write(t_bit, (addr + index) & 0x7FFF, word & 0xFFFF)
                self.write_windows.append((t_bit, t_bit + WRITE_LAT, (addr + index) & 0x7FFF))
        self.frame_end(t0 + edges * SPI_BIT + (0 if late else SPI_HALF))

    def read(self, addr, expect=None, mask=0xFFFF, sweep=False, longer=False):
        self.frame_start()
        t0 = self.t
        t16 = t0 + SPI_HALF + 15 * SPI_BIT
        t24 = t0 + SPI_HALF + 23 * SPI_BIT
        self.advance(t16)
        if self.spi_blocked:
            raise ModelError("read while the SPI logic is held in reset")
        index = self.emit(OP_READ, addr, 0, (2 if sweep else 0) | (4 if longer else 0), 0)
        value = self.chip.read(t16, addr)
        if expect is not None:
            if (value ^ expect) & mask & ~self.chip.unknown.get(addr, 0):
                raise ModelError("read of 0x%04x expects 0x%04x, the model has 0x%04x" % (addr, expect, value))
            self.commands[index][2] = (mask << 16) | (expect & mask)
        else:
            self.reads.append(dict(index=index, t16=t16, t24=t24, addr=addr, value=value,
                                   unknown=self.chip.unknown.get(addr, 0), sweep=sweep))
        self.frame_end(t0 + (48 if longer else 40) * SPI_BIT + SPI_HALF)
        return value

    def poll(self, addr, expect, mask, until):
        self.frame_start()
        tries = (until - self.t) // (40 * SPI_BIT + SPI_HALF + FRAME_GAP + POLL_GAP) + 2
        self.emit(OP_READ, addr, (mask << 16) | (expect & mask), 1, tries)
        self.frame_end(self.t + 40 * SPI_BIT + SPI_HALF)
        self.t_open = until + 40 * SPI_BIT + SPI_HALF + FRAME_GAP + POLL_GAP

    # COMMAND BUILDERS
    def bring_up(self, smp=True):
        self.reset(RST_N | SMP_RST_N if smp else RST_N, low_ns=200, base=0)
        self.wait_ns(100)

    def set_det(self, value):
        self.write(DET_LO, [value & 0xFFFF, value >> 16])

    def load_code(self, c, satellite):
        pilot, data, secondary = satellite.memory_image()
        for word, image in ((PILOT_WORD, pilot), (DATA_WORD, data), (SEC_WORD, secondary)):
            parts = []
            for value in image:
                parts += [(value >> (16 * part)) & 0xFFFF for part in range(4)]
            self.write(code_addr(c, word), parts)

    def configure(self, c, values):
        changed = sorted(o for o, v in values.items() if self.chip.regs[c][o] != (v & FIELD_MASK[o]))
        groups = []
        for offset in changed:
            if groups and offset == groups[-1][-1] + 1:
                groups[-1].append(offset)
            else:
                groups.append([offset])
        for group in groups:
            self.write(ch_addr(c, group[0]), [values[o] & FIELD_MASK[o] for o in group])

    def arm(self, c, shift=0):
        self.write(ch_addr(c, CONFIG), ARM | (shift << 4))

    def stop(self, c):
        self.write(ch_addr(c, CONFIG), STOP | (self.chip.regs[c][CONFIG] << 4))

    def control(self, action, late=False):
        self.write(CONTROL, action, late=late)

    # The bench takes the lag of report reference behind its last raw sample, and lands the last
    # bit of a SOFT_RESET write offset ps after the first word of the newest report of channel c
    # would be taken at that lag. A report of a placed reset is taken whole only when the write
    # starts after the reference itself has been taken; any other may be cut short or never sent.
    def soft_reset_on_report(self, c, offset, reference):
        self.frame_start()
        number = max(n for n, r in enumerate(self.chip.reports)
                     if (r["words"][0] >> 11) & 3 == c and r["index"] is not None)
        report = self.chip.reports[number]
        if number == reference and offset - WRITE_LEAD < 8 * CORE:
            raise ModelError("placed write starts before its reference report is taken")
        if number != reference:
            report["cut"] = True
        lo = report["t"] + SWEEP_WINDOW * (c + 1) + offset
        hi = report["t"] + REPORT_LAT + offset
        if lo - WRITE_LEAD < self.t:
            raise ModelError("placed write may start before the command")
        self.emit(OP_WAIT_REPORT, number, report["index"], (offset - WRITE_LEAD) & 0xFFFFFFFF, reference)
        self.emit(OP_WRITE, CONTROL, 1, 0, 32)
        self.emit(OP_DATA, 0, 0, 0, SOFT_RESET)
        self.schedule(lo, lambda time: self.chip.soft_reset(time, hi + WRITE_LAT, report))
        self.schedule(lo, lambda time: self.chip.commit(time, hi + WRITE_LAT))
        self.write_windows.append((lo, hi + WRITE_LAT, CONTROL))
        self.advance(lo)
        self.frame_end(hi + SPI_BIT)
        self.t_open = self.t

    # A front-end stop after_ps past the capture of the last raw sample of channel c's newest report.
    # That report and the stop's abort reports may leave in either order, but the note queues reports
    # as they fall due, so the report comes before every abort or after all of them.
    def stop_on_report(self, c, after_ps, low_ps, base):
        report = [r for r in self.chip.reports if (r["words"][0] >> 11) & 3 == c and r["index"] is not None][-1]
        target = self.capture[report["index"]] + after_ps
        if target < self.t or target < report["t"] + SEG_LAT:
            raise ModelError("placed stop before its report's last segment has completed")
        self.wait_ns((target - self.t) // 1000)
        count = len(self.chip.reports)
        t_assert = self.short_reset(SMP_RST_N, 1000, low_ps, base)
        if t_assert >= report["t"] + REPORT_LAT or len(self.chip.reports) == count:
            raise ModelError("placed stop is past its report or aborts no dwell")
        report["trail"] = len(self.chip.reports) - count
        self.chip.placed_stops.append((t_assert, report))

    def dwell_values(self, satellite, seg, periods, phase=None, bin_index=1, bin_step=16384, wide=False):
        first = self.chip.predict_first(seg)
        pos = first + satellite.offset
        if pos % 4:
            raise ModelError("satellite offset not on a decimated sample")
        d0 = pos // 4
        samples = satellite.samples
        current = d0 % samples
        if phase is None:
            low = max(0, current - TAPS + 1)
            high = min(PHASES - 1, current)
            if low > high:
                raise ModelError("no window phase keeps CODE_PHASE below TAPS at segment %d" % seg)
            phase = low + self.rng.randrange(high - low + 1)
        code_phase = (d0 - phase) % samples
        if code_phase >= TAPS and not wide:
            raise ModelError("CODE_PHASE %d at segment %d is not below TAPS" % (code_phase, seg))
        wrap = 1 if code_phase + phase >= samples else 0
        sec_phase = (satellite.sec_offset + d0 // samples - wrap) % len(satellite.secondary)
        doppler = (satellite.doppler - bin_index * bin_step) % 65536
        return first, phase, {START_SEG: seg, CODE_PHASE: code_phase, PERIOD_SEGS: satellite.period_segs,
                              DWELL_PERIODS: periods, DOPPLER: doppler, BIN_STEP: bin_step,
                              SEC_PHASE: sec_phase, SEC_LEN: len(satellite.secondary)}

    def dwell(self, c, satellite, seg, periods, phase=None, bin_index=1, bin_step=16384, shift=0,
              detected=None, saturated=None, aligned=True, check=True, wide=False, secondary=False,
              phase_lsb=False):
        first, phase, values = self.dwell_values(satellite, seg, periods, phase, bin_index, bin_step, wide)
        self.configure(c, values)
        expected = dict(first=first) if aligned else {}
        if check and aligned:
            expected.update(phase=phase, bin=bin_index)
            expected["strict"] = periods * satellite.period_segs >= 4 or len(self.signal.satellites) <= 2
        if detected is not None:
            expected["detected"] = detected
        if saturated is not None:
            expected["saturated"] = saturated
        if secondary:
            expected["secondary"] = True
        if phase_lsb:
            expected["phase_lsb"] = True
        self.chip.expect[c] = expected
        self.arm(c, shift)
        return expected

    def end(self, extra_us=30, cut=0):
        self.known_time()
        reports = self.chip.reports
        last = max([r["t"] for r in reports] + [0])
        timeout = max(0, last + REPORT_LAT - self.t) + extra_us * 1000000
        self.emit(OP_END, 0, timeout // 1000, cut)
        self.t_end = self.t + timeout

    # FINISH
    def finalize(self):
        chip = self.chip
        for read in self.reads:
            mask = 0xFFFF & ~read["unknown"]
            lo = read["t16"] - READ_GUARD
            hi = read["t24"] + READ_GUARD
            for t_lo, t_hi, addr, bits in chip.log:
                if addr == read["addr"] and t_lo <= hi and t_hi >= lo:
                    mask &= ~bits
            if read["sweep"]:
                mask = 0
            if CODE_BASE <= read["addr"] < CODE_END:
                c = (read["addr"] - CODE_BASE) >> 11
                for t_lo, t_hi, addr, bits in chip.log:
                    if t_lo <= hi and t_hi >= lo - WRITE_LAT and (
                            (addr == ch_addr(c, CH_STATUS) and bits & 0x3) or (addr == STATUS and bits & BIST_BUSY)):
                        raise ModelError("code read at %.3f us meets a change of its channel" % (read["t16"] / 1e6))
                mask = 0xFFFF
            self.commands[read["index"]][2] = (mask << 16) | (read["value"] & mask)
        busy = [(t, t + SEG_LAT) for t, _, _ in chip.completions]
        busy += [(t, t + STOP_SLACK) for t, _ in chip.stops]
        for w_lo, w_hi, addr in self.write_windows:
            if addr == CONTROL:
                for b_lo, b_hi in busy:
                    if w_lo <= b_hi and w_hi >= b_lo:
                        raise ModelError("CONTROL write at %.3f us meets a segment completion or stop"
                                         % (w_lo / 1e6))
                continue
            if CODE_BASE <= addr < CODE_END:
                watched = [(ch_addr((addr - CODE_BASE) >> 11, CH_STATUS), 0x3), (STATUS, BIST_BUSY)]
            elif 0x10 <= addr < 0x50:
                watched = [(ch_addr((addr - 0x10) >> 4, CH_STATUS), 0x3)]
            else:
                watched = []
            for t_lo, t_hi, changed, bits in chip.log:
                if t_lo == w_lo or t_lo > w_hi or t_hi < w_lo:
                    continue
                for watched_addr, watched_bits in watched:
                    if changed == watched_addr and bits & watched_bits:
                        raise ModelError("write to 0x%04x at %.3f us meets a change of its channel"
                                         % (addr, w_lo / 1e6))
        pending = [(t, t + REPORT_LAT) for t, _, reported in chip.completions if reported]
        placed = {(t, report["t"]) for t, report in chip.placed_stops}
        for t, aborts in chip.stops:
            for lo, hi in pending:
                if aborts and lo <= t < hi and (t, lo) not in placed:
                    raise ModelError("front-end stop at %.3f us while reports are in flight" % (t / 1e6))
        in_flight = [(lo, hi, None) for lo, hi in pending] + [(r["t"], r["t"] + REPORT_LAT, r) for r in chip.reports]
        for t_lo, t_hi, placed in [(t, t, None) for t in chip.resets] + chip.soft_resets:
            for lo, hi, report in in_flight:
                if placed is not None and (report is placed or report is None and lo == placed["t"]):
                    continue
                if t_lo < hi and t_hi >= lo:
                    raise ModelError("reset at %.3f us while a report is in flight" % (t_lo / 1e6))
        for t, c in chip.stop_writes:
            for c_t, _, reported in chip.completions:
                if reported and c_t <= t < c_t + REPORT_LAT:
                    raise ModelError("STOP at %.3f us near the end of a dwell" % (t / 1e6))
        for t in chip.det_writes:
            for lo, hi in pending:
                if t <= hi and t + WRITE_LAT >= lo:
                    raise ModelError("detection threshold written while a decision is due")
        watchdog = self.t_end + 200000000
        self.commands[0] = [OP_SETUP, 0, watchdog // 1000, len(chip.reports), 1 if self.figures else 0]

    # smp.hex packs 16 raw samples a line, sample 16 * line + k in bits 4k + 3 to 4k as
    # {smp_i, smp_q}. rpt.hex has one report a line: the index of the raw sample that closes the
    # dwell (all ones for an abort report), then words 0 to 3. A leading digit holds flags: bit 0
    # for a report that a soft reset may cut short or drop, and bits 3 to 1 for the count of next
    # reports that this one may instead follow.
    def files(self):
        commands = ["%02x%06x%08x%08x%08x" % tuple(c) for c in self.commands]
        count = max(list(self.capture) + [0]) + 1 + 2048
        count = (count + 15) // 16 * 16
        samples = []
        for w in range(count // 16):
            codes = [self.signal.code(16 * w + k) for k in range(16)]
            samples.append("".join("%x" % code for code in reversed(codes)))
        reports = []
        for report in self.chip.reports:
            index = 0xFFFFFFFF if report["index"] is None else report["index"]
            flags = (report.get("trail", 0) << 1) | (1 if report.get("cut") else 0)
            flag = "%x" % flags if flags else ""
            reports.append(flag + "%08x" % index + "".join("%04x" % w for w in report["words"]))
        return {"cmd.hex": commands, "smp.hex": samples, "rpt.hex": reports}

    def cycles(self):
        return self.t_end // CORE


# RUNS
def new_satellite(run, period_segs, at=None, **options):
    """A satellite; at = (segment, code phase) places its code for a stream that starts at reset."""
    if at is not None:
        seg, phase = at
        options["offset"] = 4 * ((phase - TAPS * seg) % (period_segs * TAPS))
    return run.signal.add(Satellite(run.rng, period_segs, **options))


def place_secondary(satellite, seg, sec_phase):
    """Puts secondary chip sec_phase on the code period in progress at segment seg of a stream from reset."""
    d0 = (SEG_RAW * seg + satellite.offset) // 4
    satellite.sec_offset = (sec_phase - d0 // satellite.samples) % len(satellite.secondary)


def period_start(run, satellite, seg):
    """The first segment from seg where the satellite's code period starts inside the window."""
    while (run.chip.predict_first(seg) + satellite.offset) // 4 % satellite.samples >= WINDOW:
        seg += 1
    return seg


def fresh_base(run, gap):
    return (run.ptr + gap + 15) // 16 * 16


def first_dwell_segment(run, seg):
    if run.chip.seg_count + 2 > seg:
        raise ModelError("first dwell at segment %d is too early" % seg)
    return seg


def load_all(run, satellites):
    for c, satellite in enumerate(satellites):
        if satellite is not None:
            run.load_code(c, satellite)


def plan_dwells(run, plans, actions=()):
    """Arms every channel's first dwell now and each later dwell during the one before it."""
    queue = []
    for c, dwells in plans.items():
        first = dwells[0]
        run.dwell(c, **first)
        for previous, current in zip(dwells, dwells[1:]):
            start = previous["seg"]
            seg = max(start + 1, current["seg"] - 2)
            if seg > current["seg"] - 1:
                raise ModelError("no segment left to arm channel %d" % c)
            queue.append((seg, 24, c, current))
    for seg, offset, action in actions:
        queue.append((seg, offset, -1, action))
    queue.sort(key=lambda item: (item[0], item[1], item[2]))
    for seg, offset, c, item in queue:
        run.at(seg, offset)
        if c < 0:
            item()
        else:
            run.dwell(c, **item)


def finish_after(run, seg):
    run.at(seg + 1, 0)
    run.end()


def run_workload():
    run = Run("workload", 11)
    run.figures = True
    s0 = 7
    sats = [new_satellite(run, 2, sec_len=5, amplitude=0.5, doppler=2000, offset=4 * 71),
            new_satellite(run, 2, sec_len=3, amplitude=0.5, doppler=-3000, offset=4 * 501),
            new_satellite(run, 4, at=(s0, 188), sec_len=7, amplitude=0.5, doppler=1500),
            Satellite(run.rng, 2, sec_len=4)]
    run.bring_up()
    run.set_det(0x0000C000)
    load_all(run, sats)
    first_dwell_segment(run, s0)
    plans = {
        0: [dict(satellite=sats[0], seg=s0 + 2 * n, periods=1, bin_index=1, detected=True)
            for n in range(4)],
        1: [dict(satellite=sats[1], seg=s0 + 4 * n, periods=2, bin_index=2, detected=True)
            for n in range(2)],
        2: [dict(satellite=sats[2], seg=s0 + 4 * n, periods=1, bin_index=0, bin_step=12000,
                 detected=True) for n in range(2)],
        3: [dict(satellite=sats[3], seg=s0 + 4 * n, periods=2, detected=False, shift=1, check=False)
            for n in range(2)],
    }
    actions = [(s0 + n, LATE, lambda: run.read(SWEEP_LEN, sweep=True)) for n in range(1, 8, 2)]
    plan_dwells(run, plans, actions)
    finish_after(run, s0 + 7)
    return run


def run_pairs():
    run = Run("pairs", 12)
    s0 = 8
    sats = [new_satellite(run, 2, sec_len=3, amplitude=0.5, doppler=1000, offset=4 * 17),
            new_satellite(run, 3, at=(s0, 140), sec_len=5, amplitude=0.5, doppler=-2500),
            new_satellite(run, 3, at=(s0, 30), sec_len=7, amplitude=0.5, doppler=4000),
            new_satellite(run, 2, sec_len=6, amplitude=0.5, doppler=-500, offset=4 * 77)]

    # Secondary codes of channels 1 to 3 start near their last chip, so they wrap inside the dwell.
    # The chips are picked so that no other channel's SEC_LEN or SEC_PHASE, nor a neighbouring value,
    # leaves the report unchanged.
    sats[1].secondary = [1, -1, 1, -1, 1]
    sats[2].secondary = [1, -1, -1, 1, 1, -1, -1]
    sats[3].secondary = [1, -1, -1, 1, 1, -1]
    sec_phases = {1: 4, 2: 6, 3: 4}
    for c, sec_phase in sec_phases.items():
        place_secondary(sats[c], s0, sec_phase)
    run.bring_up()
    run.set_det(0x0000C000)
    load_all(run, sats)
    first_dwell_segment(run, s0)
    periods = [3, 2, 2, 3]
    plans = {c: [dict(satellite=sats[c], seg=s0, periods=periods[c], bin_index=c, bin_step=9000 + 2000 * c,
                      detected=True, secondary=c in sec_phases)] for c in range(4)}
    plan_dwells(run, plans)
    for c, sec_phase in sec_phases.items():
        if run.chip.regs[c][SEC_PHASE] != sec_phase or sec_phase + periods[c] <= len(sats[c].secondary):
            raise ModelError("secondary code of channel %d does not wrap inside its dwell" % c)
    finish_after(run, s0 + 5)
    return run


def run_short():
    run = Run("short", 13)
    sats = [new_satellite(run, 2, sec_len=4, amplitude=0.6, doppler=700, offset=4 * 45),
            new_satellite(run, 2, sec_len=1, amplitude=0.6, doppler=-1200, offset=4 * 210),
            new_satellite(run, 2, sec_len=3, amplitude=0.6, doppler=2600, offset=4 * 99),
            new_satellite(run, 2, sec_len=2, amplitude=0.6, doppler=0, offset=4 * 150)]
    run.bring_up()
    run.set_det(0x0000C000)
    load_all(run, sats)
    s0 = run.chip.seg_count + 2
    plans = {
        0: [dict(satellite=sats[0], seg=s0, periods=3, detected=True),
            dict(satellite=sats[0], seg=s0 + 6, periods=1, detected=True)],
        1: [dict(satellite=sats[1], seg=s0, periods=2, bin_index=2, detected=True),
            dict(satellite=sats[1], seg=s0 + 4, periods=1, bin_index=2, detected=True),
            dict(satellite=sats[1], seg=s0 + 6, periods=1, bin_index=3, detected=True)],
        2: [dict(satellite=sats[2], seg=s0, periods=1, bin_index=0, detected=True),
            dict(satellite=sats[2], seg=s0 + 2, periods=3, bin_index=0, detected=True)],
        3: [dict(satellite=sats[3], seg=s0 + 2, periods=2, detected=True),
            dict(satellite=sats[3], seg=s0 + 6, periods=1, detected=True)],
    }
    plan_dwells(run, plans)
    finish_after(run, s0 + 7)
    return run


def run_align():
    run = Run("align", 14)
    target = 7
    samples_a = 3 * TAPS
    sat_a = new_satellite(run, 3, sec_len=5, amplitude=0.5, doppler=1800,
                          offset=(-SEG_RAW * target) % (4 * samples_a))
    samples_b = 2 * TAPS
    sat_b = new_satellite(run, 2, sec_len=4, amplitude=0.5, doppler=-900,
                          offset=(-4 * 37 - SEG_RAW * (target + 1)) % (4 * samples_b))
    sat_b.secondary = [1, -1, 1, -1]
    run.bring_up()
    run.set_det(0x0000C000)
    run.load_code(0, sat_a)
    run.load_code(1, sat_b)
    run.load_code(2, sat_a)
    run.at(target - 2, 100)
    run.read(SEG_COUNT, expect=target - 2)

    # Code boundary at the first sample of START_SEG
    _, _, values = run.dwell_values(sat_a, target, 2, 0)
    if values[CODE_PHASE] != 0:
        raise ModelError("code boundary not at the first sample of the dwell")
    run.dwell(0, sat_a, target, 2, phase=0, detected=True)
    run.read(ch_addr(0, CODE_PHASE))

    # Code boundary 37 samples into the dwell, inside the window of the true phase
    _, _, values = run.dwell_values(sat_b, target + 1, 3, 100)
    if values[CODE_PHASE] + 100 + 37 != samples_b:
        raise ModelError("window of channel 1 does not cross the period end as planned")
    run.dwell(1, sat_b, target + 1, 3, phase=100, detected=True)

    # Window base past the period end in the later segments of a period
    _, _, values = run.dwell_values(sat_a, target + 2, 1, 70, wide=True)
    if values[CODE_PHASE] < TAPS:
        raise ModelError("window base of channel 2 does not wrap")
    run.dwell(2, sat_a, target + 2, 1, phase=70, check=False, wide=True)
    run.at(target + 3, LATE)
    run.read(SEG_COUNT)
    run.read(ch_addr(1, CH_STATUS))
    finish_after(run, target + 6)
    return run


def run_rounding():
    run = Run("rounding", 15)
    run.floor_shadow = True
    sats = [new_satellite(run, 2, sec_len=3, amplitude=0.06, doppler=900, offset=4 * 90, data=0.0),
            new_satellite(run, 2, sec_len=2, amplitude=0.06, doppler=-1900, offset=4 * 180, data=0.0)]
    run.bring_up()
    run.set_det(0x00000400)
    load_all(run, sats)
    s0 = run.chip.seg_count + 2
    run.dwell(0, sats[0], s0, 5, bin_index=1, bin_step=8192, shift=2, detected=True)
    run.dwell(1, sats[1], s0, 5, bin_index=3, bin_step=8192, shift=2, detected=True)
    finish_after(run, s0 + 9)
    return run


def run_phase_edge():
    run = Run("phase_edge", 28)

    # Each satellite's Doppler puts its bin's phase at a value with the low ten bits all ones in one
    # segment of a six-segment dwell. Only the top six bits reach the table, so one LSB more of
    # phase moves the table a step in that segment and changes nothing in the others. Each channel
    # has its peak in bin 0 or 1 first, then in bin 2 or 3. The second dwells are armed one channel
    # a segment, and none in segment s0 + 6, where the first dwells' running bits clear.
    dopplers = [1365, -1229, -1025, -683]    # 0x0FFF at segment 3, 0xE7FF at 5, 0xFBFF at 1, 0xF7FF at 3
    sats = [new_satellite(run, 2, sec_len=sec_len, amplitude=0.5, doppler=doppler, offset=4 * offset)
            for doppler, sec_len, offset in zip(dopplers, (3, 2, 4, 1), (41, 133, 262, 371))]
    run.bring_up()
    run.set_det(0x0000C000)
    load_all(run, sats)
    s0 = run.chip.seg_count + 3
    bins = [(0, 2), (1, 3), (0, 3), (1, 2)]
    second = [6, 7, 9, 10]
    plans = {c: [dict(satellite=sats[c], seg=s0 + second[c] * n, periods=3, bin_index=bins[c][n],
                      bin_step=8000 + 2000 * c + 1000 * n, detected=True, phase_lsb=True) for n in range(2)]
             for c in range(CHANNELS)}
    plan_dwells(run, plans)
    finish_after(run, s0 + 15)
    return run


def run_saturation():
    run = Run("saturation", 16, noise=0.0)
    new_satellite(run, 130, amplitude=10.0, pilot=1.0, data=0.0, phase=0.625, offset=4 * 9, plain=True)
    run.bring_up()
    run.control(BIST_START)
    start = run.t
    run.poll(STATUS, BIST_DONE, BIST_BUSY | BIST_DONE | BIST_FAIL, start + BIST_MAX)
    run.wait_ptr(run.ptr + (BIST_MAX + 20000000) // SMP)
    run.read(BIST_MAP, expect=0)
    s0 = run.chip.seg_count + 2

    # At SHIFT 0 a coherent sum grows by at most 264 per segment (3 * TAPS), so dwells of 130 segments clamp it
    configs = [(130, 1, 0, True), (2, 65, 0, True), (130, 1, 1, False), (65, 2, 0, True)]
    for c, (period, periods, shift, saturated) in enumerate(configs):
        values = {START_SEG: s0, CODE_PHASE: 11 + 3 * c, PERIOD_SEGS: period, DWELL_PERIODS: periods,
                  DOPPLER: 0, BIN_STEP: 1024 * c, SEC_PHASE: 0, SEC_LEN: 1}
        run.configure(c, values)
        run.chip.expect[c] = dict(first=run.chip.predict_first(s0), saturated=saturated)
        run.arm(c, shift)
    run.at(s0 + 65, LATE)
    run.read(STATUS)
    finish_after(run, s0 + 129)
    return run


def run_stop():
    run = Run("stop", 17)
    sats = [new_satellite(run, 2, sec_len=3, amplitude=0.5, doppler=600, offset=4 * 23),
            new_satellite(run, 2, sec_len=5, amplitude=0.5, doppler=-1400, offset=4 * 311),
            new_satellite(run, 2, sec_len=2, amplitude=0.5, doppler=3100, offset=4 * 140),
            new_satellite(run, 2, sec_len=1, amplitude=0.5, doppler=-200, offset=4 * 400)]
    run.bring_up()
    run.set_det(0x00004000)
    load_all(run, sats)
    s0 = run.chip.seg_count + 3
    run.dwell(0, sats[0], s0, 3, detected=True)
    run.dwell(1, sats[1], s0, 2, bin_index=1, detected=True)
    run.dwell(2, sats[2], s0, 1, bin_index=2, detected=True)

    # Channel 2 armed again while it runs, then stopped
    run.at(s0 + 1, 24)
    run.dwell(2, sats[2], s0 + 2, 1, bin_index=2)
    run.read(ch_addr(2, CH_STATUS))
    run.read(code_addr(1, 0, 0))
    run.read(STATUS)
    run.control(CLEAR_STICKY)
    run.stop(2)
    run.read(ch_addr(2, CH_STATUS))
    run.read(STATUS)

    # Channel 1 registers changed during its dwell
    run.at(s0 + 2, 24)
    _, phase, values = run.dwell_values(sats[1], s0 + 5, 1, bin_index=3, bin_step=12000)
    run.configure(1, values)
    run.write(ch_addr(1, CONFIG), 1 << 4)
    run.read(ch_addr(1, CONFIG))
    run.read(ch_addr(1, DOPPLER))

    # Channel 1 armed during its dwell for a later START_SEG
    run.chip.expect[1] = dict(first=run.chip.predict_first(s0 + 5), bin=3, detected=True)
    run.arm(1, 1)
    run.read(ch_addr(1, CH_STATUS))

    # Channel 0 stopped in the middle of its dwell
    run.stop(0)
    run.read(ch_addr(0, CH_STATUS))
    run.read(ch_addr(2, CH_STATUS))
    run.at(s0 + 3, 24)
    run.dwell(3, sats[3], s0 + 4, 2, bin_index=0, detected=True)
    run.dwell(0, sats[0], s0 + 5, 1, bin_index=1, detected=True)
    finish_after(run, s0 + 7)
    return run


def run_abort():
    run = Run("abort", 18)
    sats = [new_satellite(run, 2, sec_len=3, amplitude=0.5, doppler=1100, offset=4 * 61),
            new_satellite(run, 2, sec_len=2, amplitude=0.5, doppler=-700, offset=4 * 205),
            new_satellite(run, 2, sec_len=4, amplitude=0.5, doppler=2200, offset=4 * 12)]
    run.bring_up()
    run.set_det(0x0000C000)
    load_all(run, sats)
    run.load_code(3, sats[2])
    s0 = run.chip.seg_count + 2
    run.dwell(0, sats[0], s0, 2, detected=True)
    run.dwell(2, sats[2], s0 + 6, 2, aligned=False)
    run.at(s0, 24)
    run.dwell(1, sats[1], s0 + 1, 1, detected=True)

    # smp_rst_n in the middle of two dwells
    run.at(s0 + 2, LATE)
    run.wait_ns(40)
    run.reset_low(SMP_RST_N, base=fresh_base(run, 1000))
    run.wait_ns(1000)
    run.read(STATUS)
    run.read(SEG_COUNT, expect=s0 + 2)
    run.read(ch_addr(0, CH_STATUS), expect=0x4)
    run.read(ch_addr(1, CH_STATUS), expect=0x4)
    run.read(ch_addr(2, CH_STATUS), expect=0x1)
    run.reset_high(SMP_RST_N)
    run.write(DET_LO, 0x0100)
    run.read(DET_LO)
    run.dwell(0, sats[0], s0 + 4, 1, bin_index=2, detected=True)
    run.read(ch_addr(0, CH_STATUS))

    # clk_smp held in the middle of three dwells
    run.at(s0 + 5, 24)
    run.dwell(0, sats[0], s0 + 6, 2, bin_index=1, detected=True)
    run.dwell(3, sats[2], s0 + 7, 1, bin_index=3)
    run.at(s0 + 8, LATE + 3)
    run.smp_clock(False)
    run.wait_ns(2000)
    run.read(STATUS)
    run.read(ch_addr(0, CH_STATUS))
    run.read(SEG_COUNT)
    run.wait_ns(1500)
    run.smp_clock(True)
    run.wait_ns(3000)
    run.dwell(1, sats[1], s0 + 10, 1, detected=True)
    run.read(STATUS)
    run.dwell(0, sats[0], s0 + 11, 2, bin_index=2)

    # smp_rst_n pulsed while clk_smp is held, in the middle of a dwell. The clock stops
    # with the last sample of a group in the pad registers, so the first edge after the
    # restart would close that group unless the reset has already acted.
    run.at(s0 + 12, LATE + 4)
    run.smp_clock(False)
    run.wait_ns(150)
    run.reset(SMP_RST_N, low_ns=250, base=fresh_base(run, 700))
    run.wait_ns(1000)
    run.read(SEG_COUNT, expect=s0 + 12)
    run.read(ch_addr(0, CH_STATUS), expect=0x4)
    run.read(STATUS, expect=0, mask=SMP_ACTIVE | 0x0F00)

    # The first decimated sample after the restart starts segment s0 + 12
    run.dwell(3, sats[2], s0 + 13, 1, bin_index=1, detected=True)
    run.wait_ns(1030)
    run.smp_clock(True)
    run.at(s0 + 13, 100)
    run.read(SEG_COUNT, expect=s0 + 13)
    finish_after(run, s0 + 14)
    return run


def run_resets():
    run = Run("resets", 19)
    sat = new_satellite(run, 2, sec_len=3, amplitude=0.5, doppler=800, offset=4 * 33)
    run.bring_up()
    run.set_det(0x0000C000)
    run.load_code(0, sat)
    s0 = run.chip.seg_count + 2

    # smp_rst_n alone
    run.dwell(0, sat, s0, 2, detected=True)
    run.at(s0 + 2, LATE)
    run.reset(SMP_RST_N, low_ns=500, base=fresh_base(run, 500), delay_ns=40)
    run.write(DET_LO, 0x0200)
    run.read(DET_LO)
    seg = run.chip.seg_count
    run.dwell(0, sat, seg + 1, 1, detected=True)

    # spi_csn high in the middle of a frame
    run.at(seg + 1, 100)
    run.write(ch_addr(1, START_SEG), [0x1234, 0x0055, 0x0003], cut=16 + 16 + 8)
    run.write(ch_addr(1, SEC_LEN), 0x0009)
    run.read(ch_addr(1, SEC_LEN))
    run.read(ch_addr(1, START_SEG))
    run.read(ch_addr(1, CODE_PHASE))
    run.read(ch_addr(1, PERIOD_SEGS))

    # SOFT_RESET in the middle of a dwell
    run.at(seg + 2, 100)
    run.dwell(0, sat, seg + 4, 2, detected=True)
    run.at(seg + 5, 100)
    run.control(SOFT_RESET)
    run.write(DET_LO, 0x0300)
    run.read(DET_LO)
    run.read(SEG_COUNT, expect=0)
    run.read(ch_addr(0, CH_STATUS), expect=0, mask=0x3)
    run.read(STATUS, expect=0, mask=0xFF00 | BIST_BUSY)
    run.reset(SMP_RST_N, low_ns=300, base=fresh_base(run, 500))
    run.control(CLEAR_STICKY)
    run.read(STATUS)
    run.dwell(0, sat, 1, 1, detected=True)

    # rst_n falls in the middle of a long write frame and rises after it
    run.at(2, 100)
    run.dwell(0, sat, 4, 2)
    run.at(6, 100)
    release = run.reset(RST_N, low_ns=4600, base=fresh_base(run, 500), delay_ns=2840, fork=True)
    run.write(ch_addr(2, START_SEG), [0x0101 * (k + 1) for k in range(8)])
    run.wait_ns((release - run.t) // 1000 + 101)
    run.write(ch_addr(2, SEC_LEN), 0x0021)
    run.read(ch_addr(2, SEC_LEN), expect=0x0021)
    run.read(SEG_COUNT, expect=0)
    for offset in range(START_SEG, SEC_PHASE + 1):
        run.read(ch_addr(2, offset), expect=FIELD_RESET[offset])
    run.read(ch_addr(0, START_SEG), expect=0)
    run.read(DET_HI, expect=0x0010)
    run.read(code_addr(0, 1, 2))
    run.set_det(0x0000C000)
    run.dwell(0, sat, 2, 1, detected=True)

    # rst_n pulsed inside a write frame. It rises between edges 16 and 17, and edges 17 to 48
    # carry a complete write of 0x1234 to DET_LO, which must be ignored.
    run.at(4, LATE)
    run.wait_ns(2)
    t0 = run.t
    release = run.reset(RST_N, low_ns=500, base=fresh_base(run, 500), delay_ns=250, fork=True)
    if not t0 + SPI_HALF + 15 * SPI_BIT + 10000 < release < t0 + SPI_HALF + 16 * SPI_BIT - 10000:
        raise ModelError("rst_n does not rise between edges 16 and 17 of the frame")
    run.write(DET_LO, [0x8000 | DET_LO, 0x1234])
    run.wait_ns(500)
    run.read(DET_LO, expect=0)
    run.read(DET_HI, expect=0x0010)
    run.read(SEG_COUNT, expect=0)
    run.write(DET_LO, 0x1234)
    run.read(DET_LO, expect=0x1234)
    run.end()
    return run


def run_spi():
    run = Run("spi", 20)
    run.bring_up(smp=False)
    globals_reset = {ID: 0xDA1C, SMP_THRESH: 4, DET_HI: 0x0010}
    for addr in range(0x10):
        run.read(addr, expect=globals_reset.get(addr, 0))
    for c in range(CHANNELS):
        count = 16 if c in (0, 3) else 10
        for offset in range(count):
            run.read(ch_addr(c, offset), expect=FIELD_RESET.get(offset, 0))
    for addr in (0x0050, 0x0100, 0x1234, 0x3FFF, 0x6000, 0x7FFF):
        run.read(addr, expect=0)

    # Read-write registers
    for addr, mask in ((SMP_THRESH, 0xF), (DET_LO, 0xFFFF), (DET_HI, 0xFFFF)):
        run.write(addr, 0xFFFF)
        run.read(addr, expect=mask)
    run.write(SMP_THRESH, [0x0005, 0xFFFF, 0xA5A5, 0x0001])
    run.read(SMP_THRESH, expect=5, longer=True)
    run.read(0x7, expect=0)
    run.read(DET_LO, expect=0xA5A5)
    run.read(DET_HI, expect=0x0001)
    run.write(ch_addr(2, START_SEG), [0xFFFF] * 8)
    for offset in range(START_SEG, SEC_LEN + 1):
        run.read(ch_addr(2, offset), expect=FIELD_MASK[offset])
    run.write(ch_addr(2, CONFIG), 0xFFF0)
    run.read(ch_addr(2, CONFIG), expect=0x00F0)
    run.write(ch_addr(2, CONFIG), 0x0032)
    run.read(ch_addr(2, CONFIG), expect=0x0030)
    run.read(ch_addr(2, CH_STATUS), expect=0)
    values = [0x0007, 0x00F1, 0x0003, 0x0002, 0x1111, 0x0800, 0x0004, 0x000B]
    run.write(ch_addr(1, START_SEG), values)
    for offset, value in zip(range(START_SEG, SEC_LEN + 1), values):
        run.read(ch_addr(1, offset), expect=value)

    # Read-only, write-only and unmapped addresses
    targets = (ID, STATUS, SEG_COUNT, SWEEP_LEN, BIST_MAP, ch_addr(1, CH_STATUS), 0x7, 0xF, 0x0100)
    for addr in targets:
        run.write(addr, 0xFFFF)
    for addr in targets:
        run.read(addr)
    run.control(CLEAR_STICKY)
    run.read(CONTROL, expect=0)

    # spi_csn 25 ns after the last rising edge
    run.write(ch_addr(1, START_SEG), [0x0ACE, 0x0123], late=True)
    run.read(ch_addr(1, START_SEG), expect=0x0ACE)
    run.read(ch_addr(1, CODE_PHASE), expect=0x0123)
    run.read(ch_addr(1, PERIOD_SEGS), expect=0x0003)

    # Every field of every channel, written last offset first and read back only after
    # all writes, so that a write that also lands on another field shows
    def field_value(c, offset):
        return (0x0101 * (c + 1) + 0x0010 * offset) & FIELD_MASK[offset]
    for c in range(CHANNELS):
        for offset in range(SEC_LEN, START_SEG - 1, -1):
            run.write(ch_addr(c, offset), field_value(c, offset))
    for c in range(CHANNELS):
        for offset in range(START_SEG, SEC_LEN + 1):
            run.read(ch_addr(c, offset), expect=field_value(c, offset))

    # Code memory
    words = [0x0123456789ABCDEF, 0xFEDCBA9876543210]
    parts = [(w >> (16 * p)) & 0xFFFF for w in words for p in range(4)]
    run.write(code_addr(0, 5), parts)
    for k in range(8):
        run.read(code_addr(0, 5) + k, expect=parts[k])
    run.write(code_addr(3, 511), [0xAAAA, 0x5555, 0xF00F, 0x0FF0])
    for k in range(4):
        run.read(code_addr(3, 511) + k)
    run.write(code_addr(1, 10), [0x1111, 0x2222, 0x3333])
    run.write(code_addr(2, 20, 3), 0x4444)
    run.write(code_addr(2, 21, 3), 0x5555, late=True)
    for k in range(4):
        run.read(code_addr(2, 20) + k)
    run.read(code_addr(2, 21, 0))
    run.read(code_addr(2, 21, 3))

    # Refusals on an armed channel
    run.write(ch_addr(3, START_SEG), 0x8000)
    run.arm(3, 2)
    run.read(ch_addr(3, CONFIG), expect=0x0021)
    run.read(ch_addr(3, CH_STATUS), expect=0x1)
    run.read(STATUS, expect=0x8000)
    run.write(ch_addr(3, START_SEG), 0x0005)
    run.read(STATUS, expect=0x8000 | CFG_REFUSED)
    run.read(ch_addr(3, START_SEG), expect=0x8000)
    run.write(ch_addr(3, CONFIG), ARM | (4 << 4))
    run.read(ch_addr(3, CONFIG), expect=0x0041)
    run.write(code_addr(3, 511), [0x1234, 0x1234, 0x1234, 0x1234])
    run.read(STATUS, expect=0x8000 | CFG_REFUSED | CODE_REFUSED)
    run.control(CLEAR_STICKY)
    run.read(STATUS, expect=0x8000)
    run.read(code_addr(3, 511, 1), expect=0)
    run.read(STATUS, expect=0x8000 | CODE_REFUSED)
    run.stop(3)
    run.read(ch_addr(3, CH_STATUS), expect=0)
    run.read(ch_addr(3, CONFIG), expect=0x0040)
    for k in range(4):
        run.read(code_addr(3, 511) + k)
    run.control(CLEAR_STICKY)
    run.read(STATUS, expect=0)

    # Samples on
    run.reset_high(SMP_RST_N)
    run.wait_ns(3000)
    run.read(STATUS, expect=SMP_ACTIVE)
    run.at(1, 100)
    run.read(SEG_COUNT, expect=1)
    run.read(SWEEP_LEN, sweep=True)
    run.end(extra_us=5)
    return run


def run_bist():
    run = Run("bist", 21)
    sat = new_satellite(run, 2, sec_len=1, amplitude=0.5, doppler=0, offset=4 * 7, plain=True)
    run.bring_up()
    run.set_det(0x0000C000)
    for c in range(CHANNELS):
        run.write(code_addr(c, 0), [0x1111 * (c + 1), 0xBEEF, 0x0F0F, 0xF0F0 ^ c])
        run.write(code_addr(c, 511), [0xCAFE, 0x1234 + c, 0x8001, 0x7FFE])
    run.read(code_addr(2, 0, 0))
    run.read(code_addr(3, 511, 3))
    run.control(CLEAR_STICKY)

    # Requests that meet a running BIST, started clear of a segment completion
    run.at(run.chip.seg_count + 1, 24)
    run.control(BIST_START, late=True)
    start = run.t
    run.read(STATUS)
    run.write(ch_addr(0, CONFIG), ARM)
    run.read(code_addr(1, 0, 0))
    run.control(BIST_START)
    run.read(STATUS)
    run.read(ch_addr(0, CH_STATUS))
    run.read(BIST_MAP)
    run.poll(STATUS, BIST_DONE, BIST_BUSY | BIST_DONE | BIST_FAIL, start + BIST_MAX)
    run.wait_ptr(run.ptr + (BIST_MAX + 20000000) // SMP)
    run.read(STATUS)
    run.read(BIST_MAP, expect=0)
    for c in range(CHANNELS):
        for part in range(4):
            run.read(code_addr(c, 0, part))
        run.read(code_addr(c, 511, 3))
    run.control(CLEAR_STICKY)
    run.read(STATUS)

    # Starts refused while a channel is armed, then running
    seg = run.chip.seg_count + 2
    run.dwell(0, sat, seg, 1, check=False)
    run.control(BIST_START)
    run.read(STATUS)
    run.control(CLEAR_STICKY)
    run.at(seg, 200)
    run.read(STATUS)
    run.control(BIST_START)
    run.read(STATUS)
    run.read(ch_addr(0, CH_STATUS))
    finish_after(run, seg + 1)
    return run


def run_codeload():
    run = Run("codeload", 22)
    sats = [new_satellite(run, 2, sec_len=3, amplitude=0.5, doppler=500 * c, offset=4 * (37 + 90 * c))
            for c in range(CHANNELS)]
    run.smp_clock(False)
    run.bring_up(smp=False)
    run.read(STATUS, expect=0)
    run.read(SEG_COUNT, expect=0)
    run.write(SMP_THRESH, 6)
    load_all(run, sats)
    for c in range(CHANNELS):
        pilot, data, secondary = sats[c].memory_image()
        for word in (range(len(pilot)) if c == 0 else (len(pilot) - 1,)):
            for part in range(4):
                run.read(code_addr(c, PILOT_WORD + word, part), expect=(pilot[word] >> (16 * part)) & 0xFFFF)
        for word in (range(len(data)) if c == 0 else (0,)):
            for part in range(4):
                run.read(code_addr(c, DATA_WORD + word, part), expect=(data[word] >> (16 * part)) & 0xFFFF)
        run.read(code_addr(c, SEC_WORD, 0), expect=secondary[0] & 0xFFFF)
    run.read(SEG_COUNT, expect=0)
    run.read(SMP_THRESH, expect=6)
    run.set_det(0x0000C000)
    for c in range(CHANNELS):
        run.dwell(c, sats[c], 1, 1, bin_index=c, detected=True)
    run.smp_clock(True)
    run.wait_ns(200)
    run.reset_high(SMP_RST_N)
    finish_after(run, 2)
    return run


def run_code_parts():
    run = Run("code_parts", 23)
    run.bring_up()
    parts = [0x1357, 0x2468, 0x369C, 0x48AF]
    run.write(code_addr(1, 17), parts)
    run.control(CLEAR_STICKY)

    # Parts 0 to 2 to an armed channel
    run.write(ch_addr(2, START_SEG), (run.chip.seg_count + 30) & 0xFFFF)
    run.arm(2)
    run.write(code_addr(2, 100), [0xAAAA, 0xBBBB, 0xCCCC])
    run.read(STATUS, expect=0x4000 | SMP_ACTIVE | CODE_REFUSED)
    run.stop(2)
    run.write(code_addr(1, 40, 3), 0x9999)
    for part, value in enumerate(parts[:3] + [0x9999]):
        run.read(code_addr(1, 40, part), expect=value)

    # Parts 0 to 2 while BIST runs, started clear of a segment completion
    run.control(CLEAR_STICKY)
    run.at(run.chip.seg_count + 1, 24)
    run.control(BIST_START, late=True)
    start = run.t
    run.write(code_addr(0, 3), [0xDDDD, 0xEEEE, 0xFFFF])
    run.read(STATUS, expect=SMP_ACTIVE | BIST_BUSY | CODE_REFUSED)
    run.poll(STATUS, BIST_DONE, BIST_BUSY | BIST_DONE | BIST_FAIL, start + BIST_MAX)
    run.wait_ptr(run.ptr + (BIST_MAX + 20000000) // SMP)
    run.read(code_addr(1, 40, 3), expect=0)
    run.write(code_addr(3, 250, 3), 0x7777)
    for part, value in enumerate(parts[:3] + [0x7777]):
        run.read(code_addr(3, 250, part), expect=value)
    run.read(STATUS, expect=SMP_ACTIVE | BIST_DONE | CODE_REFUSED)
    run.end(extra_us=5)
    return run


def run_smp_pulse():
    run = Run("smp_pulse", 24)
    s0 = 8
    sats = [new_satellite(run, 2, sec_len=3, amplitude=0.5, doppler=900, offset=4 * 29),
            new_satellite(run, 3, at=(s0, 150), sec_len=2, amplitude=0.5, doppler=-1600),
            new_satellite(run, 2, sec_len=4, amplitude=0.5, doppler=2500, offset=4 * 250),
            new_satellite(run, 3, at=(s0, 40), sec_len=1, amplitude=0.5, doppler=-300)]
    run.bring_up()
    run.set_det(0x0000C000)
    load_all(run, sats)
    first_dwell_segment(run, s0)

    # Each pulse comes two clk_smp cycles after a decimated sample is complete, so that the first one
    # after the restart follows it in under 64 core cycles and only the pulse itself stops the core

    # Pulse of 5 ns under four running dwells
    run.dwell(0, sats[0], s0, 2)
    run.dwell(1, sats[1], s0, 1)
    run.dwell(2, sats[2], s0, 1)
    run.dwell(3, sats[3], s0, 2)
    run.at(s0 + 1, LATE + 2)
    run.short_reset(SMP_RST_N, 300, 5000, base=fresh_base(run, 500))
    run.wait_ns(1000)
    run.read(STATUS)
    for c in range(CHANNELS):
        run.read(ch_addr(c, CH_STATUS), expect=0x4)
    run.read(SEG_COUNT, expect=s0 + 1)

    # Pulse of 6 ns with one channel running and one armed
    s1 = period_start(run, sats[1], run.chip.seg_count + 1)
    run.dwell(1, sats[1], s1, 1)
    run.dwell(2, sats[2], s1 + 2, 1, aligned=False)
    run.at(s1 + 1, LATE + 2)
    run.short_reset(SMP_RST_N, 650, 6000, base=fresh_base(run, 500))
    run.wait_ns(1000)
    run.read(STATUS)
    run.read(ch_addr(1, CH_STATUS), expect=0x4)
    run.read(ch_addr(2, CH_STATUS), expect=0x1)
    run.read(SEG_COUNT, expect=s1 + 1)

    # Pulse of 7 ns in the last segment of one dwell and the fourth of another
    s2 = period_start(run, sats[3], run.chip.seg_count + 3)
    run.dwell(3, sats[3], s2, 2, bin_index=2)
    run.dwell(0, sats[0], s2 + 2, 1, bin_index=0)
    run.at(s2 + 3, LATE + 2)
    run.short_reset(SMP_RST_N, 1000, 7000, base=fresh_base(run, 500))
    run.wait_ns(1000)
    run.read(STATUS)
    run.read(ch_addr(0, CH_STATUS), expect=0x4)
    run.read(ch_addr(3, CH_STATUS), expect=0x4)
    run.read(SEG_COUNT, expect=s2 + 3)

    # A dwell after the last pulse
    s3 = run.chip.seg_count + 2
    run.dwell(0, sats[0], s3, 1, bin_index=2, detected=True)
    finish_after(run, s3 + 1)
    return run


def run_soft_report():
    run = Run("soft_report", 25)
    sat = new_satellite(run, 2, sec_len=1, amplitude=0.5, doppler=-600, offset=4 * 57)
    run.bring_up()
    run.set_det(0x0000C000)
    run.load_code(3, sat)

    # The first report gives the bench its lag and is taken whole. Each later dwell on channel 3
    # lands the last bit of its SOFT_RESET two core cycles later against its report, over the 40
    # cycles that a write may take to act and the four words. Every dwell starts two phase periods
    # after the one before, so that the report and the write keep their place on both clocks.
    offsets = [WRITE_LEAD + 16 * CORE] + [n * CORE for n in range(-42, 9, 2)]
    run.wait_ptr(run.ptr + 8)
    anchor = run.t
    for offset in offsets:
        # smp_rst_n stays low long enough that the next dwell's start falls after the latest soft
        # reset and before a segment could complete after the earliest
        run.reset(SMP_RST_N, low_ns=9000, base=fresh_base(run, 500), delay_ns=40)
        seg = run.chip.seg_count
        run.dwell(3, sat, seg + 1, 1, check=False)
        run.wait_ptr(run.chip.predict_first(seg + 3))
        run.soft_reset_on_report(3, offset, 0)
        anchor += 2 * PHASE_PERIOD
        run.wait_edge(anchor)
    run.end(extra_us=5, cut=1)
    return run


def run_rst_pulse():
    run = Run("rst_pulse", 26)
    sats = [new_satellite(run, 2, sec_len=3, amplitude=0.5, doppler=1300, offset=4 * 83),
            new_satellite(run, 2, sec_len=2, amplitude=0.5, doppler=-2100, offset=4 * 171)]
    run.bring_up()
    run.set_det(0x0000C000)
    load_all(run, sats)
    s0 = run.chip.seg_count + 2

    # Raw offset 126 of a segment comes one clk_smp edge after the hand-off of its decimated sample 30.
    # A pulse there follows an odd number of hand-offs since rst_n, so the hand-off toggle and its
    # first core stage are at 1, and it stays clear of the next hand-off.

    # Pulse of 5 ns in the middle of a dwell
    run.dwell(0, sats[0], s0, 1, detected=True)
    run.dwell(1, sats[1], s0 + 1, 2, bin_index=2)
    run.at(s0 + 3, 126)
    run.short_reset(RST_N, 1500, 5000, base=fresh_base(run, 500))
    run.wait_ns(100)
    run.read(SEG_COUNT, expect=0)
    run.read(ch_addr(1, CH_STATUS), expect=0)
    run.read(ch_addr(1, START_SEG), expect=0)
    run.read(DET_LO, expect=0)
    run.read(DET_HI, expect=0x0010)
    run.read(STATUS)
    run.read(code_addr(1, 0, 1))

    # The first segments after the pulse
    run.set_det(0x0000C000)
    run.dwell(0, sats[0], 2, 1, bin_index=2, detected=True)
    run.dwell(1, sats[1], 2, 1, bin_index=0, detected=True)

    # Pulse of 6 ns with an armed channel
    run.at(4, LATE)
    run.write(ch_addr(0, START_SEG), 9)
    run.arm(0, 3)
    run.at(5, 126)
    run.short_reset(RST_N, 1000, 6000, base=fresh_base(run, 500))
    run.wait_ns(100)
    run.read(ch_addr(0, CH_STATUS), expect=0)
    run.read(ch_addr(0, CONFIG), expect=0)
    run.read(ch_addr(0, START_SEG), expect=0)
    run.read(SEG_COUNT, expect=0)
    run.set_det(0x0000C000)
    run.dwell(0, sats[0], 2, 1, bin_index=3, detected=True)
    run.dwell(1, sats[1], 2, 2, bin_index=1, detected=True)
    finish_after(run, 5)
    return run


def run_abort_order():
    run = Run("abort_order", 27)
    sats = [new_satellite(run, 2, sec_len=3, amplitude=0.5, doppler=1700, offset=4 * 19),
            new_satellite(run, 2, sec_len=2, amplitude=0.7, doppler=300, offset=4 * 116)]
    run.bring_up()
    run.set_det(0x0000C000)
    load_all(run, [sats[0]] * 3 + [sats[1]])
    seg = run.chip.seg_count + 3

    # Channel 3 ends its dwell and channels 0 to 2 are one segment into theirs when smp_rst_n pulses,
    # 2,058 to 2,078 core cycles after the last raw sample of channel 3's dwell. The current RTL has
    # channel 3's report due about 2,070 cycles after that sample, so the middle stops put their
    # aborts in the queue with it.
    for after in range(2058, 2079, 2):
        for c in range(3):
            run.dwell(c, sats[0], seg, 2, bin_index=c)
        run.dwell(3, sats[1], seg, 1, bin_index=3, detected=True)
        run.at(seg + 2, 0)
        run.stop_on_report(3, after * CORE, 5000, fresh_base(run, 500))
        run.wait_ns(4000)
        run.at(run.chip.seg_count, 24)
        seg = run.chip.seg_count + 2
    run.read(ch_addr(0, CH_STATUS), expect=0x4)
    run.read(ch_addr(3, CH_STATUS), expect=0x8)
    run.end()
    return run


# SRAM FAULT RUNS
# The fault bench plants one fault in the chosen macro for the first BIST run. The second
# run finds every SRAM good again and must clear the fail bit.
def bist_map_bit(kind, index):
    return {"code": index, "pilot": 4 + 2 * index, "data": 5 + 2 * index, "energy": 12 + index}[kind]


def bist_fault_run(name, seed, failing):
    run = Run(name, seed)
    run.bring_up()
    for expected in (1 << failing, 0):
        run.chip.bist_planted.append(expected)
        run.at(run.chip.seg_count + 1, 24)
        run.control(BIST_START)
        status = BIST_DONE | (BIST_FAIL if expected else 0)
        run.poll(STATUS, status, BIST_BUSY | BIST_DONE | BIST_FAIL, run.t + BIST_MAX)
        run.wait_ptr(run.ptr + (BIST_MAX + 20000000) // SMP)
        run.read(STATUS, expect=status, mask=BIST_BUSY | BIST_DONE | BIST_FAIL)
        run.read(BIST_MAP, expect=expected)
    run.end(extra_us=5)
    return run


def run_bist_stuck():
    return bist_fault_run("bist_stuck", 31, bist_map_bit("code", 2))


def run_bist_coupling():
    return bist_fault_run("bist_coupling", 32, bist_map_bit("energy", 1))


def run_bist_decoder():
    return bist_fault_run("bist_decoder", 33, bist_map_bit("data", 0))


def run_bist_port_b():
    return bist_fault_run("bist_port_b", 34, bist_map_bit("data", 3))


RUNS = [run_workload, run_resets, run_spi, run_bist, run_pairs, run_saturation, run_codeload, run_abort,
        run_short, run_align, run_rounding, run_stop, run_code_parts, run_smp_pulse, run_soft_report,
        run_rst_pulse, run_abort_order, run_phase_edge]
FAULT_RUNS = [run_bist_stuck, run_bist_coupling, run_bist_decoder, run_bist_port_b]


# SELF CHECK
def self_check():
    assert TRIG[0] == (64, 0) and TRIG[8] == (45, 45) and TRIG[16] == (0, 64) and TRIG[32] == (-64, 0)
    assert scale_round(32, 0) == 1 and scale_round(-32, 0) == -1 and scale_round(31, 0) == 0
    assert scale_round(-96, 0) == -2 and scale_round(-95, 0) == -1 and scale_round(128, 1) == 1
    assert decimate([1, 1, 2, 2], 4) == 3 and decimate([0, 0, 2, 0], 4) == 1 and decimate([3, 3, 0, 0], 4) == -3
    assert decimate([0, 2, 0, 2], 0) == 3 and decimate([0, 2, 0, 2], 1) == 1 and decimate([2, 2, 2, 0], 4) == -1 and decimate([2, 2, 0, 0], 4) == 1
    rng = random.Random(5)
    satellite = Satellite(rng, 2, sec_len=3, amplitude=1.0, doppler=5000, offset=4 * 57, data=0.5)
    signal = Signal(6, noise=0.0)
    signal.add(satellite)
    memory = [None] * 512
    pilot, data, secondary = satellite.memory_image()
    memory[0:len(pilot)] = pilot
    memory[192:192 + len(data)] = data
    memory[384:384 + len(secondary)] = secondary
    d0 = satellite.offset // 4
    phase = 37
    bin_step = 16384
    work = {START_SEG: 0, CODE_PHASE: (d0 - phase) % satellite.samples, PERIOD_SEGS: 2, DWELL_PERIODS: 2,
            DOPPLER: (satellite.doppler - 2 * bin_step) % 65536, BIN_STEP: bin_step,
            SEC_PHASE: (satellite.sec_offset + d0 // satellite.samples) % 3, SEC_LEN: 3}
    dwell = Dwell(0, work, 0, memory)
    for t in range(4):
        xi = []
        xq = []
        for n in range(TAPS):
            codes = [signal.code(SEG_RAW * t + 4 * n + r) for r in range(4)]
            xi.append(decimate([c >> 2 for c in codes], 4))
            xq.append(decimate([c & 3 for c in codes], 4))
        dwell.segment(xi, xq)
    words, (b, p, energy) = dwell.decide(0)
    assert (b, p) == (2, phase), (b, p)


def main():
    self_check()
    verbose = "-v" in sys.argv[1:]
    names = [a for a in sys.argv[1:] if not a.startswith("-")]
    for maker in RUNS + FAULT_RUNS:
        name = maker.__name__[4:]
        if names and name not in names:
            continue
        run = maker()
        run.finalize()
        folder = os.path.join(ROOT, "tests", "cases", run.name)
        os.makedirs(folder, exist_ok=True)
        for file_name, lines in run.files().items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("\n".join(lines) + ("\n" if lines else ""))
        print("%-10s %7d core cycles %3d reports %5d commands" % (
            run.name, run.cycles(), len(run.chip.reports), len(run.commands)))
        if verbose:
            for note in run.notes:
                print("    " + note)


if __name__ == "__main__":
    main()
