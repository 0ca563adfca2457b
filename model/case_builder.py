"""Building blocks of the bench cases: the stimulus and expected-word encoding, the
case recorder around the reference model, and the fiber signals."""
import math
import os
import random

import das_model as m

BANDS = 5
RESET_NS = 80
SYNC_BEATS = 8
PULSE_PERIOD = 1250
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Stimulus opcodes, bits [39:36] of a 40-bit line
OP_BEAT = 0x0
OP_IDLE = 0x1
OP_TREADY = 0x2
OP_CORE_RESET = 0x3
OP_EVENT_RESET = 0x4
OP_BOTH_RESETS = 0x5
OP_CALIBRATE = 0x6
OP_WAIT_WORDS = 0x7
OP_MARK_START = 0x8
OP_SCHEDULE = 0x9
OP_MARK_STOP = 0xA
OP_KEPT = 0xB
OP_HEADER = 0xE
OP_END = 0xF

# Header flags
FLAG_DROPS = 1        # stalls allowed: check consistency, not equality
FLAG_THROUGHPUT = 2   # print the sustained rate
FLAG_STALL_LIMIT = 4  # at most one demod_ready stall per pulse
FLAG_IDLE_WINDOW = 16 # print the idle power window

# Expected-word kinds, bits [39:36]
EXP_WORD = 0x0
EXP_SEGMENT = 0x1
EXP_END = 0xF


# CASE BUILDER

class FaultyModel(m.DasFrontend):
    """The model with faults of the RTL that no variant of the model itself covers."""

    def process(self, p, x):
        # frame tags compared without bit 2, so frames f and f + 4 alias
        if "tag_bit2" in self.variant and (self.tag[p] ^ self.frame_number) & ~4 == 0:
            self.tag[p] = self.frame_number
        super().process(p, x)

    def filter_step(self, band, x, w1, w2, coef):
        if "a1w1_bit1" not in self.variant or band != 0:
            return super().filter_step(band, x, w1, w2, coef)
        # band 0 loses bit 1 of the low-byte partial product of a1*w1
        b0, b1, b2, a1, a2 = coef
        a1w1 = (a1 >> 8) * w1 * 256 + ((a1 & 0xFF) * w1 & ~2)
        w = m.sat16((((x << 14) - a1w1 - a2 * w2) + (1 << 13)) >> 14)
        y = m.sat16(((b0 * w + b1 * w1 + b2 * w2) + (1 << 13)) >> 14)
        return w, y, (y * y) >> 14

    def start_pulse(self):
        super().start_pulse()
        if "b1_bit13" in self.variant:
            self.active = self.active.copy()
            self.active.coefficients[4][1] = m.signed16(self.active.coefficients[4][1] & ~0x2000)


class Case:
    def __init__(self, name, flags=0, bands=BANDS, variant=()):
        self.name = name
        self.flags = flags
        self.model = (FaultyModel if variant else m.DasFrontend)(bands, variant)
        keep_last_pulses(self.model)
        self.stimulus = [(OP_HEADER << 36) | flags]
        self.expected = []
        self.segment_frames = 0
        self.beats = 0

    def op(self, code, value=0):
        self.stimulus.append((code << 36) | (value & 0xF_FFFF_FFFF))

    def beat(self, data, last=0, config=0, gap=0):
        if gap > 0xFFFF:
            self.idle(gap)
            gap = 0
        self.op(OP_BEAT, (gap << 20) | (config << 17) | (last << 16) | (data & 0xFFFF))
        self.beats += 1
        for tlast, word in self.model.beat(data, last, config):
            self.expected.append((EXP_WORD << 36) | (tlast << 32) | word)
            if tlast:
                self.segment_frames += 1

    def write(self, address, value, gap=0):
        self.beat(address, 0, 1, gap)
        self.beat(value, 1, 1)

    def sync(self, gap=2):
        for k in range(SYNC_BEATS):
            self.beat(0x7FFF if k % 2 else 0x8000, int(k == SYNC_BEATS - 1), gap=gap if k == 0 else 0)

    def pulse(self, samples, gap=0, inserts=None, end=True, pauses=None):
        inserts = inserts or {}
        pauses = pauses or {}
        for p, x in enumerate(samples):
            for data, last in inserts.get(p, ()):
                self.beat(data, last, 1)
            self.beat(x, int(end and p == len(samples) - 1), gap=gap if p == 0 else pauses.get(p, 0))

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def tready(self, percent):
        self.op(OP_TREADY, percent)

    def core_reset(self, expect_held=False):
        self.op(OP_CORE_RESET, (1 << 32) | (int(expect_held) << 16) | RESET_NS)
        self.expected.append(EXP_SEGMENT << 36)
        self.model.reset()
        self.segment_frames = 0

    def event_reset(self, lossy=True):
        frames = self.segment_frames if lossy else 0
        self.op(OP_EVENT_RESET, (frames << 16) | RESET_NS)

    def both_resets(self, offset=None, ends=True):
        if offset is not None:
            self.op(OP_BOTH_RESETS, (3 << 32) | ((offset & 0xFFFF) << 16) | RESET_NS)
        else:
            self.op(OP_BOTH_RESETS, (int(ends) << 32) | RESET_NS)
        if ends:
            self.expected.append(EXP_SEGMENT << 36)
        self.model.reset()
        self.segment_frames = 0

    def words(self):
        return [e for e in self.expected if (e >> 36) == EXP_WORD]

    def records(self):
        return [e & 0xFFFF_FFFF for e in self.words() if not (e >> 32) & 1]

    def save(self, directory):
        self.op(OP_END)
        self.expected.append(EXP_END << 36)
        for suffix, lines in (("stim", self.stimulus), ("expect", self.expected)):
            path = os.path.join(directory, f"{self.name}.{suffix}")
            with open(path, "w") as handle:
                handle.write("// generated by model/gen_cases.py, do not edit\n")
                for value in lines:
                    handle.write(f"{value:010x}\n")


