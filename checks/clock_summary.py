#!/usr/bin/env python3

import argparse
import re
import sys

HEADER = re.compile(r"# (\w+) (\S+), (.+)")
EMPTY = re.compile(r"(\w+) (registers|sram) (\S+) 0")
BRANCH = re.compile(r"(\w+) (registers|sram) (\S+) (\d+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)")
UNIT = re.compile(r"(\w+) unit (\S+) (\S+)")
HOLD = re.compile(r"hold (\w+) (\d+) ([0-9.]+)")
SPARE = re.compile(r"spare delay (\d+) ([0-9.]+)")
EXPECTED = [("core_clk", "registers"), ("core_clk", "sram"), ("event_clk", "registers")]
HOLD_KINDS = ["repair", "sram_inputs", "resized"]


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
    branches = {}
    units = {}
    hold = {}
    spare = None
    for line in lines[1:]:
        if match := EMPTY.fullmatch(line):
            clock, group, branch = match.groups()
            branches[(clock, group, branch)] = None
        elif match := BRANCH.fullmatch(line):
            clock, group, branch, count, low, mean, high, skew = match.groups()
            branches[(clock, group, branch)] = (int(count), float(low), float(mean), float(high), float(skew))
        elif match := UNIT.fullmatch(line):
            clock, pair, unit = match.groups()
            units[(clock, pair)] = unit
        elif match := HOLD.fullmatch(line):
            kind, count, area = match.groups()
            hold[kind] = (int(count), float(area))
        elif match := SPARE.fullmatch(line):
            spare = (int(match.group(1)), float(match.group(2)))
        else:
            fail(f"unparsed line in {path}: {line}")
    for clock, group in EXPECTED:
        if branches.get((clock, group, "all")) is None:
            fail(f"{path} has no {group} on {clock}")
    for kind in HOLD_KINDS:
        if kind not in hold:
            fail(f"{path} does not count the {kind} hold cells")
    if spare is None:
        fail(f"{path} does not count the spare delay cells")
    return {"corner": corner, "layout": layout, "parasitics": parasitics,
            "branches": branches, "units": units, "hold": hold, "spare": spare}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--max-skew", type=float, help="core_clk register skew, slow corner, ns")
    parser.add_argument("--lead", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="each pair's lead over its own unit's registers, slow corner, ns")
    parser.add_argument("--lead-fast", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="the same lead at the fast corner, ns")
    parser.add_argument("--max-insertion", type=float, help="mean core_clk register insertion, slow corner, ns")
    parser.add_argument("--max-hold-cells", type=int, help="hold cells of every kind")
    args = parser.parse_args()

    corners = [read_corner(path) for path in args.reports]
    stage = re.match(r"(\d)_", corners[0]["layout"])
    if stage is None:
        fail(f"cannot tell the stage of {corners[0]['layout']}")
    targets = [args.max_skew, args.lead, args.lead_fast, args.max_insertion, args.max_hold_cells]
    if int(stage.group(1)) < 4 and any(target is not None for target in targets):
        print(f"note: the targets are not judged on {corners[0]['layout']}, which has no clock tree")
        args.max_skew = args.lead = args.lead_fast = args.max_insertion = args.max_hold_cells = None
    names = [corner["corner"] for corner in corners]
    if sorted(names) != ["fast", "slow"]:
        fail(f"corners {names}, not slow and fast")
    if len({(corner["layout"], corner["parasitics"]) for corner in corners}) != 1:
        fail("the corners were measured on different layouts")
    if len({tuple(sorted(corner["hold"].items())) for corner in corners}) != 1:
        fail("the corners count different hold cells")

    # LATENCY BY BRANCH

    print(f"{'corner':6} {'clock':9} {'sinks':9} {'branch':26} {'count':>6} "
          f"{'min ns':>8} {'mean ns':>8} {'max ns':>8} {'skew ns':>8}")
    for corner in corners:
        for (clock, group, branch), figures in sorted(corner["branches"].items()):
            if figures is None:
                continue
            count, low, mean, high, skew = figures
            print(f"{corner['corner']:6} {clock:9} {group:9} {branch:26} {count:6d} "
                  f"{low:8.3f} {mean:8.3f} {high:8.3f} {skew:8.3f}")
    print()

    # MACRO CLOCK LEAD

    # A pair's lead is taken over the mean of every core_clk register and over
    # the mean of its own unit's registers, which capture the read data. Before
    # the clock tree is built there is no early branch to hold to a lead.
    print(f"{'corner':6} {'pair':26} {'lead ns':>8} {'unit':26} {'lead ns':>8}")
    summary = []
    misses = []
    for corner in corners:
        branches = corner["branches"]
        registers = branches[("core_clk", "registers", "all")][2]
        leads = []
        for (clock, group, pair), figures in sorted(branches.items()):
            if clock != "core_clk" or group != "sram" or pair == "all":
                continue
            lead = registers - figures[2]
            unit = corner["units"].get((clock, pair), "")
            unit_figures = branches.get((clock, "registers", unit))
            unit_lead = f"{unit_figures[2] - figures[2]:8.3f}" if unit_figures else f"{'-':>8}"
            print(f"{corner['corner']:6} {pair:26} {lead:8.3f} {unit or '-':26} {unit_lead}")
            window = args.lead if corner["corner"] == "slow" else args.lead_fast
            if window:
                if not unit_figures:
                    misses.append(f"{pair} has no unit to lead")
                elif not window[0] <= unit_figures[2] - figures[2] <= window[1]:
                    misses.append(f"{pair} leads {unit} by {unit_figures[2] - figures[2]:.3f} ns at the "
                                  f"{corner['corner']} corner, not {window[0]:.2f} to {window[1]:.2f}")
            if unit and lead <= 0.0:
                fail(f"the {pair} macro clock trails the core_clk registers by {-lead:.3f} ns at the "
                     f"{corner['corner']} corner")
            leads.append(lead)
        sram = branches[("core_clk", "sram", "all")][2]
        summary.append(f"{corner['corner']} core_clk registers mean {registers:.3f} skew "
                       f"{branches[('core_clk', 'registers', 'all')][4]:.3f}, SRAM lead {registers - sram:.3f} "
                       f"(pairs {min(leads):.3f} to {max(leads):.3f})")
        if corner["corner"] == "slow":
            count, low, mean, high, skew = branches[("core_clk", "registers", "all")]
            if args.max_skew is not None and skew > args.max_skew:
                misses.append(f"core_clk register skew {skew:.3f} ns over {args.max_skew:.2f} at the slow corner")
            if args.max_insertion is not None and mean > args.max_insertion:
                misses.append(f"mean core_clk register insertion {mean:.3f} ns over {args.max_insertion:.2f} at the slow corner")
    print()

    # HOLD CELLS

    hold = corners[0]["hold"]
    for kind in HOLD_KINDS:
        print(f"hold cells {kind:12} {hold[kind][0]:6d} {hold[kind][1]:10.1f} um2")
    cells = sum(count for count, area in hold.values())
    area = sum(area for count, area in hold.values())
    spare_cells, spare_area = corners[0]["spare"]
    print(f"spare delay cells  {spare_cells:6d} {spare_area:10.1f} um2, not counted as hold cells")
    if args.max_hold_cells is not None and cells > args.max_hold_cells:
        misses.append(f"{cells} hold cells, over {args.max_hold_cells}")
    if misses:
        fail("; ".join(misses) + f" ({corners[0]['layout']}, {corners[0]['parasitics']})")
    print(f"PASS clock-report: {'; '.join(summary)} ns; {cells} hold cells, {area:.0f} um2 "
          f"({spare_cells} spare delay cells apart); "
          f"{corners[0]['layout']}, {corners[0]['parasitics']}")


if __name__ == "__main__":
    main()
