import math
import random
from collections import Counter

import das_model as m
from case_builder import (BANDS, EXP_WORD, FREQUENCIES, OP_BEAT, OP_BOTH_RESETS, OP_CORE_RESET, Case,
                          FaultyModel, Fiber, configure, frame, frame_records, keep_last_pulses, longest_run)

LEAD = m.GUARD + m.WINDOW
LAG = m.GUARD + 1
CENSOR_SHIFTS = (1, 2, 3, 4)
WINDOWS_NOISE = 1500
THRESHOLDS_NOISE = 3000
ACC_POSITION = 250

# Limits of the testbench's memories, and the record bursts a run without stalls may hold
BEATS_MAX = 60000
STIM_DEPTH = 65536
EXPECT_DEPTH = 8192
FRAME_DEPTH = 512
RECORDS_MAX = 150
RUN_MAX = 60

# Band 4's b1 is negative so that its bit 13 is set.
B1 = (0x0531, -0x0763, 0x0A2B, -0x0C15, -0x0A51)


def coefficient_bank(radius=0.3, gain=0.45):
    """Broad bands with a short ring, so that a tuned sample hardly lifts the next frame's energy."""
    bank = {}
    for band in range(BANDS):
        angle = 2 * math.pi * FREQUENCIES[band]
        a1 = round(-2 * radius * math.cos(angle) * 16384) | 1
        a2 = round(radius * radius * 16384)
        b0 = round(gain * 16384) + 97 * band
        b2 = -round(0.25 * gain * 16384) - 61 * band
        bank[band] = (b0, B1[band], b2, a1, a2)
    return bank


# DETECTOR WITH FAULT HOOKS

DETECTOR_VARIANTS = {"temporal_ge", "spatial_ge", "censor_ge_lead", "censor_ge_lag", "ref_early_average",
                     "ref_early_lag", "ref_late_average", "ref_late_lead"}


def running_sums(energies, censor_shift, inclusive=False, invert=None):
    """S[k] of the censored running sum. invert names one cell whose censor decision is turned over."""
    sums = []
    line = []
    total = 0
    for k, value in enumerate(energies):
        if len(line) == m.WINDOW:
            mean = total >> 4
            limit = mean << censor_shift
            censor = value >= limit if inclusive else value > limit
            if k == invert:
                censor = not censor
            entering = mean if censor else value
            total += entering - line.pop(0)
        else:
            entering = value
            total += entering
        line.append(entering)
        sums.append(total)
    return sums


def censor_means(energies, censor_shift):
    """Mean met by each cell, or None while the line is not full."""
    sums = running_sums(energies, censor_shift)
    return [sums[k - 1] >> 4 if k >= m.WINDOW else None for k in range(len(energies))]


def reference(p, count, lead_sums, lag_sums, variant=()):
    lead_ok = p + LEAD <= count - 1
    lag_ok = p - LAG >= m.WINDOW - 1
    if lead_ok and lag_ok:
        return (lead_sums[p + LEAD] + lag_sums[p - LAG]) >> 5
    if lead_ok:
        partial = lag_sums[p - LAG] if p >= LAG else 0
        if "ref_early_average" in variant:
            return (lead_sums[p + LEAD] + partial) >> 5
        if "ref_early_lag" in variant:
            return partial >> 4
        return lead_sums[p + LEAD] >> 4
    if lag_ok:
        held = lead_sums[count - 1]
        if "ref_late_average" in variant:
            return (held + lag_sums[p - LAG]) >> 5
        if "ref_late_lead" in variant:
            return held >> 4
        return lag_sums[p - LAG] >> 4
    return None


def cell_tests(energies, backgrounds, loaded, censor_shift, temporal_scale, spatial_scale, variant=(),
          sums=None, cells=None):
    """(temporal, spatial, event, ref) per cell, the model's detector with the variant's faults."""
    count = len(energies)
    if sums is None:
        lead_sums = running_sums(energies, censor_shift, "censor_ge_lead" in variant)
        lag_sums = running_sums(energies, censor_shift, "censor_ge_lag" in variant)
    else:
        lead_sums = lag_sums = sums
    results = {}
    for p in (range(count) if cells is None else cells):
        ref = reference(p, count, lead_sums, lag_sums, variant)
        scaled = 16 * energies[p]
        if "temporal_ge" in variant:
            temporal = scaled >= temporal_scale * backgrounds[p]
        else:
            temporal = scaled > temporal_scale * backgrounds[p]
        if ref is None:
            spatial = False
        elif "spatial_ge" in variant:
            spatial = scaled >= spatial_scale * ref
        else:
            spatial = scaled > spatial_scale * ref
        results[p] = (temporal, spatial, bool(loaded[p]) and temporal and spatial, ref)
    return results


def detect(energies, backgrounds, loaded, censor_shift, temporal_scale, spatial_scale, variant=()):
    results = cell_tests(energies, backgrounds, loaded, censor_shift, temporal_scale, spatial_scale, variant)
    return [results[p][2] for p in range(len(energies))]


