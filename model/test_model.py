import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coincidence_cases as c
import das_model as m


# DC-FREE SAMPLE AT THE RAILS

def test_dc_estimate_loads():
    assert m.dc_update(400, 0, 2) == 25600
    assert m.dc_update(-400, 0, 2) == -25600
    assert m.dc_update(2, 0, 2) == 128
    assert m.dc_update(-2, 0, 2) == -128


def test_dc_plus_100():
    assert m.dc_free_sample(-32768, 25600) == -32768
    assert m.dc_free_sample(32767, 25600) == 32667


def test_dc_minus_100():
    assert m.dc_free_sample(32767, -25600) == 32767
    assert m.dc_free_sample(-32768, -25600) == -32668


def test_dc_minus_half():
    # -0.5 has integer part -1, so x = 32767 gives 32768 before saturation
    assert m.dc_free_sample(32767, -128) == 32767
    assert m.dc_free_sample(-32768, -128) == -32767
    assert m.dc_free_sample(32767, -128, wrap=True) == -32768


def test_dc_plus_half():
    assert m.dc_free_sample(32767, 128) == 32767
    assert m.dc_free_sample(-32768, 128) == -32768


def test_zero_crossing_at_rail():
    block = m.DasFrontend(bands=2)
    block.syncing = False
    block.active.dc_shift = 2
    block.shadow.dc_shift = 2
    for x in (-2, 32767):
        block.beat(x & 0xFFFF, 1, 0)
    assert block.dc[0] == 2096992
    assert block.zc[0] == 1
    block.beat(32767, 1, 0)
    assert block.zc[0] == 1


# CENSORED WINDOW

def test_censored_window():
    energies = [10] * 16 + [100, 30, 50]
    sums = m.window_sums(energies, 2)
    assert sums[15] == 160
    assert sums[16] == 160
    assert sums[17] == 180
    assert sums[18] == 181


def test_censor_threshold_is_strict():
    energies = [10] * 16 + [40, 41]
    sums = m.window_sums(energies, 2)
    assert sums[16] == 190
    # mean is now 11, limit 44, so 41 enters whole
    assert sums[17] == 221


def test_reference_near_ends():
    energies = [0] * 40
    energies[20] = 10
    events = m.detect(energies, [0] * 40, [1] * 40, 2, 0x30, 0x30)
    assert events[20]
    energies = [8] * 40
    energies[2] = 25
    events = m.detect(energies, [0] * 40, [1] * 40, 2, 0x30, 0x30)
    # only the lead window is complete at cell 2: ref = 128 >> 4 = 8, 16*25 > 48*8
    assert events[2]
    energies[2] = 24
    events = m.detect(energies, [0] * 40, [1] * 40, 2, 0x30, 0x30)
    assert not events[2]


def test_temporal_threshold_is_strict():
    energies = [0] * 40
    backgrounds = [0] * 40
    energies[20] = 5146
    backgrounds[20] = 2573
    events = m.detect(energies, backgrounds, [1] * 40, 2, 0x20, 0x20)
    assert not events[20]
    energies[20] = 5147
    events = m.detect(energies, backgrounds, [1] * 40, 2, 0x20, 0x20)
    assert events[20]


# FILTER AND ACCUMULATOR SATURATION

def test_pass_through_energy():
    unity = (0x4000, 0, 0, 0, 0)
    assert m.filter_step(32767, 0, 0, unity) == (32767, 32767, 65532)
    assert m.filter_step(-32768, 0, 0, unity) == (-32768, -32768, 65536)


def test_filter_state_saturates():
    coef = (0x4000, 0, 0, -0x7FFF, 0)
    w, y, _ = m.filter_step(20000, 20000, 0, coef)
    assert w == 32767
    assert y == 32767


def test_accumulator_saturates():
    block = m.DasFrontend(bands=2)
    block.syncing = False
    block.shadow.write(0x10, 0x4000)
    words = []
    for pulse in range(16):
        for p in range(64):
            x = 32767 if p == 5 else 0
            words += block.beat(x, int(p == 63), 0)
    assert block.acc[0][5] == 0
    assert block.bg[0][5] == 65535
    assert block.frames[0]["records"] == 0
    assert words == [(1, m.summary_word(0, 0, 0))]


def test_background_update_truncates():
    assert m.background_update(200, 0, 1, 8) == 0
    assert m.background_update(0, 200, 1, 4) == 187
    assert m.background_update(300, 100, 0, 4) == 300


# CONFIGURATION

