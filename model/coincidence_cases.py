import das_model as m
from case_builder import (BANDS, FLAG_DROPS, FREQUENCIES, OP_KEPT, Case, Fiber, configure, frame, keep_last_pulses,
                          resonator_bank)
from detector_cases import EXPECT_DEPTH, STIM_DEPTH, budget_problems

FIFO_WORDS = 50          # 48 FIFO entries and the two-word output slice
TAIL_POSITIONS = 16      # last positions of a pulse decided after a write behind its last beat
LENGTH = 128
PULSES = 32              # FRAME_PULSES of both cases
FLOOR = 400              # amplitude of the steady tone of every band at every position
BURST = 3.6              # a band's tone over a frame with an event, relative to the floor
RADIUS = 0.92
FIRST_POSITION = 30
SPACING = 8

COINCIDENCE_VARIANTS = ("no_coincidence", "coincidence_three", "coincidence_immediate", "single_dropped",
                        "no_clamp")
STALL_VARIANTS = ("no_coincidence", "coincidence_three", "single_dropped")

# Band sets by kind, taken in turn. Two-band sets include neighbours and bands two apart.
BAND_SETS = {
    1: [(0,), (1,), (2,), (3,), (4,)],
    2: [(0, 1), (3, 4), (0, 4), (1, 2), (2, 3), (0, 3), (1, 4), (0, 2), (1, 3), (2, 4)],
    3: [(0, 1, 2), (2, 3, 4), (1, 2, 3), (0, 2, 4), (0, 1, 4)],
    5: [(0, 1, 2, 3, 4)],
}
# Bands per slot: the first three slots lie below FIRST_POSITION, the last one in the tail.
SLOTS = (1, 2, 5, 1, 2, 1, 3, 5, 1, 2, 3, 1, 3, 2, 1)


def layout(index):
    """Positions of frame `index` with their bands. Each frame shifts the slots by 3 positions, so no
    position has events in two of eight frames in a row."""
    offset = (3 * index) % SPACING
    turns = {1: index, 2: 2 * index, 3: index, 5: 0}
    plan = {}
    for slot, kind in enumerate(SLOTS):
        choices = BAND_SETS[kind]
        plan[5 + offset + SPACING * slot] = choices[turns[kind] % len(choices)]
        turns[kind] += 1
    return plan