def censor_turns(energies, backgrounds, loaded, settings, k, sums=None):
    """Cells under test whose event turns when cell k's censor decision is turned over, as (cell, side)."""
    sums = sums or running_sums(energies, settings.censor_shift)
    turned = running_sums(energies, settings.censor_shift, invert=k)
    changed = [j for j in range(k, len(sums)) if turned[j] != sums[j]]
    if not changed:
        return []
    cells = {j - LEAD for j in changed if j >= LEAD} | {j + LAG for j in changed if j + LAG < len(sums)}
    arguments = (energies, backgrounds, loaded, settings.censor_shift, settings.temporal_scale,
                 settings.spatial_scale)
    before = cell_tests(*arguments, sums=sums, cells=sorted(cells))
    after = cell_tests(*arguments, sums=turned, cells=sorted(cells))
    found = []
    for u in sorted(cells):
        if before[u][2] != after[u][2]:
            if u + LAG <= k <= u + LEAD:
                found.append((u, "lead"))
            elif u - LEAD <= k <= u - LAG:
                found.append((u, "lag"))
    return found


# FAULTS

class DetectorFaults(FaultyModel):
    """Datapath and detector faults of one LSB or one compare, beyond those of FaultyModel."""

    def filter_step(self, band, x, w1, w2, coef):
        if band == 2 and "b1w1_bit8" in self.variant:
            # band 2 inverts bit 0 of the high partial product of b1*w1
            b0, b1, b2, a1, a2 = coef
            w = m.sat16((((x << 14) - a1 * w1 - a2 * w2) + (1 << 13)) >> 14)
            b1w1 = (((b1 >> 8) * w1) ^ 1) * 256 + (b1 & 0xFF) * w1
            y = m.sat16(((b0 * w + b1w1 + b2 * w2) + (1 << 13)) >> 14)
            energy = (y * y) >> 14
        else:
            w, y, energy = super().filter_step(band, x, w1, w2, coef)
        if self.last and band == 3 and "energy_plus1" in self.variant:
            energy += 1
        if self.last and band == 4 and "energy_minus1" in self.variant:
            energy = max(0, energy - 1)
        return w, y, energy

    def process(self, p, x):
        backgrounds = [self.bg[b][p] for b in range(self.bands)]
        super().process(p, x)
        if "acc_bit15" in self.variant and not self.last:
            self.acc[1][p] &= 0x7FFF
        rounding = self.variant & {"bg_toward_zero", "bg_nearest"}
        if rounding and self.last and self.cells[-1][3]:
            shift = self.active.bg_shift
            for b, energy in enumerate(self.cells[-1][1]):
                difference = energy - backgrounds[b]
                if "bg_nearest" in rounding:
                    step = (difference + (1 << (shift - 1))) >> shift
                else:
                    step = -(-difference >> shift) if difference < 0 else difference >> shift
                self.bg[b][p] = backgrounds[b] + step

    def finish_frame(self):
        variant = self.variant & DETECTOR_VARIANTS
        if not variant:
            return super().finish_frame()
        # The model's frame end calls das_model.detect by name, so it is swapped for the frame.
        original = m.detect
        m.detect = lambda *arguments: detect(*arguments, variant=variant)
        try:
            return super().finish_frame()
        finally:
            m.detect = original


# PER-POSITION TUNING

def restarts(model, p):
    return model.pulse_index == 0 or model.tag[p] != model.frame_number


def energies_at(model, p, x):
    """Final energies of every band at position p if the coming last pulse brings sample x there."""
    s = m.dc_free_sample(x, model.dc[p])
    restart = restarts(model, p)
    energies = []
    for b in range(model.bands):
        _, _, energy = m.filter_step(s, model.w1[b][p], model.w2[b][p], model.active.coefficients[b])
        energies.append(min(0xFFFF, (0 if restart else model.acc[b][p]) + energy))
    return energies