def test_clamping():
    settings = m.Settings()
    settings.write(0x00, 0x0000)
    assert settings.frame_pulses == 16
    settings.write(0x00, 0xFFFF)
    assert settings.frame_pulses == 1024
    settings.write(0x01, 1)
    assert settings.dc_shift == 2
    settings.write(0x03, 7)
    assert settings.censor_shift == 4
    settings.write(0x04, 0x1234)
    assert settings.temporal_scale == 0xFF
    settings.write(0x14, 0xC000)
    assert settings.coefficients[0][4] == -16384
    assert not settings.write(0x15, 1)
    assert not settings.write(0x30, 1)


def test_orphan_beats_count():
    block = m.DasFrontend(bands=4)
    block.beat(0, 1, 0)
    block.beat(0x22, 1, 1)
    block.beat(0x04, 0, 1)
    block.beat(0x05, 0, 1)
    block.beat(0x40, 1, 1)
    assert block.frame_errors == 2
    assert block.shadow.spatial_scale == 0x40
    assert block.shadow.temporal_scale == 0x30


def test_record_layout():
    assert m.record_word(5, 1, 0, 1) == (5 << 22) | (1 << 17) | 1
    assert m.summary_word(4097, 3, 600) == (1 << 20) | (3 << 9) | (600 & 0x1FF)


# FIRST POSITION

def test_first_position_clamps():
    settings = m.Settings()
    assert settings.first_position == 0
    settings.write(0x07, 1023)
    assert settings.first_position == 1023
    settings.write(0x07, 0x0400)
    assert settings.first_position == 1023
    settings.write(0x07, 0x0400, clamp=False)
    assert settings.first_position == 0
    assert not settings.write(0x06, 0x0010)
    assert settings.first_position == 0


def loud_cells(first_position, variant=()):
    """Frame 1 of a block whose cells 3 to 7 are loud in band 0, decided at the given first position."""
    block = m.DasFrontend(bands=2, variant=variant)
    block.frame_number = 1
    block.active.first_position = first_position
    block.cells = [(p, [1000 if 3 <= p <= 7 else 0, 0], [0, 0], 1, p) for p in range(40)]
    return block.finish_frame()


def blanking_faults(words, first_position):
    faults = []
    positions = [word >> 22 for last, word in words if not last]
    expected = [p for p in range(3, 8) if p >= first_position]
    if positions != expected:
        faults.append(f"records at {positions}, expected {expected}")
    dropped = (words[-1][1] >> 9) & 0x7FF
    if dropped:
        faults.append(f"{dropped} dropped")
    return faults


def test_blanking_edge():
    for first_position in (0, 3, 5, 7, 8, 1023):
        assert blanking_faults(loud_cells(first_position), first_position) == [], first_position


def test_blanking_check_sees_faults():
    for variant in ("blank_inclusive", "blank_dropped"):
        assert blanking_faults(loud_cells(5, (variant,)), 5), variant


def pulse(block, length, loud=None, inserts=()):
    words = []
    for p in range(length):
        if p in inserts:
            block.beat(0x07, 0, 1)
            block.beat(300, 1, 1)
        words += block.beat(1000 if p == loud else 0, int(p == length - 1), 0)
    return words


def first_position_steps(variant=()):
    """Active first position after a write between two pulses of frame 0, then in frame 1."""
    block = m.DasFrontend(bands=2, variant=variant)
    block.syncing = False
    pulse(block, 64)
    block.beat(0x07, 0, 1)
    block.beat(9, 1, 1)
    during = block.active.first_position
    for _ in range(16):
        pulse(block, 64)
    return during, block.active.first_position


def test_first_position_takes_next_frame():
    assert first_position_steps() == (0, 9)
    assert first_position_steps(("blank_immediate",)) != (0, 9)


def test_write_inside_pulse_dropped():
    block = m.DasFrontend(bands=2)
    block.syncing = False
    pulse(block, 64, inserts=(30,))
    assert block.frame_errors == 2
    assert block.shadow.first_position == 0


def test_blanked_position_keeps_state():
    block = m.DasFrontend(bands=2)
    block.syncing = False
    block.shadow.write(0x10, 0x4000)
    block.shadow.write(0x07, 6)
    for _ in range(16):
        pulse(block, 64)
    for _ in range(16):
        words = pulse(block, 64, loud=5)
    assert block.frames[1]["blanked"] == 1
    assert words == [(1, m.summary_word(1, 0, 0))]
    assert block.bg[0][5] == 48
    assert block.dc[5] > 0


# COINCIDENCE

