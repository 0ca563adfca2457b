import das_model as m
from case_builder import OP_BEAT, OP_IDLE, configure
from detector_cases import budget_problems
from long_pulse_cases import SHORT, SPIKE, TimedCase

PULSES = 16              # FRAME_PULSES at reset
END_IDLE = 1000
FLAGGED_BEAT = 0x04


# STIMULUS WITH PULSE LENGTHS

class PulseCase(TimedCase):
    """A timed case that also keeps, for each frame, the positions of every pulse with the cycles between it
    and the pulse before, and the positions that ever took a nonzero sample."""

    def __init__(self, name):
        super().__init__(name)
        self.layouts = []
        self.pulses = []
        self.nonzero = set()
        self.start = None
        self.ended = None

    def beat(self, data, last=0, config=0, gap=0):
        model = self.model
        frames = len(model.frames)
        position_beat = not config and not model.syncing
        starting = position_beat and not model.in_pulse
        position = model.position if model.in_pulse else 0
        if position_beat and position < m.POSITIONS and data & 0xFFFF:
            self.nonzero.add(position)

        super().beat(data, last, config, gap)

        if starting:
            self.start = self.cycle
        if position_beat and not model.in_pulse:
            space = self.start - self.ended - 1 if self.ended is not None else None
            self.pulses.append((model.position, space))
            self.ended = self.cycle
        if len(model.frames) > frames:
            self.layouts.append(self.pulses)
            self.pulses = []


def frame_plan(length=SHORT, gap=0, last=None, runs=(), flagged=(), spikes=()):
    """Sixteen pulses of `length` positions with `gap` idle cycles between them. The last pulse has `last`
    positions and then runs of dropped beats, each (idle cycles before it, beats). A flagged beat goes in
    ahead of each (pulse, beat) of `flagged`, and the last pulse has a spike at each position of `spikes`."""
    return {"length": length, "gap": gap, "last": last or length, "runs": runs, "flagged": set(flagged),
            "spikes": spikes}


def send(case, plan):
    for pulse in range(PULSES):
        if pulse < PULSES - 1:
            beats = [(0, 0)] * plan["length"]
        else:
            samples = [0] * plan["last"]
            for k, position in enumerate(plan["spikes"]):
                samples[position] = SPIKE if k % 2 else -SPIKE
            beats = [(x, 0) for x in samples]
            for idle, count in plan["runs"]:
                beats += [(0, idle)] + [(0, 0)] * (count - 1)
        if pulse:
            beats[0] = (beats[0][0], beats[0][1] + plan["gap"])

        for k, (data, gap) in enumerate(beats):
            if (pulse, k) in plan["flagged"]:
                case.beat(FLAGGED_BEAT, 0, 1, gap=gap)
                gap = 0
            case.beat(data, int(k == len(beats) - 1), gap=gap)


# CASE

LONG = m.POSITIONS
SPIKES = (200, 517, 901)

FRAMES = (
    frame_plan(),
    frame_plan(length=1),
    frame_plan(last=LONG, runs=((0, 40),)),
    frame_plan(last=LONG, flagged=((2, 10), (9, 33), (15, 500))),
    frame_plan(last=LONG, runs=((150, 300),)),
    frame_plan(last=LONG, runs=((0, 17),), spikes=SPIKES),
    frame_plan(last=LONG),
    frame_plan(length=1, gap=1),
    frame_plan(last=LONG, runs=((0, 25),)),
    frame_plan(last=LONG),
    frame_plan(length=2),
    frame_plan(last=LONG, runs=((0, 64),)),
    frame_plan(last=LONG, runs=((45, 10),), flagged=((4, 7), (15, LONG + 6))),
)


def short_frame(frames=FRAMES, end_idle=END_IDLE):
    case = PulseCase("short_frame")

    # Band 0 passes its samples straight through and the input is zero apart
    # from the spikes, so positions 0 and 1, which the short pulses read
    # again before their write-back, keep a zero state throughout.
    configure(case, bands={0: (0x4000, 0, 0, 0, 0)})
    case.pulse([0] * SHORT, gap=2)

    for plan in frames:
        send(case, plan)
    case.idle(end_idle)
    return case


# REFUSALS

def is_short(pulses):
    return min(positions for positions, _ in pulses) < SHORT


def frame_problems(case):
    name = case.name
    problems = []
    frames = case.model.frames
    layouts = case.layouts
    short = [k for k, pulses in enumerate(layouts) if is_short(pulses)]

    if not any(len(layouts[k]) == PULSES and all(positions == 1 for positions, _ in layouts[k])
               and all(space == 0 for _, space in layouts[k][1:]) for k in short):
        problems.append(f"{name}: no frame of {PULSES} one-position pulses back to back")

    for k in short:
        if k == 0 or k - 1 in short:
            problems.append(f"{name}: short frame {k} does not follow a frame of normal pulses")
        for j in (k - 1, k):
            if j < 0:
                continue
            if frames[j]["errors"]:
                problems.append(f"{name}: frame {j}, in or right before a short frame, has "
                                f"{frames[j]['errors']} input errors")
            if frames[j]["records"]:
                problems.append(f"{name}: frame {j}, in or right before a short frame, has records")
        if k + 1 >= len(frames) or k + 1 in short or not frames[k + 1]["errors"]:
            problems.append(f"{name}: short frame {k} is not followed by a normal frame with input errors")

    # a summary one frame late would carry the count of the frame after it
    for k in range(1, len(frames)):
        if k not in short and frames[k]["errors"] == frames[k - 1]["errors"]:
            problems.append(f"{name}: frames {k - 1} and {k} have the same count, {frames[k]['errors']}")

    visited = {p for k in short for positions, _ in layouts[k] for p in range(min(positions, m.POSITIONS))}
    touched = sorted(visited & case.nonzero)
    if touched:
        problems.append(f"{name}: positions {touched} are read by short pulses and take nonzero samples")

    for k, (entry, tail) in enumerate(zip(frames, case.tails)):
        if entry["errors"] != min(tail["counted"], m.ERRORS_MAX):
            problems.append(f"{name}: frame {k} reports {entry['errors']} errors, its stimulus has "
                            f"{tail['counted']} dropped and flagged beats")

    beats = [k for k, line in enumerate(case.stimulus) if line >> 36 == OP_BEAT]
    idle = sum(line & 0xFFFF_FFFF for line in case.stimulus[beats[-1]:] if line >> 36 == OP_IDLE)
    if idle < END_IDLE:
        problems.append(f"{name}: {idle} idle cycles after the last beat, fewer than {END_IDLE}")
    return problems


def reach(case):
    lines = [f"{case.name}: pulses, idle cycles between them, errors, records"]
    for k, (entry, pulses) in enumerate(zip(case.model.frames, case.layouts)):
        sizes = [positions for positions, _ in pulses]
        if len(set(sizes)) == 1:
            shape = f"{len(sizes)} x {sizes[0]}"
        elif len(set(sizes[:-1])) == 1:
            shape = f"{len(sizes) - 1} x {sizes[0]} and 1 x {sizes[-1]}"
        else:
            shape = str(sizes)
        spaces = sorted({space for _, space in pulses[1:]})
        short = " short" if is_short(pulses) else ""
        lines.append(f"  frame {k}: {shape}, {spaces}, {entry['errors']}, {entry['records']}{short}")
    return "\n".join(lines)


RUNS = {
    "short_frame": short_frame,
}


def problems(cases):
    case = cases["short_frame"]
    return budget_problems(case) + frame_problems(case)
