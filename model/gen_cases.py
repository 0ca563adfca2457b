#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coincidence_cases
import das_model as m
import detector_cases
import long_pulse_cases
import short_frame_cases
import stream_cases
from case_builder import *  # noqa: F401,F403

BUBBLE_BAND = 3
BUBBLE_AFTER = 5
TAG_POSITION = 70
TAG_LENGTH = 80
ALTERNATE_START = 20
CONFIG_PULSES = 84
# core cycles a pulse at full load in the 140 MHz grade: 1,024 positions at 100 kHz
SUSTAINED_1400_PERIOD = 1400


# RUNS

def sustained(name="sustained", pulse_period=PULSE_PERIOD):
    case = Case(name, FLAG_THROUGHPUT | FLAG_STALL_LIMIT)
    fiber = Fiber(11)
    for position, band, amplitude in ((100, 0, 3000), (333, 1, 2500), (600, 2, 2000), (901, 3, 2500),
                                      (1023, 0, 3000), (0, 1, 2500), (517, 2, 1800)):
        fiber.tone(position, FREQUENCIES[band], amplitude, start=16)
    fiber.tone(450, FREQUENCIES[1], 700, scale=lambda n: 1.0 if n < 16 else 3.0)
    fiber.tone(780, FREQUENCIES[3], 900, scale=lambda n: 1.0 if n < 16 else 2.5)
    configure(case, bands=resonator_bank(BANDS))
    case.sync()
    case.idle(100)
    case.op(OP_MARK_START)
    for k in range(32):
        case.op(OP_SCHEDULE, k * pulse_period)
        case.pulse(fiber.samples(1024))
    case.op(OP_MARK_STOP, 32 * pulse_period)
    case.idle(400)
    return case


def sustained_1400():
    """The sustained load paced at 1,400 core cycles a pulse: full load at 140 MHz (100 kHz pulse rate).
    The testbench runs it at a 7.142 ns core period; it is not one of the twelve runs at 8 ns."""
    return sustained("sustained_1400", SUSTAINED_1400_PERIOD)


def idle():
    case = Case("idle", FLAG_IDLE_WINDOW)
    configure(case, {0x00: 64, 0x04: 0x28}, resonator_bank(BANDS))
    case.idle(200)
    case.op(OP_MARK_START)
    case.idle(10000)
    case.op(OP_MARK_STOP)
    return case


def rounding_edge(fiber):
    # Position 1 carries a band 0 tone that rises in frame 4. Sample 78 sets the
    # state so that pulse 79's a1*w1 term sits at a rounding step of w, with
    # bit 1 of its low partial product set, and sample 83 puts frame 4's band 0
    # energy at exactly twice its background, so one LSB decides the record.
    for n in range(CONFIG_PULSES):
        amplitude = 4500 if n >= CONFIG_PULSES - 16 else 3000
        fiber.overrides[(1, n)] = round(amplitude * math.sin(2 * math.pi * FREQUENCIES[0] * n))
    fiber.overrides[(1, 78)] += 2010
    fiber.overrides[(1, 83)] = 17012