def test_coincidence_clamps():
    settings = m.Settings()
    assert settings.coincidence == 0
    for value, expected in ((1, 1), (2, 1), (0x8000, 1), (0xFFFF, 1), (0, 0)):
        assert settings.write(0x08, value)
        assert settings.coincidence == expected, value
    settings.write(0x08, 2, clamp=False)
    assert settings.coincidence == 0
    settings.write(0x08, 3, clamp=False)
    assert settings.coincidence == 1
    assert not settings.write(0x06, 0)
    assert settings.coincidence == 1
    assert settings.copy().coincidence == 1


BAND_SETS = {3: (0,), 6: (0, 1), 9: (1, 2, 3), 12: (0, 1, 2, 3, 4), 15: (4,), 18: (2, 4)}


def coincident_cells(coincidence, first_position=0, variant=()):
    """Frame 1 of a five-band block with loud cells in the bands of BAND_SETS, and its frame entry."""
    block = m.DasFrontend(bands=5, variant=variant)
    block.frame_number = 1
    block.active.coincidence = coincidence
    block.active.first_position = first_position
    block.cells = [(p, [1000 if b in BAND_SETS.get(p, ()) else 0 for b in range(5)], [0] * 5, 1, p)
                   for p in range(40)]
    words = block.finish_frame()
    records = {word >> 22: (word >> 17) & 0x1F for last, word in words if not last}
    return records, (words[-1][1] >> 9) & 0x7FF, block.frames[-1]


def masks_of(positions):
    return {p: sum(1 << b for b in BAND_SETS[p]) for p in positions}


def test_coincidence_needs_two_bands():
    records, dropped, entry = coincident_cells(0)
    assert records == masks_of(BAND_SETS)
    assert dropped == 0
    records, dropped, entry = coincident_cells(1)
    assert records == masks_of((6, 9, 12, 18))
    assert dropped == 0
    assert (entry["records"], entry["single"], entry["blanked"]) == (4, 2, 0)


def test_blanking_before_coincidence():
    records, dropped, entry = coincident_cells(1, first_position=10)
    assert records == masks_of((12, 18))
    assert dropped == 0
    assert (entry["records"], entry["single"], entry["blanked"]) == (2, 1, 3)
    records, _, _ = coincident_cells(0, first_position=10)
    assert records == masks_of((12, 15, 18))


def test_coincidence_check_sees_faults():
    assert coincident_cells(1, variant=("coincidence_three",))[0] == masks_of((9, 12))
    assert coincident_cells(1, variant=("single_dropped",))[1] == 2
    assert coincident_cells(0, variant=("single_dropped",))[1] == 0


def coincidence_steps(value=1, variant=()):
    """Active COINCIDENCE after a write between two pulses of frame 0, then in frame 1."""
    block = m.DasFrontend(bands=2, variant=variant)
    block.syncing = False
    pulse(block, 64)
    block.beat(0x08, 0, 1)
    block.beat(value, 1, 1)
    during = block.active.coincidence
    for _ in range(16):
        pulse(block, 64)
    return during, block.active.coincidence


def test_coincidence_takes_next_frame():
    assert coincidence_steps() == (0, 1)
    assert coincidence_steps(0x8000) == (0, 1)
    assert coincidence_steps(2, ("no_clamp",)) == (0, 0)
    assert coincidence_steps(variant=("coincidence_immediate",)) == (1, 1)
    assert coincidence_steps(variant=("no_coincidence",)) == (0, 0)


def test_coincidence_write_inside_pulse_dropped():
    block = m.DasFrontend(bands=2)
    block.syncing = False
    for p in range(64):
        if p == 30:
            block.beat(0x08, 0, 1)
            block.beat(1, 1, 1)
        block.beat(0, int(p == 63), 0)
    assert block.frame_errors == 2
    assert block.shadow.coincidence == 0


def test_stall_accounting():
    outcomes = ["record"] * 45 + ["single"] + ["record"] * 10 + ["single"] * 5
    assert c.stalled_fifo([outcomes]) == [(49, 6, False)]
    assert c.stalled_fifo([outcomes], ("single_dropped_without_room",)) == [(49, 11, False)]
    assert c.stalled_fifo([outcomes, ["single"] * 3, ["single"]]) == [(49, 6, False), (0, 0, True), (0, 0, True)]


def test_coincidence_case_refusals():
    case = c.coincidence()
    assert c.plan_problems(case) == []
    plan = case.plans[3]
    single = next(p for p, bands in plan.items() if len(bands) == 1)
    plan[single] = (0, 1)
    assert any(f"position {single} has events" in problem for problem in c.plan_problems(case))
    assert c.boundary_problems(case) == []
    case.boundaries = [(index, 1 - min(value, 1)) for index, value in case.boundaries]
    assert len(c.boundary_problems(case)) == 2


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failures else 0)