def configure(case, registers=None, bands=None):
    for address, value in (registers or {}).items():
        case.write(address, value)
    for band, coefficients in (bands or {}).items():
        for k, value in enumerate(coefficients):
            case.write(m.COEFFICIENT_BASE + 8 * band + k, value & 0xFFFF)


def keep_last_pulses(model):
    """Keeps the settings and cells of every frame's last pulse in model.last_pulses."""
    if hasattr(model, "last_pulses"):
        return
    finish = model.finish_frame
    model.last_pulses = []

    def finish_and_keep():
        model.last_pulses.append((model.active.copy(), list(model.cells)))
        return finish()

    model.finish_frame = finish_and_keep


# SIGNALS

class Fiber:
    """Strain rate per position and pulse: offset, noise and slow-time tones."""

    def __init__(self, seed, noise=20, offset=150):
        self.rng = random.Random(seed)
        self.noise = noise
        self.offset = [self.rng.randint(-offset, offset) for _ in range(m.POSITIONS)]
        self.tones = {}
        self.overrides = {}
        self.pulse = 0

    def tone(self, position, frequency, amplitude, start=0, stop=None, scale=None):
        phase = self.rng.random() * 2 * math.pi
        self.tones.setdefault(position, []).append((frequency, amplitude, start, stop, phase, scale))

    def samples(self, length):
        values = []
        n = self.pulse
        for p in range(length):
            x = self.offset[p % m.POSITIONS] + self.rng.randint(-self.noise, self.noise)
            for frequency, amplitude, start, stop, phase, scale in self.tones.get(p, ()):
                if n >= start and (stop is None or n < stop):
                    gain = scale(n) if scale else 1.0
                    x += round(amplitude * gain * math.sin(2 * math.pi * frequency * n + phase))
            if (p, n) in self.overrides:
                x = self.overrides[(p, n)]
            values.append(m.sat16(x))
        self.pulse += 1
        return values


FREQUENCIES = (0.05, 0.125, 0.2, 0.3, 0.4)


def resonator_bank(bands, radius=0.85):
    return {b: m.resonator(FREQUENCIES[b], radius) for b in range(bands)}


def frame(case, fiber, length, pulses=16, gap=2, lengths=None, gaps=None, inserts=None, pauses=None):
    for k in range(pulses):
        size = lengths[k] if lengths else length
        pause = gaps[k] if gaps else gap
        case.pulse(fiber.samples(size), gap=pause, inserts=(inserts or {}).get(k), pauses=(pauses or {}).get(k))


# SUMMARIES

def longest_run(records):
    best = run = 0
    previous = None
    for word in records:
        position = word >> 22
        run = run + 1 if previous is not None and position == previous + 1 else 1
        best = max(best, run)
        previous = position
    return best


def frame_records(case):
    counts = []
    current = 0
    for entry in case.words():
        if (entry >> 32) & 1:
            counts.append(current)
            current = 0
        else:
            current += 1
    return counts