def config_changes(variant=()):
    case = Case("config", variant=variant)
    fiber = Fiber(23)
    for position, band in ((20, 0), (50, 1), (77, 2), (110, 3)):
        fiber.tone(position, FREQUENCIES[band], 2500, start=16, scale=lambda n: 1.0 + (n % 16) / 8)
    fiber.tone(95, FREQUENCIES[0], 1500, scale=lambda n: 1.0 + 0.5 * (n // 16))
    rounding_edge(fiber)
    configure(case, {0x02: 3}, resonator_bank(BANDS))
    case.sync()
    length = 128

    # frame 0 loads backgrounds; a mid-frame write lands in frame 1
    frame(case, fiber, length, pulses=6)
    case.write(0x00, 20)
    case.write(0x05, 0x20)
    frame(case, fiber, length, pulses=10)

    # frame 1 has 20 pulses; clamped values written with no gap before frame 2
    frame(case, fiber, length, pulses=20)
    case.write(0x00, 0x0000)
    case.write(0x01, 0xFFFF)
    case.write(0x02, 0x0000)
    case.write(0x03, 0x0009)
    case.write(0x04, 0x0123)
    case.write(0x06, 0x1234)
    case.write(0x15, 0x4000)
    case.write(0x30, 0x4000)
    case.write(0x31, 0xE000)

    # frame 2: address beat inside a pulse, then a lone value beat, then good writes
    # The frame's first beat waits for the copy with an idle cycle behind it.
    frame(case, fiber, length, pulses=3, pauses={0: {1: 1}})
    case.pulse(fiber.samples(length), gap=2, inserts={40: [(0x04, 0)]})
    case.beat(0x0010, 1, 1)
    case.write(0x04, 0x20)
    frame(case, fiber, length, pulses=5)
    case.write(0x03, 2)
    case.write(0x01, 6)

    # split pairs: address then position beat, address then address
    case.beat(0x02, 0, 1, gap=3)
    case.pulse(fiber.samples(length))
    case.beat(0x05, 0, 1)
    case.write(0x02, 5)
    frame(case, fiber, length, pulses=6)

    # frame 3 and 4 with the corrected settings, new coefficients for band 1
    frame(case, fiber, length, pulses=8)
    configure(case, bands={1: m.resonator(0.25, 0.8)})
    frame(case, fiber, length, pulses=8)

    # After a pause, an unmapped write alone holds frame 4's first beat, which
    # follows its value beat with no gap.
    case.idle(60)
    case.write(0x06, 0)
    frame(case, fiber, length, pulses=16, gaps=[0] + [2] * 15)
    case.idle(600)
    return case


def lengths():
    case = Case("lengths", FLAG_STALL_LIMIT)
    fiber = Fiber(31)
    for position, band in ((10, 0), (40, 1), (64, 2), (300, 3), (1022, 1)):
        fiber.tone(position, FREQUENCIES[band], 2500, start=16)
    configure(case, {0x05: 0x28}, resonator_bank(BANDS))
    case.sync()
    # gaps inside a last pulse leave bubbles in the detector line
    plans = [
        ([64, 65, 1024] * 5 + [65], [0, 1, 2] * 5 + [0], 0, {}),
        ([1024, 65, 64, 1023, 333, 127, 65, 64] * 2, [1, 0, 2, 0, 1, 2, 0, 0] * 2, 3000, {15: {5: 1, 30: 3}}),
        ([65, 64] * 7 + [64, 1030], [2, 0] * 8, 1, {}),
        ([999, 64, 65, 1024] * 4, [0, 0, 1, 2] * 4, 4000, {15: {20: 1, 290: 2, 1000: 4}, 3: {500: 1}}),
        ([127, 65] * 8, [0, 1] * 8, 0, {15: {30: 2, 50: 40}}),
    ]
    for sizes, gaps, after, pauses in plans:
        frame(case, fiber, 0, lengths=sizes, gaps=gaps, pauses=pauses)
        if after:
            case.idle(after)
    case.idle(600)
    return case


def stall():
    case = Case("stall", FLAG_DROPS)
    fiber = Fiber(41)
    for position in range(20, 120):
        fiber.tone(position, FREQUENCIES[0], 2000, start=16, scale=lambda n: 1.0 + 0.25 * (n // 16))
    configure(case, {0x04: 0x08, 0x05: 0x08}, resonator_bank(BANDS))
    case.sync()
    length = 128
    frame(case, fiber, length)
    frame(case, fiber, length)
    case.idle(1500)

    # frame 2 starts on an empty FIFO with event_tready low: two records in the
    # slice and 47 in the FIFO are kept, the summary takes the last entry
    case.tready(0)
    for _ in range(4):
        frame(case, fiber, length)
    case.idle(200)
    case.tready(100)
    frame(case, fiber, length)
    case.tready(50)
    for _ in range(3):
        frame(case, fiber, length)
    case.tready(10)
    frame(case, fiber, length)
    case.tready(100)
    frame(case, fiber, length)
    case.idle(1500)

    # frame 12 does the same with records at every other position, so each
    # record meets the FIFO with no write in the cycle before
    fiber.tones = {}
    for position in range(ALTERNATE_START, length, 2):
        fiber.tone(position, FREQUENCIES[0], 2000, start=fiber.pulse, scale=lambda n: 1.0 + 0.25 * (n // 16))
    frame(case, fiber, length)
    case.idle(1500)
    case.tready(0)
    frame(case, fiber, length)
    frame(case, fiber, length)
    case.idle(200)
    case.tready(100)
    frame(case, fiber, length)
    case.idle(600)
    case.op(OP_KEPT, (49 << 16) | 2)
    case.op(OP_KEPT, (49 << 16) | 13)
    return case


def core_reset(variant=()):
    case = Case("core_reset", variant=variant)
    fiber = Fiber(53)
    for position, band in ((30, 0), (90, 1), (150, 2), (210, 3)):
        fiber.tone(position, FREQUENCIES[band], 2500, start=16)
    configure(case, bands=resonator_bank(BANDS))
    case.sync()
    length = 256

    # slice stalled with records of frame 1 when the reset hits frame 2
    frame(case, fiber, length)
    frame(case, fiber, length, pulses=15)
    case.tready(0)
    frame(case, fiber, length, pulses=1)
    case.pulse(fiber.samples(length), gap=2)
    samples = fiber.samples(length)
    case.pulse(samples[:100], gap=2, end=False)
    case.core_reset(expect_held=True)
    for k, x in enumerate(samples[100:]):
        case.beat(x, int(k == length - 101))
    case.idle(400)
    case.tready(100)

    # second segment: settings are back to reset values
    fiber.tones = {}
    for position, band in ((45, 0), (130, 1), (222, 0)):
        fiber.tone(position, FREQUENCIES[band], 3000, start=fiber.pulse + 16, stop=fiber.pulse + 96)
    for position, band in ((60, 2), (170, 3)):
        fiber.tone(position, FREQUENCIES[band], 3000, start=fiber.pulse + 56)
    configure(case, bands=resonator_bank(BANDS))
    frame(case, fiber, length)
    frame(case, fiber, length)
    case.idle(3000)

    # empty FIFO with advanced pointers, reset in mid-pulse
    frame(case, fiber, length, pulses=3)
    samples = fiber.samples(length)
    case.pulse(samples[:77], gap=2, end=False)
    case.core_reset()
    for k, x in enumerate(samples[77:]):
        case.beat(x, int(k == length - 78))
    configure(case, {0x00: 17}, bands=resonator_bank(BANDS))
    frame(case, fiber, length, pulses=17)
    frame(case, fiber, length, pulses=17)
    case.idle(600)
    return case


def event_reset():
    case = Case("event_reset", FLAG_DROPS)
    fiber = Fiber(67)
    for position in range(20, 240, 4):
        fiber.tone(position, FREQUENCIES[1], 2500, start=16, scale=lambda n: 1.0 + 0.3 * (n // 16))
    configure(case, {0x04: 0x10, 0x05: 0x10}, resonator_bank(BANDS))
    case.sync()
    length = 256

    # mid-burst: reset once a few words of frame 1 are out
    frame(case, fiber, length)
    case.tready(40)
    frame(case, fiber, length)
    case.op(OP_WAIT_WORDS, 5)
    case.event_reset()
    case.idle(1500)
    case.tready(100)
    frame(case, fiber, length)
    frame(case, fiber, length)

    # standby: FIFO empty, write gate closed
    case.idle(4000)
    case.event_reset(lossy=False)
    case.idle(300)
    frame(case, fiber, length)
    frame(case, fiber, length)
    case.idle(600)
    return case


def both_resets():
    case = Case("both_resets")
    fiber = Fiber(79)
    length = 64
    offsets = list(range(-12, 4))

    for iteration in range(len(offsets) + 2):
        case.sync()
        errors = iteration + 1
        inserts = {3: {10 + k: [(0x03, 0)] for k in range(errors)}}
        frame(case, fiber, length, inserts=inserts)
        if iteration == 0:
            case.op(OP_CALIBRATE)
            case.op(OP_WAIT_WORDS, 1)
            case.idle(100)
            case.both_resets()
        elif iteration <= len(offsets):
            case.both_resets(offsets[iteration - 1])
        else:
            case.idle(300)
    return case


def saturation(variant=()):
    case = Case("saturation", variant=variant)
    fiber = Fiber(89, noise=10, offset=0)
    length = 256
    tests = {30: (-2, 32767), 60: (-2, -32768), 90: (2, 32767), 120: (2, -32768),
             150: (400, -32768), 180: (400, 32767), 210: (-400, 32767), 240: (-400, -32768)}
    for position, (load, rail) in tests.items():
        fiber.overrides[(position, 30)] = load
        fiber.overrides[(position, 31)] = rail
        for n in range(48):
            fiber.overrides.setdefault((position, n), 0)
    for n in range(32, 48):
        fiber.overrides[(15, n)] = 30000 if (n // 2) % 2 else -30000
        fiber.overrides[(200, n)] = -32768
    configure(case, {0x01: 2}, {0: (0x4000, 0, 0, 0, 0), 1: m.resonator(0.25, 0.98, gain=8.0),
                                2: m.resonator(0.05, 0.95, gain=4.0), 3: (0x7FFF, 0x7FFF, 0x7FFF, 0, 0)})
    case.sync()
    for _ in range(3):
        frame(case, fiber, length)
    case.idle(600)
    return case


def background(variant=()):
    case = Case("background", variant=variant)
    fiber = Fiber(97, noise=15)
    fiber.tone(300, 0.125, 2500)
    fiber.tone(420, 0.25, 2500)
    fiber.tone(460, 0.125, 3000, start=48)
    bands = {0: m.resonator(0.125, 0.7), 1: m.resonator(0.25, 0.7)}
    configure(case, {0x04: 0x18}, bands)
    case.sync()
    frame(case, fiber, 256)
    frame(case, fiber, 512)
    frame(case, fiber, 0, lengths=[512] * 15 + [256])
    frame(case, fiber, 0, lengths=[256] + [512] * 15)
    frame(case, fiber, 512)
    case.idle(600)
    return case


def random_mix(seed=1):
    case = Case("random", FLAG_DROPS)
    rng = random.Random(seed)
    fiber = Fiber(seed * 1000 + 7)
    for _ in range(60):
        band = rng.randrange(BANDS)
        fiber.tone(rng.randrange(400), FREQUENCIES[band], rng.randint(800, 4000),
                   start=rng.choice((0, 0, 16, 32, 48)))
    configure(case, {0x04: 0x10, 0x05: 0x20}, resonator_bank(BANDS))
    case.sync()
    for _ in range(6):
        if rng.random() < 0.5:
            case.write(0x00, rng.randint(16, 19))
        pulses = case.model.shadow.frame_pulses
        for k in range(pulses):
            size = rng.choice((64, 65, 100, 127, 256, 333, 400, rng.randint(64, 400)))
            if k == pulses - 1:
                size = rng.randint(380, 420)
            inserts = {}
            pauses = {}
            if rng.random() < 0.05:
                inserts[rng.randrange(1, size)] = [(rng.randrange(0x40), rng.randrange(2))]
            if rng.random() < 0.15:
                pauses[rng.randrange(1, size)] = rng.randint(1, 6)
            case.pulse(fiber.samples(size), gap=rng.choice((0, 0, 1, 2, 3, 17, 200)), inserts=inserts, pauses=pauses)
            if rng.random() < 0.1:
                address = rng.choice((0x01, 0x02, 0x03, 0x04, 0x05, 0x11, 0x1A, 0x22, 0x06))
                if address in (0x04, 0x05):
                    value = rng.randint(0x08, 0x40)
                elif address < 0x10:
                    value = rng.choice((rng.randrange(16), rng.randrange(0x10000)))
                else:
                    value = rng.randint(-3000, 3000)
                case.write(address, value)
            if rng.random() < 0.03:
                case.beat(rng.randrange(0x40), rng.randrange(2), 1)
            if rng.random() < 0.08:
                case.tready(rng.choice((0, 20, 50, 90, 100)))
    case.tready(100)
    case.idle(600)
    return case


def bubble(variant=()):
    case = Case("bubble", variant=variant)
    keep_last_pulses(case.model)
    fiber = Fiber(101, noise=15)
    fiber.tone(1, FREQUENCIES[3], 1200, start=16)
    fiber.tone(5, FREQUENCIES[3], 2500, start=16)
    configure(case, bands={3: m.resonator(FREQUENCIES[3], 0.85)})
    case.sync()

    # In frame 1's last pulse, position 5 is followed by a bubble. Cell 1 raises
    # a band 3 event only while its leading window (cells 4 to 19) holds cell 5
    # once, so a window that also takes the held energy at the bubble drops it.
    frame(case, fiber, 64)
    frame(case, fiber, 64, pauses={15: {BUBBLE_AFTER + 1: 1}})

    # Positions 64 to 79 are last seen in frame 2, skip frames 3 to 5 and come
    # back in frame 6 after its first pulse, so only the frame tag restarts
    # their counts. Tags that ignore bit 2 take frame 6 for frame 2.
    frame(case, fiber, TAG_LENGTH)
    for _ in range(3):
        frame(case, fiber, 64)
    fiber.tone(TAG_POSITION, FREQUENCIES[3], 2500, start=fiber.pulse)
    frame(case, fiber, 0, lengths=[64] + [TAG_LENGTH] * 15)
    case.idle(600)
    return case


# FIRST POSITION

FIFO_WORDS = 50        # 48 FIFO entries and the two-word output slice
TAIL_POSITIONS = 16    # last positions of a pulse decided after a write behind its last beat


class BlankingFaults(FaultyModel):
    """Blanking faults of the RTL beyond the model's own variants."""

    def process(self, p, x):
        backgrounds = [self.bg[b][p] for b in range(self.bands)]
        super().process(p, x)
        # blanked positions keep their background, as if the write-back were gated
        if "blank_frozen" in self.variant and self.last and p < self.active.first_position:
            for b in range(self.bands):
                self.bg[b][p] = backgrounds[b]

    def finish_frame(self):
        # blanked cells leave the detectors' windows as zero energy
        if "blank_windows" in self.variant:
            self.cells = [(p, [0] * self.bands if p < self.active.first_position else energies, backgrounds,
                           loaded, zc) for p, energies, backgrounds, loaded, zc in self.cells]
        return super().finish_frame()


def blanking_case(name, flags=0, variant=()):
    case = Case(name, flags)
    if variant:
        case.model = BlankingFaults(BANDS, variant)
    keep_last_pulses(case.model)
    case.boundaries = []
    case.stalls = []
    return case


def burst(fiber, position, bands, amplitude, frame_index):
    for band in bands:
        fiber.tone(position, FREQUENCIES[band], amplitude, start=16 * frame_index, stop=16 * frame_index + 16)


def write_behind_last_beat(case, value):
    """FIRST_POSITION written right behind a frame's last beat. The next frame must follow with no gap."""
    case.boundaries.append((len(case.model.frames) - 1, value))
    case.write(0x07, value)


def stalled_fifo(frames, variant=()):
    """Kept and dropped records of frames decided with event_tready low from an empty FIFO and slice."""
    words = 0
    pending = False
    results = []
    for entry in frames:
        kept = dropped = 0
        for blanked in [True] * entry["blanked"] + [False] * entry["records"]:
            room = not pending and words <= FIFO_WORDS - 2
            if blanked:
                if "blank_dropped_without_room" in variant and not room:
                    dropped += 1
            elif room:
                words += 1
                kept += 1
            else:
                dropped += 1
        if not pending and words < FIFO_WORDS:
            words += 1
        else:
            pending = True
        results.append((kept, dropped, words))
    return results


def stalled(case, build):
    """Frames built with event_tready low from an empty FIFO, each to keep exactly its first records."""
    first = len(case.model.frames)
    case.tready(0)
    build()
    case.idle(200)
    case.tready(100)
    section = case.model.frames[first:]
    case.stalls.append(section)
    for index, (kept, _, _) in enumerate(stalled_fifo(section)):
        if section[index]["records"]:
            case.op(OP_KEPT, (kept << 16) | (first + index))


def config_blanking(variant=()):
    case = blanking_case("config_blanking", variant=variant)
    fiber = Fiber(113)
    for position, bands in ((40, (0, 3)), (41, (1, 4)), (42, (0, 2, 4))):
        burst(fiber, position, bands, 350, 1)
    for position in (10, 15):
        burst(fiber, position, (2,), 600, 1)
    for position, bands in ((30, (1,)), (45, (2, 4)), (55, (0,)), (65, (3,)), (113, (1, 3)), (116, (0,)),
                            (119, (2, 4))):
        burst(fiber, position, bands, 600, 2)
    for position, bands in ((55, (1,)), (65, (2,)), (119, (0, 3)), (120, (1, 4)), (121, (0, 2))):
        burst(fiber, position, bands, 600, 3)
    for position, bands in ((500, (1,)), (1021, (0, 3)), (1022, (1, 4)), (1023, (0, 2))):
        burst(fiber, position, bands, 600, 4)

    # Position 25 is blanked while its background rises, then falls quiet
    # once frame 5 unblanks it. A steady band 4 floor keeps the detectors'
    # windows above zero, so that blanked cells below 91 still hold position
    # 92 under its spatial threshold in frame 6.
    fiber.tone(25, FREQUENCIES[1], 1200, start=16, stop=80)
    fiber.tone(25, FREQUENCIES[1], 600, start=80)
    for position in range(128):
        if position != 92:
            fiber.tone(position, FREQUENCIES[4], 300)
    burst(fiber, 92, (4,), 420, 6)
    for position, bands in ((50, (1, 3)), (70, (0, 4))):
        burst(fiber, position, bands, 600, 5)

    configure(case, {0x02: 2, 0x07: 41}, resonator_bank(BANDS))
    case.sync()
    length = 128

    # frames 0 and 1 at 41, a write inside a pulse
    frame(case, fiber, length)
    frame(case, fiber, length, inserts={5: {30: [(0x07, 0), (300, 1)]}})

    # frame 2 at 41 through two writes
    frame(case, fiber, length, pulses=15)
    case.write(0x07, 100)
    case.pulse(fiber.samples(length), gap=2)
    write_behind_last_beat(case, 120)

    # frame 3 at 120, loading positions up to 1023
    frame(case, fiber, length, pulses=8, gap=0)
    case.write(0x07, 0x0400)
    frame(case, fiber, length, pulses=7)
    frame(case, fiber, 1024, pulses=1)

    # frame 4 at the clamped 1023, then 0 through address 0xFF07
    frame(case, fiber, 1024, pulses=8)
    case.write(0xFF07, 0)
    case.write(0x06, 80)
    case.write(0x87, 80)
    frame(case, fiber, 1024, pulses=8)

    # frame 5 at 0, frame 6 at 91
    frame(case, fiber, length, pulses=8)
    case.write(0x07, 91)
    frame(case, fiber, length, pulses=8)
    frame(case, fiber, length)
    case.idle(600)
    return case


def stall_blanking(variant=()):
    case = blanking_case("stall_blanking", FLAG_DROPS, variant=variant)
    fiber = Fiber(127)
    for position in range(20, 128):
        fiber.tone(position, FREQUENCIES[0], 2000, start=16, scale=lambda n: 1.0 + 0.25 * (n // 16))
    configure(case, {0x04: 0x08, 0x05: 0x08, 0x07: 60}, resonator_bank(BANDS))
    case.sync()
    length = 128

    # frame 1 at 60, events at every position from 20 on
    frame(case, fiber, length)
    frame(case, fiber, length, pulses=15)
    case.write(0x07, 50)
    case.pulse(fiber.samples(length), gap=2)
    case.idle(1500)

    # Frame 2 overflows with its unblanked records alone. Frames 3 and 4 are
    # blanked whole by the clamped 0x0400 and meet a full FIFO, so their
    # summaries are pending and merge.
    def overflow():
        frame(case, fiber, length, pulses=8)
        case.write(0x07, 0x0400)
        frame(case, fiber, length, pulses=8)
        frame(case, fiber, length)
        frame(case, fiber, length)

    stalled(case, overflow)
    frame(case, fiber, length, pulses=8)
    case.write(0x07, 80)
    frame(case, fiber, length, pulses=8)
    case.idle(1500)

    # Frame 6 keeps its 48 records at 80 and up and leaves one entry free, so
    # frame 7's blanked positions meet a FIFO without room for a record and
    # its summary takes the last entry.
    def near_full():
        frame(case, fiber, length)
        write_behind_last_beat(case, 124)
        frame(case, fiber, length, gap=0)

    stalled(case, near_full)
    frame(case, fiber, length)
    case.idle(600)
    return case


BLANKING_VARIANTS = ("blank_inclusive", "blank_dropped", "blank_immediate", "no_clamp")


def event_masks(settings, cells):
    masks = {}
    for b in range(BANDS):
        events = m.detect([c[1][b] for c in cells], [c[2][b] for c in cells], [c[3] for c in cells],
                          settings.censor_shift, settings.temporal_scale, settings.spatial_scale)
        for cell, event in zip(cells, events):
            if event:
                masks[cell[0]] = masks.get(cell[0], 0) | 1 << b
    return masks


def boundary_exposed(case):
    """True when the value written behind each boundary's last beat would change records of that frame's tail."""
    for index, value in case.boundaries:
        settings, cells = case.model.last_pulses[index]
        tail = cells[-1][0] + 1 - TAIL_POSITIONS
        if not any(p >= tail and (p < value) != (p < settings.first_position) for p in event_masks(settings, cells)):
            return False
    return bool(case.boundaries)


def blanking_problems(cases):
    problems = []
    config = cases["config_blanking"]
    frames = [(settings.first_position, event_masks(settings, cells)) for settings, cells in config.model.last_pulses]
    if not any(first and all(bin(masks.get(first + k, 0)).count("1") >= 2 for k in (-1, 0, 1))
               for first, masks in frames):
        problems.append("config_blanking: no frame has events in several bands below, at and above FIRST_POSITION")
    if not any(first == 1023 and {1022, 1023} <= set(masks) for first, masks in frames):
        problems.append("config_blanking: no events at 1022 and 1023 while FIRST_POSITION is clamped to 1023")

    for name, extra in (("config_blanking", ("blank_windows", "blank_frozen")), ("stall_blanking", ())):
        case = cases[name]
        if not boundary_exposed(case):
            problems.append(f"{name}: a write behind a last beat would change no record of that frame's tail")
        builder = RUNS[name]
        reference = builder().expected
        for variant in BLANKING_VARIANTS + extra:
            if builder(variant=(variant,)).expected == reference:
                problems.append(f"{name}: stimulus does not expose {variant}")

    sections = cases["stall_blanking"].stalls
    results = [stalled_fifo(section) for section in sections]
    if all(stalled_fifo(section, ("blank_dropped_without_room",)) == result
           for section, result in zip(sections, results)):
        problems.append("stall_blanking: no blanked position meets a FIFO without room for a record")
    if not any(dropped and entry["blanked"] for section, result in zip(sections, results)
               for entry, (_, dropped, _) in zip(section, result)):
        problems.append("stall_blanking: no frame with blanked positions overflows the FIFO")
    if not any(words == FIFO_WORDS - 1 and following["blanked"] for section, result in zip(sections, results)
               for (_, _, words), following in zip(result, section[1:])):
        problems.append("stall_blanking: no frame leaves one FIFO entry to the blanked positions of the next")
    return problems


RUNS = {
    "sustained": sustained,
    "sustained_1400": sustained_1400,
    "idle": idle,
    "config": config_changes,
    "lengths": lengths,
    "stall": stall,
    "core_reset": core_reset,
    "event_reset": event_reset,
    "both_resets": both_resets,
    "saturation": saturation,
    "background": background,
    "random": random_mix,
    "bubble": bubble,
    "config_blanking": config_blanking,
    "stall_blanking": stall_blanking,
    **stream_cases.RUNS,
    **detector_cases.RUNS,
    **coincidence_cases.RUNS,
    **long_pulse_cases.RUNS,
    **short_frame_cases.RUNS,
}


# SANITY OF THE CASES

def lead_sums_on_bubbles(energies, censor_shift, bubbles):
    """Leading sums of a window that also takes the held value at each bubble, with its line unchanged."""
    sums = []
    total = 0
    line = deque()
    for k, value in enumerate(energies):
        steps = 1 + bubbles.get(k, 0)
        for step in range(steps):
            full = len(line) == m.WINDOW
            mean = total >> 4
            entering = mean if full and value > (mean << censor_shift) else value
            total = (total - (line[0] if full else 0) + entering) & 0xFFFFF
            if step == 0:
                if full:
                    line.popleft()
                line.append(entering)
        sums.append(total)
    return sums


def decisions(energies, backgrounds, loaded, settings, lead_sums, lag_sums):
    count = len(energies)
    lead_offset = m.GUARD + m.WINDOW
    lag_offset = m.GUARD + 1
    events = []
    for p in range(count):
        lead = lead_sums[p + lead_offset] if p + lead_offset <= count - 1 else None
        lag = lag_sums[p - lag_offset] if p - lag_offset >= m.WINDOW - 1 else None
        if lead is not None and lag is not None:
            reference = (lead + lag) >> 5
        elif lead is not None or lag is not None:
            reference = (lead if lead is not None else lag) >> 4
        else:
            reference = None
        spatial = reference is not None and 16 * energies[p] > settings.spatial_scale * reference
        temporal = 16 * energies[p] > settings.temporal_scale * backgrounds[p]
        events.append(bool(loaded[p]) and temporal and spatial)
    return events


def bubble_turns_decision(case):
    """True when a leading window that advances on the bubble changes a band decision, for one or two bubbles."""
    settings, cells = case.model.last_pulses[1]
    energies = [c[1][BUBBLE_BAND] for c in cells]
    backgrounds = [c[2][BUBBLE_BAND] for c in cells]
    loaded = [c[3] for c in cells]
    sums = m.window_sums(energies, settings.censor_shift)
    expected = m.detect(energies, backgrounds, loaded, settings.censor_shift,
                        settings.temporal_scale, settings.spatial_scale)
    if decisions(energies, backgrounds, loaded, settings, sums, sums) != expected:
        return False
    for count in (1, 2):
        advanced = lead_sums_on_bubbles(energies, settings.censor_shift, {BUBBLE_AFTER: count})
        if decisions(energies, backgrounds, loaded, settings, advanced, sums) == expected:
            return False
    return True


def differs(builder, variant):
    return builder().expected != builder(variant=(variant,)).expected


def check(cases):
    problems = []
    for case in cases.values():
        counts = frame_records(case)
        if not case.flags & FLAG_DROPS and case.name != "idle":
            if max(counts, default=0) > 150 or longest_run(case.records()) > 60:
                problems.append(f"{case.name}: record bursts could overflow the FIFO without stalls")
    if not sum(frame_records(cases["sustained"])[1:]):
        problems.append("sustained: no records in the second frame")
    if cases["sustained_1400"].expected != cases["sustained"].expected:
        problems.append("sustained_1400: expected words differ from the sustained case's")
    for name in ("stall", "event_reset"):
        if max(frame_records(cases[name]), default=0) < 48:
            problems.append(f"{name}: too few records to fill the FIFO")
    background_records = {(w >> 22, w & 0x7F) for w in cases["background"].records()}
    if any(p == 300 for p, _ in background_records):
        problems.append("background: steady position 300 raised an event")
    alternate = [w >> 22 for w in cases["stall"].records() if w & 0x7F == 13][:50]
    if len(alternate) < 50 or any(b - a < 2 for a, b in zip(alternate, alternate[1:])):
        problems.append("stall: frame 13 has no 50 records at alternate positions")
    if not bubble_turns_decision(cases["bubble"]):
        problems.append("bubble: a leading window that advances on the bubble turns no band decision")
    for builder, variant in ((background, "global_loaded"), (background, "no_acc_restart"),
                             (background, "no_visit_restart"),
                             (config_changes, "no_clamp"), (config_changes, "b1_bit13"),
                             (config_changes, "a1w1_bit1"),
                             (core_reset, "no_pulse_sync"), (saturation, "wrap_dc"), (bubble, "tag_bit2")):
        if not differs(builder, variant):
            problems.append(f"{builder.__name__}: stimulus does not expose {variant}")
    problems += blanking_problems(cases)
    problems += stream_cases.problems(cases)
    problems += detector_cases.detector_problems(cases)
    problems += coincidence_cases.problems(cases)
    problems += long_pulse_cases.problems(cases)
    problems += short_frame_cases.problems(cases)
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=OUTPUT)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    cases = {name: builder() for name, builder in RUNS.items()}
    for name, case in cases.items():
        case.save(arguments.out)
        print(detector_cases.reach(case))
        if name in coincidence_cases.RUNS:
            print(coincidence_cases.reach(case))
        if name in long_pulse_cases.RUNS:
            print(long_pulse_cases.reach(case))
        if name in short_frame_cases.RUNS:
            print(short_frame_cases.reach(case))
    problems = check(cases)
    for problem in problems:
        print(f"gen_cases: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
