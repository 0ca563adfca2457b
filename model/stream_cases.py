import math

import das_model as m
from case_builder import (BANDS, FLAG_DROPS, FREQUENCIES, OP_BEAT, OP_KEPT, OP_TREADY, Case, Fiber, configure, frame,
                          keep_last_pulses, resonator_bank)

FIFO_WORDS = 50          # 48 FIFO entries and the two-word output slice
TAIL_POSITIONS = 16      # positions of a pulse decided after a write behind its last beat
LONG_SYNC = 1100         # beats of the pulse discarded after the reset
ROLLOVER_BAND = 1
ROLLOVER_POSITION = 90
ROLLOVER_FRAMES = 3
ROLLOVER_GAIN = 2.5
BOUNDARY_SCALE = 0x18


def masks(settings, cells):
    result = {}
    for b in range(BANDS):
        events = m.detect([c[1][b] for c in cells], [c[2][b] for c in cells], [c[3] for c in cells],
                          settings.censor_shift, settings.temporal_scale, settings.spatial_scale)
        for cell, event in zip(cells, events):
            if event:
                result[cell[0]] = result.get(cell[0], 0) | 1 << b
    return result


def tail_masks(settings, cells):
    tail = cells[-1][0] + 1 - TAIL_POSITIONS
    return {p: mask for p, mask in masks(settings, cells).items() if p >= tail}


# RECORDS DRAIN

DRAIN_WRITES = ({0x05: 0xC0}, {0x05: 0x10}, {0x05: 0xC0, 0x03: 1}, {0x05: 0x10, 0x03: 4}, {0x04: 0x60},
                {0x04: 0x18, 0x05: 0x20})


