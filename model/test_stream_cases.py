import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import stream_cases as s


def test_cases_reach_their_goals():
    cases = {name: builder() for name, builder in s.RUNS.items()}
    problems = s.problems(cases)
    assert not problems, problems


def test_writes_that_change_nothing_are_refused():
    case = s.records_drain(writes=[{0x04: 0x20}] * 6)
    assert any("behind a last beat" in p for p in s.drain_problems(case))


def test_boundaries_with_a_gap_are_refused():
    problems = s.boundary_problems(s.boundaries(boundary_gap=2))
    assert any("no gap" in p for p in problems), problems


def test_missing_bubbles_are_refused():
    problems = s.boundary_problems(s.boundaries(bubbles=False))
    assert any("bubbles follow" in p for p in problems), problems


def test_unsaturated_errors_are_refused():
    problems = s.stall_problems(s.stall_patterns(errors=200))
    assert any("input errors do not saturate" in p for p in problems), problems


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
