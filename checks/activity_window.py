#!/usr/bin/env python3

import argparse
import re
import sys

STIM_LINE = re.compile(r"[0-9a-fA-F]{10}")
FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?[0-9.]+)")
SAIF_TIMESCALE = re.compile(r"\(TIMESCALE (\d+) (s|ms|us|ns|ps|fs)\)")
SAIF_DURATION = re.compile(r"\(DURATION (\d+)\)")
UNIT_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"FAIL activity window: {message}")
    sys.exit(1)


def bench_figures(log_path):
    try:
        lines = open(log_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {log_path}: {error}")
    # Lines from the simulator itself start with '- ' or name a source file.
    bench_lines = [line for line in lines if not line.startswith("- ") and not re.match(r"\S+:\d+: ", line)]
    if any(line.startswith("BENCH FAIL") for line in bench_lines):
        fail(f"{log_path} holds a failed run")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        fail(f"{log_path} does not end with BENCH PASS")
    figures = {}
    for line in bench_lines:
        if line.startswith("FIGURE"):
            match = FIGURE_LINE.fullmatch(line)
            if not match:
                fail(f"unparsed figure line in {log_path}: {line}")
            figures[match.group(1)] = float(match.group(2))
    return figures


def schedule_cycles(stim_path):
    try:
        lines = open(stim_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {stim_path}: {error}")
    cycles = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if number == 1 and line.startswith("//"):
            continue
        if not STIM_LINE.fullmatch(line):
            fail(f"unparsed line {number} of {stim_path}: {line}")
        if line[0] == "9":
            cycles.append(int(line[2:], 16))
    return cycles


def window(args):
    figures = bench_figures(args.log)
    if args.run == "idle":
        if "idle_from_ns" not in figures or "idle_to_ns" not in figures:
            fail(f"{args.log} gives no idle window")
        start_ns, stop_ns = figures["idle_from_ns"], figures["idle_to_ns"]
    else:
        # Whole pulse periods at full load, from the second pulse (after the
        # SRAM clear) to the start of the last.
        cycles = schedule_cycles(args.stim)
        if len(cycles) < 3:
            fail(f"{args.stim} schedules {len(cycles)} pulses")
        start_ns, stop_ns = cycles[1] * args.period_ns, cycles[-1] * args.period_ns
    if stop_ns <= start_ns:
        fail(f"empty window {start_ns} to {stop_ns} ns")
    print(f"{round(start_ns * 1000)} {stop_ns:.0f}")


def saif(args):
    try:
        with open(args.saif) as file:
            head = file.read(4096)
    except OSError as error:
        fail(f"cannot read {args.saif}: {error}")
    timescale = SAIF_TIMESCALE.search(head)
    duration = SAIF_DURATION.search(head)
    if not timescale or not duration:
        fail(f"{args.saif} has no timescale or duration in its header")
    duration_ns = int(duration.group(1)) * int(timescale.group(1)) * UNIT_NS[timescale.group(2)]
    expected_ns = args.stop_ns - args.start_ps / 1000.0
    if abs(duration_ns - expected_ns) > 1.0:
        fail(f"{args.saif} covers {duration_ns:.0f} ns, not the window's {expected_ns:.0f} ns")
    print(f"{args.saif}: {duration_ns:.0f} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_parser = commands.add_parser("window")
    window_parser.add_argument("run")
    window_parser.add_argument("log")
    window_parser.add_argument("--stim")
    window_parser.add_argument("--period-ns", type=float, default=8.0)
    saif_parser = commands.add_parser("saif")
    saif_parser.add_argument("saif")
    saif_parser.add_argument("start_ps", type=int)
    saif_parser.add_argument("stop_ns", type=float)
    args = parser.parse_args()
    if args.command == "window":
        if args.run != "idle" and not args.stim:
            fail(f"the full-load window of {args.run} needs --stim")
        window(args)
    else:
        saif(args)


if __name__ == "__main__":
    main()
