import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import das_model as m
import short_frame_cases as c

LONG = c.LONG


def refusals(changes=None, **options):
    frames = list(c.FRAMES)
    for k, plan in (changes or {}).items():
        frames[k] = plan
    case = c.short_frame(frames=frames, **options)
    return c.problems({case.name: case})


def test_case_reaches_its_goals():
    problems = refusals()
    assert not problems, problems


def test_short_frames_without_one_position_pulses_back_to_back_are_refused():
    problems = refusals({1: c.frame_plan(length=1, gap=1)})
    assert any("one-position pulses back to back" in p for p in problems), problems
    problems = refusals({1: c.frame_plan(length=2)})
    assert any("one-position pulses back to back" in p for p in problems), problems


def test_errors_before_a_short_frame_are_refused():
    problems = refusals({9: c.frame_plan(last=LONG, runs=((0, 2),))})
    assert any("frame 9, in or right before a short frame, has 2 input errors" in p for p in problems), problems


def test_errors_in_a_short_frame_are_refused():
    problems = refusals({10: c.frame_plan(length=2, flagged=((3, 1),))})
    assert any("frame 10, in or right before a short frame, has 1 input errors" in p for p in problems), problems


def test_records_before_a_short_frame_are_refused():
    problems = refusals({6: c.frame_plan(last=LONG, spikes=(300,))})
    assert any("frame 6, in or right before a short frame, has records" in p for p in problems), problems


def test_no_errors_after_a_short_frame_are_refused():
    problems = refusals({2: c.frame_plan(last=LONG)})
    assert any("short frame 1 is not followed" in p for p in problems), problems


def test_equal_counts_in_a_row_are_refused():
    problems = refusals({3: c.frame_plan(last=LONG, runs=((0, 40),))})
    assert any("frames 2 and 3 have the same count, 40" in p for p in problems), problems


def test_samples_where_short_pulses_read_are_refused():
    problems = refusals({5: c.frame_plan(last=LONG, runs=((0, 17),), spikes=(1, 517))})
    assert any("positions [1] are read by short pulses" in p for p in problems), problems


def test_a_short_idle_end_is_refused():
    problems = refusals(end_idle=c.END_IDLE - 1)
    assert any("idle cycles after the last beat" in p for p in problems), problems


class FlaggedBeatsIgnored(m.DasFrontend):
    """A model that counts no flagged beat inside a pulse."""

    def config_beat(self, data, last):
        if self.in_pulse:
            self.pair_address = None
        else:
            super().config_beat(data, last)


def test_a_model_that_loses_errors_is_refused():
    model = m.DasFrontend
    m.DasFrontend = FlaggedBeatsIgnored
    try:
        case = c.short_frame()
    finally:
        m.DasFrontend = model
    problems = c.frame_problems(case)
    assert any("frame 3 reports 0 errors, its stimulus has 3" in p for p in problems), problems


def main():
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
