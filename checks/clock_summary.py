#!/usr/bin/env python3

import argparse
import re
import sys

HEADER = re.compile(r"# (\w+) (\S+) (.+)")
EMPTY = re.compile(r"(\w+) (registers|sram) 0")
GROUP = re.compile(r"(\w+) (registers|sram) (\d+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)")
EXPECTED = [("core_clk", "registers"), ("core_clk", "sram"), ("event_clk", "registers")]


def fail(message):
    print(f"FAIL clock-report: {message}")
    sys.exit(1)


def read_corner(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not HEADER.fullmatch(lines[0]):
        fail(f"{path} has no header line")
    corner, layout, parasitics = HEADER.fullmatch(lines[0]).groups()
    groups = {}
    for line in lines[1:]:
        if EMPTY.fullmatch(line):
            clock, group = EMPTY.fullmatch(line).groups()
            groups[(clock, group)] = None
            continue
        match = GROUP.fullmatch(line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        clock, group, count, low, mean, high, skew = match.groups()
        groups[(clock, group)] = (int(count), float(low), float(mean), float(high), float(skew))
    for key in EXPECTED:
        if groups.get(key) is None:
            fail(f"{path} has no {key[1]} on {key[0]}")
    return corner, layout, parasitics, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    corners = [read_corner(path) for path in args.reports]
    names = [corner[0] for corner in corners]
    if sorted(names) != ["fast", "slow"]:
        fail(f"corners {names}, not slow and fast")
    print(f"{'corner':6} {'clock':9} {'sinks':9} {'count':>6} {'min ns':>8} {'mean ns':>8} {'max ns':>8} {'skew ns':>8}")
    summary = []
    for corner, layout, parasitics, groups in corners:
        for (clock, group), figures in sorted(groups.items()):
            if figures is None:
                continue
            count, low, mean, high, skew = figures
            print(f"{corner:6} {clock:9} {group:9} {count:6d} {low:8.3f} {mean:8.3f} {high:8.3f} {skew:8.3f}")
            summary.append(f"{corner} {clock} {group} skew {skew:.3f} mean {mean:.3f}")
        lead = groups[("core_clk", "registers")][2] - groups[("core_clk", "sram")][2]
        print(f"{corner:6} SRAM clock pins ahead of the core_clk registers by {lead:.3f} ns (means)")
        summary.append(f"{corner} SRAM lead {lead:.3f}")
    layout, parasitics = corners[0][1], corners[0][2]
    print(f"PASS clock-report: {'; '.join(summary)} ns, {layout}, {parasitics}")


if __name__ == "__main__":
    main()
