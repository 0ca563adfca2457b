import das_model as m
from case_builder import OP_BEAT, OP_IDLE, Case, Fiber, configure, frame, keep_last_pulses
from coincidence_cases import FIFO_WORDS, stalled_fifo
from detector_cases import budget_problems

SHORT = 64
RAIL = (0x7FFF, -0x8000)
SPIKE = 8000
# A last beat this many cycles after position 1023 comes after the detectors'
# tail, when a summary that did not wait for the frame's count has left.
LATE_CYCLES = 60
END_IDLE = 5000
STALL_SPACING = 20       # past both windows, so every spike raises its own record
STALL_RECORDS = FIFO_WORDS - 1
TAIL_SPIKES = (510, 1003, 1013, 1023)


# STIMULUS WITH CYCLES

class TimedCase(Case):
    """A case that follows the core cycles of its stimulus, with every beat taken at once, and the beats
    of each frame's last pulse past position 1023."""

    def __init__(self, name, flags=0):
        super().__init__(name, flags)
        keep_last_pulses(self.model)
        self.cycle = 0
        self.counted = 0
        self.tail = None
        self.tails = []

    def idle(self, cycles):
        super().idle(cycles)
        self.cycle += cycles

    def beat(self, data, last=0, config=0, gap=0):
        model = self.model
        frames = len(model.frames)

        # gaps beyond the beat's field go out as an idle line
        self.cycle += 1 + (gap if gap <= 0xFFFF else 0)
        dropped = model.in_pulse and not config and model.position >= m.POSITIONS
        self.counted += int(model.in_pulse and bool(config or dropped))
        if self.tail is not None:
            self.tail["flagged"] += int(bool(config))
            self.tail["beats"] += int(not config)
            if gap and self.tail["beats"] + self.tail["flagged"] > 1:
                self.tail["inner_gaps"] += 1

        super().beat(data, last, config, gap)

        if self.tail is None and model.in_pulse and model.last and model.position == m.POSITIONS:
            self.tail = {"start": self.cycle, "beats": 0, "flagged": 0, "inner_gaps": 0}
        if len(model.frames) > frames:
            tail = self.tail or {"start": self.cycle, "beats": 0, "flagged": 0, "inner_gaps": 0}
            tail.update(cycles=self.cycle - tail["start"], counted=self.counted)
            self.tails.append(tail)
            self.tail = None
            self.counted = 0


def long_frame(case, fiber, runs, flagged=None, inserts=None):
    """Fifteen pulses of 64 positions and a last pulse of 1,024, all back to back, then runs of dropped
    beats, each (idle cycles before it, beats). Flagged beats go in ahead of the dropped beat they are
    keyed by."""
    frame(case, fiber, SHORT, pulses=15, gap=0, inserts=inserts)
    case.pulse(fiber.samples(m.POSITIONS), gap=0, end=not runs)
    flagged = flagged or {}
    total = sum(beats for _, beats in runs)
    k = 0
    for gap, beats in runs:
        for j in range(beats):
            for data, last in flagged.get(k, ()):
                case.beat(data, last, 1)
            case.beat(RAIL[k % 2], int(k == total - 1), gap=gap if j == 0 else 0)
            k += 1


def spikes(fiber, positions):
    """One sample at each position in the last pulse of the frame that starts next."""
    for k, position in enumerate(positions):
        fiber.overrides[(position, fiber.pulse + 15)] = SPIKE if k % 2 else -SPIKE


# CASE

# Runs of dropped beats, each (idle cycles before it, beats), by section
NO_GAP = ((0, 40),), ((0, 39),), ((0, 300),)
AFTER_GAP = ((29, 10),), ((30, 10),), ((600, 10),)
INSIDE_GAPS = (0, 4), (30, 3), (200, 3)
SEQUENCE = ((0, 1),), ((0, 2),), ((0, 18),), ((0, 40),)
WITH_RECORDS = (0, 20), (5, 40)
SATURATING = (0, 530),
PENDING = (0, 80),
IDLE_END = (0, 20), (100, 25)


