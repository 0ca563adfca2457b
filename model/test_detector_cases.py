import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import das_model as m
import detector_cases as d
import gen_cases as g
from case_builder import Case, frame, keep_last_pulses


# DETECTOR

def test_running_sums_match_model():
    rng = random.Random(5)
    energies = [rng.choice((rng.randrange(200), rng.randrange(5000))) for _ in range(300)]
    for shift in d.CENSOR_SHIFTS:
        assert d.running_sums(energies, shift) == m.window_sums(energies, shift)


def test_detect_matches_model():
    rng = random.Random(7)
    for count in (40, 64, 300):
        energies = [rng.randrange(3000) for _ in range(count)]
        backgrounds = [rng.randrange(2000) for _ in range(count)]
        loaded = [rng.randrange(4) > 0 for _ in range(count)]
        for scales in ((0x30, 0x30), (0x10, 0x08), (0x20, 0x40)):
            assert d.detect(energies, backgrounds, loaded, 2, *scales) == \
                m.detect(energies, backgrounds, loaded, 2, *scales)


def test_censor_edge_turns_lead_cell():
    # Cell 30 sits at 4 x its mean of 10 and enters whole, so cell 12's lead
    # sum is 190 and its ref 11. Censored, it would enter as 10 (ref 10), and
    # 16 x 33 = 528 lies between 48 x 10 and 48 x 11.
    energies = [10] * 60
    energies[30] = 40
    energies[12] = 33
    settings = m.Settings(bands=1, censor_shift=2, temporal_scale=0x10, spatial_scale=0x30)
    turns = d.censor_turns(energies, [0] * 60, [1] * 60, settings, 30)
    assert (12, "lead") in turns
    energies[30] = 41
    assert (12, "lead") in d.censor_turns(energies, [0] * 60, [1] * 60, settings, 30)


# TUNING

def test_samples_reach_their_energy():
    case = Case("tuning")
    keep_last_pulses(case.model)
    fiber = g.Fiber(9, noise=2000)
    g.configure(case, bands=d.coefficient_bank())
    case.sync()
    frame(case, fiber, 64)
    frame(case, fiber, 64, pulses=15)
    band, p = 2, 40
    target = case.model.acc[band][p] + 700
    found = d.samples_for(case.model, p, band, target)
    assert found
    samples = fiber.samples(64)
    samples[p] = found[0]
    case.pulse(samples)
    _, cells = case.model.last_pulses[-1]
    assert cells[p][1][band] == target


# REACH AND REFUSAL

def test_reach_on_an_existing_case():
    case = g.bubble()
    text = d.reach(case)
    counts = text.splitlines()[-1].split(":")[1].split()
    assert [int(count) for count in counts] == g.frame_records(case)
    assert "an empty complete window" in text


def test_real_cases_pass():
    cases = {name: builder() for name, builder in d.RUNS.items()}
    assert d.detector_problems(cases) == []


def test_old_noise_refused():
    cases = {name: builder(noise=20) for name, builder in d.RUNS.items()}
    problems = d.detector_problems(cases)
    assert any("empty complete window" in problem for problem in problems)
    assert any(problem.startswith("windows: CENSOR_SHIFT 4") for problem in problems)
    assert any("a1w1_bit1 changes records" in problem for problem in problems)


def test_untuned_cells_refused():
    cases = {name: builder(tuned=False) for name, builder in d.RUNS.items()}
    problems = d.detector_problems(cases)
    assert any("positions on a temporal threshold" in problem for problem in problems)
    assert any("under ref_late_average" in problem for problem in problems)
    assert any("exactly on its spatial threshold" in problem for problem in problems)
    assert not any("empty complete window" in problem for problem in problems)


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
