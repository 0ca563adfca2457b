import math
from collections import deque
from dataclasses import dataclass, field

POSITIONS = 1024
WINDOW = 16
GUARD = 2
ERRORS_MAX = 511
DROPPED_MAX = 2047

# Address map: (name, low, high) for the scalar registers
REGISTERS = {
    0x00: ("frame_pulses", 16, 1024),
    0x01: ("dc_shift", 2, 12),
    0x02: ("bg_shift", 2, 8),
    0x03: ("censor_shift", 1, 4),
    0x04: ("temporal_scale", 0, 255),
    0x05: ("spatial_scale", 0, 255),
    0x07: ("first_position", 0, 1023),
    0x08: ("coincidence", 0, 1),
}
COEFFICIENT_BASE = 0x10
COEFFICIENT_NAMES = ("b0", "b1", "b2", "a1", "a2")


# ARITHMETIC

def sat16(value):
    return max(-32768, min(32767, value))


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(value, limit):
    return min(value, limit)


def dc_free_sample(x, dc, wrap=False):
    difference = x - (dc >> 8)
    return wrap16(difference) if wrap else sat16(difference)


def dc_update(x, dc, dc_shift):
    return dc + (((x << 8) - dc) >> dc_shift)


def filter_step(x, w1, w2, coef):
    b0, b1, b2, a1, a2 = coef
    w = sat16((((x << 14) - a1 * w1 - a2 * w2) + (1 << 13)) >> 14)
    y = sat16(((b0 * w + b1 * w1 + b2 * w2) + (1 << 13)) >> 14)
    energy = (y * y) >> 14
    return w, y, energy


def background_update(energy, background, loaded, bg_shift):
    if not loaded:
        return energy
    return background + ((energy - background) >> bg_shift)


def window_sums(energies, censor_shift):
    sums = []
    total = 0
    line = deque()
    for value in energies:
        if len(line) == WINDOW:
            mean = total >> 4
            entering = mean if value > (mean << censor_shift) else value
            total = total - line.popleft() + entering
            line.append(entering)
        else:
            total += value
            line.append(value)
        sums.append(total)
    return sums


def detect(energies, backgrounds, loaded, censor_shift, temporal_scale, spatial_scale):
    count = len(energies)
    sums = window_sums(energies, censor_shift)
    lead_offset = GUARD + WINDOW
    lag_offset = GUARD + 1
    events = []
    for p in range(count):
        lead_complete = p + lead_offset <= count - 1
        lag_complete = p - lag_offset >= WINDOW - 1
        if lead_complete and lag_complete:
            reference = (sums[p + lead_offset] + sums[p - lag_offset]) >> 5
        elif lead_complete:
            reference = sums[p + lead_offset] >> 4
        elif lag_complete:
            reference = sums[p - lag_offset] >> 4
        else:
            reference = None
        spatial = reference is not None and 16 * energies[p] > spatial_scale * reference
        temporal = 16 * energies[p] > temporal_scale * backgrounds[p]
        events.append(bool(loaded[p]) and temporal and spatial)
    return events


# WORDS

def record_word(position, mask, zc, frame):
    return ((position & 0x3FF) << 22) | ((mask & 0x1F) << 17) | ((zc & 0x3FF) << 7) | (frame & 0x7F)


def summary_word(frame, dropped, errors):
    return ((frame & 0xFFF) << 20) | ((dropped & 0x7FF) << 9) | (errors & 0x1FF)


# SETTINGS

@dataclass
class Settings:
    bands: int = 4
    frame_pulses: int = 16
    dc_shift: int = 6
    bg_shift: int = 4
    censor_shift: int = 2
    temporal_scale: int = 0x30
    spatial_scale: int = 0x30
    coefficients: list = field(default_factory=list)
    first_position: int = 0
    coincidence: int = 0

    def __post_init__(self):
        if not self.coefficients:
            self.coefficients = [[0] * 5 for _ in range(self.bands)]

    def copy(self):
        return Settings(self.bands, self.frame_pulses, self.dc_shift, self.bg_shift,
                        self.censor_shift, self.temporal_scale, self.spatial_scale,
                        [list(c) for c in self.coefficients], self.first_position, self.coincidence)

    def write(self, address, value, clamp=True):
        value &= 0xFFFF
        if address in REGISTERS:
            name, low, high = REGISTERS[address]
            if clamp:
                value = max(low, min(high, value))
            else:
                value &= (1 << high.bit_length()) - 1
            setattr(self, name, value)
            return True
        if address >= COEFFICIENT_BASE:
            band, index = divmod(address - COEFFICIENT_BASE, 8)
            if band < self.bands and index < 5:
                self.coefficients[band][index] = signed16(value)
                return True
        return False


# BLOCK