def add_tones(fiber, plans, pulses=PULSES):
    """A steady tone for every band at every position, raised by BURST over the frames of its plans."""
    raised = {}
    for index, plan in plans.items():
        for p, bands in plan.items():
            for band in bands:
                raised.setdefault((p, band), set()).add(index)
    for p in range(LENGTH):
        for band in range(BANDS):
            frames = raised.get((p, band), set())
            fiber.tone(p, FREQUENCIES[band], FLOOR,
                       scale=lambda n, frames=frames: BURST if n // pulses in frames else 1.0)


def setup(case, registers):
    configure(case, {0x00: PULSES, 0x02: 2, **registers}, resonator_bank(BANDS, RADIUS))
    case.sync()


def event_masks(settings, cells):
    masks = {}
    for b in range(BANDS):
        events = m.detect([c[1][b] for c in cells], [c[2][b] for c in cells], [c[3] for c in cells],
                          settings.censor_shift, settings.temporal_scale, settings.spatial_scale)
        for cell, event in zip(cells, events):
            if event:
                masks[cell[0]] = masks.get(cell[0], 0) | 1 << b
    return masks


def band_count(mask):
    return bin(mask).count("1")


def decisions(settings, cells):
    """(position, bands, outcome) in position order, the outcome being record, single or blanked."""
    result = []
    for p, mask in sorted(event_masks(settings, cells).items()):
        if p < settings.first_position:
            outcome = "blanked"
        elif settings.coincidence and band_count(mask) < 2:
            outcome = "single"
        else:
            outcome = "record"
        result.append((p, band_count(mask), outcome))
    return result


# REGISTER AND RECORDS

def write_behind_last_beat(case, value):
    """COINCIDENCE written right behind a frame's last beat. The next frame must follow with no gap."""
    case.boundaries.append((len(case.model.frames) - 1, value))
    case.write(0x08, value)


def coincidence(variant=()):
    case = Case("coincidence", variant=variant)
    keep_last_pulses(case.model)
    case.plans = {index: layout(index) for index in range(2, 9)}
    case.schedule = [0, 0, 0, 1, 0, 1, 1, 0, 1]
    case.boundaries = []
    fiber = Fiber(151)
    add_tones(fiber, case.plans)
    setup(case, {0x07: FIRST_POSITION})

    # frames 0 and 1 load and settle the backgrounds
    frame(case, fiber, LENGTH, pulses=PULSES)
    frame(case, fiber, LENGTH, pulses=PULSES)

    # frame 2 at 0 through a write before its last pulse
    frame(case, fiber, LENGTH, pulses=PULSES - 1)
    case.write(0x08, 1)
    frame(case, fiber, LENGTH, pulses=1)

    # frame 3 at 1, then 0 right behind its last beat
    frame(case, fiber, LENGTH, pulses=PULSES)
    write_behind_last_beat(case, 0)

    # frame 4 at 0, with an unmapped write and 0x8000 between two pulses
    frame(case, fiber, LENGTH, pulses=10, gaps=[0] + [2] * 9)
    case.write(0x06, 0x0001)
    case.write(0x08, 0x8000)
    frame(case, fiber, LENGTH, pulses=PULSES - 10)

    # frame 5 at 1, a write of 0 inside a pulse is dropped with two input errors
    frame(case, fiber, LENGTH, pulses=PULSES, inserts={12: {40: [(0x08, 0), (0x0000, 1)]}})

    # frame 6 at 1 through a write of 0, frame 7 at 0, then 2 right behind its last beat
    frame(case, fiber, LENGTH, pulses=5)
    case.write(0x08, 0)
    frame(case, fiber, LENGTH, pulses=PULSES - 5)
    frame(case, fiber, LENGTH, pulses=PULSES)
    write_behind_last_beat(case, 2)

    # frame 8 at 1
    frame(case, fiber, LENGTH, pulses=PULSES, gaps=[0] + [2] * (PULSES - 1))
    case.idle(600)
    return case


def plan_problems(case):
    """Events exactly in the planned bands, and no other, in every frame."""
    problems = []
    for index, (settings, cells) in enumerate(case.model.last_pulses):
        plan = case.plans.get(index, {})
        masks = event_masks(settings, cells)
        for p in sorted(set(masks) | set(plan)):
            bands = tuple(b for b in range(BANDS) if masks.get(p, 0) >> b & 1)
            if bands != tuple(plan.get(p, ())):
                problems.append(f"{case.name}: frame {index} position {p} has events in bands {bands}, "
                                f"planned {tuple(plan.get(p, ()))}")
    return problems


def boundary_problems(case):
    """A write behind a last beat must turn records of that frame's tail if it acted at once."""
    problems = []
    for index, value in case.boundaries:
        settings, cells = case.model.last_pulses[index]
        changed = settings.copy()
        changed.coincidence = min(value, 1)
        tail = cells[-1][0] + 1 - TAIL_POSITIONS
        if [d for d in decisions(settings, cells) if d[0] >= tail] == \
                [d for d in decisions(changed, cells) if d[0] >= tail]:
            problems.append(f"{case.name}: the write behind frame {index}'s last beat would change no record "
                            f"of its last {TAIL_POSITIONS} positions")
    return problems


def coincidence_problems(case):
    problems = plan_problems(case)
    frames = case.model.last_pulses
    values = [settings.coincidence for settings, _ in frames]
    if values != case.schedule:
        problems.append(f"{case.name}: COINCIDENCE by frame is {values}, planned {case.schedule}")

    # every band count above and below FIRST_POSITION at both values
    for value in (0, 1):
        seen = set()
        for settings, cells in frames:
            if settings.coincidence == value:
                seen |= {(count, outcome == "blanked") for _, count, outcome in decisions(settings, cells)}
        for count in (1, 2, 3, 5):
            for blanked in (False, True):
                if (count, blanked) not in seen and (count in (1, 2) or not blanked):
                    where = "below" if blanked else "at or above"
                    problems.append(f"{case.name}: no position with events in {count} bands {where} "
                                    f"FIRST_POSITION while COINCIDENCE is {value}")

    problems += boundary_problems(case)
    if any(frame["errors"] != 2 * (index == 5) for index, frame in enumerate(case.model.frames)):
        problems.append(f"{case.name}: input errors other than the two of the write inside frame 5")
    reference = case.expected
    for variant in COINCIDENCE_VARIANTS:
        if coincidence(variant=(variant,)).expected == reference:
            problems.append(f"{case.name}: stimulus does not expose {variant}")
    return problems


# FULL FIFO

def stall_plan(index):
    """Two bands at even positions and one at odd positions from 16 on, or single bands alone. The bands
    move on from frame to frame, so that no band rises at a position whose background is still high."""
    even = range(16, LENGTH, 2)
    odd = range(17, LENGTH, 2)
    if index == 3:
        return {**{p: (0, 1) for p in even}, **{p: (4,) for p in odd}}
    if index == 5:
        return {**{p: (2, 3) for p in even}, **{p: (0,) for p in odd}}
    if index == 6:
        return {p: (4,) for p in even}
    if index == 7:
        return {p: (2,) for p in odd}
    return {}


def stalled_fifo(frames, variant=()):
    """Kept and dropped records of frames decided with event_tready low from an empty FIFO and slice,
    from the outcomes of each frame in position order, and whether each summary is pending."""
    words = 0
    pending = False
    results = []
    for outcomes in frames:
        kept = dropped = 0
        for outcome in outcomes:
            room = not pending and words <= FIFO_WORDS - 2
            if outcome == "single":
                if "single_dropped_without_room" in variant and not room:
                    dropped += 1
            elif outcome == "blanked":
                continue
            elif room:
                words += 1
                kept += 1
            else:
                dropped += 1
        if not pending and words < FIFO_WORDS:
            words += 1
        else:
            pending = True
        results.append((kept, dropped, pending))
    return results


def coincidence_stall(variant=()):
    case = Case("coincidence_stall", FLAG_DROPS, variant=variant)
    keep_last_pulses(case.model)
    case.plans = {index: stall_plan(index) for index in range(8)}
    case.stalls = []
    fiber = Fiber(157)
    add_tones(fiber, case.plans)
    setup(case, {0x05: 0x18})

    def stalled(build):
        first = len(case.model.frames)
        case.tready(0)
        build()
        case.idle(200)
        case.tready(100)
        case.stalls.append(list(range(first, len(case.model.frames))))
        outcomes = [[d[2] for d in decisions(*case.model.last_pulses[index])] for index in case.stalls[-1]]
        for index, (kept, _, _) in zip(case.stalls[-1], stalled_fifo(outcomes)):
            if case.model.frames[index]["records"]:
                case.op(OP_KEPT, (kept << 16) | index)

    for _ in range(3):
        frame(case, fiber, LENGTH, pulses=PULSES)
    case.idle(1500)

    # frame 3 at 0 overflows with both kinds of position
    stalled(lambda: frame(case, fiber, LENGTH, pulses=PULSES))
    case.write(0x08, 1)
    frame(case, fiber, LENGTH, pulses=PULSES)
    case.idle(1500)

    # Frame 5 at 1 overflows with its two-band records alone. Frames 6 and 7 hold
    # single-band positions only and meet a full FIFO, so their summaries are
    # pending and merge.
    def overflow():
        for _ in range(3):
            frame(case, fiber, LENGTH, pulses=PULSES)

    stalled(overflow)
    case.idle(600)
    return case


def stall_problems(case):
    problems = plan_problems(case)
    frames = case.model.last_pulses
    sections = [[decisions(*frames[index]) for index in stall] for stall in case.stalls]
    outcomes = [[[d[2] for d in frame] for frame in section] for section in sections]
    results = [stalled_fifo(section) for section in outcomes]
    reached = set()
    for stall, section, result in zip(case.stalls, sections, results):
        for index, frame, (kept, dropped, pending) in zip(stall, section, result):
            value = frames[index][0].coincidence
            kinds = [d[2] for d in frame]
            records = [k for k, kind in enumerate(kinds) if kind == "record"]
            if not value and dropped and any(d[1] == 1 for d in frame):
                reached.add("overflow at 0")
            if value and dropped and kept and "single" in kinds[records[kept - 1] + 1:]:
                reached.add("overflow at 1")
            if value and pending and "single" in kinds and "record" not in kinds:
                reached.add("single-band positions alone on a full FIFO")
    for goal in ("overflow at 0", "overflow at 1", "single-band positions alone on a full FIFO"):
        if goal not in reached:
            problems.append(f"{case.name}: no stalled frame reaches {goal}")
    if all(stalled_fifo(section, ("single_dropped_without_room",)) == result
           for section, result in zip(outcomes, results)):
        problems.append(f"{case.name}: no single-band position meets a FIFO without room for a record")
    reference = case.expected
    for variant in STALL_VARIANTS:
        if coincidence_stall(variant=(variant,)).expected == reference:
            problems.append(f"{case.name}: stimulus does not expose {variant}")
    return problems


def reach(case):
    lines = [f"{case.name}: positions with events in 1/2/3/5 bands, blanked, single-band without a record, "
             f"records"]
    for index, (settings, cells) in enumerate(case.model.last_pulses):
        found = decisions(settings, cells)
        if found:
            counts = "/".join(str(sum(1 for d in found if d[1] == n)) for n in (1, 2, 3, 5))
            outcomes = ", ".join(str(sum(1 for d in found if d[2] == outcome))
                                 for outcome in ("blanked", "single", "record"))
            lines.append(f"  frame {index} at COINCIDENCE {settings.coincidence}: {counts}, {outcomes}")
    return "\n".join(lines)


RUNS = {
    "coincidence": coincidence,
    "coincidence_stall": coincidence_stall,
}


def problems(cases):
    stall = cases["coincidence_stall"]
    found = budget_problems(cases["coincidence"])
    if len(stall.stimulus) + 1 > STIM_DEPTH or len(stall.expected) + 1 > EXPECT_DEPTH:
        found.append(f"{stall.name}: the stimulus or expected words overrun the testbench's memories")
    return found + coincidence_problems(cases["coincidence"]) + stall_problems(stall)