def long_last_pulse(no_gap=NO_GAP, after_gap=AFTER_GAP, inside_gaps=INSIDE_GAPS, saturating=SATURATING,
                    pending=PENDING, idle_end=IDLE_END, end_idle=END_IDLE, stall_records=STALL_RECORDS):
    case = TimedCase("long_last_pulse")

    # Band 0 passes its samples straight through and the other bands are
    # silent. With no noise, no offset and no filter state, only the spikes
    # raise events, and they leave nothing behind for later frames.
    fiber = Fiber(149, noise=0, offset=0)
    configure(case, bands={0: (0x4000, 0, 0, 0, 0)})
    case.pulse([RAIL[k % 2] for k in range(SHORT)], gap=2)

    # no gap past position 1023, and an unmapped write behind the last run
    for runs in no_gap:
        long_frame(case, fiber, runs)
    case.write(0x06, 0)

    # Ten beats after a gap. A flagged beat in an earlier pulse of the first
    # frame keeps its count apart from the next frame's.
    long_frame(case, fiber, after_gap[0], inserts={7: {20: [(0x04, 0)]}})
    long_frame(case, fiber, after_gap[1])
    long_frame(case, fiber, after_gap[2], flagged={4: [(0x30, 1)]})

    # gaps and flagged beats inside the run
    long_frame(case, fiber, inside_gaps, flagged={2: [(0x04, 0)], 5: [(0x20, 1)], 8: [(0x05, 0), (0x30, 1)]})

    for runs in SEQUENCE:
        long_frame(case, fiber, runs)

    # records decided in the tail ahead of a late summary
    spikes(fiber, TAIL_SPIKES)
    long_frame(case, fiber, WITH_RECORDS, flagged={30: [(0x07, 0)]})
    case.idle(3000)

    long_frame(case, fiber, saturating)
    case.idle(2000)

    # Under a stalled event_tready from an empty FIFO, the records and summary
    # of the first frame fill the FIFO and the slice, so the late summary of the
    # second is pending.
    first = len(case.model.frames)
    spikes(fiber, [STALL_SPACING * (k + 1) for k in range(stall_records)])
    case.tready(0)
    long_frame(case, fiber, ())
    long_frame(case, fiber, pending)
    case.stall = (first, len(case.model.frames))
    case.idle(300)
    case.tready(100)

    # a late summary with the input idle behind it
    long_frame(case, fiber, idle_end)
    case.idle(end_idle)
    return case


# REFUSALS

def tail_problems(case):
    name = case.name
    problems = []
    frames = case.model.frames
    tails = case.tails
    late = [k for k, tail in enumerate(tails) if tail["cycles"] > LATE_CYCLES]

    for k, (entry, tail) in enumerate(zip(frames, tails)):
        if entry["errors"] != min(tail["counted"], m.ERRORS_MAX):
            problems.append(f"{name}: frame {k} reports {entry['errors']} errors, its stimulus has "
                            f"{tail['counted']} dropped and flagged beats")
    if not any(tails[k]["beats"] + tails[k]["flagged"] == tails[k]["cycles"] for k in late):
        problems.append(f"{name}: no last beat more than {LATE_CYCLES} cycles after position 1023 with no gap")
    if not any(tails[k]["beats"] + tails[k]["flagged"] <= LATE_CYCLES for k in late):
        problems.append(f"{name}: no last beat that a gap puts more than {LATE_CYCLES} cycles after position 1023")
    if not any(tails[k]["inner_gaps"] for k in late):
        problems.append(f"{name}: no late frame has a gap inside its run of dropped beats")
    if not any(tails[k]["flagged"] for k in late):
        problems.append(f"{name}: no late frame has flagged beats among its dropped beats")
    if not any(frames[k]["records"] for k in late):
        problems.append(f"{name}: no late frame has records")
    if not any(frames[k]["errors"] == m.ERRORS_MAX for k in late):
        problems.append(f"{name}: no late frame saturates its error count")

    # a summary that left early would carry the count latched for the frame before
    for k, tail in enumerate(tails):
        before = frames[k - 1]["errors"] if k else 0
        if tail["beats"] and frames[k]["errors"] == before:
            problems.append(f"{name}: frame {k} runs past position 1023 with the error count of the frame before")

    # the stall section must drop nothing, since the run compares every record
    first, stop = case.stall
    results = stalled_fifo([["record"] * entry["records"] for entry in frames[first:stop]])
    if any(dropped for _, dropped, _ in results):
        problems.append(f"{name}: the stalled frames drop records")
    if not any(pending and first + k in late for k, (_, _, pending) in enumerate(results)):
        problems.append(f"{name}: no late summary finds the FIFO full")

    # only the end of the run shows a summary that waits for input
    beats = [k for k, line in enumerate(case.stimulus) if line >> 36 == OP_BEAT]
    closing = case.stimulus[beats[-1]]
    idle = sum(line & 0xFFFF_FFFF for line in case.stimulus[beats[-1]:] if line >> 36 == OP_IDLE)
    if len(frames) - 1 not in late or (closing >> 16) & 3 != 1 or idle < END_IDLE:
        problems.append(f"{name}: the run does not end with a late frame's last beat and {END_IDLE} idle cycles")
    return problems


def reach(case):
    lines = [f"{case.name}: beats past position 1023, flagged among them, cycles from 1023 to the last beat, "
             f"errors, records"]
    for k, (entry, tail) in enumerate(zip(case.model.frames, case.tails)):
        late = " late" if tail["cycles"] > LATE_CYCLES else ""
        lines.append(f"  frame {k}: {tail['beats']}, {tail['flagged']}, {tail['cycles']}, {entry['errors']}, "
                     f"{entry['records']}{late}")
    return "\n".join(lines)


RUNS = {
    "long_last_pulse": long_last_pulse,
}


def problems(cases):
    case = cases["long_last_pulse"]
    return budget_problems(case) + tail_problems(case)