class DasFrontend:
    """Transaction-level model: one call per accepted beat, output words as (tlast, data)."""

    def __init__(self, bands=4, variant=()):
        if not 2 <= bands <= 5:
            raise ValueError("BANDS must be 2 to 5")
        self.bands = bands
        self.variant = set(variant)
        self.reset()

    def reset(self):
        self.shadow = Settings(self.bands)
        self.active = self.shadow.copy()
        self.dc = [0] * POSITIONS
        self.last_sign = [0] * POSITIONS
        self.zc = [0] * POSITIONS
        self.loaded = [0] * POSITIONS
        self.tag = [0] * POSITIONS
        self.w1 = [[0] * POSITIONS for _ in range(self.bands)]
        self.w2 = [[0] * POSITIONS for _ in range(self.bands)]
        self.acc = [[0] * POSITIONS for _ in range(self.bands)]
        self.bg = [[0] * POSITIONS for _ in range(self.bands)]
        self.syncing = "no_pulse_sync" not in self.variant
        self.pair_address = None
        self.in_pulse = False
        self.position = 0
        self.pulse_index = 0
        self.frame_number = 0
        self.frame_errors = 0
        self.cells = None
        self.frames = []

    # Stream

    def error(self):
        self.frame_errors = saturate(self.frame_errors + 1, ERRORS_MAX)

    def beat(self, data, last, config):
        data &= 0xFFFF
        if config:
            self.config_beat(data, last)
            return []
        if self.pair_address is not None:
            self.error()
            self.pair_address = None
        if self.syncing:
            if last:
                self.syncing = False
            return []
        if not self.in_pulse:
            self.start_pulse()
        position = self.position
        self.position += 1
        if position < POSITIONS:
            self.process(position, signed16(data))
        else:
            self.error()
        if last:
            return self.end_pulse()
        return []

    def config_beat(self, data, last):
        if self.in_pulse:
            self.error()
            self.pair_address = None
        elif not last:
            if self.pair_address is not None:
                self.error()
            self.pair_address = data & 0xFF
        elif self.pair_address is None:
            self.error()
        else:
            # release 1.3 has no register at 0x08
            if self.pair_address != 0x08 or "no_coincidence" not in self.variant:
                self.shadow.write(self.pair_address, data, clamp="no_clamp" not in self.variant)
            if "blank_immediate" in self.variant:
                self.active.first_position = self.shadow.first_position
            if "coincidence_immediate" in self.variant:
                self.active.coincidence = self.shadow.coincidence
            self.pair_address = None

    def start_pulse(self):
        self.in_pulse = True
        self.position = 0
        if self.pulse_index == 0:
            self.active = self.shadow.copy()
        self.first = self.pulse_index == 0
        self.last = self.pulse_index == self.active.frame_pulses - 1
        if self.last:
            self.cells = []

    def end_pulse(self):
        self.in_pulse = False
        if not self.last:
            self.pulse_index += 1
            return []
        self.pulse_index = 0
        words = self.finish_frame()
        self.frame_number = (self.frame_number + 1) & 0xFFF
        self.frame_errors = 0
        return words

    # Datapath

    def process(self, p, x):
        settings = self.active
        s = dc_free_sample(x, self.dc[p], wrap="wrap_dc" in self.variant)
        self.dc[p] = dc_update(x, self.dc[p], settings.dc_shift)
        sign = 1 if s < 0 else 0
        # A position missing from the frame's first pulse restarts at its first visit.
        restart = self.first
        if "no_visit_restart" not in self.variant:
            restart = restart or self.tag[p] != self.frame_number
        self.tag[p] = self.frame_number
        if restart:
            self.zc[p] = 0
        else:
            self.zc[p] += int(sign != self.last_sign[p])
        self.last_sign[p] = sign
        loaded = self.loaded[p]
        if "global_loaded" in self.variant:
            loaded = int(self.frame_number > 0)
        if self.last:
            self.loaded[p] = 1

        energies = []
        backgrounds = []
        for b in range(self.bands):
            w, _, energy = self.filter_step(b, s, self.w1[b][p], self.w2[b][p], settings.coefficients[b])
            self.w2[b][p] = self.w1[b][p]
            self.w1[b][p] = w
            total = min(0xFFFF, (0 if restart and "no_acc_restart" not in self.variant else self.acc[b][p]) + energy)
            if self.last:
                energies.append(total)
                backgrounds.append(self.bg[b][p])
                self.bg[b][p] = background_update(total, self.bg[b][p], loaded, settings.bg_shift)
                self.acc[b][p] = 0
            else:
                self.acc[b][p] = total
        if self.last:
            self.cells.append((p, energies, backgrounds, loaded, self.zc[p]))

    def filter_step(self, band, x, w1, w2, coef):
        return filter_step(x, w1, w2, coef)

    def finish_frame(self):
        settings = self.active
        cells = self.cells
        masks = [0] * len(cells)
        for b in range(self.bands):
            events = detect([c[1][b] for c in cells], [c[2][b] for c in cells], [c[3] for c in cells],
                            settings.censor_shift, settings.temporal_scale, settings.spatial_scale)
            for k, event in enumerate(events):
                if event:
                    masks[k] |= 1 << b
        words = []
        blanked = 0
        single = 0
        for (p, _, _, _, zc), mask in zip(cells, masks):
            if mask and self.blanked(p):
                blanked += 1
            elif mask and not self.coincident(mask):
                single += 1
            elif mask:
                words.append((0, record_word(p, mask, zc, self.frame_number)))
        dropped = blanked if "blank_dropped" in self.variant else 0
        if "single_dropped" in self.variant:
            dropped = saturate(dropped + single, DROPPED_MAX)
        words.append((1, summary_word(self.frame_number, dropped, self.frame_errors)))
        self.frames.append({"frame": self.frame_number, "records": len(words) - 1,
                            "errors": self.frame_errors, "length": len(cells), "blanked": blanked,
                            "single": single})
        self.cells = None
        return words

    def coincident(self, mask):
        if not self.active.coincidence:
            return True
        return bin(mask).count("1") >= (3 if "coincidence_three" in self.variant else 2)

    def blanked(self, p):
        if "blank_inclusive" in self.variant:
            return p <= self.active.first_position
        return p < self.active.first_position


# RESONATOR COEFFICIENTS

def resonator(frequency, radius, gain=1.0):
    """Q2.14 band-pass (b0, b1, b2, a1, a2) centred on frequency in cycles per pulse."""
    scale = 1 << 14
    a1 = -2.0 * radius * math.cos(2.0 * math.pi * frequency)
    a2 = radius * radius
    b0 = gain * (1.0 - radius * radius) / 2.0
    values = (b0, 0.0, -b0, a1, a2)
    return tuple(max(-32768, min(32767, round(v * scale))) for v in values)