def records_drain(writes=DRAIN_WRITES):
    """Scale and censor writes right behind a frame's last beat, with the next frame at once."""
    case = Case("records_drain")
    keep_last_pulses(case.model)
    case.boundaries = []
    fiber = Fiber(131, noise=1500)
    length = 128
    for position in range(96, length):
        level = 1200 + 37 * (position * 7 % 16)
        fiber.tone(position, FREQUENCIES[position % 3], level, start=16,
                   scale=lambda n: 1.0 + 0.35 * ((n // 16) % 3))
    for position, band in ((30, 1), (64, 4)):
        fiber.tone(position, FREQUENCIES[band], 2500, start=16)
    configure(case, {0x02: 2, 0x04: 0x20, 0x05: 0x20}, resonator_bank(BANDS))
    case.sync()
    frame(case, fiber, length)

    for registers in writes:
        frame(case, fiber, length, pulses=15)
        case.pulse(fiber.samples(length), gap=2)
        case.boundaries.append(len(case.model.frames) - 1)
        for address, value in registers.items():
            case.write(address, value)
        case.pulse(fiber.samples(length), gap=0)
        frame(case, fiber, length, pulses=15)
    case.idle(600)
    return case


def drain_problems(case):
    """Writes behind a last beat must change that frame's tail if they acted early: some through the
    spatial test and the windows alone, which the detectors decide during the tail."""
    problems = []
    exposed = spatial = 0
    for index in case.boundaries:
        settings, cells = case.model.last_pulses[index]
        following, _ = case.model.last_pulses[index + 1]
        windows = settings.copy()
        windows.spatial_scale = following.spatial_scale
        windows.censor_shift = following.censor_shift
        old = tail_masks(settings, cells)
        exposed += old != tail_masks(following, cells)
        spatial += old != tail_masks(windows, cells)
    if exposed < 4 or spatial < 3:
        problems.append(f"records_drain: writes behind a last beat change that frame's last 16 positions at "
                        f"{exposed} boundaries, {spatial} through the spatial test alone")
    if sum(1 for f in case.model.frames if f["records"]) < 6:
        problems.append("records_drain: fewer than six frames with records")
    return problems


# BOUNDARIES

def rollover_samples(frames, first, later, pulses=16):
    """A band tone at one position, quiet in the first frames and loud in the last one."""
    samples = []
    for n in range(frames * pulses):
        amplitude = first if n < (frames - 1) * pulses else later
        samples.append(round(amplitude * math.sin(2 * math.pi * FREQUENCIES[ROLLOVER_BAND] * n + 0.3)))
    return samples


def position_frames(samples, coefficients, settings, pulses=16):
    """Final energy, background, loaded bit and accumulator before the last pulse, per frame."""
    dc = w1 = w2 = acc = background = loaded = 0
    result = []
    for n, x in enumerate(samples):
        s = m.dc_free_sample(x, dc)
        dc = m.dc_update(x, dc, settings.dc_shift)
        first = n % pulses == 0
        last = n % pulses == pulses - 1
        w, _, energy = m.filter_step(s, w1, w2, coefficients)
        w2, w1 = w1, w
        total = min(0xFFFF, (0 if first else acc) + energy)
        if last:
            result.append((total, background, loaded, acc))
            background = m.background_update(total, background, loaded, settings.bg_shift)
            loaded = 1
            acc = 0
        else:
            acc = total
    return result


def rollover_bank():
    bank = resonator_bank(BANDS)
    bank[ROLLOVER_BAND] = m.resonator(FREQUENCIES[ROLLOVER_BAND], 0.85, gain=ROLLOVER_GAIN)
    return bank


def rollover_amplitudes(scale):
    """Amplitudes whose last frame carries the accumulator past 32,767 before the last pulse and gives
    an event that an accumulator without bit 15 would not."""
    settings = m.Settings(BANDS)
    coefficients = rollover_bank()[ROLLOVER_BAND]
    for first in range(500, 4000, 100):
        for later in range(first, 16000, 20):
            frames = position_frames(rollover_samples(ROLLOVER_FRAMES, first, later), coefficients, settings)
            energy, background, _, before_last = frames[-1]
            if (before_last >= 0x8000 and energy < 0xFFFF and 16 * energy > scale * background
                    and 16 * (energy - 0x8000) <= scale * background):
                return first, later
    raise RuntimeError("no amplitudes carry the accumulator past bit 15")


def boundaries(boundary_gap=0, bubbles=True, last_gaps=(2, 2, 2)):
    """A discarded pulse past position 1023 after the reset, frames that follow each other with no gap
    and no write pending, bubbles behind each band's event cells, and an accumulator past bit 15."""
    case = Case("boundaries")
    keep_last_pulses(case.model)
    fiber = Fiber(137, noise=40)
    length = 128
    cells = ((24, 0), (40, 1), (56, 2), (72, 3), (88, 4), (104, 4), (33, 2), (61, 0))
    for position, band in cells:
        fiber.tone(position, FREQUENCIES[band], 2600, start=16, scale=lambda n: 1.0 + 0.3 * (n // 16))
    first, later = rollover_amplitudes(BOUNDARY_SCALE)
    for n, x in enumerate(rollover_samples(ROLLOVER_FRAMES, first, later)):
        fiber.overrides[(ROLLOVER_POSITION, n)] = x
    configure(case, {0x04: BOUNDARY_SCALE}, rollover_bank())

    # discarded pulse longer than the position range
    case.pulse([0x1234 if k % 2 else -0x1234 for k in range(LONG_SYNC)], gap=2)

    # frames 0 to 2, then three boundaries with no gap; these gaps put every frame start on its parity
    for _ in range(ROLLOVER_FRAMES):
        frame(case, fiber, length)
    case.direct_boundaries = []
    for gap in last_gaps:
        frame(case, fiber, length, pulses=15)
        case.pulse(fiber.samples(length), gap=gap)
        case.direct_boundaries.append((len(case.model.frames), len(case.stimulus)))
        frame(case, fiber, length, gaps=[boundary_gap] + [2] * 15)

    # one idle cycle behind each event cell's leading edge, 18 cells on
    case.bubble_cells = [p for p, _ in cells] if bubbles else []
    frame(case, fiber, length, pauses={15: {p + 19: 1 for p in case.bubble_cells}})
    case.idle(600)
    return case


def boundary_problems(case):
    problems = []
    lines = case.stimulus
    followed = [frame_index for frame_index, line in case.direct_boundaries
                if lines[line] >> 36 == OP_BEAT and lines[line - 1] >> 36 == OP_BEAT and (lines[line] >> 20) & 0xFFFF == 0]
    if not any(case.model.frames[index]["records"] for index in followed):
        problems.append("boundaries: no frame that follows the previous one with no gap and no write has records")
    discarded = 0
    for line in lines[1:]:
        if line >> 36 == OP_BEAT and not (line >> 17) & 1:
            discarded += 1
            if (line >> 16) & 1:
                break
    if discarded <= m.POSITIONS:
        problems.append(f"boundaries: the pulse discarded after the reset has {discarded} beats")
    last_settings, last_cells = case.model.last_pulses[-1]
    bands = set()
    for p, mask in masks(last_settings, last_cells).items():
        if p in case.bubble_cells:
            bands |= {b for b in range(BANDS) if mask >> b & 1}
    if bands != set(range(BANDS)):
        problems.append(f"boundaries: bubbles follow event cells of bands {sorted(bands)} only")
    rollover = [c for settings, cells in case.model.last_pulses for c in cells
                if c[0] == ROLLOVER_POSITION and c[1][ROLLOVER_BAND] >= 0x8000]
    if not rollover:
        problems.append("boundaries: the rollover position never reaches 32,768")
    return problems


# STALL PATTERNS

def stall_patterns(errors=300):
    """A full FIFO under each kind of event_tready that the interface allows."""
    case = Case("stall_patterns", FLAG_DROPS)
    keep_last_pulses(case.model)
    fiber = Fiber(139)
    for position in range(16, 1024):
        fiber.tone(position, FREQUENCIES[position % BANDS], 1500, start=16)
    configure(case, {0x04: 0x00, 0x05: 0x00}, resonator_bank(BANDS))
    case.sync()
    short = [64] * 15
    case.sections = []

    def long_frame(errors=0):
        inserts = {15: {100 + 3 * k: [(0x02, 0)] for k in range(errors)}}
        frame(case, fiber, 0, lengths=short + [1024], inserts=inserts)

    def section(name, build, kept=False):
        start = len(case.model.frames)
        build()
        case.sections.append((name, start, len(case.model.frames)))
        if kept:
            case.op(OP_KEPT, (FIFO_WORDS - 1 << 16) | start)

    long_frame()
    case.idle(3000)

    # held low from an empty FIFO over four frames: the summaries merge, the dropped count
    # saturates at 2,047 and the error count at 511
    def held():
        case.tready(0)
        long_frame()
        long_frame()
        long_frame(errors=errors)
        long_frame(errors=errors)
        case.idle(300)
        case.tready(100)
        case.idle(3000)

    section("held", held, kept=True)

    # held low while the FIFO still holds the previous frame's words
    def partly_filled():
        case.tready(100)
        long_frame()
        case.tready(0)
        long_frame()
        case.idle(300)
        case.tready(100)
        case.idle(3000)

    section("partly filled", partly_filled)

    # single cycles high, bursts, and random cycles
    for name, high, period, percent in (("single", 1, 9, 0), ("bursts", 24, 400, 0), ("random", 0, 0, 15)):
        def patterned(high=high, period=period, percent=percent):
            case.op(OP_TREADY, (high << 24) | (period << 12) | percent)
            long_frame()
            long_frame()
            case.idle(300)
            case.tready(100)
            case.idle(3000)

        section(name, patterned)
    case.idle(600)
    return case


def stall_problems(case):
    problems = []
    frames = case.model.frames
    for name, start, stop in case.sections:
        if sum(f["records"] for f in frames[start:stop]) < 4 * FIFO_WORDS:
            problems.append(f"stall_patterns: section {name} has too few records to fill the FIFO")
    held = next(section for section in case.sections if section[0] == "held")
    records = [f["records"] for f in frames[held[1]:held[2]]]
    errors = [f["errors"] for f in frames[held[1]:held[2]]]
    if sum(records[1:]) <= m.DROPPED_MAX:
        problems.append("stall_patterns: the merged summaries' dropped records do not saturate")
    if sum(errors[-2:]) <= m.ERRORS_MAX:
        problems.append("stall_patterns: the merged summaries' input errors do not saturate")
    return problems


RUNS = {
    "records_drain": records_drain,
    "boundaries": boundaries,
    "stall_patterns": stall_patterns,
}


def problems(cases):
    return (drain_problems(cases["records_drain"]) + boundary_problems(cases["boundaries"])
            + stall_problems(cases["stall_patterns"]))