def steps_for(b0, low, high):
    """Integers w with low <= b0*w <= high."""
    if b0 > 0:
        return range(-(-low // b0), high // b0 + 1)
    return range(-(-high // b0), low // b0 + 1)


def samples_for(model, p, band, target):
    """Samples that give band `band` at position p the final energy `target` on the coming last pulse."""
    b0, b1, b2, a1, a2 = model.active.coefficients[band]
    w1, w2 = model.w1[band][p], model.w2[band][p]
    base = 0 if restarts(model, p) else model.acc[band][p]
    need = target - base
    if need < 0 or target >= 0xFFFF or b0 == 0:
        return []
    offset = (-(a1 * w1) - a2 * w2 + (1 << 13)) >> 14
    rest = b1 * w1 + b2 * w2 + (1 << 13)
    low = math.isqrt(need << 14)
    if low * low < need << 14:
        low += 1
    high = math.isqrt(((need + 1) << 14) - 1)
    dc = model.dc[p] >> 8
    found = []
    for magnitude in range(low, high + 1):
        for y in sorted({magnitude, -magnitude}):
            bottom = (y << 14) - rest
            for w in steps_for(b0, bottom, bottom + (1 << 14) - 1):
                x = w - offset + dc
                if -32768 < w < 32767 and -32768 <= x <= 32767 and \
                        energies_at(model, p, x)[band] == target:
                    found.append(x)
    return found


# LAST PULSE PLANNING

class LastPulse:
    """Samples of a frame's last pulse with the final energies they give, before the pulse is sent."""

    def __init__(self, model, samples, rng):
        self.model = model
        self.settings = model.active
        self.rng = rng
        self.samples = list(samples)
        self.count = min(len(samples), m.POSITIONS)
        self.energies = [[0] * self.count for _ in range(model.bands)]
        for p in range(self.count):
            self.set(p, self.samples[p])
        self.backgrounds = [[model.bg[b][p] for p in range(self.count)] for b in range(model.bands)]
        self.loaded = [model.loaded[p] for p in range(self.count)]
        self.targets = []

    def set(self, p, x):
        self.samples[p] = x
        for b, energy in enumerate(energies_at(self.model, p, x)):
            self.energies[b][p] = energy

    def sums(self, band):
        return running_sums(self.energies[band], self.settings.censor_shift)

    def cell_tests(self, band, variant=(), cells=None):
        s = self.settings
        return cell_tests(self.energies[band], self.backgrounds[band], self.loaded, s.censor_shift,
                          s.temporal_scale, s.spatial_scale, variant, cells=cells)

    def tune(self, p, band, target, score=None):
        """Sets position p to a sample giving band `band` the energy target, preferring a high score."""
        found = samples_for(self.model, p, band, target)
        if not found:
            return False
        self.rng.shuffle(found)
        if score:
            found.sort(key=score, reverse=True)
        self.set(p, found[0])
        return True

    def snapshot(self):
        return list(self.samples), [list(row) for row in self.energies]

    def restore(self, saved):
        self.samples = list(saved[0])
        self.energies = [list(row) for row in saved[1]]


def send_last_pulse(case, plan, gap=2):
    case.pulse(plan.samples, gap=gap)
    case.targets.append(plan.targets)
    _, cells = case.model.last_pulses[-1]
    for p, energies, _, _, _ in cells:
        if any(energies[b] != plan.energies[b][p] for b in range(BANDS)):
            raise RuntimeError(f"{case.name}: planned energies at position {p} differ from the model")


def free(taken, low, high):
    return all(high < start or low > stop for start, stop in taken)


# WINDOWS

def censor_edge(plan, band, above, side, candidates, taken):
    """An edge cell at (mean << c), or one above it, in the leading or lagging window of a cell under
    test whose event turns with the edge cell's censor decision."""
    s = plan.settings
    for e in candidates:
        u = e - LEAD if side == "lead" else e + LAG
        low, high = min(u, e) - LEAD - 2, max(u, e) + LEAD + 2
        if u < 0 or u >= plan.count or e < m.WINDOW or not plan.loaded[u] or not free(taken, low, high):
            continue
        saved = plan.snapshot()
        for _ in range(3):
            mean = plan.sums(band)[e - 1] >> 4
            if mean == 0 or not plan.tune(e, band, (mean << s.censor_shift) + int(above)):
                break
            energies = plan.energies[band]
            sums = running_sums(energies, s.censor_shift)
            turned = running_sums(energies, s.censor_shift, invert=e)
            refs = [reference(u, plan.count, t, t) for t in (sums, turned)]
            if refs[0] == refs[1]:
                break
            floor_ref, ceiling = min(refs), max(refs)
            target = s.spatial_scale * floor_ref // 16 + 1 if above else s.spatial_scale * ceiling // 16
            if 16 * target <= s.spatial_scale * floor_ref or 16 * target > s.spatial_scale * ceiling:
                break
            if 16 * target <= s.temporal_scale * plan.backgrounds[band][u] or not plan.tune(u, band, target):
                break
            mean_now = plan.sums(band)[e - 1] >> 4
            if plan.energies[band][e] != (mean_now << s.censor_shift) + int(above):
                continue
            turns = censor_turns(plan.energies[band], plan.backgrounds[band], plan.loaded, s, e)
            if (u, side) in turns:
                taken.append((low, high))
                plan.targets.append(("censor", band, e, u))
                return e
            break
        plan.restore(saved)
    return None


def edge_cell(plan, band, kind, above, candidates, taken):
    """A cell whose temporal or spatial compare sits exactly on its threshold, or one above, with the
    other test passing."""
    s = plan.settings
    for p in candidates:
        if not plan.loaded[p] or not free(taken, p - LEAD - 2, p + LEAD + 2):
            continue
        if kind == "temporal":
            product = s.temporal_scale * plan.backgrounds[band][p]
        else:
            product = s.spatial_scale * plan.cell_tests(band, cells=[p])[p][3]
        if product % 16:
            continue
        saved = plan.snapshot()
        if plan.tune(p, band, product // 16 + int(above)):
            temporal, spatial, event, _ = plan.cell_tests(band, cells=[p])[p]
            if (spatial if kind == "temporal" else temporal) and event == above:
                taken.append((p - LEAD - 2, p + LEAD + 2))
                plan.targets.append((kind, band, p, above))
                return p
        plan.restore(saved)
    return None


def rounding_cell(plan, band, candidates, taken):
    """A cell whose background update (E - bg) >>> BG_SHIFT rounds down by one against both rounding
    towards zero and to nearest."""
    shift = plan.settings.bg_shift
    for p in candidates:
        if not plan.loaded[p] or not free(taken, p, p):
            continue
        background = plan.backgrounds[band][p]
        for k in range(4):
            target = background - 1 - (k << shift)
            if target > 0 and plan.tune(p, band, target):
                taken.append((p, p))
                plan.targets.append(("rounding", band, p, shift))
                return p
    return None


def after_rounding(plan, band, p, taken):
    """The next frame's energy just above the floor-rounded background, so one more LSB of background
    turns the temporal test."""
    s = plan.settings
    if not free(taken, p - LEAD - 2, p + LEAD + 2):
        return False
    saved = plan.snapshot()
    background = plan.backgrounds[band][p]
    if plan.tune(p, band, s.temporal_scale * background // 16 + 1):
        event = plan.cell_tests(band, cells=[p])[p][2]
        if event and 16 * plan.energies[band][p] <= s.temporal_scale * (background + 1):
            taken.append((p - LEAD - 2, p + LEAD + 2))
            plan.targets.append(("after_rounding", band, p))
            return True
    plan.restore(saved)
    return False


def short_windows(plan, bands):
    """Three adjacent cells under test at each end with one window cut short, each exactly on or one
    above its spatial threshold. The last 13 cells are raised towards the censor limit so that the
    held lead sum stands clear of the lag sums of the late cells."""
    s = plan.settings
    early_band, late_band = bands
    count = plan.count
    for p in range(count - 13, count):
        mean = censor_means(plan.energies[late_band], s.censor_shift)[p]
        if mean:
            target = (mean << s.censor_shift) * 3 // 4
            plan.tune(p, late_band, target) or plan.tune(p, late_band, target - 1)
    for band, starts, kinds in ((late_band, range(count - LEAD, count - LEAD + 3), (1, 0, 1)),
                                (early_band, (10, 13, 6, 3), (0, 1, 0))):
        for start in starts:
            saved = plan.snapshot()
            for p, above in zip(range(start, start + 3), kinds):
                ref = plan.cell_tests(band, cells=[p])[p][3]
                if not plan.loaded[p] or (s.spatial_scale * ref) % 16 or \
                        not plan.tune(p, band, s.spatial_scale * ref // 16 + above):
                    plan.restore(saved)
                    break
            else:
                plan.targets += [("short", band, p, above) for p, above in zip(range(start, start + 3), kinds)]
                break


def spatial_fill(plan, cells):
    """Spatial edges in the middle of a long pulse, far enough apart that none sits in another's windows."""
    s = plan.settings
    for k, p in enumerate(cells):
        band = k % BANDS
        ref = plan.cell_tests(band, cells=[p])[p][3]
        above = k % 2
        if plan.loaded[p] and (s.spatial_scale * ref) % 16 == 0 and \
                plan.tune(p, band, s.spatial_scale * ref // 16 + above):
            plan.targets.append(("spatial", band, p, above))


def windows(noise=WINDOWS_NOISE, tuned=True, seed=131):
    case = Case("windows")
    keep_last_pulses(case.model)
    case.targets = []
    rng = random.Random(seed)
    fiber = Fiber(seed, noise=noise)
    configure(case, {0x04: 0x20, 0x05: 0x30}, coefficient_bank())
    case.sync()
    length = 256

    def last_pulse(size, build):
        plan = LastPulse(case.model, fiber.samples(size), rng)
        if tuned:
            build(plan)
        send_last_pulse(case, plan)

    # frame 0 loads every position, the later frames run 256 positions
    frame(case, fiber, length, pulses=15)
    case.pulse(fiber.samples(1024))

    # frames 1 to 4: CENSOR_SHIFT 1 to 4, four edge cells each
    for shift in CENSOR_SHIFTS:
        case.write(0x03, shift)

        def censor_frame(plan):
            taken = []
            for k, (above, side) in enumerate(((False, "lead"), (True, "lead"), (False, "lag"), (True, "lag"))):
                band = (shift + k) % BANDS
                start = 24 + 56 * k
                censor_edge(plan, band, above, side, range(start, length - LEAD), taken)

        frame(case, fiber, length, pulses=15)
        last_pulse(length, censor_frame)

    # frame 5: both compares on their edges, backgrounds updated with BG_SHIFT 2
    case.write(0x03, 2)
    case.write(0x05, 0x20)
    case.write(0x02, 2)
    rounded = {}

    def compare_frame(plan):
        taken = []
        for k in range(3):
            p = rounding_cell(plan, k, range(40 + 70 * k, length), taken)
            if p is not None:
                rounded[p] = k
        for k, (kind, above) in enumerate(((kind, above) for kind in ("temporal", "spatial")
                                           for above in (False, True))):
            for repeat in range(2):
                band = (k + 2 * repeat) % BANDS
                edge_cell(plan, band, kind, above, range(20 + 4 * k + 110 * repeat, length - LEAD), taken)

    frame(case, fiber, length, pulses=15)
    last_pulse(length, compare_frame)

    # frame 6 tests frame 5's rounding and updates with BG_SHIFT 8, frame 7 tests that
    case.write(0x05, 0x18)
    case.write(0x02, 8)
    for index in range(2):
        previous = dict(rounded)
        rounded.clear()

        def rounding_frame(plan):
            taken = []
            for p, band in previous.items():
                after_rounding(plan, band, p, taken)
            if index == 0:
                for k in range(3):
                    p = rounding_cell(plan, 3 + k % 2, range(10 + 80 * k, length), taken)
                    if p is not None:
                        rounded[p] = 3 + k % 2

        frame(case, fiber, length, pulses=15)
        last_pulse(length, rounding_frame)
        if index == 0:
            case.write(0x02, 4)

    # frame 8: 1,024 positions in every pulse, frame 9: 64
    case.write(0x05, 0x30)
    for size, bands in ((1024, (0, 1)), (64, (2, 3))):
        def short_frame(plan):
            short_windows(plan, bands)
            spatial_fill(plan, range(2 * LEAD, plan.count - 2 * LEAD, LEAD + 3))

        frame(case, fiber, size, pulses=15)
        last_pulse(size, short_frame)
    case.idle(600)
    return case


# THRESHOLDS

def rounding_step(model, p):
    """Sample for the coming pulse that leaves band 0 at position p with a w1 for which the next pulse's
    sum (x << 14) - a1*w1 - a2*w2 + 2^13 lies one or two LSBs under a multiple of 2^14 while the low
    partial product of a1*w1 has bit 1 set."""
    b0, b1, b2, a1, a2 = model.active.coefficients[0]
    w1, w2 = model.w1[0][p], model.w2[0][p]
    offset = (-(a1 * w1) - a2 * w2 + (1 << 13)) >> 14
    inverse = pow(a1, -1, 1 << 14)
    best = None
    for residue in ((1 << 14) - 2, (1 << 14) - 1):
        base = (-(residue - (1 << 13) + a2 * w1) * inverse) % (1 << 14)
        for w in range(base - 3 * (1 << 14), 32767, 1 << 14):
            if w <= -32768 or not ((a1 & 0xFF) * w) & 2:
                continue
            x = w - offset + (model.dc[p] >> 8)
            if not -32768 <= x <= 32767:
                continue
            s = m.dc_free_sample(x, model.dc[p])
            step = m.filter_step(s, w1, w2, model.active.coefficients[0])
            if step[0] == w and (best is None or abs(step[1]) < best[0]):
                best = (abs(step[1]), x)
    return None if best is None else best[1]


def fault_energy(helper, model, p, x, band):
    s = m.dc_free_sample(x, model.dc[p])
    _, _, energy = helper.filter_step(band, s, model.w1[band][p], model.w2[band][p],
                                      model.active.coefficients[band])
    return min(0xFFFF, (0 if restarts(model, p) else model.acc[band][p]) + energy)


def fault_helpers():
    helpers = {0: FaultyModel(BANDS, ("a1w1_bit1",)), 2: DetectorFaults(BANDS, ("b1w1_bit8",))}
    for helper in helpers.values():
        helper.last = False
    return helpers


def threshold_cells(plan, index, helpers, prepared):
    """Temporal edges at every fourth position, the tuned band turning with the position. Of the samples
    that reach the edge, one that a fault of the band turns is taken first, then the one that lifts the
    other bands least."""
    s = plan.settings
    for p in range(plan.count):
        if (p + index) % 4 or abs(p - ACC_POSITION) <= LEAD + 2 or not plan.loaded[p]:
            continue
        band = (p // 4 + index) % BANDS
        product = s.temporal_scale * plan.backgrounds[band][p]
        above = plan.rng.random() < 0.5

        def score(x, band=band, p=p, product=product, above=above):
            turned = False
            if band in helpers and (band != 0 or p in prepared):
                turned = (16 * fault_energy(helpers[band], plan.model, p, x, band) > product) != above
            lift = max(energy / (plan.backgrounds[b][p] + 1)
                       for b, energy in enumerate(energies_at(plan.model, p, x)) if b != band)
            return turned, -lift

        if plan.tune(p, band, product // 16 + int(above), score) or \
                plan.tune(p, band, product // 16 + int(not above), score):
            plan.targets.append(("threshold", band, p))


def thresholds(noise=THRESHOLDS_NOISE, tuned=True, seed=151):
    case = Case("thresholds")
    keep_last_pulses(case.model)
    case.targets = []
    rng = random.Random(seed)
    fiber = Fiber(seed, noise=noise)
    length = 256

    # The band 1 tone steps up in frame 6 and takes the accumulator past bit 15
    # before the last pulse.
    fiber.tone(ACC_POSITION, FREQUENCIES[1], 9000, scale=lambda n: 1.0 if n < 6 * 16 else 1.6)
    configure(case, {0x04: 0x20, 0x05: 0x08}, coefficient_bank())
    case.sync()
    helpers = fault_helpers()

    # frame 0 loads the backgrounds
    frame(case, fiber, length)

    # Frames 2, 5 and 8 set up band 0 rounding steps for their last pulse in
    # the pulse before it, at eight band 0 positions each.
    scale = 0x20
    for index in range(1, 10):
        wanted = 0x30 if index % 3 == 2 else 0x20
        if wanted != scale:
            case.write(0x04, wanted)
            scale = wanted
        frame(case, fiber, length, pulses=14)
        samples = fiber.samples(length)
        prepared = set()
        if tuned and index % 3 == 2:
            band_zero = [p for p in range(length) if (p + index) % 4 == 0 and (p // 4 + index) % BANDS == 0
                         and abs(p - ACC_POSITION) > LEAD + 2]
            for p in band_zero[:8]:
                x = rounding_step(case.model, p)
                if x is not None:
                    samples[p] = x
                    prepared.add(p)
        case.pulse(samples, gap=2)
        plan = LastPulse(case.model, fiber.samples(length), rng)
        if tuned:
            threshold_cells(plan, index, helpers, prepared)
        send_last_pulse(case, plan)
    case.idle(600)
    return case


RUNS = {"windows": windows, "thresholds": thresholds}


# REACH

def band_view(cells, band):
    return ([c[1][band] for c in cells], [c[2][band] for c in cells], [c[3] for c in cells])


def censor_edges(settings, energies, backgrounds, loaded, sums):
    """Cells at (mean << c) or one above it, each with the sides on which its censor decision turns an event."""
    edges = []
    for k in range(m.WINDOW, len(energies)):
        mean = sums[k - 1] >> 4
        limit = mean << settings.censor_shift
        if energies[k] in (limit, limit + 1) and energies[k] != mean:
            turns = censor_turns(energies, backgrounds, loaded, settings, k, sums)
            edges.append((k, energies[k] > limit, {side for _, side in turns}))
    return edges


def compare_edges(settings, energies, backgrounds, loaded, results):
    """Loaded cells exactly on, or one above, the temporal or spatial threshold while the other test passes."""
    edges = []
    for p, (temporal, spatial, _, ref) in results.items():
        if not loaded[p]:
            continue
        scaled = 16 * energies[p]
        product = settings.temporal_scale * backgrounds[p]
        if spatial and product % 16 == 0 and scaled - product in (0, 16):
            edges.append(("temporal", p, scaled > product))
        if ref is not None and temporal:
            product = settings.spatial_scale * ref
            if product % 16 == 0 and scaled - product in (0, 16):
                edges.append(("spatial", p, scaled > product))
    return edges


def reach(case):
    model = case.model
    censored = Counter()
    edges = Counter()
    windows_seen = {"both non-empty": 0, "one complete": 0, "an empty complete window": 0}
    events = {"temporal only": 0, "spatial only": 0, "both": 0}
    compares = {(kind, above): 0 for kind in ("temporal", "spatial") for above in (False, True)}
    records = []
    lengths = set()
    for settings, cells in model.last_pulses:
        count = len(cells)
        lengths.add(count)
        masks = {}
        for band in range(model.bands):
            energies, backgrounds, loaded = band_view(cells, band)
            sums = running_sums(energies, settings.censor_shift)
            results = cell_tests(energies, backgrounds, loaded, settings.censor_shift, settings.temporal_scale,
                                 settings.spatial_scale, sums=sums)
            for k in range(m.WINDOW, count):
                if energies[k] > (sums[k - 1] >> 4) << settings.censor_shift:
                    censored[settings.censor_shift] += 1
            for _, above, sides in censor_edges(settings, energies, backgrounds, loaded, sums):
                for side in sides:
                    edges[(settings.censor_shift, above, side)] += 1
            for kind, _, above in compare_edges(settings, energies, backgrounds, loaded, results):
                compares[(kind, above)] += 1
            for p, (temporal, spatial, event, _) in results.items():
                if not loaded[p]:
                    continue
                windows_complete = [sums[p + LEAD]] if p + LEAD <= count - 1 else []
                if p - LAG >= m.WINDOW - 1:
                    windows_complete.append(sums[p - LAG])
                if 0 in windows_complete:
                    windows_seen["an empty complete window"] += 1
                elif len(windows_complete) == 2:
                    windows_seen["both non-empty"] += 1
                elif windows_complete:
                    windows_seen["one complete"] += 1
                if temporal and spatial:
                    events["both"] += 1
                elif temporal:
                    events["temporal only"] += 1
                elif spatial:
                    events["spatial only"] += 1
                if event:
                    masks[cells[p][0]] = masks.get(cells[p][0], 0) | 1 << band
        records.append(sum(1 for p, mask in masks.items() if p >= settings.first_position
                           and (not settings.coincidence or bin(mask).count("1") >= 2)))

    shifts = sorted(set(CENSOR_SHIFTS) | set(censored))

    def pairs(c):
        return " ".join(f"{'above' if above else 'at'} {edges[(c, above, 'lead')]}/{edges[(c, above, 'lag')]}"
                        for above in (False, True))

    span = f"{min(lengths)} to {max(lengths)}" if lengths else "no"
    lines = [
        f"{case.name}: {case.beats} beats, {len(model.last_pulses)} frames, last pulses of {span} positions",
        "  censored cells: " + ", ".join(f"c={c} {censored[c]}" for c in shifts),
        "  censor edges turning an event, lead/lag: " + ", ".join(f"c={c} {pairs(c)}" for c in shifts),
        "  loaded cells: " + ", ".join(f"{name} {value}" for name, value in windows_seen.items()),
        "  tests passed: " + ", ".join(f"{name} {value}" for name, value in events.items()),
        "  compare edges, at/above: " + ", ".join(
            f"{kind} {compares[(kind, False)]}/{compares[(kind, True)]}" for kind in ("temporal", "spatial")),
        "  records per frame: " + " ".join(str(count) for count in records),
    ]
    return "\n".join(lines)


# REFUSAL

WINDOWS_VARIANTS = ("censor_ge_lead", "censor_ge_lag", "temporal_ge", "spatial_ge", "ref_early_average",
                    "ref_early_lag", "ref_late_average", "ref_late_lead", "bg_toward_zero", "bg_nearest")
THRESHOLDS_VARIANTS = ("a1w1_bit1", "b1w1_bit8", "acc_bit15", "energy_plus1", "energy_minus1",
                       "bg_toward_zero", "bg_nearest", "temporal_ge")
SHORT_VARIANTS = {"early": ("ref_early_lag", "ref_early_average"), "late": ("ref_late_lead", "ref_late_average")}


def replay(case, variant):
    """Output words of the case's stimulus through the model with the variant's faults."""
    model = DetectorFaults(case.model.bands, variant)
    words = []
    for line in case.stimulus:
        code = line >> 36
        if code == OP_BEAT:
            for tlast, word in model.beat(line & 0xFFFF, (line >> 16) & 1, (line >> 17) & 1):
                words.append((EXP_WORD << 36) | (tlast << 32) | word)
        elif code in (OP_CORE_RESET, OP_BOTH_RESETS) and (code == OP_CORE_RESET or (line >> 32) & 1):
            model.reset()
    return words


def frames_of(words):
    frames = [{}]
    for entry in words:
        if (entry >> 32) & 1:
            frames.append({})
        else:
            frames[-1][(entry >> 22) & 0x3FF] = entry & 0xFFFF_FFFF
    return frames[:-1]


def record_changes(reference, words):
    """(frame, position) of every record that differs between two word lists."""
    changes = set()
    for index, (before, after) in enumerate(zip(frames_of(reference), frames_of(words))):
        changes |= {(index, p) for p in set(before) | set(after) if before.get(p) != after.get(p)}
    return changes


def budget_problems(case):
    problems = []
    if case.beats > BEATS_MAX:
        problems.append(f"{case.name}: {case.beats} beats, over {BEATS_MAX}")
    if len(case.stimulus) + 1 > STIM_DEPTH or len(case.expected) + 1 > EXPECT_DEPTH:
        problems.append(f"{case.name}: the stimulus or expected words overrun the testbench's memories")
    counts = frame_records(case)
    if len(counts) > FRAME_DEPTH:
        problems.append(f"{case.name}: {len(counts)} frames, over {FRAME_DEPTH}")
    if max(counts, default=0) > RECORDS_MAX or longest_run(case.records()) > RUN_MAX:
        problems.append(f"{case.name}: record bursts could overflow the FIFO without stalls")
    return problems


def setup_problems(case):
    problems = []
    for index, (settings, cells) in enumerate(case.model.last_pulses):
        coefficients = settings.coefficients
        if len(coefficients) < BANDS or any(0 in band for band in coefficients):
            problems.append(f"{case.name}: frame {index} has a band with a zero coefficient")
        if len({band[1] for band in coefficients}) < len(coefficients):
            problems.append(f"{case.name}: frame {index} has bands with equal b1")
        if index == 0:
            continue
        for band in range(case.model.bands):
            energies, _, loaded = band_view(cells, band)
            sums = running_sums(energies, settings.censor_shift)
            count = len(cells)
            empty = [p for p in range(count) if loaded[p] and
                     ((p + LEAD <= count - 1 and sums[p + LEAD] == 0) or
                      (p - LAG >= m.WINDOW - 1 and sums[p - LAG] == 0))]
            if empty:
                problems.append(f"{case.name}: frame {index} band {band} has {len(empty)} cells with an empty "
                                f"complete window")
                return problems
    return problems


def windows_problems(case):
    problems = []
    found = set()
    short = set()
    compares = set()
    kinds = set()
    frames = case.model.last_pulses
    for index, (settings, cells) in enumerate(frames):
        count = len(cells)
        for band in range(case.model.bands):
            energies, backgrounds, loaded = band_view(cells, band)
            sums = running_sums(energies, settings.censor_shift)
            arguments = (energies, backgrounds, loaded, settings.censor_shift, settings.temporal_scale,
                         settings.spatial_scale)
            results = cell_tests(*arguments, sums=sums)
            for _, above, sides in censor_edges(settings, energies, backgrounds, loaded, sums):
                found |= {(settings.censor_shift, above, side) for side in sides}
            for kind, _, above in compare_edges(settings, energies, backgrounds, loaded, results):
                compares.add((kind, above))
            for temporal, spatial, _, _ in (results[p] for p in range(count) if loaded[p]):
                kinds.add((temporal, spatial))
            for end, variants in SHORT_VARIANTS.items():
                cut = range(0, LEAD) if end == "early" else range(count - LEAD, count)
                for variant in variants:
                    changed = cell_tests(*arguments, variant=(variant,), cells=cut)
                    if any(changed[p][2] != results[p][2] for p in cut):
                        short.add((count, end, variant))
    for c in CENSOR_SHIFTS:
        for above in (False, True):
            for side in ("lead", "lag"):
                if (c, above, side) not in found:
                    where = "one above (mean << c)" if above else "at (mean << c)"
                    window = "leading" if side == "lead" else "lagging"
                    problems.append(f"{case.name}: CENSOR_SHIFT {c} has no cell {where} whose censor decision "
                                    f"turns an event with it in the {window} window")
    for count in (64, 1024):
        if count not in {len(cells) for _, cells in frames}:
            problems.append(f"{case.name}: no last pulse of {count} positions")
        for end, variants in SHORT_VARIANTS.items():
            for variant in variants:
                if (count, end, variant) not in short:
                    problems.append(f"{case.name}: no {end} cell of a {count}-position last pulse turns "
                                    f"under {variant}")
    for kind in ("temporal", "spatial"):
        for above in (False, True):
            if (kind, above) not in compares:
                where = "one above" if above else "exactly on"
                problems.append(f"{case.name}: no cell {where} its {kind} threshold with the other test passing")
    for name, pair in (("temporal test alone", (True, False)), ("spatial test alone", (False, True)),
                       ("both tests", (True, True))):
        if pair not in kinds:
            problems.append(f"{case.name}: no loaded cell passes the {name}")
    problems += rounding_problems(case)
    return problems


def rounding_problems(case):
    """A cell whose next-frame temporal decision turns if the background update rounded towards zero or to
    nearest, for BG_SHIFT 2 and 8."""
    problems = []
    frames = case.model.last_pulses
    seen = set()
    for (settings, cells), (following, next_cells) in zip(frames, frames[1:]):
        shift = settings.bg_shift
        later = {cell[0]: k for k, cell in enumerate(next_cells)}
        for k, (p, energies, backgrounds, loaded, _) in enumerate(cells):
            if not loaded or p not in later:
                continue
            for band in range(case.model.bands):
                difference = energies[band] - backgrounds[band]
                floor = backgrounds[band] + (difference >> shift)
                alternatives = {"towards zero": backgrounds[band] - (-difference >> shift) if difference < 0
                                else floor,
                                "to nearest": backgrounds[band] + ((difference + (1 << (shift - 1))) >> shift)}
                next_energies, next_backgrounds, next_loaded = band_view(next_cells, band)
                j = later[p]
                if next_backgrounds[j] != floor:
                    continue
                actual = cell_tests(next_energies, next_backgrounds, next_loaded, following.censor_shift,
                               following.temporal_scale, following.spatial_scale, cells=[j])[j][2]
                for name, value in alternatives.items():
                    if value == floor:
                        continue
                    changed = list(next_backgrounds)
                    changed[j] = value
                    turned = cell_tests(next_energies, changed, next_loaded, following.censor_shift,
                                   following.temporal_scale, following.spatial_scale, cells=[j])[j][2]
                    if turned != actual:
                        seen.add((shift, name))
    for shift in (2, 8):
        for name in ("towards zero", "to nearest"):
            if (shift, name) not in seen:
                problems.append(f"{case.name}: no next-frame decision turns if the BG_SHIFT {shift} update "
                                f"rounded {name}")
    return problems


def threshold_edges(case):
    """(frame, band, position) of loaded cells exactly on, or one above, the temporal threshold with the
    spatial test passing."""
    edges = []
    for index, (settings, cells) in enumerate(case.model.last_pulses):
        for band in range(case.model.bands):
            energies, backgrounds, loaded = band_view(cells, band)
            results = cell_tests(energies, backgrounds, loaded, settings.censor_shift, settings.temporal_scale,
                                 settings.spatial_scale)
            for kind, p, _ in compare_edges(settings, energies, backgrounds, loaded, results):
                if kind == "temporal":
                    edges.append((index, band, cells[p][0]))
    return edges


def thresholds_problems(case, a1w1_words):
    problems = []
    edges = threshold_edges(case)
    positions = {p for _, _, p in edges}
    if len(positions) < 100:
        problems.append(f"{case.name}: {len(positions)} positions on a temporal threshold, 100 wanted")
    for band in range(case.model.bands):
        if sum(1 for _, b, _ in edges if b == band) < 20:
            problems.append(f"{case.name}: band {band} has under 20 cells on its temporal threshold")
    length = max((len(cells) for _, cells in case.model.last_pulses), default=0)
    slices = {p * 8 // length for p in positions} if length else set()
    if len(slices) < 8:
        problems.append(f"{case.name}: the temporal edges leave an eighth of the pulse empty")
    frames = sorted({index for index, _, _ in edges if sum(1 for f, _, _ in edges if f == index) >= 20})
    run = best = 0
    for previous, index in zip([None] + frames, frames):
        run = run + 1 if previous is not None and index == previous + 1 else 1
        best = max(best, run)
    if best < 3:
        problems.append(f"{case.name}: no three consecutive frames with 20 temporal edges each")
    changes = record_changes(case.words(), a1w1_words)
    if len({p for _, p in changes}) < 10 or len({f for f, _ in changes}) < 2:
        problems.append(f"{case.name}: a1w1_bit1 changes records of {len({p for _, p in changes})} positions "
                        f"in {len({f for f, _ in changes})} frames, 10 and 2 wanted")
    return problems


def detector_problems(cases, changes=None):
    """Problems of the windows and thresholds cases. changes, if given, receives the records that each
    fault variant turns, by case and variant."""
    problems = []
    words = {}
    if cases["windows"].beats + cases["thresholds"].beats > 2 * BEATS_MAX:
        problems.append(f"windows and thresholds: over {2 * BEATS_MAX} beats together")
    for name, variants in (("windows", WINDOWS_VARIANTS), ("thresholds", THRESHOLDS_VARIANTS)):
        case = cases[name]
        problems += budget_problems(case) + setup_problems(case)
        reference = case.words()
        for variant in variants:
            words[(name, variant)] = replay(case, (variant,))
            if words[(name, variant)] == reference:
                problems.append(f"{name}: stimulus does not expose {variant}")
            if changes is not None:
                changes[(name, variant)] = record_changes(reference, words[(name, variant)])
    problems += windows_problems(cases["windows"])
    problems += thresholds_problems(cases["thresholds"], words[("thresholds", "a1w1_bit1")])
    return problems


# OUTPUT
