import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import das_model as m
import long_pulse_cases as c


def refusals(**changes):
    case = c.long_last_pulse(**changes)
    return c.problems({case.name: case})


def test_case_reaches_its_goals():
    problems = refusals()
    assert not problems, problems


def test_short_runs_without_gaps_are_refused():
    problems = refusals(no_gap=(((0, 40),), ((0, 39),), ((0, 41),)), saturating=((0, 45),), pending=((0, 42),))
    assert any("with no gap" in p for p in problems), problems


def test_gaps_that_keep_the_last_beat_early_are_refused():
    problems = refusals(after_gap=(((28, 10),), ((29, 10),), ((30, 10),)), inside_gaps=((0, 4), (3, 3), (3, 3)),
                        idle_end=((0, 20), (5, 25)))
    assert any("that a gap puts" in p for p in problems), problems


def test_equal_counts_in_a_row_are_refused():
    problems = refusals(no_gap=(((0, 40),), ((0, 40),), ((0, 300),)))
    assert any("error count of the frame before" in p for p in problems), problems


def test_a_fifo_short_of_full_is_refused():
    problems = refusals(stall_records=c.STALL_RECORDS - 1)
    assert any("finds the FIFO full" in p for p in problems), problems


def test_an_overfull_fifo_is_refused():
    problems = refusals(stall_records=c.STALL_RECORDS + 1)
    assert any("drop records" in p for p in problems), problems


def test_a_short_idle_end_is_refused():
    problems = refusals(end_idle=1000)
    assert any("does not end with" in p for p in problems), problems


class LateErrorsInNextFrame(m.DasFrontend):
    """A model that counts the beats past position 1023 of a frame's last pulse in the next frame."""

    deferred = 0

    def error(self):
        if self.in_pulse and self.last and self.position > m.POSITIONS:
            self.deferred += 1
        else:
            super().error()

    def end_pulse(self):
        words = super().end_pulse()
        if words:
            self.frame_errors, self.deferred = self.deferred, 0
        return words


def test_a_model_that_moves_late_errors_is_refused():
    model = m.DasFrontend
    m.DasFrontend = LateErrorsInNextFrame
    try:
        case = c.long_last_pulse()
    finally:
        m.DasFrontend = model
    problems = c.tail_problems(case)
    assert any("frame 1 reports 40 errors" in p for p in problems), problems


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
